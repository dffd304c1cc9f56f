#!/usr/bin/env python3
"""Generates the DEF files beside it: a small level with three spare clusters and two bad copies of it, and the same level on two clocks with two bad copies of that."""

import argparse
from pathlib import Path

UNITS = 1000
SITE = 54
ROW = 270
ROWS = 50
ROW_SITES = 1666
DIE = (ROW_SITES * SITE, ROWS * ROW)

# Width in sites and input pins of the kit's cells used here
CELLS = {
    "SDFHx1_ASAP7_75t_R": (25, ["CLK", "D", "SE", "SI"]),
    "NAND2x1_ASAP7_75t_R": (6, ["A", "B"]),
    "NOR2x1_ASAP7_75t_R": (6, ["A", "B"]),
    "INVx2_ASAP7_75t_R": (4, ["A"]),
    "AO21x1_ASAP7_75t_R": (6, ["A1", "A2", "B"]),
    "OA21x2_ASAP7_75t_R": (7, ["A1", "A2", "B"]),
    "XOR2x2_ASAP7_75t_R": (11, ["A", "B"]),
    "BUFx6f_ASAP7_75t_R": (10, ["A"]),
    "TIELOx1_ASAP7_75t_R": (3, []),
    "INVx1_ASAP7_75t_R": (3, ["A"]),
    "BUFx4_ASAP7_75t_R": (7, ["A"]),
    "DHLx1_ASAP7_75t_R": (15, ["CLK", "D"]),
    "ICGx1_ASAP7_75t_R": (18, ["CLK", "ENA", "SE"]),
    "TAPCELL_ASAP7_75t_R": (2, []),
    "FILLER_ASAP7_75t_R": (2, []),
}

MIX = [
    ("flop_0", "SDFHx1_ASAP7_75t_R"), ("flop_1", "SDFHx1_ASAP7_75t_R"),
    ("nand2_0", "NAND2x1_ASAP7_75t_R"), ("nand2_1", "NAND2x1_ASAP7_75t_R"),
    ("nor2_0", "NOR2x1_ASAP7_75t_R"), ("nor2_1", "NOR2x1_ASAP7_75t_R"),
    ("inv_0", "INVx2_ASAP7_75t_R"), ("inv_1", "INVx2_ASAP7_75t_R"),
    ("ao21", "AO21x1_ASAP7_75t_R"), ("oa21", "OA21x2_ASAP7_75t_R"),
    ("xor2", "XOR2x2_ASAP7_75t_R"), ("buf", "BUFx6f_ASAP7_75t_R"),
    ("tie", "TIELOx1_ASAP7_75t_R"),
]

# Clusters in row 25, 30 um apart, and the registers around them (x in um,
# row, clock leaf). With cluster 2 gone, the two registers east of 60 um
# lie more than 20 um from the nearest cluster.
CLUSTER_X = (12, 42, 72)
CLUSTER_ROW = 25
REGISTERS = [
    ("u_core.shift\\[0\\]$_DFF_P_", 6, 12, 0),
    ("u_core.shift\\[1\\]$_DFF_P_", 22, 40, 0),
    ("u_core.shift\\[2\\]$_DFF_P_", 36, 14, 1),
    ("u_core.shift\\[3\\]$_DFF_P_", 52, 36, 1),
    ("u_core.shift\\[4\\]$_DFF_P_", 66, 18, 2),
    ("u_core.shift\\[5\\]$_DFF_P_", 84, 44, 2),
]

# Logic enough for a share of 1.8% with three clusters and 1.2% with two
LOGIC_CELLS = 2100
LOGIC_PER_ROW = 550

# The level on two clocks adds a register port on reg_clk at the west end
# with a cluster of its own (x in um, row), and a free-running leaf for
# cluster 1 ahead of the clock gate. More logic keeps four clusters at 1.8%.
DOMAIN_LOGIC_CELLS = 2800
PORT_CLUSTER = (3, 2, 44)
PORT_REGISTERS = [
    ("u_port.request\\[0\\]$_DFF_P_", 14, 40),
    ("u_port.request\\[1\\]$_DFF_P_", 20, 47),
]


def site(x_um):
    return round(x_um * UNITS / SITE) * SITE


def orientation(row):
    return "N" if row % 2 == 0 else "FS"


class Layout:
    def __init__(self):
        self.components = []
        self.nets = {}
        self.uses = {}
        self.ports = []

    def place(self, name, cell, x, row, source=""):
        self.components.append((name, cell, x, row * ROW, orientation(row), source))

    def connect(self, net, owner, pin, use="SIGNAL"):
        self.nets.setdefault(net, []).append((owner, pin))
        self.uses[net] = use

    def move(self, owner, pin, net, use="CLOCK"):
        for pins in self.nets.values():
            if (owner, pin) in pins:
                pins.remove((owner, pin))
        self.connect(net, owner, pin, use)


def place_cluster(layout, cluster, x_um, row, clock):
    """Spare cluster with its inputs on its own tie net and its flops on a clock leaf."""
    x = site(x_um)
    tie = f"spare_{cluster}_tie_lo"
    for kind, cell in MIX:
        name = f"spare_{cluster}_{kind}"
        layout.place(name, cell, x, row)
        x += CELLS[cell][0] * SITE
        if kind == "tie":
            layout.connect(tie, name, "L")
        for pin in CELLS[cell][1]:
            layout.connect(clock if pin == "CLK" else tie, name, pin, "CLOCK" if pin == "CLK" else "SIGNAL")


def build(logic_cells=LOGIC_CELLS):
    layout = Layout()
    layout.ports = [("clk", "INPUT", "CLOCK", 10), ("d_in", "INPUT", "SIGNAL", 16), ("scan_en", "INPUT", "SIGNAL", 22),
                    ("scan_in", "INPUT", "SIGNAL", 28), ("q_out", "OUTPUT", "SIGNAL", 34)]

    # Logic rows
    for index in range(logic_cells):
        row, slot = divmod(index, LOGIC_PER_ROW)
        layout.place(f"_{index:04d}_", "INVx1_ASAP7_75t_R", slot * CELLS["INVx1_ASAP7_75t_R"][0] * SITE, row)

    # Clock tree: root buffer, a clock gate ahead of leaf 1, three leaves
    layout.connect("clk", "PIN", "clk", "CLOCK")
    layout.place("clkbuf_0_clk", "BUFx4_ASAP7_75t_R", site(44), 20)
    layout.connect("clk", "clkbuf_0_clk", "A", "CLOCK")
    layout.connect("clknet_0_clk", "clkbuf_0_clk", "Y", "CLOCK")
    layout.place("u_core.gate.gate", "ICGx1_ASAP7_75t_R", site(58), 22)
    layout.connect("clknet_0_clk", "u_core.gate.gate", "CLK", "CLOCK")
    layout.connect("u_core.gated_clk", "u_core.gate.gate", "GCLK", "CLOCK")
    for leaf, x in enumerate((16, 46, 76)):
        buffer = f"clkbuf_leaf_{leaf}_clk"
        layout.place(buffer, "BUFx4_ASAP7_75t_R", site(x), 27)
        layout.connect("u_core.gated_clk" if leaf == 1 else "clknet_0_clk", buffer, "A", "CLOCK")
        layout.connect(f"clknet_leaf_{leaf}_clk", buffer, "Y", "CLOCK")

    # Registers in a shift chain, with a latch that enables the clock gate
    layout.connect("d_in", "PIN", "d_in")
    layout.connect("scan_in", "PIN", "scan_in")
    layout.connect("scan_en", "PIN", "scan_en")
    layout.connect("scan_en", "u_core.gate.gate", "SE")
    for index, (name, x, row, leaf) in enumerate(REGISTERS):
        layout.place(name, "SDFHx1_ASAP7_75t_R", site(x), row)
        layout.connect(f"clknet_leaf_{leaf}_clk", name, "CLK", "CLOCK")
        layout.connect("d_in" if index == 0 else f"u_core.shift_q\\[{index - 1}\\]", name, "D")
        layout.connect("scan_in" if index == 0 else f"u_core.shift_q\\[{index - 1}\\]", name, "SI")
        layout.connect("scan_en", name, "SE")
        layout.connect(f"u_core.shift_q\\[{index}\\]", name, "QN")
    layout.connect(f"u_core.shift_q\\[{len(REGISTERS) - 1}\\]", "PIN", "q_out")
    layout.place("u_core.enable$_DLATCH_P_", "DHLx1_ASAP7_75t_R", site(30), 30)
    layout.connect("clknet_leaf_0_clk", "u_core.enable$_DLATCH_P_", "CLK", "CLOCK")
    layout.connect("u_core.shift_q\\[2\\]", "u_core.enable$_DLATCH_P_", "D")
    layout.connect("u_core.enable", "u_core.enable$_DLATCH_P_", "Q")
    layout.connect("u_core.enable", "u_core.gate.gate", "ENA")

    # Spare clusters, flop clocks on the cluster's leaf
    for cluster, x_um in enumerate(CLUSTER_X):
        place_cluster(layout, cluster, x_um, CLUSTER_ROW, f"clknet_leaf_{cluster}_clk")

    # Taps at the east end of every row, and some fill
    for row in range(ROWS):
        layout.place(f"TAP_{row}", "TAPCELL_ASAP7_75t_R", (ROW_SITES - 2) * SITE, row, "DIST")
    for index in range(20):
        layout.place(f"FILLER_4_{index}", "FILLER_ASAP7_75t_R", index * 2 * SITE, 4, "DIST")
    return layout


def build_domains():
    layout = build(DOMAIN_LOGIC_CELLS)
    layout.ports += [("reg_clk", "INPUT", "CLOCK", 40), ("reg_req", "INPUT", "SIGNAL", 46), ("reg_ack", "OUTPUT", "SIGNAL", 4)]

    # Free-running leaf for cluster 1
    layout.place("clkbuf_leaf_3_clk", "BUFx4_ASAP7_75t_R", site(52), 27)
    layout.connect("clknet_0_clk", "clkbuf_leaf_3_clk", "A", "CLOCK")
    layout.connect("clknet_leaf_3_clk", "clkbuf_leaf_3_clk", "Y", "CLOCK")
    for flop in ("flop_0", "flop_1"):
        layout.move(f"spare_1_{flop}", "CLK", "clknet_leaf_3_clk")

    # Register port on reg_clk, root buffer and one leaf
    layout.connect("reg_clk", "PIN", "reg_clk", "CLOCK")
    layout.place("clkbuf_0_reg_clk", "BUFx4_ASAP7_75t_R", site(2), 38)
    layout.connect("reg_clk", "clkbuf_0_reg_clk", "A", "CLOCK")
    layout.connect("clknet_0_reg_clk", "clkbuf_0_reg_clk", "Y", "CLOCK")
    layout.place("clkbuf_leaf_0_reg_clk", "BUFx4_ASAP7_75t_R", site(8), 42)
    layout.connect("clknet_0_reg_clk", "clkbuf_leaf_0_reg_clk", "A", "CLOCK")
    layout.connect("clknet_leaf_0_reg_clk", "clkbuf_leaf_0_reg_clk", "Y", "CLOCK")
    layout.connect("reg_req", "PIN", "reg_req")
    for index, (name, x, row) in enumerate(PORT_REGISTERS):
        data = "reg_req" if index == 0 else f"u_port.request_q\\[{index - 1}\\]"
        layout.place(name, "SDFHx1_ASAP7_75t_R", site(x), row)
        layout.connect("clknet_leaf_0_reg_clk", name, "CLK", "CLOCK")
        layout.connect(data, name, "D")
        layout.connect(data, name, "SI")
        layout.connect("scan_en", name, "SE")
        layout.connect(f"u_port.request_q\\[{index}\\]", name, "QN")
    layout.connect(f"u_port.request_q\\[{len(PORT_REGISTERS) - 1}\\]", "PIN", "reg_ack")
    cluster, x_um, row = PORT_CLUSTER
    place_cluster(layout, cluster, x_um, row, "clknet_leaf_0_reg_clk")
    return layout


def write(path, layout, note, drop_cluster=None, float_pin=None):
    def kept(owner):
        return drop_cluster is None or not owner.startswith(f"spare_{drop_cluster}_")

    components = [component for component in layout.components if kept(component[0])]
    nets = {}
    for net, pins in layout.nets.items():
        pins = [pin for pin in pins if kept(pin[0]) and pin != float_pin]
        if pins:
            nets[net] = pins
    lines = [f"# Generated by tests/cases/spares_bad/make_cases.py: {note}",
             "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN spares_case ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;"]
    for row in range(ROWS):
        lines.append(f"ROW ROW_{row} asap7sc7p5t 0 {row * ROW} {orientation(row)} DO {ROW_SITES} BY 1 STEP {SITE} 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, cell, x, y, facing, source in components:
        origin = f" + SOURCE {source}" if source else ""
        lines.append(f"    - {name} {cell}{origin} + PLACED ( {x} {y} ) {facing} ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(layout.ports)} ;")
    for name, direction, use, row in layout.ports:
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE {use}")
        lines.append(f"      + PORT + LAYER M4 ( -24 -24 ) ( 24 24 ) + PLACED ( 24 {row * ROW} ) E ;")
    lines.append("END PINS")
    lines.append(f"NETS {len(nets)} ;")
    for net, pins in nets.items():
        connections = " ".join(f"( {owner} {pin} )" for owner, pin in pins)
        lines.append(f"    - {net} {connections} + USE {layout.uses[net]} ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=Path(__file__).parent, help="folder of the DEF files")
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    layout = build()
    write(arguments.out / "good.def", layout, "three complete clusters, every spare input tied")
    write(arguments.out / "cluster_removed.def", layout, "cluster 2 removed", drop_cluster=2)
    write(arguments.out / "floating_input.def", layout, "input B of spare_1_nand2_0 on no net",
          float_pin=("spare_1_nand2_0", "B"))

    write(arguments.out / "clock_roots.def", build_domains(), "on clk and reg_clk, every spare flop on a free-running leaf")
    layout = build_domains()
    layout.move("spare_1_flop_1", "CLK", "clknet_leaf_1_clk")
    write(arguments.out / "gated_flop.def", layout, "on clk and reg_clk, spare_1_flop_1 behind the clock gate")
    layout = build_domains()
    for flop in ("flop_0", "flop_1"):
        layout.move(f"spare_0_{flop}", "CLK", "clknet_leaf_0_reg_clk")
    write(arguments.out / "reg_clk_cluster.def", layout, "on clk and reg_clk, cluster 0 with reg_clk flops")


if __name__ == "__main__":
    main()
