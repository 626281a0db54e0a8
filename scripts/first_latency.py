#!/usr/bin/env python3
# First-output latency against a reference stepping

import argparse
import re
import sys

RUN_LINE = re.compile(r"^progress: run (\S+), seed (\d+),")
FIRST_LINE = re.compile(r"^progress: window (\d+) lane 0 of bin 0 beam 0 left (\S+) cycles after channel 31 bin 0 was accepted$")


def read_log(path):
    run = None
    windows = []
    with open(path, errors="replace") as log:
        for line in log:
            line = line.rstrip("\n")
            match = RUN_LINE.match(line)
            if match and run is None:
                run = (match.group(1), int(match.group(2)))
                continue
            match = FIRST_LINE.match(line)
            if match:
                windows.append((int(match.group(1)), match.group(2)))
    return run, windows


def main():
    parser = argparse.ArgumentParser(description="Compare the first-output latency of every window between two bench logs.")
    parser.add_argument("reference", help="log of rev A")
    parser.add_argument("candidate", help="log of the grade, same run and seed")
    parser.add_argument("--reference-name", default="rev A")
    parser.add_argument("--candidate-name", default="grade")
    args = parser.parse_args()

    problems = []
    try:
        reference_run, reference = read_log(args.reference)
        candidate_run, candidate = read_log(args.candidate)
    except OSError as error:
        print(f"first-latency: cannot read {error.filename}: {error.strerror}")
        print("first-latency: FAIL")
        return 1

    # Same run and seed on both sides
    if reference_run is None or candidate_run is None:
        problems.append("a log has no run line")
    elif reference_run != candidate_run:
        problems.append(f"run {reference_run[0]} seed {reference_run[1]} against run {candidate_run[0]} seed {candidate_run[1]}")
    run_name = reference_run[0] if reference_run else "?"
    print(f"first-latency: run {run_name}, {len(reference)} windows in {args.reference}, {len(candidate)} in {args.candidate}")

    # Compare window by window
    if not reference or not candidate:
        problems.append("no first-output latency line")
    for name, windows in ((args.reference, reference), (args.candidate, candidate)):
        numbers = [window for window, _ in windows]
        if len(set(numbers)) != len(numbers):
            problems.append(f"a window is reported twice in {name}")
    reference_cycles = dict(reference)
    candidate_cycles = dict(candidate)
    for window in sorted(set(reference_cycles) | set(candidate_cycles)):
        if window not in candidate_cycles:
            problems.append(f"window {window} missing from {args.candidate}")
        elif window not in reference_cycles:
            problems.append(f"window {window} missing from {args.reference}")
        else:
            same = reference_cycles[window] == candidate_cycles[window]
            print(f"first-latency: window {window}: {args.reference_name} {reference_cycles[window]} cycles, "
                  f"{args.candidate_name} {candidate_cycles[window]} cycles{'' if same else ', different'}")
            if not same:
                problems.append(f"window {window}: {reference_cycles[window]} against {candidate_cycles[window]} cycles")

    for problem in problems:
        print(f"first-latency: {problem}")
    print(f"first-latency: {'PASS' if not problems else 'FAIL'}")
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
