#!/usr/bin/env python3
# ECO netlist comparison

import argparse
import itertools
import random
import re
import sys
import zlib


def log(message):
    print(f"eco_compare: {message}", flush=True)


def fail(message):
    log(f"error: {message}")
    sys.exit(1)


# Liberty functions

def read_liberty(paths):
    """Cells with their pins, directions, functions and flop behaviour, nested test cells left out."""
    cells = {}
    for path in paths:
        stack = []
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                group = re.match(r'\s*(\w+)\s*\(([^)]*)\)\s*\{', line)
                if group:
                    kind, name = group.group(1), group.group(2).replace('"', "").strip()
                    stack.append(kind)
                    depth = len(stack)
                    if kind == "cell" and depth == 2:
                        cell = {"pins": {}, "ff": None, "latch": False}
                        cells[name] = cell
                    elif cell is not None and depth == 3 and kind in ("pin", "bus"):
                        pin = {"direction": None, "function": None, "clock": False}
                        cell["pins"][name] = pin
                    elif cell is not None and depth == 3 and kind == "ff":
                        cell["ff"] = {"state": [part.strip() for part in name.split(",")]}
                    elif cell is not None and depth == 3 and kind in ("latch", "statetable"):
                        cell["latch"] = True
                    line = line[group.end():]
                if cell is not None and "test_cell" not in stack:
                    attribute = re.match(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
                    if attribute:
                        key, value = attribute.group(1), attribute.group(2).strip()
                        depth = len(stack)
                        if depth == 3 and stack[-1] in ("pin", "bus") and pin is not None:
                            if key == "direction":
                                pin["direction"] = value
                            elif key == "function":
                                pin["function"] = value
                            elif key == "clock" and value == "true":
                                pin["clock"] = True
                        elif depth == 3 and stack[-1] == "ff":
                            cell["ff"][key] = value
                closes = line.count("}") - line.count("{")
                for _ in range(max(closes, 0)):
                    if stack:
                        kind = stack.pop()
                        if kind == "cell" and len(stack) == 1:
                            cell = None
                        if kind in ("pin", "bus") and len(stack) == 2:
                            pin = None
    return cells


def compile_function(text, mask):
    """A liberty Boolean expression as a Python function of a dict of pin values."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'&*|+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"({primary()} ^ M)"
        if token == "(":
            inner = expression()
            if take() != ")":
                raise ValueError(text)
            value = inner
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        else:
            value = f"v[{token!r}]"
        while peek() == "'":
            take()
            value = f"({value} ^ M)"
        return value

    def conjunction():
        value = primary()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            value = f"({value} & {primary()})"
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = f"({value} ^ {conjunction()})"
        return value

    def expression():
        value = exclusive()
        while peek() in ("|", "+"):
            take()
            value = f"({value} | {exclusive()})"
        return value

    source = expression()
    if position != len(tokens):
        raise ValueError(f"cannot read function '{text}'")
    return eval(f"lambda v, M=M: {source}", {"M": mask})


# Verilog netlists, flat, as synthesis and the layout database write them

def verilog_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip(), True
    return token, False


def split_connection(text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        parts = re.findall(r"\\\S+\s|[^\s,{}]+", text[1:-1])
        return [part for part in parts]
    return [text]


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.S)
        if not match:
            fail(f"no module {top} in {path}")
        body = match.group(1)
        self.path = path
        self.ports = {}
        self.escaped = {}
        self.instances = {}
        statements = re.split(r";", body)
        for statement in statements:
            statement = statement.strip()
            declaration = re.match(r"(input|output|inout|wire)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$", statement, re.S)
            if declaration:
                kind, msb, lsb, names = declaration.groups()
                for name in re.findall(r"\\\S+|[^\s,]+", names):
                    name, escaped = verilog_name(name)
                    if kind == "wire":
                        if escaped:
                            self.escaped[name] = True
                        continue
                    if msb is None:
                        self.ports[name] = kind
                    else:
                        low, high = sorted((int(msb), int(lsb)))
                        for bit in range(low, high + 1):
                            self.ports[f"{name}[{bit}]"] = kind
                continue
            if statement.startswith("assign"):
                fail(f"{path}: assign statements are not read: {statement[:80]}")
            instance = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)\s*$", statement, re.S)
            if not instance:
                continue
            master = instance.group(1)
            name, escaped = verilog_name(instance.group(2))
            pins = {}
            for pin, connection in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+\s)*)\)", instance.group(3)):
                nets = [verilog_name(part)[0] for part in split_connection(connection)]
                for part in split_connection(connection):
                    net, net_escaped = verilog_name(part)
                    if net_escaped:
                        self.escaped[net] = True
                if len(nets) == 1:
                    pins[pin] = nets[0]
                elif nets:
                    for index, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{index}]"] = net
            self.instances[name] = {"master": master, "pins": pins, "escaped": escaped}

    def database_name(self, name, escaped):
        # The database marks brackets inside an escaped name with a backslash
        if escaped:
            return name.replace("[", "\\[").replace("]", "\\]")
        return name

    def net_database_name(self, net):
        return self.database_name(net, self.escaped.get(net, False))

    def instance_database_name(self, name):
        return self.database_name(name, self.instances[name]["escaped"])


# Simulation by bit-parallel words

class Model:
    """One netlist, with every register, macro output and input port as a free leaf."""

    def __init__(self, netlist, cells, width, holds, seeds):
        self.netlist = netlist
        self.cells = cells
        self.width = width
        self.mask = (1 << width) - 1
        self.holds = holds
        self.seeds = seeds
        self.driver = {}
        self.loads = {}
        self.registers = {}
        self.macros = {}
        self.values = {}
        self.functions = {}
        for name, instance in list(netlist.instances.items()):
            cell = cells.get(instance["master"])
            if cell is None and not instance["pins"]:
                # Fill and tap cells have no signal pins
                del netlist.instances[name]
                continue
            for pin, net in instance["pins"].items():
                base = pin.split("[")[0]
                direction = None
                if cell is not None and base in cell["pins"]:
                    direction = cell["pins"][base]["direction"]
                elif cell is None:
                    direction = "unknown"
                if direction == "output":
                    if net in self.driver:
                        fail(f"{netlist.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))
            if cell is None:
                fail(f"{netlist.path}: no liberty cell {instance['master']} for {name}")
            if cell["ff"] is not None:
                self.registers[name] = instance
            elif cell["latch"] or any(pin["direction"] == "output" and pin["function"] is None
                                     for pin in cell["pins"].values()):
                self.macros[name] = instance

    def leaf_value(self, key):
        if key in self.holds:
            return self.mask if self.holds[key] else 0
        return self.seeds.value(key)

    def pin_function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            text = self.cells[master]["pins"][pin]["function"]
            self.functions[key] = compile_function(text, self.mask)
        return self.functions[key]

    def value(self, net):
        """Signature of a net, evaluated through its fan-in without recursion."""
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf_of(current)
            if leaf is not None:
                self.values[current] = self.leaf_value(leaf)
                stack.pop()
                continue
            if current not in self.driver:
                # An undriven net reads 0
                self.values[current] = 0
                stack.pop()
                continue
            name, pin = self.driver[current]
            instance = self.netlist.instances[name]
            cell = self.cells[instance["master"]]
            inputs = [(input_pin, input_net) for input_pin, input_net in instance["pins"].items()
                      if input_pin in cell["pins"] and cell["pins"][input_pin]["direction"] == "input"]
            missing = [input_net for _, input_net in inputs if input_net not in self.values]
            if missing:
                if len(stack) > 1000000:
                    fail(f"{self.netlist.path}: combinational loop near {current}")
                stack.extend(missing)
                continue
            values = {input_pin: self.values[input_net] for input_pin, input_net in inputs}
            for input_pin in cell["pins"]:
                if cell["pins"][input_pin]["direction"] == "input" and input_pin not in values:
                    values[input_pin] = 0
            self.values[current] = self.pin_function(instance["master"], pin)(values)
            stack.pop()
        return self.values[net]

    def support(self, net):
        """The leaves that a net's fan-in reaches."""
        if not hasattr(self, "supports"):
            self.supports = {}
        if net in self.supports:
            return self.supports[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            leaf = self.leaf_of(current)
            if leaf is not None:
                self.supports[current] = frozenset() if leaf in self.holds else frozenset([leaf.split("/")[0]])
                stack.pop()
                continue
            if current not in self.driver:
                self.supports[current] = frozenset()
                stack.pop()
                continue
            name, _ = self.driver[current]
            instance = self.netlist.instances[name]
            cell = self.cells[instance["master"]]
            inputs = [input_net for input_pin, input_net in instance["pins"].items()
                      if input_pin in cell["pins"] and cell["pins"][input_pin]["direction"] == "input"]
            missing = [input_net for input_net in inputs if input_net not in self.supports]
            if missing:
                stack.extend(missing)
                continue
            self.supports[current] = frozenset().union(*(self.supports[input_net] for input_net in inputs))
            stack.pop()
        return self.supports[net]

    def leaf_of(self, net):
        """The name of the leaf that a net is, or None for logic."""
        if self.netlist.ports.get(net) == "input":
            return net
        if net not in self.driver:
            return None
        name, pin = self.driver[net]
        if name in self.registers or name in self.macros:
            return f"{name}/{pin}"
        return None

    def register_output(self, name, pin):
        instance = self.netlist.instances[name]
        cell = self.cells[instance["master"]]
        state, state_n = cell["ff"]["state"]
        function = cell["pins"][pin]["function"]
        value = self.seeds.value(f"{name}/Q")
        if function == state:
            return value
        if function == state_n:
            return value ^ self.mask
        fail(f"{name}/{pin}: output function '{function}' is not read")

    def points(self, skip_ports):
        """Next state and input pins of every register, macro inputs and output ports."""
        points = {}
        for name, instance in self.registers.items():
            cell = self.cells[instance["master"]]
            for pin, net in instance["pins"].items():
                info = cell["pins"].get(pin)
                if info is None or info["direction"] != "input" or info["clock"]:
                    continue
                if pin in ("SCD", "SCE"):
                    continue
                points[(name, pin)] = net
        for name, instance in self.macros.items():
            cell = self.cells[instance["master"]]
            for pin, net in instance["pins"].items():
                info = cell["pins"].get(pin.split("[")[0])
                if info is None or info["direction"] != "input" or info["clock"]:
                    continue
                if cell["latch"] and pin in ("SCE",):
                    continue
                points[(name, pin)] = net
        for port, kind in self.netlist.ports.items():
            if kind == "output" and not any(re.fullmatch(pattern, port) for pattern in skip_ports):
                points[("", port)] = port
        return points


class Seeds:
    """The same pseudo-random word for a leaf of either netlist.

    Half the bits are uniform. The rest come in blocks in which most leaves lean to 0 or to 1
    together, so that wide decodes and comparisons also see their rare values.
    """

    def __init__(self, width, seed):
        self.width = width
        self.seed = seed
        self.cache = {}
        self.block = 256
        blocks = random.Random(seed)
        # Words ANDed or ORed together: 5 gives 1/32 or 31/32, 3 gives 1/8 or 7/8
        self.leanings = [blocks.choice((("and", 5), ("and", 3), ("or", 3), ("or", 5)))
                         for _ in range(width // 2 // self.block)]

    def value(self, key):
        if key not in self.cache:
            generator = random.Random(zlib.crc32(key.encode()) ^ (self.seed * 0x9E3779B1))
            half = self.width // 2
            word = generator.getrandbits(half)
            for index, (operation, count) in enumerate(self.leanings):
                bits = generator.getrandbits(self.block)
                if generator.random() < 0.8:
                    for _ in range(count - 1):
                        if operation == "and":
                            bits &= generator.getrandbits(self.block)
                        else:
                            bits |= generator.getrandbits(self.block)
                word |= bits << (half + index * self.block)
            self.cache[key] = word
        return self.cache[key]


def main():
    parser = argparse.ArgumentParser(description="Compare a resynthesized netlist with a layout's netlist and write the patch")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--layout", required=True, help="netlist of the layout database")
    parser.add_argument("--synth", required=True, help="netlist of the patched RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in both netlists")
    parser.add_argument("--skip-port", action="append", default=[], help="output ports left out (regular expression)")
    parser.add_argument("--changed", action="append", default=[],
                        help="INSTANCE/PIN taken as changed, for a change that the words cannot reach")
    parser.add_argument("--prefix", required=True, help="name prefix of the new cells and nets")
    parser.add_argument("--tie-cells", default=None,
                        help="tie cells whose other output a change may take in metal (regular expression)")
    parser.add_argument("--rectify", action="store_true",
                        help="join a new term into the old logic at its earliest net, for a change built from spares")
    parser.add_argument("--keep-cell-types", action="store_true",
                        help="copied cells keep their types, where spare cells of those types build the change")
    parser.add_argument("--skip-cells", default=None,
                        help="spare cells of the layout, left out while every input is on their tie cell (regular expression)")
    parser.add_argument("--plan", required=True, help="Tcl file of the patch")
    parser.add_argument("--inverter", default="sky130_fd_sc_hd__inv_1")
    parser.add_argument("--width", type=int, default=8192)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    # Read the libraries and both netlists
    cells = read_liberty(args.liberty)
    log(f"{len(cells)} liberty cells from {len(args.liberty)} files")
    holds = {}
    for item in args.hold:
        port, _, value = item.partition("=")
        holds[port] = int(value, 0)
    seeds = Seeds(args.width, args.seed)
    layout_netlist = Netlist(args.layout, args.top)

    # Leave out the free spare cells
    # A spare is free while every data input is on a tie cell of the spares. One that an earlier
    # change took is logic like any other, and the tie cells stay, since a taken spare flop keeps
    # its reset on one.
    if args.skip_cells is not None:
        ties = set()
        for name, instance in layout_netlist.instances.items():
            if re.search(args.skip_cells, name) and "__conb_" in instance["master"]:
                ties.update(instance["pins"].values())
        free = []
        for name, instance in layout_netlist.instances.items():
            if not re.search(args.skip_cells, name) or "__conb_" in instance["master"]:
                continue
            cell = cells.get(instance["master"])
            if cell is None:
                fail(f"no liberty cell {instance['master']} for {name}")
            inputs = [net for pin, net in instance["pins"].items()
                      if pin in cell["pins"] and cell["pins"][pin]["direction"] == "input"
                      and not cell["pins"][pin]["clock"] and pin not in ("SCD", "SCE")]
            if all(net in ties for net in inputs):
                free.append(name)
        for name in free:
            del layout_netlist.instances[name]
        log(f"layout {args.layout}: {len(free)} free spare cells left out by --skip-cells {args.skip_cells}")
    synth_netlist = Netlist(args.synth, args.top)

    # Take the other output of a tie cell where the new netlist loads it
    # Both netlists then agree on the tie, and the patch swaps the two outputs' nets in metal.
    tie_swaps = []
    if args.tie_cells is not None:
        def loaded(netlist):
            counts = {}
            for instance in netlist.instances.values():
                for pin, net in instance["pins"].items():
                    counts[net] = counts.get(net, 0) + 1
            return counts

        layout_loads, synth_loads = loaded(layout_netlist), loaded(synth_netlist)
        for name in sorted(layout_netlist.instances):
            if not re.search(args.tie_cells, name):
                continue
            if name not in synth_netlist.instances:
                fail(f"tie cell {name} is missing from the new netlist")
            layout_pins = layout_netlist.instances[name]["pins"]
            synth_pins = synth_netlist.instances[name]["pins"]
            if sorted(layout_pins) != ["HI", "LO"] or sorted(synth_pins) != ["HI", "LO"]:
                fail(f"tie cell {name} has pins other than HI and LO")
            layout_used = {pin for pin, net in layout_pins.items() if layout_loads.get(net, 0) > 1}
            synth_used = {pin for pin, net in synth_pins.items() if synth_loads.get(net, 0) > 1}
            if len(layout_used) != 1 or len(synth_used) != 1:
                fail(f"tie cell {name} drives {sorted(layout_used)} in the layout and {sorted(synth_used)} in the new netlist")
            if layout_used != synth_used:
                layout_pins["HI"], layout_pins["LO"] = layout_pins["LO"], layout_pins["HI"]
                tie_swaps.append(name)
                log(f"tie: {name} now gives {synth_used.pop()}")

    layout = Model(layout_netlist, cells, args.width, holds, seeds)
    synth = Model(synth_netlist, cells, args.width, holds, seeds)
    log(f"layout {args.layout}: {len(layout_netlist.instances)} instances, {len(layout.registers)} registers")
    log(f"synthesis {args.synth}: {len(synth_netlist.instances)} instances, {len(synth.registers)} registers")

    # Check every match again on words of a second seed, which the first never saw
    seeds_check = Seeds(args.width, args.seed + 1)
    layout_check = Model(layout_netlist, cells, args.width, holds, seeds_check)
    synth_check = Model(synth_netlist, cells, args.width, holds, seeds_check)

    # Register outputs read the same word in both, whatever the pin
    for model in (layout, synth, layout_check, synth_check):
        for net, (name, pin) in model.driver.items():
            if name in model.registers:
                model.values[net] = model.register_output(name, pin)

    # Compare the registers, macro inputs and outputs point by point
    added = sorted(set(synth.registers) - set(layout.registers))
    removed = sorted(set(layout.registers) - set(synth.registers))
    if removed:
        fail(f"{len(removed)} registers of the layout are gone from the new netlist, such as {removed[0]}")
    layout_points = layout.points(args.skip_port)
    synth_points = synth.points(args.skip_port)
    changed = []
    reasons = {}
    for key, net in sorted(synth_points.items()):
        name, pin = key
        if name in added:
            continue
        if key not in layout_points:
            if name in synth.macros and key[1].startswith(("SCD", "SCE")):
                continue
            fail(f"{name}/{pin} of the new netlist has no counterpart in the layout")
        # A point changes where its word differs, or where it reads a register that the layout lacks
        if synth.value(net) != layout.value(layout_points[key]):
            changed.append(key)
            reasons[key] = "value"
        else:
            extra = synth.support(net) & set(added)
            if extra:
                changed.append(key)
                reasons[key] = f"reads {sorted(extra)[0]}"
    # Words almost all 0 or all 1 say too little to match on
    def trivial(signature):
        count = bin(signature).count("1")
        return count < 3 or count > args.width - 3

    for item in args.changed:
        name, _, pin = item.rpartition("/")
        if (name, pin) not in synth_points or (name, pin) not in layout_points:
            fail(f"--changed {item} is no point of both netlists")
        if (name, pin) not in reasons:
            changed.append((name, pin))
            reasons[(name, pin)] = "named as changed"
    changed.sort()
    log(f"{len(synth_points)} points compared, {len(changed)} changed, {len(added)} registers added")
    for name, pin in changed:
        log(f"changed: {name}/{pin} ({reasons[(name, pin)]})" if name else f"changed: output {pin}")
    for name in added:
        log(f"added: {name} ({synth_netlist.instances[name]['master']})")
    if any(name == "" for name, _ in changed):
        fail("a changed output port is not patched by this script")

    # Index the layout's nets by signature, registers and logic ahead of buffers
    def rank(net):
        if net in layout.driver:
            name, _ = layout.driver[net]
            master = layout_netlist.instances[name]["master"]
            if name in layout.registers:
                return 0
            if re.search(r"__(buf|clkbuf|dlygate|clkdlybuf|inv|clkinv)", master):
                return 2
            return 1
        return 3

    by_signature = {}
    for net in sorted(set(layout.driver) | {port for port, kind in layout_netlist.ports.items() if kind == "input"}):
        if net in layout.driver and layout.driver[net][0] in layout.macros and \
                cells[layout_netlist.instances[layout.driver[net][0]]["master"]]["latch"]:
            continue
        by_signature.setdefault(layout.value(net), []).append(net)
    for signature, nets in by_signature.items():
        nets.sort(key=rank)
        del nets[64:]

    # Index the library's simple gates by truth table under every order of their inputs
    # A copied gate that needs the complement of a layout net then becomes a gate with that input
    # inverted (nand2b for nand2, say), where the library has one, in place of an inverter.
    def truth_table(function, pins):
        table = 0
        for row in range(1 << len(pins)):
            if function({pin: (row >> index) & 1 for index, pin in enumerate(pins)}) & 1:
                table |= 1 << row
        return table

    gates = {}
    for master in sorted(cells, key=lambda name: (re.sub(r"_\d+$", "", name), int(re.search(r"_(\d+)$", name).group(1))
                                                  if re.search(r"_(\d+)$", name) else 0)):
        cell = cells[master]
        if cell["ff"] is not None or cell["latch"] or not master.startswith(args.inverter.rsplit("__", 1)[0]):
            continue
        if re.search(r"__(buf|inv|clk|dly|probe|lpflow|conb|diode|mux)", master):
            continue
        outputs = [pin for pin, info in cell["pins"].items() if info["direction"] == "output"]
        inputs = sorted(pin for pin, info in cell["pins"].items() if info["direction"] == "input")
        if len(outputs) != 1 or cell["pins"][outputs[0]]["function"] is None or not 1 <= len(inputs) <= 5:
            continue
        function = compile_function(cell["pins"][outputs[0]]["function"], 1)
        for order in itertools.permutations(inputs):
            gates.setdefault((len(inputs), truth_table(function, order)), (master, order, outputs[0]))

    def complement_sources(net):
        """The layout nets that hold a net's complement, where no layout net holds the net itself."""
        if net in mapping or synth.leaf_of(net) is not None:
            return []
        signature = synth.value(net)
        if trivial(signature):
            return []
        support = synth.support(net)
        if any(layout.support(candidate) == support and layout_check.value(candidate) == synth_check.value(net)
               for candidate in by_signature.get(signature, [])):
            return []
        return [candidate for candidate in by_signature.get(signature ^ layout.mask, [])
                if layout.support(candidate) == support and layout_check.value(candidate) == synth_check.value(net) ^ layout.mask]

    # Copy each changed cone, cut at the layout's nets of the same signature
    new_cells = []
    new_nets = {}
    inverted = {}
    mapping = {}
    copied = {}
    reused = set()

    # New registers keep their output nets' names, by which the equivalence check pairs them
    for name in added:
        instance = synth_netlist.instances[name]
        for pin, net in instance["pins"].items():
            if cells[instance["master"]]["pins"][pin]["direction"] == "output":
                if net in layout_netlist.escaped or net in layout.driver or net in layout.loads:
                    fail(f"the new register's net {net} is already in the layout")
                new_nets[net] = synth_netlist.net_database_name(net)

    def new_net(name):
        if name not in new_nets:
            new_nets[name] = f"{args.prefix}net_{len(new_nets)}"
        return new_nets[name]

    def mapped(net, anchor):
        if net in mapping:
            return mapping[net]
        leaf = synth.leaf_of(net)
        if leaf is not None:
            name, _, pin = leaf.partition("/")
            if name in added:
                mapping[net] = ("new", new_net(net))
                return mapping[net]
            if pin and name in layout_netlist.instances:
                layout_net = layout_netlist.instances[name]["pins"].get(pin)
                if layout_net is not None:
                    # Buffered copies of the leaf may stand in for it
                    support = synth.support(net)
                    copies = [candidate for candidate in by_signature.get(layout.value(layout_net), [])
                              if candidate != layout_net and layout.support(candidate) == support
                              and layout_check.value(candidate) == layout_check.value(layout_net)]
                    mapping[net] = ("old", [layout_net] + copies)
                    return mapping[net]
                mapping[net] = ("pin", (name, pin))
                return mapping[net]
        signature = synth.value(net)
        # A net whose function was copied already, under another name, takes that copy
        if not trivial(signature) and (signature, synth.support(net)) in copied:
            mapping[net] = copied[(signature, synth.support(net))]
            return mapping[net]
        if leaf is not None and not pin and net in layout_netlist.ports:
            mapping[net] = ("old", by_signature.get(signature, [net]))
            return mapping[net]
        if not trivial(signature):
            # A net of the layout stands in only if it also reads the same leaves, which keeps out
            # functions that differ in a corner that the words never reach
            support = synth.support(net)
            same = [candidate for candidate in by_signature.get(signature, []) if layout.support(candidate) == support
                    and layout_check.value(candidate) == synth_check.value(net)]
            if same:
                mapping[net] = ("old", same)
                reused.add(same[0])
                return mapping[net]
            complement = signature ^ layout.mask
            sources = [candidate for candidate in by_signature.get(complement, []) if layout.support(candidate) == support
                       and layout_check.value(candidate) == synth_check.value(net) ^ layout.mask]
            if sources:
                source = sources[0]
                if source not in inverted:
                    output = f"{args.prefix}net_{len(new_nets)}"
                    new_nets[f"inverted {source}"] = output
                    new_cells.append((f"{args.prefix}inv_{len(new_cells)}", args.inverter, anchor,
                                      [("A", ("old", sources)), ("Y", ("new", output))]))
                    inverted[source] = output
                    reused.add(source)
                mapping[net] = ("new", inverted[source])
                return mapping[net]
        if net not in synth.driver:
            fail(f"net {net} of the new netlist has no driver")
        name, _ = synth.driver[net]
        instance = synth_netlist.instances[name]
        cell = cells[instance["master"]]
        output = new_net(net)
        mapping[net] = ("new", output)
        connections = []
        for pin, pin_net in instance["pins"].items():
            direction = cell["pins"][pin]["direction"]
            if direction == "output":
                connections.append((pin, ("new", new_net(pin_net))))
                mapping[pin_net] = ("new", new_net(pin_net))
        inputs = [(pin, pin_net) for pin, pin_net in instance["pins"].items() if cell["pins"][pin]["direction"] == "input"]
        flipped = {pin: complement_sources(pin_net) for pin, pin_net in inputs}
        flipped = {pin: sources for pin, sources in flipped.items() if sources}
        outputs = [pin for pin, _ in connections]
        if flipped and len(outputs) == 1 and 1 <= len(inputs) <= 5 and not args.keep_cell_types:
            function = compile_function(cell["pins"][outputs[0]]["function"], 1)
            pins = [pin for pin, _ in inputs]
            table = truth_table(lambda values: function({pin: values[pin] ^ (1 if pin in flipped else 0) for pin in pins}), pins)
            if (len(pins), table) in gates:
                master, order, output_pin = gates[(len(pins), table)]
                connections[:] = [(output_pin, connections[0][1])]
                new_cells.append((f"{args.prefix}cell_{len(new_cells)}", master, anchor, connections))
                for index, (pin, pin_net) in enumerate(inputs):
                    if pin in flipped:
                        reused.add(flipped[pin][0])
                        connections.append((order[index], ("old", flipped[pin])))
                    else:
                        connections.append((order[index], mapped(pin_net, anchor)))
                remember_copy(net, signature)
                return mapping[net]
        new_cells.append((f"{args.prefix}cell_{len(new_cells)}", instance["master"], anchor, connections))
        for pin, pin_net in inputs:
            connections.append((pin, mapped(pin_net, anchor)))
        remember_copy(net, signature)
        return mapping[net]

    # A copy serves other nets of its function only once its own inputs are connected, so that a
    # net of the same function in its fan-in, such as the input of a pair of inverters, never takes
    # it and closes a loop.
    def remember_copy(net, signature):
        if not trivial(signature):
            copied.setdefault((signature, synth.support(net)), mapping[net])

    # Mend a point with one gate on its old net where a layout net makes up the difference
    # The new function F is then G | T, G & T or G ^ T of the old one G, with T a net that reads
    # every leaf that F adds and none outside F and G. This serves changed constants, such as an
    # ID field.
    library = args.inverter.rsplit("__", 1)[0] + "__"
    layout_nets = sorted(set(layout.driver))

    def mend(name, pin):
        new = synth_points[(name, pin)]
        old = layout_points[(name, pin)]
        wanted, present = synth.value(new), layout.value(old)
        wanted_check, present_check = synth_check.value(new), layout_check.value(old)
        allowed = synth.support(new) | layout.support(old)
        needed = synth.support(new) - layout.support(old)
        forms = []
        if present & ~wanted & layout.mask == 0:
            forms.append(("or2_1", lambda t, w, g: t & ~w & layout.mask == 0 and g | t == w))
        if wanted & ~present & layout.mask == 0:
            forms.append(("and2_1", lambda t, w, g: w & ~t & layout.mask == 0 and g & t == w))
        forms.append(("xor2_1", lambda t, w, g: g ^ t == w))
        for gate, fits in forms:
            found = [net for net in layout_nets if not trivial(layout.value(net)) and fits(layout.value(net), wanted, present)
                     and needed <= layout.support(net) <= allowed
                     and fits(layout_check.value(net), wanted_check, present_check)]
            if found:
                output = f"{args.prefix}net_{len(new_nets)}"
                new_nets[f"mend {name}/{pin}"] = output
                new_cells.append((f"{args.prefix}cell_{len(new_cells)}", library + gate,
                                  layout_netlist.instance_database_name(name),
                                  [("X", ("new", output)), ("A", ("old", [old])), ("B", ("old", found[:64]))]))
                log(f"mended: {name}/{pin} by {gate} with {found[0]}")
                return ("new", output)
        return None

    # Join a new term T into the old logic at the earliest net S where S | T gives the new function
    # A metal-only change then adds only the term's cone and one OR beside the logic that S
    # comes from, in place of copying the whole cone of the changed point.
    def cone_nets(model, net):
        """The nets of a net's fan-in up to registers, macros and ports, each with its depth."""
        depths = {net: 0}
        order = [net]
        for current in order:
            if model.leaf_of(current) is not None or current not in model.driver:
                continue
            driver, _ = model.driver[current]
            instance = model.netlist.instances[driver]
            cell = cells[instance["master"]]
            for input_pin, input_net in instance["pins"].items():
                if input_pin in cell["pins"] and cell["pins"][input_pin]["direction"] == "input" \
                        and input_net not in depths:
                    depths[input_net] = depths[current] + 1
                    order.append(input_net)
        return depths

    def evaluate_with(model, net, overrides):
        """A net's signature with some nets of its cone forced to other words."""
        values = dict(overrides)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if model.leaf_of(current) is not None or current not in model.driver:
                values[current] = model.value(current)
                stack.pop()
                continue
            driver, pin = model.driver[current]
            instance = model.netlist.instances[driver]
            cell = cells[instance["master"]]
            inputs = [(input_pin, input_net) for input_pin, input_net in instance["pins"].items()
                      if input_pin in cell["pins"] and cell["pins"][input_pin]["direction"] == "input"]
            missing = [input_net for _, input_net in inputs if input_net not in values]
            if missing:
                stack.extend(missing)
                continue
            words = {input_pin: values[input_net] for input_pin, input_net in inputs}
            values[current] = model.pin_function(instance["master"], pin)(words)
            stack.pop()
        return values[net]

    def rectify(name, pin):
        new = synth_points[(name, pin)]
        old = layout_points[(name, pin)]
        wanted, present = synth.value(new), layout.value(old)
        wanted_check, present_check = synth_check.value(new), layout_check.value(old)
        missing = wanted & ~present & layout.mask
        if present & ~wanted & layout.mask:
            return None
        if missing == 0 and reasons[(name, pin)] != "named as changed":
            return None

        # Take the smallest term of the new netlist that reads every leaf the new function adds,
        # lies within the new function and covers what the old one lacks
        # A point named as changed may differ in no random word, and the leaves then decide.
        needed = synth.support(new) - layout.support(old)
        if not needed:
            return None
        terms = []
        for net in synth.driver:
            if net in synth.registers or synth.leaf_of(net) is not None:
                continue
            if not needed <= synth.support(net):
                continue
            value, value_check = synth.value(net), synth_check.value(net)
            if trivial(value) or value & ~wanted & layout.mask or value & missing != missing:
                continue
            if value_check & ~wanted_check & layout.mask or (present_check | value_check) != wanted_check:
                continue
            terms.append((len(cone_nets(synth, net)), net))
        if not terms:
            return None
        _, term = min(terms)

        # Find the earliest net of the old cone where the term can join
        depths = cone_nets(layout, old)
        points = []
        for net, depth in depths.items():
            if layout.leaf_of(net) is not None or net not in layout.driver:
                continue
            if evaluate_with(layout, old, {net: layout.value(net) | synth.value(term)}) != wanted:
                continue
            if evaluate_with(layout_check, old, {net: layout_check.value(net) | synth_check.value(term)}) != wanted_check:
                continue
            points.append((depth, net))
        # Move the loads of the point that lead to the changed pin, and no others
        def loads_to_move(point):
            moved = []
            for load, load_pin in layout.loads.get(point, []):
                instance = layout_netlist.instances[load]
                outputs = [net for output_pin, net in instance["pins"].items()
                           if cells[instance["master"]]["pins"].get(output_pin, {}).get("direction") == "output"]
                if load == name and load_pin == pin or any(net in depths for net in outputs):
                    moved.append((load, load_pin))
            reached = set()
            frontier = list(moved)
            seen = set()
            while frontier:
                load, load_pin = frontier.pop()
                if (load, load_pin) in seen:
                    continue
                seen.add((load, load_pin))
                if (load, load_pin) in layout_points or load in layout.registers or load in layout.macros:
                    reached.add((load, load_pin))
                    continue
                instance = layout_netlist.instances[load]
                for output_pin, net in instance["pins"].items():
                    if cells[instance["master"]]["pins"].get(output_pin, {}).get("direction") == "output":
                        frontier.extend(layout.loads.get(net, []))
                        if layout_netlist.ports.get(net) == "output":
                            reached.add(("", net))
            return moved, reached - {(name, pin)}

        point = None
        for depth, candidate in sorted(points, reverse=True):
            moved, others = loads_to_move(candidate)
            if others:
                log(f"not rectified at {candidate}: its loads also reach {sorted(others)[0]}")
                continue
            point = candidate
            break
        if point is None:
            return None

        # Build the OR beside the point's driver
        joined = f"{args.prefix}net_{len(new_nets)}"
        new_nets[f"joined {point}"] = joined
        inverted_join = f"{args.prefix}net_{len(new_nets)}"
        new_nets[f"joined inverted {point}"] = inverted_join
        anchor = layout_netlist.instance_database_name(layout.driver[point][0])
        new_cells.append((f"{args.prefix}cell_{len(new_cells)}", args.inverter, anchor,
                          [("Y", ("new", joined)), ("A", ("new", inverted_join))]))
        connections = [("Y", ("new", inverted_join)), ("A", ("old", [point]))]
        new_cells.append((f"{args.prefix}cell_{len(new_cells)}", library + "nor2_1", anchor, connections))
        connections.append(("B", mapped(term, anchor)))
        log(f"rectified: {name}/{pin} by {term} joined at {point} (depth {depths[point]}), {len(moved)} loads moved")
        return [(load, load_pin, ("new", joined)) for load, load_pin in moved]

    reconnects = []
    for name, pin in changed:
        if args.rectify and name not in added:
            moves = rectify(name, pin)
            if moves is not None:
                reconnects.extend(moves)
                continue
        value = mend(name, pin) if name not in added else None
        if value is None:
            value = mapped(synth_points[(name, pin)], layout_netlist.instance_database_name(name))
        reconnects.append((name, pin, value))
    registers = []
    for name in added:
        instance = synth_netlist.instances[name]
        cell = cells[instance["master"]]
        connections = []
        for pin, net in instance["pins"].items():
            info = cell["pins"][pin]
            if info["direction"] == "output":
                connections.append((pin, ("new", new_net(net))))
            elif info["clock"]:
                connections.append((pin, ("clock", "")))
            else:
                connections.append((pin, mapped(net, "")))
        registers.append((name, instance["master"], connections))
    log(f"{len(new_cells)} cells copied, {len(reused)} layout nets reused, {len(inverted)} of them inverted")

    # Write the patch
    def reference(value):
        kind, target = value
        if kind == "old":
            names = " ".join(f"{{{layout_netlist.net_database_name(net)}}}" for net in target)
            return f"old {{{names}}}"
        if kind == "pin":
            return f"pin {{{layout_netlist.instance_database_name(target[0])}}} {target[1]}"
        if kind == "clock":
            return "clock {}"
        return f"new {{{target}}}"

    def database_instance(name, netlist):
        return netlist.database_name(name, netlist.instances[name]["escaped"])

    with open(args.plan, "w") as handle:
        handle.write(f"# ECO patch of {args.layout} to {args.synth}\n")
        handle.write("# generated by eco/eco_compare.py; do not edit\n")
        handle.write("set eco_registers {\n")
        for name, master, connections in registers:
            pins = " ".join(f"{pin} {{{reference(value)}}}" for pin, value in connections)
            handle.write(f"  {{{{{database_instance(name, synth_netlist)}}} {master} {{{pins}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_cells {\n")
        for name, master, anchor, connections in new_cells:
            pins = " ".join(f"{pin} {{{reference(value)}}}" for pin, value in connections)
            handle.write(f"  {{{name} {master} {{{anchor}}} {{{pins}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_tie_swaps {\n")
        for name in tie_swaps:
            handle.write(f"  {{{layout_netlist.instance_database_name(name)}}}\n")
        handle.write("}\n")
        handle.write("set eco_reconnects {\n")
        for name, pin, value in reconnects:
            handle.write(f"  {{{{{layout_netlist.instance_database_name(name)}}} {pin} {{{reference(value)}}}}}\n")
        handle.write("}\n")
    log(f"wrote {args.plan}")


if __name__ == "__main__":
    main()
