#!/usr/bin/env python3
# Pin order of the block

import argparse
import re
import sys

EDGES = ("north", "east", "south", "west")
EDGE_REACH_UM = 1.0


def log(message):
    print(f"pin_order: {message}", flush=True)


def fail(message):
    log(message)
    print("pin_order: FAIL")
    sys.exit(1)


def read_ports(path, top):
    """Ports of the top module as {bit name: direction}, in declaration order."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if not start:
        fail(f"{path} has no module {top}")
    body = text[start.end():text.find("endmodule", start.end())]
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        direction, msb, lsb, names = match.groups()
        for name in (part.strip() for part in names.split(",")):
            if msb is None:
                ports[name] = direction
            else:
                step = 1 if int(lsb) <= int(msb) else -1
                for bit in range(int(lsb), int(msb) + step, step):
                    ports[f"{name}[{bit}]"] = direction
    if not ports:
        fail(f"{path}: module {top} declares no ports")
    return ports


def transform(rect, origin, orient):
    """Pin shape from its place's frame to the die's."""
    x0, y0, x1, y1 = rect
    ox, oy = origin
    corners = [(x0, y0), (x1, y1)]
    turned = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
    }[orient]
    points = [turned(x, y) for x, y in corners]
    xs = [ox + x for x, _ in points]
    ys = [oy + y for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def_pins(path):
    """Die outline and pins of a DEF, in um: (die, {pin: {net, direction, use, shapes}})."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"{path} lacks its units, die area or pins section")
    scale = float(units.group(1))
    die = tuple(int(value) / scale for value in die.groups())
    pins = {}
    for entry in re.split(r"^\s*-\s+", section.group(2), flags=re.M)[1:]:
        name = entry.split()[0]
        net = re.search(r"\+\s*NET\s+(\S+)", entry)
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", entry)
        use = re.search(r"\+\s*USE\s+(\S+)", entry)
        shapes = []
        for port in re.split(r"\+\s*PORT\b", entry)[1:] or [entry]:
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
            if not place:
                continue
            origin = (int(place.group(2)), int(place.group(3)))
            for layer in re.finditer(r"\+\s*LAYER\s+(\S+)\s+(?:MASK\s+\d+\s+|SPACING\s+\d+\s+|DESIGNRULEWIDTH\s+\d+\s+)*"
                                     r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                rect = transform(tuple(int(value) for value in layer.groups()[1:]), origin, place.group(4).rstrip(";"))
                shapes.append((layer.group(1), tuple(value / scale for value in rect)))
        pins[name] = {
            "net": net.group(1) if net else name,
            "direction": direction.group(1).lower() if direction else "",
            "use": use.group(1).upper() if use else "SIGNAL",
            "shapes": shapes,
        }
    return die, pins


def edge_of(center, die):
    x, y = center
    x0, y0, x1, y1 = die
    gaps = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    edge = min(gaps, key=gaps.get)
    return edge if gaps[edge] <= EDGE_REACH_UM else ""


def center_of(rect):
    return ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)


def signal_rows(ports, die, pins):
    rows = []
    problems = []
    for name, direction in ports.items():
        pin = pins.get(name)
        if pin is None:
            problems.append(f"{name} has no pin")
            continue
        if not pin["shapes"]:
            problems.append(f"{name} is not placed")
            continue
        if pin["direction"] != direction:
            problems.append(f"{name} is {pin['direction'] or 'without direction'} in the layout and {direction} in the netlist")
        layer, rect = pin["shapes"][0]
        center = center_of(rect)
        edge = edge_of(center, die)
        if not edge:
            problems.append(f"{name} at ({center[0]:.3f}, {center[1]:.3f}) is on no edge")
            continue
        rows.append((name, direction, edge, layer, center[0], center[1]))
    extra = [name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND") and name not in ports]
    problems += [f"{name} is a pin of the layout but no port of the netlist" for name in extra]
    return rows, problems


def supply_rows(pins):
    rows = []
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for layer, rect in pin["shapes"]:
            width, height = rect[2] - rect[0], rect[3] - rect[1]
            run = "vertical" if height >= width else "horizontal"
            center = center_of(rect)
            rows.append((name, pin["use"].lower(), layer, run, center[0], center[1], min(width, height), max(width, height)))
    return rows


def order_key(row):
    edge, x, y = row[2], row[4], row[5]
    return (EDGES.index(edge), x if edge in ("north", "south") else y, row[0])


def main():
    parser = argparse.ArgumentParser(description="Write the pin order of a block from its DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="loksa_bf")
    parser.add_argument("--title", default="Loksa-BF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports = read_ports(args.netlist, args.top)
    die, pins = read_def_pins(args.def_file)
    log(f"{len(ports)} ports in {args.netlist}, {len(pins)} pins in {args.def_file}")
    rows, problems = signal_rows(ports, die, pins)
    supplies = supply_rows(pins)
    if not supplies:
        problems.append("the layout has no supply pins")
    if problems:
        for problem in problems[:20]:
            log(problem)
        fail(f"{len(problems)} problems")

    rows.sort(key=order_key)
    width, height = die[2] - die[0], die[3] - die[1]
    with open(args.out, "w") as out:
        out.write(f"# {args.title} pin order\n")
        out.write(f"# Generated by scripts/pin_order.py from {args.def_file} and {args.netlist}; do not edit.\n")
        out.write(f"# Outline {width:.3f} x {height:.3f} um. Positions are pin centres in um from the lower-left corner.\n")
        out.write("# Signal pins run edge by edge (north, east, south, west), west to east on the north and south\n")
        out.write("# edges and south to north on the east and west edges.\n")
        out.write(f"# {'pin':<18} {'direction':<9} {'edge':<5} {'layer':<5} {'x_um':>10} {'y_um':>10}\n")
        for name, direction, edge, layer, x, y in rows:
            out.write(f"{name:<20} {direction:<9} {edge:<5} {layer:<5} {x:>10.3f} {y:>10.3f}\n")
        out.write("\n# Supply pins: net, use, layer, run, centre x and y, width and length (um)\n")
        for name, use, layer, run, x, y, thick, length in supplies:
            out.write(f"{name:<8} {use:<6} {layer:<5} {run:<10} {x:>10.3f} {y:>10.3f} {thick:>7.3f} {length:>9.3f}\n")
    counts = {edge: sum(1 for row in rows if row[2] == edge) for edge in EDGES}
    layers = sorted({row[2] for row in supplies})
    log(f"wrote {args.out}: {len(rows)} signal pins ({', '.join(f'{edge} {count}' for edge, count in counts.items())}), "
        f"{len(supplies)} supply shapes on {', '.join(layers)}")
    print("pin_order: PASS")


if __name__ == "__main__":
    main()
