#!/usr/bin/env python3
"""Free spare gates within a reach of each net of a path, from a final DEF and a path report.

A spare (an instance named spare_*) is free when no pin of it is on a net with another cell but
its tie cell. Spare flops share the clock and the scan chains, so they never count as free here.
The distance is Manhattan, from the spare's placement origin to the nearest point of the net's
routed wire. Prints a reStructuredText table, for the record 2026-12-25 hand-off parasitics
(make parasitics-compare).
"""
import argparse
import re
import sys


def read_def(path):
    places, nets, wires, inside = {}, {}, {}, None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = "components"
                continue
            if line.startswith("NETS "):
                inside = "nets"
                continue
            if line.startswith(("END COMPONENTS", "END NETS")):
                inside = None
                continue
            if inside == "components":
                found = re.match(r"\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if found:
                    places[found.group(1)] = (found.group(2), int(found.group(3)) / 1000.0, int(found.group(4)) / 1000.0)
            elif inside == "nets":
                found = re.match(r"\s*- (\S+)", line)
                if found:
                    current = found.group(1).replace("\\", "")
                    nets[current], wires[current] = [], []
                if current is None:
                    continue
                nets[current] += re.findall(r"\( (\S+) (\S+) \)", line.split("+ ROUTED")[0]) if "ROUTED" not in line and "NEW" not in line else []
                for x, y in re.findall(r"\( (-?\d+) (-?\d+)", line):
                    wires[current].append((int(x) / 1000.0, int(y) / 1000.0))
    return places, nets, wires


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--path", required=True, help="path report with the nets field")
    parser.add_argument("--reach", type=float, default=90.0)
    args = parser.parse_args()
    places, nets, wires = read_def(args.def_file)
    users = {}
    for net, pins in nets.items():
        cells = {inst.replace("\\", "") for inst, _ in pins if inst != "PIN"}
        for inst, _ in pins:
            users.setdefault(inst.replace("\\", ""), []).append((net, len(cells)))
    ties = {inst for inst, (master, _, _) in places.items() if master.endswith("conb_1")}
    free = []
    for inst, (master, x, y) in places.items():
        if not inst.startswith("spare_") or inst in ties:
            continue
        shared = [net for net, count in users.get(inst, []) if count > 1
                  and not any(other in ties for other, _ in nets[net] if other != inst)]
        if not shared:
            free.append((inst, master.replace("sky130_fd_sc_hd__", ""), x, y))
    path_nets, seen = [], set()
    for line in open(args.path):
        found = re.match(r"^\s+(\S+) \(net\)\s*$", line)
        if found and found.group(1) not in seen and not found.group(1).startswith("clk"):
            seen.add(found.group(1))
            path_nets.append(found.group(1).replace("\\", ""))
    if not path_nets:
        sys.exit(f"spare_reach: no net in {args.path}")
    rows = []
    for net in path_nets:
        points = wires.get(net, [])
        if not points:
            sys.exit(f"spare_reach: net {net} has no wire in {args.def_file}")
        near = []
        for inst, master, x, y in free:
            distance = min(abs(x - px) + abs(y - py) for px, py in points)
            if distance <= args.reach:
                near.append((distance, inst, master))
        near.sort()
        buffers = sum(1 for _, _, master in near if master.startswith("buf"))
        rows.append([net, str(len(near)), str(buffers),
                     ", ".join(f"{master} {distance:.0f}" for distance, _, master in near[:6]) or "-"])
    widths = [max(len(row[i]) for row in rows + [["net", "free spares", "buffers", "nearest (cell, um)"]]) for i in range(4)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(["net", "free spares", "buffers", "nearest (cell, um)"], widths)))
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)))
    print(rule)
    print(f"\n{len(free)} free spare gates in the layout; reach {args.reach:.0f} um.\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
