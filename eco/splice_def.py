#!/usr/bin/env python3
"""Splice of rerouted nets into a DEF"""

import argparse
import os
import re
import sys

SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
            "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
            "SCANCHAINS", "GROUPS", "BEGINEXT")
SECTION_START = re.compile(r"^(%s)\b" % "|".join(SECTIONS))
ENTRY_START = re.compile(r"^\s*- ")


class Layout:
    """A DEF as lines outside sections and, for each section, its count line and named entries"""

    def __init__(self, path):
        self.outside = []
        self.sections = {}
        section = None
        with open(path) as handle:
            for line in handle:
                if line.startswith("#"):
                    continue
                if section is None:
                    match = SECTION_START.match(line)
                    if match:
                        section = match.group(1)
                        if section in self.sections:
                            raise ValueError(f"{path}: section {section} appears twice")
                        self.sections[section] = {"head": line, "entries": {}, "order": [], "tail": None}
                        self.outside.append(f"<{section}>\n")
                        entry = None
                    else:
                        self.outside.append(line)
                    continue
                current = self.sections[section]
                if line.startswith("END " + section):
                    current["tail"] = line
                    section = None
                    continue
                if ENTRY_START.match(line):
                    # Entries without a name of their own (blockages) are told apart by their order
                    name = line.split()[1]
                    if name in current["entries"]:
                        if section in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                            raise ValueError(f"{path}: {section} holds {name} twice")
                        repeat = 2
                        while f"{name} #{repeat}" in current["entries"]:
                            repeat += 1
                        name = f"{name} #{repeat}"
                    current["entries"][name] = [line]
                    current["order"].append(name)
                    entry = name
                elif entry is None:
                    current["entries"].setdefault("", []).append(line)
                    if "" not in current["order"]:
                        current["order"].append("")
                else:
                    current["entries"][entry].append(line)
        if section is not None:
            raise ValueError(f"{path}: section {section} has no END")
        if "NETS" not in self.sections:
            raise ValueError(f"{path}: no NETS section")

    def entries(self, section):
        return self.sections[section]["entries"] if section in self.sections else {}

    def write(self, path):
        with open(path, "w") as handle:
            for line in self.outside:
                match = re.match(r"^<([A-Z]+)>\n$", line)
                if not match:
                    handle.write(line)
                    continue
                current = self.sections[match.group(1)]
                handle.write(current["head"])
                for name in current["order"]:
                    handle.writelines(current["entries"][name])
                handle.write(current["tail"])


def plain(name):
    """A DEF name without its escapes"""
    return re.sub(r"\\(.)", r"\1", name)


def connections(lines):
    """The part of a net before its wiring, with spaces evened out"""
    text = " ".join("".join(lines).split())
    return re.split(r" \+ (ROUTED|FIXED|COVER|NOSHIELD) ", text)[0].rstrip(" ;")


def has_wiring(lines):
    return re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", "".join(lines)) is not None


def pin_count(lines):
    return len(re.findall(r"\( \S+ \S+ \)", connections(lines)))


def group_members(layout):
    members = {}
    for name, lines in layout.entries("GROUPS").items():
        words = " ".join(lines).replace(";", " ").split()
        members[name] = sorted(words[2:])
    return members


def compare(start, final, changed):
    """Differences between two layouts outside the changed nets, as text lines"""
    faults = []

    # Compare the lines outside the sections
    if start.outside != final.outside:
        for index, (old, new) in enumerate(zip(start.outside, final.outside)):
            if old != new:
                faults.append(f"header line {index + 1}: {old.strip()!r} became {new.strip()!r}")
                break
        if len(start.outside) != len(final.outside):
            faults.append(f"{len(start.outside)} header lines became {len(final.outside)}")

    # Compare every section entry by entry
    for section in sorted(set(start.sections) | set(final.sections)):
        if section == "GROUPS":
            continue
        old_entries = start.entries(section)
        new_entries = final.entries(section)
        skip = changed if section == "NETS" else set()
        if section not in start.sections or section not in final.sections:
            faults.append(f"section {section} is only in one layout")
            continue
        if section != "NETS" and start.sections[section]["head"] != final.sections[section]["head"]:
            faults.append(f"{section}: count line {start.sections[section]['head'].strip()!r} "
                          f"became {final.sections[section]['head'].strip()!r}")
        for name in sorted(set(old_entries) - set(new_entries) - skip):
            faults.append(f"{section} {name}: removed")
        for name in sorted(set(new_entries) - set(old_entries) - skip):
            faults.append(f"{section} {name}: added")
        for name in old_entries:
            if name in skip or name not in new_entries:
                continue
            if old_entries[name] != new_entries[name]:
                faults.append(f"{section} {name}: differs")
        if section != "NETS":
            kept = [name for name in start.sections[section]["order"] if name in new_entries]
            if kept != [name for name in final.sections[section]["order"] if name in old_entries]:
                faults.append(f"{section}: entries in another order")

    # Compare the groups by their members, whose order the writer does not keep
    old_groups = group_members(start)
    new_groups = group_members(final)
    for name in sorted(set(old_groups) | set(new_groups)):
        if old_groups.get(name) != new_groups.get(name):
            faults.append(f"GROUPS {name}: members differ")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="routed layout before the change")
    parser.add_argument("--patched", required=True, help="start with the new connections and the changed nets unwired")
    parser.add_argument("--routed", required=True, help="scratch layout with the changed nets routed")
    parser.add_argument("--nets", required=True, help="file of changed net names, one a line")
    parser.add_argument("--out", required=True, help="final layout")
    parser.add_argument("--show", type=int, default=20, help="differences to print")
    args = parser.parse_args()

    # Read the changed nets and the layouts
    with open(args.nets) as handle:
        listed = {plain(line.split()[0]) for line in handle if line.strip() and not line.startswith("#")}
    if not listed:
        sys.exit(f"splice_def: no nets in {args.nets}")
    print(f"splice_def: {len(listed)} changed nets in {args.nets}")
    start = Layout(args.start)
    patched = Layout(args.patched)
    routed = Layout(args.routed)

    # Name the changed nets as each layout writes them
    changed = set()
    for layout in (start, patched, routed):
        changed |= {name for name in layout.entries("NETS") if plain(name) in listed}
    found = {plain(name) for name in changed}
    faults = [f"{name} is in none of the layouts" for name in sorted(listed - found)]

    # Take the changed nets' wiring from the scratch layout
    nets = patched.entries("NETS")
    routed_nets = routed.entries("NETS")
    wired = 0
    for name in sorted(changed):
        if name not in nets:
            if name in start.entries("NETS"):
                print(f"splice_def: {name} is removed by the patch")
            continue
        if has_wiring(nets[name]):
            faults.append(f"{name} still has wiring in the patched layout")
        if name not in routed_nets:
            faults.append(f"{name} is missing from the routed layout")
            continue
        if connections(routed_nets[name]) != connections(nets[name]):
            faults.append(f"{name} has other connections in the routed layout")
            continue
        if pin_count(nets[name]) > 1 and not has_wiring(routed_nets[name]):
            faults.append(f"{name} has {pin_count(nets[name])} pins and no wiring in the routed layout")
            continue
        nets[name] = routed_nets[name]
        wired += has_wiring(nets[name])
    print(f"splice_def: wiring of {wired} nets taken from {args.routed}")
    for name in sorted(set(routed_nets) - set(nets)):
        faults.append(f"{name} is in the routed layout only")
    written = args.out + ".new"
    patched.write(written)

    # Check the final layout against the start outside the changed nets
    final = Layout(written)
    faults += compare(start, final, changed)
    for name in sorted(changed & set(final.entries("NETS"))):
        if final.entries("NETS")[name] != nets[name]:
            faults.append(f"NETS {name}: not written as spliced")
    components = final.entries("COMPONENTS")
    fill = sum(1 for lines in components.values() if re.search(r"__fill_\d", lines[0]))
    held = len(set(final.entries("NETS")) - changed)
    print(f"splice_def: compared with {args.start}: {len(components)} components ({fill} fill), "
          f"{len(final.entries('SPECIALNETS'))} special nets, {held} held nets, {len(final.entries('PINS'))} pins")
    if faults:
        for fault in faults[:args.show]:
            print(f"splice_def: {fault}")
        os.replace(written, args.out + ".failed")
        print(f"splice_def: FAIL, {len(faults)} differences outside the changed nets or faults of the splice, "
              f"layout kept as {args.out}.failed")
        sys.exit(1)
    os.replace(written, args.out)
    print(f"splice_def: PASS, {args.out} differs from the start only in the changed nets")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        sys.exit(f"splice_def: {error}")
