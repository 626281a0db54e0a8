#!/usr/bin/env python3
# Spares that a metal-only route could not reach

import argparse
import os
import re
import sys


def log(message):
    print(f"avoid_spares: {message}", file=sys.stderr, flush=True)


def main():
    parser = argparse.ArgumentParser(description="List the used spares beside the faults of a failed metal-only route")
    parser.add_argument("--patch-log", required=True, help="log of the spare step, with the place of each spare used")
    parser.add_argument("--patched-def", required=True, help="patched DEF, for the pins of each changed net")
    parser.add_argument("--report", action="append", default=[], help="congestion or violation report of the router")
    parser.add_argument("--route-log", required=True, help="log of the route step, with its failing antenna nets")
    parser.add_argument("--reach", type=float, default=15.0, help="distance from a fault that marks a spare, in um")
    args = parser.parse_args()

    # Read the spares used and where they stand
    used = {}
    for line in open(args.patch_log):
        match = re.match(r"spare_patch: (\S+) \(\S+\) serves \S+ at \(([-0-9.]+), ([-0-9.]+)\) um", line)
        if match:
            used[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if not used:
        log(f"error: no spare use found in {args.patch_log}")
        sys.exit(1)

    # Read the places of the faults
    # A report is written only by a step that found something
    boxes = []
    for path in args.report:
        if not os.path.exists(path):
            continue
        for line in open(path):
            match = re.search(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)", line)
            if match:
                boxes.append(tuple(float(value) for value in match.groups()))

    # Read the nets that broke an antenna rule, and the spares on them
    # Congestion also forces detours that break antenna rules, so these nets count only where the
    # router reported no other fault.
    antenna_nets = []
    for line in open(args.route_log):
        match = re.search(r"changed nets over the antenna rules after routing alone: (.*)$", line)
        if match:
            antenna_nets = [name.strip().replace("\\", "") for name in match.group(1).split(",")]
    on_nets = set()
    if antenna_nets and not boxes:
        text = open(args.patched_def).read()
        nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
        for entry in nets.split(";"):
            match = re.match(r"\s*- (\S+)", entry)
            if match and match.group(1).replace("\\", "") in antenna_nets:
                on_nets.update(name for name, _ in re.findall(r"\( (\S+) (\S+) \)", entry) if name in used)

    # Mark every used spare beside a fault or on a failing net
    marked = set(on_nets)
    for name, (x, y) in used.items():
        for x0, y0, x1, y1 in boxes:
            if x0 - args.reach <= x <= x1 + args.reach and y0 - args.reach <= y <= y1 + args.reach:
                marked.add(name)
    if not marked:
        log(f"error: {len(boxes)} faults and {len(antenna_nets)} antenna nets, and no used spare beside them")
        sys.exit(1)
    log(f"{len(boxes)} faults and {len(antenna_nets)} antenna nets mark {len(marked)} of {len(used)} spares")
    for name in sorted(marked):
        print(name)


if __name__ == "__main__":
    main()
