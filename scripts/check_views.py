#!/usr/bin/env python3
# Views check

import argparse
import filecmp
import os
import re
import shlex
import statistics
import subprocess
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_order import EDGES, center_of, edge_of, read_def_pins, read_ports  # noqa: E402

CHECKS = ("copies", "lef", "lib", "spef", "sdc", "pins")
SUPPLY_USES = ("POWER", "GROUND")
TOLERANCE_UM = 0.0015
PORTS = r"\[get_ports\s+(?:\{([^}]+)\}|([^\s\]]+))\]"


def log(message):
    print(f"check_views: {message}", flush=True)


class Result:
    def __init__(self):
        self.failures = 0

    def item(self, name, problems, figure):
        passed = not problems
        print(f"check_views: {name:<28} {'PASS' if passed else 'FAIL'}  {figure}", flush=True)
        for problem in problems[:10]:
            print(f"check_views:     {problem}", flush=True)
        if len(problems) > 10:
            print(f"check_views:     and {len(problems) - 10} more", flush=True)
        if not passed:
            self.failures += 1


def read_text(path, problems):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        problems.append(f"{path} is missing or empty")
        return ""
    with open(path, errors="replace") as handle:
        return handle.read()


def same_rect(first, second):
    return all(abs(a - b) <= TOLERANCE_UM for a, b in zip(first, second))


def generated_header(text, path, problems, marker):
    head = "\n".join(text.splitlines()[:3])
    if marker not in head:
        problems.append(f"{path} does not say in its first lines that it is generated ({marker})")


# Copies of the GDS and the netlist
def check_copies(args, top, result):
    for suffix, source in ((".gds", "final.gds"), (".v", "final.v")):
        path = os.path.join(args.dir, top + suffix)
        origin = os.path.join(args.layout, source)
        problems = []
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            problems.append(f"{path} is missing or empty")
        elif not filecmp.cmp(path, origin, shallow=False):
            problems.append(f"{path} differs from {origin}")
        figure = f"{os.path.getsize(path) if os.path.isfile(path) else 0} bytes, equal to {origin}"
        if not problems and suffix == ".gds":
            figure += gds_top(path, top, problems)
        if not problems and suffix == ".v":
            with open(path) as handle:
                if not re.search(rf"^module\s+{re.escape(top)}\s*\(", handle.read(), re.M):
                    problems.append(f"{path} has no module {top}")
        result.item(f"copy {suffix[1:]}", problems, figure)


def gds_top(path, top, problems):
    try:
        import klayout.db as db
    except ImportError:
        problems.append("klayout's Python module is missing, so the GDS top cell is unchecked")
        return ""
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        problems.append(f"{path} has top cells {tops}, not {top}")
        return ""
    box = layout.top_cell().dbbox()
    return f", top cell {top} of {box.width():.2f} x {box.height():.2f} um"


# Abstract
def parse_lef(text):
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S)
    if not macro:
        return None
    body = macro.group(2)
    lef = {"name": macro.group(1), "class": "", "size": None, "pins": {}, "obs": {}}
    found = re.search(r"^\s*CLASS\s+(\S+)", body, re.M)
    lef["class"] = found.group(1) if found else ""
    found = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
    lef["size"] = (float(found.group(1)), float(found.group(2))) if found else None
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        text_pin = pin.group(2)
        direction = re.search(r"DIRECTION\s+(\S+)", text_pin)
        use = re.search(r"USE\s+(\S+)", text_pin)
        lef["pins"][pin.group(1)] = {
            "direction": direction.group(1).lower() if direction else "",
            "use": use.group(1).upper() if use else "SIGNAL",
            "shapes": layer_rects(text_pin),
        }
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if obs:
        for layer, rect in layer_rects(obs.group(1)):
            lef["obs"].setdefault(layer, []).append(rect)
    return lef


def layer_rects(text):
    shapes = []
    layer = None
    for line in text.splitlines():
        found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if found:
            layer = found.group(1)
            continue
        found = re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", line)
        if found and layer:
            shapes.append((layer, tuple(float(value) for value in found.groups())))
    return shapes


def def_wire_layers(path):
    """Layers that carry wires, signal and special, in a DEF."""
    used = set()
    with open(path) as handle:
        section = None
        for line in handle:
            if re.match(r"^(SPECIALNETS|NETS)\s+\d+", line):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section:
                for found in re.finditer(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", line):
                    used.add((section, found.group(1)))
    return used


def check_lef(args, top, ports, die, pins, result):
    path = os.path.join(args.dir, f"{top}.lef")
    problems = []
    text = read_text(path, problems)
    lef = parse_lef(text) if text else None
    if text and lef is None:
        problems.append(f"{path} has no MACRO")
    if lef is None:
        result.item("lef", problems, "unread")
        return
    generated_header(text, path, problems, "generated by")
    if lef["name"] != top or lef["class"] != "BLOCK":
        problems.append(f"MACRO {lef['name']} CLASS {lef['class']}, not {top} CLASS BLOCK")
    width, height = die[2] - die[0], die[3] - die[1]
    if lef["size"] is None or not same_rect(lef["size"], (width, height)):
        problems.append(f"SIZE {lef['size']} is not the die's {width:.3f} x {height:.3f}")

    # Signal pins
    for name, direction in ports.items():
        pin = lef["pins"].get(name)
        if pin is None:
            problems.append(f"{name} has no PIN")
            continue
        if pin["direction"] != direction or pin["use"] != "SIGNAL":
            problems.append(f"PIN {name} is {pin['direction']} {pin['use']}, the netlist has {direction}")
        layout = pins.get(name, {}).get("shapes", [])
        if not pin["shapes"]:
            problems.append(f"PIN {name} has no shape")
        elif sorted(pin["shapes"]) != sorted(layout) and not all(
                any(layer == other_layer and same_rect(rect, other) for other_layer, other in layout)
                for layer, rect in pin["shapes"]):
            problems.append(f"PIN {name} at {pin['shapes'][0]} is not where the layout has it ({layout[:1]})")
    signal_extra = [name for name, pin in lef["pins"].items() if pin["use"] == "SIGNAL" and name not in ports]
    problems += [f"PIN {name} is no port of the netlist" for name in signal_extra]
    result.item("lef signal pins", problems, f"{len(ports)} ports, each a PIN on the layout's layer and place")

    # Supply pins
    problems = []
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in SUPPLY_USES}
    if not supplies:
        problems.append("the layout has no supply pins")
    figures = []
    for name, layout_pin in sorted(supplies.items()):
        pin = lef["pins"].get(name)
        if pin is None:
            problems.append(f"supply {name} has no PIN")
            continue
        if pin["use"] != layout_pin["use"] or pin["direction"] != "inout":
            problems.append(f"PIN {name} is {pin['direction']} {pin['use']}, not inout {layout_pin['use']}")
        missing = [shape for shape in layout_pin["shapes"]
                   if not any(shape[0] == layer and same_rect(shape[1], rect) for layer, rect in pin["shapes"])]
        extra = [shape for shape in pin["shapes"]
                 if not any(shape[0] == layer and same_rect(shape[1], rect) for layer, rect in layout_pin["shapes"])]
        for layer, rect in missing[:3]:
            problems.append(f"{name} shape on {layer} at {rect} is not in the LEF")
        for layer, rect in extra[:3]:
            problems.append(f"{name} LEF shape on {layer} at {rect} is not a pin shape of the layout")
        layers = sorted({layer for layer, _ in layout_pin["shapes"]})
        figures.append(f"{name} {len(pin['shapes'])} shapes on {'/'.join(layers)}")
    supply_extra = [name for name, pin in lef["pins"].items() if pin["use"] in SUPPLY_USES and name not in supplies]
    problems += [f"supply PIN {name} is no supply pin of the layout" for name in supply_extra]
    result.item("lef supply pins", problems, ", ".join(figures) + ", each equal to the layout's")

    # Obstructions
    problems = []
    used = def_wire_layers(os.path.join(args.layout, "final.def"))
    signal_layers = {layer for section, layer in used if section == "NETS"}
    all_layers = {layer for _, layer in used}
    if not lef["obs"]:
        problems.append("the LEF has no OBS")
    for layer in sorted(signal_layers - set(lef["obs"])):
        problems.append(f"signal wires on {layer} but no OBS there")
    for layer in sorted(set(lef["obs"]) - all_layers):
        if layer.startswith("met"):
            problems.append(f"OBS on {layer}, which the layout leaves free")
    for layer, rects in lef["obs"].items():
        for rect in rects:
            if rect[0] < die[0] - TOLERANCE_UM or rect[1] < die[1] - TOLERANCE_UM or \
               rect[2] > die[2] + TOLERANCE_UM or rect[3] > die[3] + TOLERANCE_UM:
                problems.append(f"OBS on {layer} at {rect} leaves the outline")
                break
    if "met5" in lef["obs"]:
        problems.append("OBS on met5, where the top's straps join the supply pins")
    free = sorted(layer for layer in ("met1", "met2", "met3", "met4", "met5") if layer not in lef["obs"])
    result.item("lef obstructions", problems,
                f"OBS on {', '.join(sorted(lef['obs']))}; signal wires on {', '.join(sorted(signal_layers))}; "
                f"free: {', '.join(free) or 'none'}")


# Timing views
def groups(text, keyword):
    """(argument, body) of each group KEYWORD (ARG) { ... } at any depth."""
    found = []
    for match in re.finditer(rf"\b{keyword}\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{{", text):
        depth, position = 1, match.end()
        while depth and position < len(text):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
            position += 1
        found.append((match.group(1), text[match.end():position - 1]))
    return found


def attribute(text, name):
    found = re.search(rf"\b{name}\s*:\s*\"?([^;\"]+)\"?\s*;", text)
    return found.group(1).strip() if found else None


def corner_conditions(corner):
    found = re.match(r"[a-z]+_(n?)(\d+)C_(\d)v(\d+)$", corner)
    if not found:
        return None
    temperature = float(found.group(2)) * (-1 if found.group(1) else 1)
    return temperature, float(f"{found.group(3)}.{found.group(4)}")


def untimed_inputs(args, top):
    """Inputs that may have no arc: held by case analysis in func mode, or unread by the design."""
    names = set()
    sdc = os.path.join(args.dir, f"{top}_func.sdc")
    if os.path.isfile(sdc):
        with open(sdc) as handle:
            for found in re.finditer(r"^set_case_analysis\s+\S+\s+" + PORTS, handle.read(), re.M):
                names.update((found.group(1) or found.group(2)).split())
    if args.config:
        with open(args.config, "rb") as handle:
            config = tomllib.load(handle)
        for entry in config.get("allow", []):
            if entry.get("what") == "unread_input":
                names.update(entry.get("names", []))
    return names


def check_libs(args, top, ports, pins, result):
    supplies = sorted(name for name, pin in pins.items() if pin["use"] in SUPPLY_USES)
    allowed = untimed_inputs(args, top)
    delays = {}
    for corner in args.corners:
        path = os.path.join(args.dir, f"{top}_{corner}.lib")
        problems = []
        text = read_text(path, problems)
        if not text:
            result.item(f"lib {corner}", problems, "unread")
            continue
        generated_header(text, path, problems, "generated by")
        if "estimate" not in "\n".join(text.splitlines()[:3]):
            problems.append(f"{path} does not say that its figures are estimates")
        library = re.search(r"^library\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M)
        if not library or library.group(1) != f"{top}_{corner}":
            problems.append(f"library is {library.group(1) if library else 'missing'}, not {top}_{corner}")
        conditions = corner_conditions(corner)
        temperature, voltage = attribute(text, "nom_temperature"), attribute(text, "nom_voltage")
        if conditions and (temperature is None or voltage is None or abs(float(temperature) - conditions[0]) > 0.01
                           or abs(float(voltage) - conditions[1]) > 0.001):
            problems.append(f"nom_temperature {temperature} and nom_voltage {voltage} are not those of {corner}")
        cells = groups(text, "cell")
        if [name for name, _ in cells] != [top]:
            problems.append(f"cells {[name for name, _ in cells]}, not {top} alone")
            result.item(f"lib {corner}", problems, "unread")
            continue
        cell = cells[0][1]
        pg_pins = sorted(name for name, _ in groups(cell, "pg_pin"))
        if pg_pins != supplies:
            problems.append(f"pg_pins {pg_pins} are not the layout's supply pins {supplies}")
        lib_pins = {name: body for name, body in groups(cell, "pin")}
        outputs_timed, inputs_timed, clocks = 0, 0, []
        untimed = []
        corner_delays = []
        for name, direction in ports.items():
            body = lib_pins.get(name)
            if body is None:
                problems.append(f"{name} has no pin")
                continue
            if attribute(body, "direction") != direction:
                problems.append(f"pin {name} is {attribute(body, 'direction')}, the netlist has {direction}")
            if attribute(body, "clock") == "true":
                clocks.append(name)
                continue
            arcs = groups(body, "timing")
            kinds = {attribute(arc, "timing_type") for _, arc in arcs}
            if direction == "output":
                if not arcs:
                    problems.append(f"output {name} has no timing arc")
                    continue
                outputs_timed += 1
                for _, arc in arcs:
                    if attribute(arc, "timing_type") == "rising_edge":
                        for _, table in groups(arc, "cell_rise") + groups(arc, "cell_fall"):
                            values = re.search(r"values\s*\(([^;]*)\)\s*;", table, re.S)
                            if values:
                                corner_delays += [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?",
                                                                                        values.group(1))]
            elif not arcs:
                untimed.append(name)
            elif not kinds & {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"}:
                problems.append(f"input {name} has arcs {sorted(kinds)} but no setup or recovery check")
            else:
                inputs_timed += 1
        extra = [name for name in lib_pins if name not in ports]
        problems += [f"pin {name} is no port of the netlist" for name in extra]
        for name in untimed:
            if name not in allowed:
                problems.append(f"input {name} has no timing arc and is neither held by case analysis nor unread")
        if sorted(clocks) != sorted(args.clocks):
            problems.append(f"clock pins {clocks}, not {' and '.join(args.clocks)}")
        if not corner_delays or any(value < 0 for value in corner_delays):
            problems.append("no clock-to-output delays, or negative ones")
        else:
            delays[corner] = statistics.mean(corner_delays)
        result.item(f"lib {corner}", problems,
                    f"{len(lib_pins)} pins, clocks {'/'.join(clocks)}, {outputs_timed} outputs and {inputs_timed} inputs "
                    f"timed, {len(untimed)} inputs without arcs (case analysis or unread), supplies {'/'.join(pg_pins)}, "
                    f"mean clock-to-output {delays.get(corner, 0):.3f} ns")
    order_problems = []
    ordered = [corner for corner in args.corners if corner in delays]
    ranked = sorted(ordered, key=lambda corner: -delays[corner])
    expected = [corner for prefix in ("ss", "tt", "ff") for corner in ordered if corner.startswith(prefix)]
    if len(ordered) != len(args.corners):
        order_problems.append("a corner's view is missing")
    elif ranked != expected:
        order_problems.append(f"clock-to-output is slower at {ranked[0]} than the order ss, tt, ff allows")
    result.item("lib corner order", order_problems,
                ", ".join(f"{corner} {delays[corner]:.3f} ns" for corner in ordered) + " (slow to fast)")


# Parasitics
def check_spefs(args, top, result):
    def_nets = 0
    with open(os.path.join(args.layout, "final.def")) as handle:
        for line in handle:
            found = re.match(r"^NETS\s+(\d+)\s*;", line)
            if found:
                def_nets = int(found.group(1))
                break
    totals = {}
    for corner in args.corners:
        path = os.path.join(args.dir, f"{top}_{corner}.spef")
        problems = []
        nets, total = 0, 0.0
        design = None
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            problems.append(f"{path} is missing or empty")
        else:
            with open(path) as handle:
                for line in handle:
                    if line.startswith("*D_NET"):
                        fields = line.split()
                        nets += 1
                        total += float(fields[2])
                    elif line.startswith("*DESIGN "):
                        design = line.split('"')[1]
        if design != top:
            problems.append(f"*DESIGN is {design}, not {top}")
        if nets < 0.95 * def_nets:
            problems.append(f"{nets} nets against {def_nets} in the layout")
        totals[corner] = total
        result.item(f"spef {corner}", problems, f"{nets} nets of {def_nets}, total capacitance {total:.1f} pF")
    problems = []
    ordered = [corner for prefix in ("ss", "tt", "ff") for corner in args.corners if corner.startswith(prefix)]
    values = [totals.get(corner, 0) for corner in ordered]
    if any(value <= 0 for value in values) or values != sorted(values, reverse=True) or len(set(values)) != len(values):
        problems.append("the capacitance does not fall from the slow to the fast corner (max, nom and min rules)")
    result.item("spef corner order", problems, ", ".join(f"{corner} {totals.get(corner, 0):.1f} pF" for corner in ordered))


# Constraints
def check_sdcs(args, top, ports, result):
    netlist_path = os.path.join(args.layout, "final.v")
    netlist = open(netlist_path).read() if os.path.isfile(netlist_path) else ""
    inputs = [name for name, direction in ports.items() if direction == "input" and name not in args.clocks]
    outputs = [name for name, direction in ports.items() if direction == "output"]
    for mode in args.modes:
        path = os.path.join(args.dir, f"{top}_{mode}.sdc")
        problems = []
        text = read_text(path, problems)
        if not text:
            result.item(f"sdc {mode}", problems, "unread")
            continue
        generated_header(text, path, problems, "generated by")
        body = "\n".join(line for line in text.splitlines() if not line.lstrip().startswith("#"))
        joined = re.sub(r"\\\n\s*", " ", body)
        bare = re.sub(r"\{[^}]*\}", "{}", joined)
        for pattern, what in ((r"\$", "a variable"), (r"^\s*source\b", "a source command"), (r"\[\s*expr\b", "an expression"),
                              (r"\b(?:if|foreach|proc|set)\s", "Tcl commands"), (r"(?<![\w.\]])/(?:opt|usr|home|work|tmp|var|root)/", "a path outside the repository")):
            if re.search(pattern, bare, re.M):
                problems.append(f"{path} still holds {what}")
        periods = dict(re.findall(r"^create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)", joined, re.M))
        if sorted(periods) != sorted(args.clocks) or any(float(value) <= 0 for value in periods.values()):
            problems.append(f"clocks {periods}, not {' and '.join(args.clocks)}")
        for kind, names in (("input", inputs), ("output", outputs)):
            for side in ("-max", "-min"):
                constrained = set()
                for line in re.findall(rf"^set_{kind}_delay\s.*$", joined, re.M):
                    if f" {side} " in line:
                        found = re.search(PORTS + r"\s*$", line)
                        if found:
                            constrained.update((found.group(1) or found.group(2)).split())
                missing = [name for name in names if name not in constrained]
                if missing:
                    problems.append(f"{len(missing)} {kind}s without a {side} delay, such as {missing[0]}")
        value = "0" if mode == "func" else "1"
        held = {}
        for found in re.finditer(r"^set_case_analysis\s+(\S+)\s+" + PORTS, joined, re.M):
            for name in (found.group(2) or found.group(3)).split():
                held[name] = found.group(1)
        if held.get("scan_en") != value or held.get("test_mode") != value:
            problems.append(f"case analysis {held}, not scan_en and test_mode at {value}")
        derates = re.findall(r"^set_timing_derate\s.*$", joined, re.M)
        if len(derates) < 4 or not any("sky130_sram" in line for line in derates):
            problems.append(f"{len(derates)} derates, not the design's and the SRAMs'")
        loads = set()
        for found in re.finditer(r"^set_load\s.*" + PORTS, joined, re.M):
            loads.update((found.group(1) or found.group(2)).split())
        if [name for name in outputs if name not in loads]:
            problems.append("an output without a load")
        references = set(re.findall(r"-reference_pin\s+\[get_pins\s+\{([^}]+)/\w+\}\]", joined))
        for instance in references:
            if instance not in netlist:
                problems.append(f"reference pin of {instance}, which the netlist lacks")
        result.item(f"sdc {mode}", problems,
                    f"clocks {', '.join(f'{name} {period} ns' for name, period in sorted(periods.items()))}; "
                    f"every port delayed; {len(references)} reference registers; {len(derates)} derates")


# Pin order
def check_pin_order(args, top, ports, die, pins, result):
    path = os.path.join(args.dir, f"{top}_pins.txt")
    problems = []
    text = read_text(path, problems)
    if text:
        generated_header(text, path, problems, "Generated by scripts/pin_order.py")
    listed = {}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) == 6 and not line.startswith("#"):
            name, direction, edge, layer = fields[:4]
            if name in listed:
                problems.append(f"{name} is listed twice")
            listed[name] = (direction, edge, layer, float(fields[4]), float(fields[5]))
    for name, direction in ports.items():
        if name not in listed:
            problems.append(f"{name} is not listed")
            continue
        got_direction, edge, layer, x, y = listed[name]
        shapes = pins.get(name, {}).get("shapes", [])
        if not shapes:
            problems.append(f"{name} has no pin in the layout")
            continue
        center = center_of(shapes[0][1])
        if got_direction != direction or layer != shapes[0][0] or edge != edge_of(center, die) or \
           abs(x - center[0]) > 0.001 or abs(y - center[1]) > 0.001:
            problems.append(f"{name} is listed as {listed[name]}, the layout has {shapes[0][0]} at {center}")
    problems += [f"{name} is no port of the netlist" for name in listed if name not in ports]
    counts = ", ".join(f"{edge} {sum(1 for item in listed.values() if item[1] == edge)}" for edge in EDGES)
    result.item("pin order", problems, f"{len(listed)} pins ({counts}), each on the layout's edge, layer and place")


def run_cases(folder):
    """Each case folder holds 'command' (a script and its arguments), 'expect' (text of the output) and
    optionally 'exit' (the exit code, 1 unless given)."""
    here = os.path.dirname(os.path.abspath(__file__))
    cases = sorted(name for name in os.listdir(folder) if os.path.isfile(os.path.join(folder, name, "command")))
    if not cases:
        log(f"no cases in {folder}")
        sys.exit(1)
    missed = []
    for name in cases:
        case = os.path.join(folder, name)
        with open(os.path.join(case, "command")) as handle:
            words = shlex.split(handle.read().replace("{scripts}", here))
        with open(os.path.join(case, "expect")) as handle:
            expect = handle.read().strip()
        status = 1
        if os.path.isfile(os.path.join(case, "exit")):
            with open(os.path.join(case, "exit")) as handle:
                status = int(handle.read())
        run = subprocess.run([sys.executable] + words, cwd=case, capture_output=True, text=True)
        output = run.stdout + run.stderr
        caught = run.returncode == status and expect in output
        log(f"case {name:<22} {'as expected' if caught else 'MISSED'}  exit {run.returncode}, expected {status} and '{expect}'")
        if not caught:
            missed.append(name)
            print(output[-2000:])
    log(f"{len(cases) - len(missed)} of {len(cases)} cases as expected")
    sys.exit(1 if missed else 0)


def main():
    parser = argparse.ArgumentParser(description="Check the views of a block against its layout")
    parser.add_argument("--dir")
    parser.add_argument("--layout")
    parser.add_argument("--top", default="loksa_bf")
    parser.add_argument("--corners", default="ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--clocks", default="clk hclk")
    parser.add_argument("--config")
    parser.add_argument("--only", default=",".join(CHECKS))
    parser.add_argument("--cases")
    args = parser.parse_args()
    if args.cases:
        run_cases(args.cases)
    if not args.dir or not args.layout:
        parser.error("--dir and --layout are needed")
    args.corners = args.corners.split()
    args.modes = args.modes.split()
    args.clocks = args.clocks.split()
    only = args.only.split(",")

    ports = read_ports(os.path.join(args.layout, "final.v"), args.top)
    die, pins = read_def_pins(os.path.join(args.layout, "final.def"))
    log(f"{args.dir} against {args.layout}: {len(ports)} ports, {len(pins)} pins")
    result = Result()
    if "copies" in only:
        check_copies(args, args.top, result)
    if "lef" in only:
        check_lef(args, args.top, ports, die, pins, result)
    if "lib" in only:
        check_libs(args, args.top, ports, pins, result)
    if "spef" in only:
        check_spefs(args, args.top, result)
    if "sdc" in only:
        check_sdcs(args, args.top, ports, result)
    if "pins" in only:
        check_pin_order(args, args.top, ports, die, pins, result)
    if result.failures:
        log(f"{result.failures} checks failed")
        print("check_views: FAIL")
        sys.exit(1)
    print("check_views: PASS")


if __name__ == "__main__":
    main()
