#!/usr/bin/env python3
"""Cones of a metal-only change, from the syntheses before and after it.

changed: registers whose next-state logic differs between two syntheses.
find: nets of a routed netlist that compute a given product of registers.
check: the registers that a spare patch reaches in the routed netlist are
exactly those that the syntheses changed.
"""

import argparse
import gzip
import itertools
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from eco_cones import CELL, OUTPUT_PINS, Design, function_of, structural_hashes, supports  # noqa: E402

GROUP = re.compile(r"\[\d+\]")


def register_name(instance):
    """Register as the RTL names it: the instance without the suffix of synthesis"""
    return instance.split("$", 1)[0]


def group_of(name):
    return GROUP.sub("[*]", register_name(name))


def liberty_smt(expression):
    """A Liberty function (!, *, +, ^ and parentheses) in SMT-LIB prefix form"""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*&+|^()]", expression.replace("&", "*").replace("|", "+"))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(not {primary()})"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise SystemExit(f"cannot read the Liberty function '{expression}'")
            return inner
        if token in ("0", "1"):
            return "true" if token == "1" else "false"
        return "{" + token + "}"

    def conjunction():
        terms = [primary()]
        while peek() in ("*", "^"):
            operator = take()
            right = primary()
            terms = [f"(xor {terms[-1]} {right})"] if operator == "^" else terms + [right]
        return terms[0] if len(terms) == 1 else "(and " + " ".join(terms) + ")"

    def disjunction():
        terms = [conjunction()]
        while peek() == "+":
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else "(or " + " ".join(terms) + ")"

    result = disjunction()
    if position != len(tokens):
        raise SystemExit(f"cannot read the Liberty function '{expression}'")
    return result


def liberty_functions(paths):
    """SMT form of each output pin's function of the kit's cells, by gate"""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for cell in re.finditer(r"\n\s*cell \((\w+)\)(.*?)(?=\n\s*cell \(|\Z)", text, re.S):
            function = function_of(cell.group(1))
            for pin in re.finditer(r'pin \((\w+)\)\s*\{[^{}]*?direction : output;[^{}]*?function : "([^"]+)"',
                                   cell.group(2), re.S):
                functions.setdefault((function, pin.group(1)), liberty_smt(pin.group(2)))
    return functions


def leaf_name(leaf):
    """Name of a support leaf as Smt declares it"""
    source, name, pin = leaf
    if source == "port":
        return "port " + name
    if source == "register":
        return "register " + register_name(name)
    return f"{source} {name}/{pin}"


class Smt:
    """Definitions of one netlist's nets, each a Boolean of the leaves: registers, ports and block pins"""

    def __init__(self, design, prefix, library, leaves, lines):
        self.design = design
        self.prefix = prefix
        self.library = library
        self.leaves = leaves
        self.lines = lines
        self.defined = {}

    def leaf(self, name):
        if name not in self.leaves:
            self.leaves[name] = f"l{len(self.leaves)}"
            self.lines.append(f"(declare-const {self.leaves[name]} Bool)")
        return self.leaves[name]

    def net(self, net):
        if net in self.defined:
            return self.defined[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.defined:
                stack.pop()
                continue
            source, name, pin = self.design.driver[current] if current in self.design.driver else ("undriven", current, None)
            if source == "port":
                term = "false" if register_name(name) == "scan_en" else self.leaf("port " + name)
            elif source != "cell":
                term = self.leaf(f"{source} {name}/{pin}")
            elif self.design.is_register(name):
                state = self.leaf("register " + register_name(name))
                term = f"(not {state})" if pin == "QN" else state
            else:
                master, pins = self.design.instances[name]
                inputs = {p: n for p, n in pins.items() if p not in OUTPUT_PINS}
                pending = [n for n in inputs.values() if n is not None and n not in self.defined]
                if pending:
                    stack.extend(pending)
                    continue
                key = (function_of(master), pin)
                if key not in self.library:
                    raise SystemExit(f"no Liberty function for {master} pin {pin}")
                term = self.library[key]
                for p, n in inputs.items():
                    term = term.replace("{" + p + "}", self.defined[n] if n is not None else "false")
            name_smt = f"{self.prefix}{len(self.defined)}"
            self.lines.append(f"(define-fun {name_smt} () Bool {term})")
            self.defined[current] = name_smt
            stack.pop()
        return self.defined[net]


def changed_registers(before, after, library):
    """Registers whose next state differs, each with one input that shows it"""
    before_registers = {register_name(name): name for name in before.registers()}
    after_registers = {register_name(name): name for name in after.registers()}
    if set(before_registers) != set(after_registers):
        added = sorted(set(after_registers) - set(before_registers))
        removed = sorted(set(before_registers) - set(after_registers))
        raise SystemExit(f"registers added {added[:5]} or removed {removed[:5]}: not a change for spare gates alone")
    # Registers whose gates are the same in both are equal. The rest go to
    # the solver, which decides each and gives an input that tells them apart.
    before_key = structural_hashes(before)
    after_key = structural_hashes(after)
    before_support = supports(before)
    after_support = supports(after)
    names = []
    for name in sorted(after_registers):
        old_d = before.instances[before_registers[name]][1]["D"]
        new_d = after.instances[after_registers[name]][1]["D"]
        if before_key(old_d) != after_key(new_d):
            names.append(name)
    leaves = {}
    lines = ["(set-option :produce-models true)"]
    old = Smt(before, "b", library, leaves, lines)
    new = Smt(after, "a", library, leaves, lines)
    asked = []
    for name in names:
        old_d = before.instances[before_registers[name]][1]["D"]
        new_d = after.instances[after_registers[name]][1]["D"]
        old_term, new_term = old.net(old_d), new.net(new_d)
        support = sorted({leaf_name(leaf) for leaf in before_support(old_d) | after_support(new_d)} & set(leaves))
        asked.append(support)
        lines += ["(push 1)", f"(assert (distinct {old_term} {new_term}))", "(check-sat)"]
        if support:
            lines.append("(get-value (" + " ".join(leaves[leaf] for leaf in support) + "))")
        lines.append("(pop 1)")
    with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as file:
        file.write("\n".join(lines) + "\n")
        path = file.name
    result = subprocess.run(["z3", "-smt2", path], capture_output=True, text=True)
    os.unlink(path)
    answers = re.findall(r"^(sat|unsat|unknown)$", result.stdout, re.M)
    if len(answers) != len(names):
        raise SystemExit(f"the solver answered {len(answers)} of {len(names)} registers: {result.stderr.strip()[:200]}")
    chunks = re.split(r"^(?:sat|unsat|unknown)$", result.stdout, flags=re.M)[1:]
    by_smt = {smt: name for name, smt in leaves.items()}
    changed = {}
    for name, answer, support, chunk in zip(names, answers, asked, chunks):
        if answer == "unknown":
            raise SystemExit(f"the solver left {name} undecided")
        if answer == "sat":
            pairs = re.findall(r"\((l\d+) (true|false)\)", chunk)
            changed[name] = {by_smt[leaf]: value == "true" for leaf, value in pairs}
    return changed


def report_changed(changed):
    """Groups of changed registers, with the leaf values that every witness of the group shares"""
    groups = defaultdict(list)
    for name, witness in changed.items():
        groups[group_of(name)].append(witness)
    lines = []
    for group, witnesses in sorted(groups.items()):
        shared = dict(witnesses[0])
        for witness in witnesses[1:]:
            shared = {leaf: value for leaf, value in shared.items() if witness.get(leaf) == value}
        terms = " ".join(f"{leaf.split(' ', 1)[1]}={int(value)}" for leaf, value in sorted(shared.items()))
        lines.append(f"{group}: {len(witnesses)} registers; every witness has {terms or 'no value in common'}")
    return lines


def read_patch(path):
    """The patch's lines as (kind, first, second)"""
    lines = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if fields[0] not in ("connect", "move", "tie") or len(fields) != (2 if fields[0] == "tie" else 3):
                raise SystemExit(f"{path}:{number}: cannot read '{line.strip()}'")
            lines.append((fields[0], *fields[1:]))
    return lines


def reached_registers(design, cells):
    """Registers whose next state the outputs of the given cells reach"""
    loads = defaultdict(list)
    for name, (master, pins) in design.instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and net is not None:
                loads[net].append((name, pin))
    reached = set()
    seen = set()
    frontier = list(cells)
    while frontier:
        name = frontier.pop()
        if name in seen:
            continue
        seen.add(name)
        if design.is_register(name):
            reached.add(register_name(name))
            continue
        master, pins = design.instances[name]
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net is not None:
                frontier.extend(load for load, _ in loads[net])
    return reached


def command_changed(arguments):
    changed = changed_registers(Design(arguments.before), Design(arguments.after), liberty_functions(arguments.liberty))
    for line in report_changed(changed):
        print(line)
    if not changed:
        print("metal_cones: the two syntheses have the same registers' logic")
        return 1
    return 0


def parse_product(text):
    """'u_regs.write=1 u_regs.address[11:3]=1' as {leaf register: value}"""
    product = {}
    for term in text.split():
        match = re.fullmatch(r"(.+?)(?:\[(\d+)(?::(\d+))?\])?=(\d+)", term)
        if not match:
            raise SystemExit(f"cannot read the term '{term}'")
        name, high, low, value = match.groups()
        if high is None:
            product[name] = int(value)
            continue
        high, low = int(high), int(low if low is not None else high)
        for bit in range(low, high + 1):
            product[f"{name}[{bit}]"] = (int(value) >> (bit - low)) & 1
    return product


def command_find(arguments):
    design = Design(arguments.netlist)
    product = parse_product(arguments.product)
    registers = {register_name(name): name for name in design.registers()}
    missing = [name for name in product if name not in registers]
    if missing:
        raise SystemExit(f"no register {missing[0]} in {arguments.netlist}")
    leaves = sorted(product)
    support = supports(design)
    library = cell_functions(arguments.liberty)
    functions = {}
    for name, (master, pins) in design.instances.items():
        if not CELL.match(master) or design.is_register(name) or function_of(master).startswith(("TIE", "ICG")):
            continue
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS or net is None:
                continue
            leaf_set = {register_name(leaf[1]) for leaf in support(net)}
            if all(leaf[0] == "register" for leaf in support(net)) and leaf_set <= set(leaves):
                functions[net] = (name, master)
    print(f"{len(functions)} nets depend on {len(leaves)} registers alone")
    matches = 0
    for net, (name, master) in sorted(functions.items()):
        polarity = evaluate_product(design, net, leaves, product, library)
        if polarity is not None:
            matches += 1
            print(f"{net}\t{'product' if polarity else 'complement'}\tdriven by {name} ({master})")
    if matches == 0:
        print("metal_cones: no net computes the product or its complement")
        return 1
    return 0


def evaluate_product(design, net, leaves, product, library):
    """True if net is the product, False if its complement, else None"""
    registers = {register_name(name): name for name in design.registers()}
    is_product = is_complement = True
    for values in itertools.product((0, 1), repeat=len(leaves)):
        state = dict(zip(leaves, values))
        value = net_value(design, net, state, registers, library, {})
        expected = all(state[leaf] == product[leaf] for leaf in leaves)
        is_product &= value == expected
        is_complement &= value != expected
        if not (is_product or is_complement):
            return None
    return True if is_product else False


def cell_functions(paths):
    """Boolean function of each output pin of the kit's cells, from Liberty"""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for cell in re.finditer(r"\n\s*cell \((\w+)\)(.*?)(?=\n\s*cell \(|\Z)", text, re.S):
            function = function_of(cell.group(1))
            for pin in re.finditer(r'pin \((\w+)\)\s*\{[^{}]*?direction : output;[^{}]*?function : "([^"]+)"', cell.group(2), re.S):
                expression = pin.group(2).replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
                functions.setdefault((function, pin.group(1)), compile(expression.strip(), function, "eval"))
    return functions


def net_value(design, net, state, registers, library, memo):
    if net in memo:
        return memo[net]
    source, name, pin = design.driver[net]
    if source != "cell":
        raise SystemExit(f"net {net} reaches a {source}, outside the product's registers")
    master, pins = design.instances[name]
    if design.is_register(name):
        value = bool(state[register_name(name)])
        value = (not value) if pin == "QN" else value
    else:
        inputs = {p: net_value(design, n, state, registers, library, memo)
                  for p, n in pins.items() if p not in OUTPUT_PINS}
        key = (function_of(master), pin)
        if key not in library:
            raise SystemExit(f"no Liberty function for {master} pin {pin}")
        value = bool(eval(library[key], {}, inputs))
    memo[net] = value
    return value


def command_check(arguments):
    changed = changed_registers(Design(arguments.before), Design(arguments.after), liberty_functions(arguments.liberty))
    start = Design(arguments.start)
    moved = [first.rsplit("/", 1)[0] for kind, first, *_ in read_patch(arguments.patch) if kind == "move"]
    design_cells = [name for name in moved if not name.startswith("spare_")]
    unknown = [name for name in design_cells if name not in start.instances]
    if unknown:
        print(f"metal_cones: the patch moves pins of cells that {arguments.start} lacks: {unknown[:5]}")
        return 1
    reached = reached_registers(start, design_cells)
    print(f"{len(changed)} registers changed between the syntheses, {len(reached)} reached by the patch's moved pins")
    for line in report_changed(changed):
        print("changed: " + line)
    faults = 0
    for name in sorted(set(changed) - reached):
        print(f"changed but not reached by the patch: {name}")
        faults += 1
    for name in sorted(reached - set(changed)):
        print(f"reached by the patch but unchanged: {name}")
        faults += 1
    if not changed or faults:
        print("metal_cones: FAIL, the patch's cones and the change differ" if faults else "metal_cones: FAIL, nothing changed")
        return 1
    print("metal_cones: the patch reaches exactly the changed registers")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    changed = commands.add_parser("changed")
    changed.add_argument("--before", required=True, help="synthesis of the released RTL")
    changed.add_argument("--after", required=True, help="synthesis of the patched RTL")
    changed.add_argument("--liberty", nargs="+", required=True, help="the kit's Liberty files, for the gates' functions")
    find = commands.add_parser("find")
    find.add_argument("--netlist", required=True, help="routed netlist")
    find.add_argument("--product", required=True, help="terms REGISTER=VALUE or REGISTER[HIGH:LOW]=VALUE")
    find.add_argument("--liberty", nargs="+", required=True, help="the kit's Liberty files, for the gates' functions")
    check = commands.add_parser("check")
    check.add_argument("--before", required=True)
    check.add_argument("--after", required=True)
    check.add_argument("--start", required=True, help="routed netlist that the patch applies to")
    check.add_argument("--patch", required=True)
    check.add_argument("--liberty", nargs="+", required=True)
    arguments = parser.parse_args()
    sys.setrecursionlimit(200000)
    return {"changed": command_changed, "find": command_find, "check": command_check}[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
