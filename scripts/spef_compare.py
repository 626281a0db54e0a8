#!/usr/bin/env python3
"""Compare two extractions of one final layout, for the record 2026-12-25 hand-off parasitics.

Run by make parasitics-compare. Prints reStructuredText tables:
  path     each net of a path report: length and cuts by layer from the DEF, resistance and
           capacitance in both SPEF files, and each stage's delay in both path reports
  groups   the capacitance and resistance of one extraction against the other for groups of nets
           (the flow's, the nets spliced by a metal route, the nets that an ECO route step routed)
  fit      the capacitance that the second extraction adds per um of each layer and per cut
  paths    the endpoints whose setup slack is more than a bound lower with the second extraction
"""
import argparse
import hashlib
import re
import statistics
import sys

import numpy

CUTS = ("mcon", "via", "via2", "via3")
LAYERS = ("met1", "met2", "met3", "met4")


def read_spef(path):
    names, nets = {}, {}
    net, section = None, None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and not line.startswith(("*D_NET", "*PORTS", "*POWER", "*GROUND")):
                    key, value = line.split(None, 1)
                    names[key] = value.strip().replace("\\", "")
                    continue
                if not line.strip():
                    continue
                section = None
            if line.startswith("*D_NET"):
                fields = line.split()
                net = {"c": float(fields[2]) * 1000.0, "r": 0.0}
                nets[names.get(fields[1], fields[1].replace("\\", ""))] = net
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN")):
                section = "other"
            elif line.startswith("*END"):
                net, section = None, None
            elif net is not None and section == "res":
                fields = line.split()
                if len(fields) == 4:
                    net["r"] += float(fields[3])
    if not nets:
        sys.exit(f"spef_compare: no net in {path}")
    return nets


def read_def(path):
    """Length in um by layer, cuts by layer, and a digest of the routing text of each net."""
    nets, units, inside, current, text = {}, 1000, False, None, []
    via_rule = re.compile(r"^(L1M1|M1M2|M2M3|M3M4)_PR")
    cut_of = {"L1M1": "mcon", "M1M2": "via", "M2M3": "via2", "M3M4": "via3"}

    def close():
        if current is not None:
            nets[current]["digest"] = hashlib.sha256("".join(text).encode()).hexdigest()

    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                close()
                break
            elif inside:
                found = re.match(r"\s*- (\S+)", line)
                if found:
                    close()
                    current = found.group(1).replace("\\", "")
                    nets[current] = {"len": dict.fromkeys(LAYERS, 0.0), "cuts": dict.fromkeys(CUTS, 0)}
                    text = []
                if current is None:
                    continue
                text.append(line)
                found = re.search(r"(?:\+ ROUTED|\+ FIXED|NEW) (met\d|li1)\s+(?:\d+\s+)?(.*)", line)
                if not found:
                    continue
                layer, rest = found.groups()
                points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest.split(" RECT ")[0])
                previous, length = None, 0.0
                for x, y in points:
                    if previous is None:
                        previous = (float(x), float(y))
                        continue
                    point = (previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y))
                    length += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                    previous = point
                if layer in LAYERS:
                    nets[current]["len"][layer] += length / units
                for word in re.sub(r"\([^)]*\)", " ", rest).split():
                    via = via_rule.match(word)
                    if via:
                        nets[current]["cuts"][cut_of[via.group(1)]] += 1
    return nets


def read_path(path):
    """Stages of a path report, launch and data first, then the capture clock: for each net, the
    cell delay of its driver, the wire delay to the next pin, and the net's load."""
    stages, lines, part = [], open(path).read().splitlines(), "launch"
    for at, line in enumerate(lines):
        if line.strip().endswith("data arrival time"):
            part = "capture"
        found = re.match(r"^\s+(\S+) \(net\)\s*$", line)
        if not found or at == 0:
            continue
        driver = lines[at - 1].split()
        load = lines[at + 1].split() if at + 1 < len(lines) else []
        # driver line: fanout cap slew delay time edge pin (cell); load line: slew delay time edge pin (cell)
        stages.append({"net": found.group(1).replace("\\", ""), "part": part, "cell_delay": float(driver[3]),
                       "wire_delay": float(load[1]) if len(load) > 3 else 0.0})
    slack = [float(line.split()[0]) for line in lines if line.strip().endswith(("slack (MET)", "slack (VIOLATED)"))]
    if not stages or len(slack) != 1:
        sys.exit(f"spef_compare: cannot read the path in {path}")
    return stages, slack[0]


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    return "\n".join(lines + [rule, ""])


def layers_text(values, unit=""):
    return " ".join(f"{key}:{value:.0f}{unit}" for key, value in values.items() if value >= 0.5) or "-"


def path_table(args, wires, first, second):
    stages_a, slack_a = read_path(args.path_first)
    stages_b, slack_b = read_path(args.path_second)
    if [stage["net"] for stage in stages_a] != [stage["net"] for stage in stages_b]:
        sys.exit("spef_compare: the two path reports run through different nets")
    rows, sums = [], {}
    for stage, other in zip(stages_a, stages_b):
        net = stage["net"]
        wire = wires.get(net, {"len": {}, "cuts": {}})
        part = "data" if stage["part"] == "launch" and not net.startswith("clk") else stage["part"] + " clock"
        delays = [(one["cell_delay"] + one["wire_delay"]) * 1000 for one in (stage, other)]
        for index, delay in enumerate(delays):
            sums[(part, index)] = sums.get((part, index), 0.0) + delay
        rows.append([part, net, layers_text(wire["len"]), layers_text(wire["cuts"]),
                     f"{first[net]['r']:.0f}" if net in first else "-", f"{second[net]['r']:.0f}" if net in second else "-",
                     f"{first[net]['c']:.2f}" if net in first else "-", f"{second[net]['c']:.2f}" if net in second else "-",
                     f"{delays[0]:.0f}", f"{delays[1]:.0f}"])
    header = ["part", "net", "length um", "cuts", f"R ohm {args.first_name}", f"R ohm {args.second_name}",
              f"C fF {args.first_name}", f"C fF {args.second_name}", f"stage ps {args.first_name}",
              f"stage ps {args.second_name}"]
    print(table(header, rows))
    for part in ("launch clock", "data", "capture clock"):
        if (part, 0) in sums:
            print(f"- {part}: {sums[(part, 0)] / 1000:.3f} ns with {args.first_name}, "
                  f"{sums[(part, 1)] / 1000:.3f} ns with {args.second_name}")
    print(f"- slack: {slack_a:+.3f} ns with {args.first_name}, {slack_b:+.3f} ns with {args.second_name}\n")


def groups_table(args, wires, first, second):
    changed, spliced = set(), set()
    if args.start_def:
        start = read_def(args.start_def)
        changed = {net for net, wire in wires.items() if start.get(net, {}).get("digest") != wire["digest"]}
    if args.spliced:
        spliced = {line.strip() for line in open(args.spliced) if line.strip() and not line.startswith("#")}
        spliced -= changed
    groups = [("the flow's", set(wires) - changed - spliced), ("spliced by the metal route", spliced),
              ("routed by the ECO route step", changed)]
    rows = []
    for name, nets in groups:
        nets = [net for net in nets if net in first and net in second and first[net]["c"] > 0
                and sum(wires[net]["len"].values()) > 0]
        if not nets:
            continue
        length = [sum(wires[net]["len"].values()) for net in nets]
        cuts = [sum(wires[net]["cuts"].values()) / sum(wires[net]["len"].values()) * 100 for net in nets]
        ratio_c = [second[net]["c"] / first[net]["c"] for net in nets]
        ratio_r = [second[net]["r"] / first[net]["r"] for net in nets if first[net]["r"] > 1]
        short = [second[net]["c"] / first[net]["c"] for net in nets if sum(wires[net]["len"].values()) < 20]
        longer = [second[net]["c"] / first[net]["c"] for net in nets if sum(wires[net]["len"].values()) >= 100]
        rows.append([name, len(nets), f"{statistics.median(length):.0f}", f"{statistics.median(cuts):.0f}",
                     f"{statistics.median(ratio_c):.3f}", f"{statistics.median(short):.3f}" if short else "-",
                     f"{statistics.median(longer):.3f}" if longer else "-",
                     f"{statistics.median(ratio_r):.3f}" if ratio_r else "-"])
    header = ["nets", "count", "median length um", "cuts per 100 um", f"C {args.second_name}/{args.first_name}",
              "nets < 20 um", "nets >= 100 um", f"R {args.second_name}/{args.first_name}"]
    print(table(header, rows))


def fit_table(args, wires, first, second):
    rows, added = [], []
    for net, wire in wires.items():
        if net not in first or net not in second or not 0 < sum(wire["len"].values()) <= 2000:
            continue
        rows.append([wire["len"][layer] for layer in LAYERS] + [wire["cuts"][cut] for cut in CUTS])
        added.append(second[net]["c"] - first[net]["c"])
    matrix, added = numpy.array(rows), numpy.array(added)
    coefficients = numpy.linalg.lstsq(matrix, added, rcond=None)[0]
    fitted = matrix @ coefficients
    share = 1.0 - ((added - fitted) ** 2).sum() / ((added - added.mean()) ** 2).sum()
    names = [f"{layer} per um" for layer in LAYERS] + [f"{cut} per cut" for cut in CUTS]
    print(table(["term", "fF added"], [[name, f"{value:+.4f}"] for name, value in zip(names, coefficients)]))
    print(f"Least squares over {len(added)} nets; the terms explain {share:.0%} of the spread.\n")


def paths_table(args):
    def read(path):
        slacks = {}
        for line in open(path):
            end, start, slack = line.rstrip("\n").split("\t")
            slacks[end] = (start, float(slack))
        if not slacks:
            sys.exit(f"spef_compare: no endpoint in {path}")
        return slacks
    first, second = read(args.slacks_first), read(args.slacks_second)
    lost = sorted(((first[end][1] - second[end][1], end) for end in first if end in second), reverse=True)
    over = [(loss, end) for loss, end in lost if loss > args.bound]
    rows = [[end, first[end][0], f"{first[end][1]:+.3f}", f"{second[end][1]:+.3f}", f"{loss:.3f}"]
            for loss, end in over[:args.rows]]
    print(f"{len(over)} of {len(lost)} endpoints lose more than {args.bound} ns; the largest loss is "
          f"{lost[0][0]:.3f} ns.\n")
    if rows:
        print(table(["endpoint", "startpoint", f"slack {args.first_name}", f"slack {args.second_name}", "loss ns"], rows))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("what", choices=("path", "groups", "fit", "paths"))
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--first", help="SPEF of the first extraction")
    parser.add_argument("--second", help="SPEF of the second extraction")
    parser.add_argument("--first-name", default="sign-off")
    parser.add_argument("--second-name", default="views")
    parser.add_argument("--path-first")
    parser.add_argument("--path-second")
    parser.add_argument("--start-def", help="DEF before the ECO route step")
    parser.add_argument("--spliced", help="nets that the metal route spliced, one a line")
    parser.add_argument("--slacks-first")
    parser.add_argument("--slacks-second")
    parser.add_argument("--bound", type=float, default=0.05)
    parser.add_argument("--rows", type=int, default=20)
    args = parser.parse_args()
    if args.what == "paths":
        paths_table(args)
        return 0
    wires = read_def(args.def_file)
    first, second = read_spef(args.first), read_spef(args.second)
    {"path": path_table, "groups": groups_table, "fit": fit_table}[args.what](args, wires, first, second)
    return 0


if __name__ == "__main__":
    sys.exit(main())
