#!/usr/bin/env python3
# Metal density of a GDS by the kit's density rules

import argparse
import math
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

LAYERS = ["li1", "m1", "m2", "m3", "m4", "m5"]


def fail(message):
    print(f"density: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--deck", required=True)
parser.add_argument("--timeout", type=int, default=1800)
args = parser.parse_args()

for path in (args.gds, args.deck):
    if not os.path.isfile(path):
        fail(f"{path} not found")
os.makedirs(args.work, exist_ok=True)

# Give the deck whole paths, since it reads a relative report path from the folder of the GDS
report = os.path.abspath(os.path.join(args.work, "density.lyrdb"))
log = os.path.join(args.work, "density.log")
if os.path.exists(report):
    os.remove(report)

# Read each layer's least clear area from the deck
limits = {}
with open(args.deck) as stream:
    for match in re.finditer(r"if (\w+)_ca_density (?:<|&lt;) ([0-9.]+)", stream.read()):
        limits[match.group(1)] = float(match.group(2))
missing = [layer for layer in LAYERS if layer not in limits]
if missing:
    fail(f"the deck gives no rule for {', '.join(missing)}")

# Run the deck
print(f"density: {args.gds} by {os.path.basename(args.deck)}", flush=True)
command = ["klayout", "-b", "-r", args.deck, "-rd", f"input={os.path.abspath(args.gds)}", "-rd", f"top_cell={args.top}",
           "-rd", f"report={report}"]
try:
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
except subprocess.TimeoutExpired:
    fail(f"the deck ran past {args.timeout} s, log in {log}")
if status != 0:
    fail(f"the deck ended with exit {status}, log in {log}")

# Read the clear-area density of each layer from the log
# The deck divides by the area of the outline layer, so a missing outline gives no finite figure.
densities = {}
with open(log) as stream:
    for line in stream:
        match = re.match(r"^(\w+)_ca_density is (\S+)$", line.strip())
        if match:
            densities[match.group(1)] = float(match.group(2))
missing = [layer for layer in LAYERS if layer not in densities]
if missing:
    fail(f"no density figure for {', '.join(missing)} in {log}")
bad = [layer for layer in LAYERS if not math.isfinite(densities[layer]) or not 0.0 <= densities[layer] <= 1.0]
if bad:
    fail(f"density figure out of range for {', '.join(bad)}")

# Count the deck's violations
if not os.path.isfile(report):
    fail(f"the deck wrote no report {report}")
try:
    root = ElementTree.parse(report).getroot()
except ElementTree.ParseError as error:
    fail(f"report {report} unreadable: {error}")
items = root.find("items")
if items is None:
    fail(f"report {report} has no items section")
violations = [item.findtext("category", "").strip("'") for item in items.findall("item")]

# Report each layer against its rule
print(f"density: {'layer':6} {'metal':>7} {'clear':>7} {'least':>7}")
for layer in LAYERS:
    clear = densities[layer]
    verdict = "ok" if clear >= limits[layer] else "below"
    print(f"density: {layer:6} {1.0 - clear:7.3f} {clear:7.3f} {limits[layer]:7.2f}  {verdict}")
below = [layer for layer in LAYERS if densities[layer] < limits[layer]]
if violations or below:
    fail(f"{len(violations)} violations in the report ({', '.join(sorted(set(violations)))}), "
         f"layers below their rule: {', '.join(below) or 'none'}")
print("density: PASS 0 violations")
