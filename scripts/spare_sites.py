#!/usr/bin/env python3
"""Pick the sites of the spare-cell clusters from the placed registers."""

import argparse
import math
import sys

import numpy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("registers", help="TSV of name, x, y (um) and clock net")
    parser.add_argument("--reach", type=float, required=True, help="aimed Manhattan reach of a cluster (um)")
    parser.add_argument("--clusters", type=int, default=0, help="least number of clusters")
    parser.add_argument("--by-clock", action="store_true",
                        help="cover the registers of each clock apart, each site taking its own registers' clock")
    parser.add_argument("--anchors", help="TSV of x, y (um), clock and label of sites placed before the cover")
    parser.add_argument("--anchor-merge", type=float, default=0.0,
                        help="an anchor this close (Manhattan, um) to an earlier one on its clock shares that site")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names, points, clocks = [], [], []
    with open(args.registers) as file:
        for line in file:
            name, x, y, clock = line.rstrip("\n").split("\t")
            names.append(name)
            points.append((float(x), float(y)))
            clocks.append(clock)
    if not points:
        sys.exit("no registers to cover")
    points = numpy.array(points)

    if args.by_clock or args.anchors:
        by_clock(args, names, points, clocks)
        return

    # Greedy cover: each site is the register that reaches the most registers
    # still uncovered, so clusters stand where the logic is
    covered = numpy.zeros(len(points), dtype=bool)
    distance = numpy.abs(points[:, None, 0] - points[None, :, 0]) + numpy.abs(points[:, None, 1] - points[None, :, 1])
    within = distance <= args.reach
    sites = []
    while not covered.all():
        gain = (within & ~covered[None, :]).sum(axis=1)
        best = int(gain.argmax())
        sites.append(best)
        covered |= within[best]

    # More clusters where the share asks for them, each at the register
    # farthest from every site so far
    nearest = distance[:, sites].min(axis=1)
    while len(sites) < args.clusters:
        best = int(nearest.argmax())
        sites.append(best)
        nearest = numpy.minimum(nearest, distance[:, best])

    with open(args.out, "w") as file:
        for index in sites:
            x, y = points[index]
            file.write(f"{x:.3f}\t{y:.3f}\t{clocks[index]}\t{names[index]}\n")
    reach = distance[:, sites].min(axis=1).max()
    print(f"{len(sites)} spare sites for {len(points)} registers, farthest register {reach:.1f} um from a site")


def by_clock(args, names, points, clocks):
    """Sites by clock: the anchors first, then a greedy cover of each clock's
    registers by sites on that clock, then more sites where the share asks."""
    clocks = numpy.array(clocks)
    sites = []
    if args.anchors:
        with open(args.anchors) as file:
            for line in file:
                x, y, clock, label = line.rstrip("\n").split("\t")
                x, y = float(x), float(y)
                if clock not in clocks:
                    sys.exit(f"anchor {label} is on clock {clock}, which no register has")
                for number, (sx, sy, sclock, slabel) in enumerate(sites):
                    if sclock == clock and abs(sx - x) + abs(sy - y) <= args.anchor_merge:
                        sites[number] = (sx, sy, sclock, f"{slabel}+{label}")
                        break
                else:
                    sites.append((x, y, clock, label))

    def reach_of(x, y):
        return numpy.abs(points[:, 0] - x) + numpy.abs(points[:, 1] - y)

    # Distance from each register to the nearest site on its own clock
    nearest = numpy.full(len(points), numpy.inf)
    for x, y, clock, label in sites:
        mine = clocks == clock
        nearest[mine] = numpy.minimum(nearest[mine], reach_of(x, y)[mine])

    for clock in sorted(set(clocks)):
        mine = numpy.flatnonzero(clocks == clock)
        local = points[mine]
        distance = numpy.abs(local[:, None, 0] - local[None, :, 0]) + numpy.abs(local[:, None, 1] - local[None, :, 1])
        within = distance <= args.reach
        covered = nearest[mine] <= args.reach
        while not covered.all():
            gain = (within & ~covered[None, :]).sum(axis=1)
            best = int(gain.argmax())
            x, y = local[best]
            sites.append((x, y, clock, names[mine[best]]))
            covered |= within[best]
            nearest[mine] = numpy.minimum(nearest[mine], distance[:, best])

    # A cover site whose registers all lie within reach of the other sites
    # on their clock goes again, the latest first
    for index in range(len(sites) - 1, -1, -1):
        x, y, clock, label = sites[index]
        if label not in names:
            continue
        rest = [site for number, site in enumerate(sites) if number != index and site[2] == clock]
        mine = numpy.flatnonzero(clocks == clock)
        if not rest:
            continue
        reach = numpy.min([reach_of(sx, sy)[mine] for sx, sy, _, _ in rest], axis=0)
        if (reach <= args.reach).all():
            del sites[index]
    nearest = numpy.full(len(points), numpy.inf)
    for x, y, clock, label in sites:
        mine = clocks == clock
        nearest[mine] = numpy.minimum(nearest[mine], reach_of(x, y)[mine])

    while len(sites) < args.clusters:
        best = int(nearest.argmax())
        x, y = points[best]
        clock = clocks[best]
        sites.append((x, y, clock, names[best]))
        mine = clocks == clock
        nearest[mine] = numpy.minimum(nearest[mine], reach_of(x, y)[mine])

    with open(args.out, "w") as file:
        for x, y, clock, label in sites:
            file.write(f"{x:.3f}\t{y:.3f}\t{clock}\t{label}\n")
    for clock in sorted(set(clocks)):
        mine = clocks == clock
        count = sum(1 for site in sites if site[2] == clock)
        print(f"{clock}: {count} spare sites for {mine.sum()} registers, farthest register "
              f"{nearest[mine].max():.1f} um from a site on its clock")


if __name__ == "__main__":
    main()
