#!/usr/bin/env python3
"""Verdict of the views' timing check of one stepping.

Reads the result files that scripts/views_timing.tcl wrote for each corner and mode
(RESULTS/MODE_CORNER.txt) and fails on a missing or unreadable result, a negative setup or hold
slack, or a driver of a loaded net without parasitics. A superseded stepping (--superseded-by)
has its figures printed and listed with the stepping that replaces it, and passes whatever they
are; a missing or unreadable result still fails it.
"""
import argparse
import os
import re
import sys

LINE = re.compile(r"^corner (\S+) mode (\S+) setup (-?[0-9.]+) hold (-?[0-9.]+) "
                  r"unannotated (\d+) unloaded (\d+) drivers (\d+)$")


def read_result(path, corner, mode):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        return None, f"{path} is missing or empty"
    with open(path) as handle:
        first = handle.readline().strip()
        missing = [line.split(None, 1)[1].strip() for line in handle if line.startswith("unannotated ")]
    found = LINE.match(first)
    if not found:
        return None, f"{path}: cannot read '{first}'"
    if found.group(1) != corner or found.group(2) != mode:
        return None, f"{path} holds {found.group(1)} {found.group(2)}, not {corner} {mode}"
    return {"setup": float(found.group(3)), "hold": float(found.group(4)),
            "unannotated": int(found.group(5)), "missing": missing}, None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--results", required=True, help="folder of MODE_CORNER.txt")
    parser.add_argument("--name", required=True, help="stepping, as printed")
    parser.add_argument("--corners", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--superseded-by", default="")
    args = parser.parse_args()

    failures = []
    rows = []
    for mode in args.modes.split():
        for corner in args.corners.split():
            result, problem = read_result(os.path.join(args.results, f"{mode}_{corner}.txt"), corner, mode)
            if problem:
                failures.append(problem)
                rows.append(f"{mode:5s} {corner:13s} no result")
                continue
            rows.append(f"{mode:5s} {corner:13s} setup {result['setup']:+.3f} ns  hold {result['hold']:+.3f} ns  "
                        f"unannotated {result['unannotated']}")
            if args.superseded_by:
                continue
            if result["setup"] < 0:
                failures.append(f"{mode} {corner}: setup slack {result['setup']:+.3f} ns")
            if result["hold"] < 0:
                failures.append(f"{mode} {corner}: hold slack {result['hold']:+.3f} ns")
            if result["unannotated"] > 0:
                failures.append(f"{mode} {corner}: {result['unannotated']} drivers of loaded nets without parasitics, "
                                f"such as {', '.join(result['missing'][:3])}")
    status = "superseded by " + args.superseded_by if args.superseded_by else "current stepping"
    print(f"check_views_timing: {args.name} ({status}), its views' SPEF and SDC")
    for row in rows:
        print(f"check_views_timing:   {row}")
    for failure in failures:
        print(f"check_views_timing: FAIL {args.name}: {failure}")
    if failures:
        return 1
    print(f"check_views_timing: {args.name} " + ("figures printed" if args.superseded_by else "PASS"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
