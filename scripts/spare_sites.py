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


if __name__ == "__main__":
    main()
