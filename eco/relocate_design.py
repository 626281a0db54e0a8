#!/usr/bin/env python3
# Relocate a patched copy of the sources

import json
import sys
from pathlib import Path

copy = Path(sys.argv[1])
prefix = copy.as_posix().rstrip("/") + "/"


def moved(path):
    if path.startswith(("rtl/", "tb/")):
        return prefix + path
    return path


# Point the design description at the copy
design_file = copy / "design.json"
design = json.loads(design_file.read_text())
design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
design_file.write_text(json.dumps(design, indent=2) + "\n")

# Point the simulator's file list at the copy
file_list = copy / "tb" / "files.f"
lines = file_list.read_text().splitlines()
file_list.write_text("".join(moved(line) + "\n" for line in lines))

print(f"eco: {design_file} names {len(design['files'])} RTL files and "
      f"{len(design['bench']['plusargs'])} bench runs")
