#!/usr/bin/env python3
# Layout checksums

import argparse
import hashlib
import os
import sys

HEADER = 0x00
BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
DATE_BYTES = 24


class LayoutError(Exception):
    pass


def gds_digest(path):
    with open(path, "rb") as stream:
        data = bytearray(stream.read())
    size = len(data)
    if size < 4 or data[2] != HEADER:
        raise LayoutError(f"{path} does not begin with a GDSII HEADER record")

    # Zero the dates of the library and of every structure
    # BGNLIB and BGNSTR each hold the time of writing and of last access, twelve 16-bit words,
    # which change with every build while the shapes stay the same.
    position = 0
    libraries = 0
    structures = 0
    ended = False
    while position < size:
        if position + 4 > size:
            raise LayoutError(f"{path}: record header cut off at byte {position}")
        length = (data[position] << 8) | data[position + 1]
        kind = data[position + 2]
        if length < 4 or length % 2:
            raise LayoutError(f"{path}: bad record length {length} at byte {position}")
        if position + length > size:
            raise LayoutError(f"{path}: record at byte {position} runs past the end of the file")
        if kind == BGNLIB or kind == BGNSTR:
            if length != 4 + DATE_BYTES:
                raise LayoutError(f"{path}: date record of {length} bytes at byte {position}")
            data[position + 4:position + 4 + DATE_BYTES] = bytes(DATE_BYTES)
            if kind == BGNLIB:
                libraries += 1
            else:
                structures += 1
        position += length
        if kind == ENDLIB:
            ended = True
            break

    # Padding after ENDLIB must be zero
    if not ended:
        raise LayoutError(f"{path}: no ENDLIB record")
    if any(data[position:]):
        raise LayoutError(f"{path}: data after ENDLIB at byte {position}")
    if libraries != 1:
        raise LayoutError(f"{path}: {libraries} BGNLIB records")
    note = f"GDS, dates of the library and of {structures} structures zeroed"
    return hashlib.sha256(data).hexdigest(), note


def raw_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest(), "whole file as written"


def layout_digest(path):
    if path.lower().endswith(".gds"):
        return gds_digest(path)
    return raw_digest(path)


def read_record(path):
    recorded = {}
    with open(path) as record:
        for line in record:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            digest, name = line.split(None, 1)
            recorded[os.path.basename(name)] = (digest, name)
    return recorded


def main():
    parser = argparse.ArgumentParser(description="sha256 of a DEF as written and of a GDS with its dates zeroed.")
    parser.add_argument("files", nargs="+", help="DEF or GDS files")
    parser.add_argument("--check", metavar="RECORD", help="compare against the entry of the same file name in RECORD")
    args = parser.parse_args()

    recorded = read_record(args.check) if args.check else None
    failed = 0
    for path in args.files:
        print(f"layout-checksum: {path}", flush=True)
        try:
            digest, note = layout_digest(path)
        except (OSError, LayoutError) as error:
            print(f"layout-checksum: {error}")
            failed += 1
            continue
        print(f"layout-checksum: {note}")
        print(f"{digest}  {path}")
        if recorded is None:
            continue
        entry = recorded.get(os.path.basename(path))
        if entry is None:
            print(f"layout-checksum: {args.check} has no entry for {os.path.basename(path)}")
            failed += 1
        elif entry[0] != digest:
            print(f"layout-checksum: {path} differs from the recorded {entry[1]} ({entry[0]})")
            failed += 1
        else:
            print(f"layout-checksum: {path} matches the recorded {entry[1]}")

    print(f"layout-checksum: {'PASS' if failed == 0 else 'FAIL'}")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
