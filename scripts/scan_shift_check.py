#!/usr/bin/env python3
# Scan shift check

import argparse
import os
import random
import re
import subprocess
import sys


def log(message):
    print(f"scan_shift_check: {message}", flush=True)


def fail(message):
    log(message)
    print("scan_shift_check: FAIL")
    sys.exit(1)


def read_chains(path):
    chains = {}
    seen = {}
    clocks = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            header = re.match(r"#\s*chain\s+\d+\s+clock\s+(\S+)", line)
            if header and header.group(1) not in clocks:
                clocks.append(header.group(1))
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3:
                fail(f"{path}:{number}: expected 'chain position instance'")
            chain, position, name = int(fields[0]), int(fields[1]), fields[2]
            if name in seen:
                fail(f"{path}:{number}: {name} is listed twice")
            seen[name] = (chain, position)
            chains.setdefault(chain, {})[position] = name
    ordered = {}
    for chain, positions in sorted(chains.items()):
        length = len(positions)
        if sorted(positions) != list(range(length)):
            fail(f"chain {chain}: positions are not 0 to {length - 1}")
        ordered[chain] = [positions[index] for index in range(length)]
    if not ordered or sorted(ordered) != list(range(len(ordered))):
        fail(f"chains are not numbered 0 to {len(ordered) - 1}")
    return ordered, clocks


def read_ports(path, top):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.S)
    if not match:
        fail(f"no module {top} in {path}")
    ports = {}
    pattern = r"\b(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);"
    for direction, msb, lsb, names in re.findall(pattern, match.group(1)):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return ports


def verilog_name(name):
    # The database escapes brackets and other characters with a backslash
    plain = re.sub(r"\\(.)", r"\1", name)
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def instance_path(name):
    # A slash that is not escaped divides the hierarchy of a hierarchical database
    parts = re.split(r"(?<!\\)/", name)
    return ".".join(verilog_name(part) for part in parts)


def code_bit(chain, position, chain_count, bit):
    return ((position * chain_count + chain) >> bit) & 1


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list: chain position instance")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True, help="folder for the testbench and the simulation")
    parser.add_argument("--cells", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                        "sky130A/libs.ref/sky130_fd_sc_hd/verilog"))
    parser.add_argument("--model", action="append", default=[], help="further model files (macros)")
    parser.add_argument("--clock", action="append", default=[], help="clock ports (default clk, hclk)")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held during the shift")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--random-passes", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--still", action="append", default=[],
                        help="CELL:PIN,PIN clock pins of every instance of CELL that must not rise during the shift")
    args = parser.parse_args()

    # Read the chain list and the netlist's ports
    chains, listed_clocks = read_chains(args.chains)
    chain_count = len(chains)
    lengths = [len(chains[index]) for index in range(chain_count)]
    log(f"{chain_count} chains from {args.chains}, lengths {' '.join(map(str, lengths))}")
    ports = read_ports(args.netlist, args.top)
    log(f"{len(ports)} ports in {args.top} of {args.netlist}")

    # Hold the resets off and the test controls on; other inputs stay at 0
    clocks = args.clock or listed_clocks or ["clk", "hclk"]
    holds = {port: 1 for port in ("rst_n", "hresetn", args.test_mode) if port in ports}
    holds[args.scan_enable] = 1
    for item in args.hold:
        port, _, value = item.partition("=")
        holds[port] = int(value, 0)
    for port in clocks + list(holds) + [args.scan_in, args.scan_out]:
        if port not in ports:
            fail(f"port {port} is missing from {args.top}")
    log(f"clocks {' '.join(clocks)}, held {' '.join(f'{port}={value}' for port, value in sorted(holds.items()))}")
    for port, width in ((args.scan_in, chain_count), (args.scan_out, chain_count)):
        if ports[port][1] != width:
            fail(f"port {port} has {ports[port][1]} bits for {chain_count} chains")

    # Build the stimulus: coded passes, random passes and a flush
    window = max(lengths)
    coded = max(1, (window * chain_count - 1).bit_length())
    passes = coded + args.random_passes
    cycles = (passes + 1) * window
    generator = random.Random(args.seed)
    stimulus = [[generator.randint(0, 1) for _ in range(chain_count)] for _ in range(cycles)]
    for number in range(passes):
        check = (number + 1) * window - 1
        for chain in range(chain_count):
            for position in range(lengths[chain]):
                if number < coded:
                    stimulus[check - position][chain] = code_bit(chain, position, chain_count, number)
    log(f"{passes} passes of {window} cycles ({coded} coded, {args.random_passes} random), {cycles} cycles in all")

    # Find the clock pins that must stay still
    still_pins = []
    if args.still:
        with open(args.netlist) as handle:
            netlist_text = handle.read()
        for item in args.still:
            cell, _, pins = item.partition(":")
            instances = re.findall(r"^\s*" + re.escape(cell) + r"\s+(\\\S+|\S+)\s*\(", netlist_text, re.M)
            if not instances or not pins:
                fail(f"no instance of {cell} in {args.netlist}, or no pins named in {item}")
            still_pins += [f"dut.{verilog_name(name.lstrip(chr(92)))}.{pin}" for name in instances for pin in pins.split(",")]
        log(f"{len(still_pins)} clock pins must not rise during the shift")

    os.makedirs(args.work, exist_ok=True)
    with open(os.path.join(args.work, "stimulus.mem"), "w") as handle:
        for row in stimulus:
            handle.write("".join(str(row[chain]) for chain in reversed(range(chain_count))) + "\n")

    # Write the testbench
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for port, (direction, width) in sorted(ports.items()):
        kind = "reg" if direction == "input" else "wire"
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {kind} {vector}{verilog_name(port)};")
    lines.append(f"  reg [{chain_count - 1}:0] stimulus [0:{cycles - 1}];")
    for chain in range(chain_count):
        lines.append(f"  wire [{lengths[chain] - 1}:0] chain_{chain};")
        for position, name in enumerate(chains[chain]):
            lines.append(f"  assign chain_{chain}[{position}] = dut.{instance_path(name)}.Q;")
    connections = ",\n".join(f"    .{verilog_name(port)}({verilog_name(port)})" for port in sorted(ports))
    lines.append(f"  {args.top} dut (\n{connections}\n  );")
    lines.append("  integer cycle, position, errors, out_checks, flop_checks, still_rises;")
    lines.append("  initial still_rises = 0;")
    for pin in still_pins:
        lines.append(f"  always @(posedge {pin}) if ($time > 0) begin still_rises = still_rises + 1; "
                     f'if (still_rises <= 20) $display("scan_shift_check: {pin.replace(chr(92), "")} rose at %0t", $time); end')
    lines.append(f"  integer lengths [0:{chain_count - 1}];")
    lines.append("  initial begin")
    lines.append('    $readmemb("stimulus.mem", stimulus);')
    for chain in range(chain_count):
        lines.append(f"    lengths[{chain}] = {lengths[chain]};")
    lines.append("    errors = 0;")
    lines.append("    out_checks = 0;")
    lines.append("    flop_checks = 0;")
    for port, (direction, width) in sorted(ports.items()):
        if direction == "input":
            lines.append(f"    {verilog_name(port)} = {holds.get(port, 0)};")
    lines.append(f"    {args.scan_in} = stimulus[0];")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("      #10;")
    for clock in clocks:
        lines.append(f"      {clock} = 1;")
    lines.append("      #10;")
    for clock in clocks:
        lines.append(f"      {clock} = 0;")
    lines.append("      #5;")
    for chain in range(chain_count):
        length = lengths[chain]
        lines.append(f"      if (cycle >= {length - 1}) begin")
        lines.append("        out_checks = out_checks + 1;")
        lines.append(f"        if ({args.scan_out}[{chain}] !== stimulus[cycle - {length - 1}][{chain}]) begin")
        lines.append("          errors = errors + 1;")
        lines.append(f'          if (errors <= 20) $display("scan_shift_check: chain {chain} cycle %0d: '
                     f'{args.scan_out}[{chain}] = %b, expected %b", cycle, {args.scan_out}[{chain}], '
                     f"stimulus[cycle - {length - 1}][{chain}]);")
        lines.append("        end")
        lines.append("      end")
    lines.append(f"      if ((cycle + 1) % {window} == 0 && cycle < {passes * window}) begin")
    lines.append(f'        $display("scan_shift_check: pass %0d of {passes} loaded, checking every flop", '
                 f"(cycle + 1) / {window});")
    for chain in range(chain_count):
        lines.append(f"        for (position = 0; position < {lengths[chain]}; position = position + 1) begin")
        lines.append("          flop_checks = flop_checks + 1;")
        lines.append(f"          if (chain_{chain}[position] !== stimulus[cycle - position][{chain}]) begin")
        lines.append("            errors = errors + 1;")
        lines.append(f'            if (errors <= 20) $display("scan_shift_check: chain {chain} position %0d holds %b, '
                     f'expected %b", position, chain_{chain}[position], stimulus[cycle - position][{chain}]);')
        lines.append("          end")
        lines.append("        end")
    lines.append("      end")
    lines.append(f"      if (cycle + 1 < {cycles}) {args.scan_in} = stimulus[cycle + 1];")
    lines.append("    end")
    lines.append("    errors = errors + still_rises;")
    lines.append('    $display("scan_shift_check: %0d scan output checks, %0d flop checks, %0d rises of still clock pins, '
                 '%0d errors", out_checks, flop_checks, still_rises, errors);')
    lines.append('    if (errors == 0) $display("scan_shift_check: simulation clean");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    testbench = os.path.join(args.work, "scan_shift_tb.v")
    with open(testbench, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    log(f"testbench written to {testbench}")

    # Compile and run in Icarus with the kit's functional cell models
    binary = os.path.abspath(os.path.join(args.work, "scan_shift_tb.vvp"))
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-o", binary, "-s", "scan_shift_tb",
               os.path.join(args.cells, "primitives.v"), os.path.join(args.cells, "sky130_fd_sc_hd.v"),
               *args.model, os.path.abspath(args.netlist), testbench]
    log("compiling: " + " ".join(command))
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        fail("compilation failed")
    log("simulating")
    process = subprocess.Popen(["vvp", "-n", binary], cwd=args.work, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True)
    clean = False
    for line in process.stdout:
        line = line.rstrip()
        if line.startswith("scan_shift_check:"):
            print(line, flush=True)
            clean = clean or line.endswith("simulation clean")
    if process.wait() != 0:
        fail("simulator exited with an error")
    if not clean:
        fail("mismatches found")
    print(f"scan_shift_check: PASS ({chain_count} chains, {sum(lengths)} flops)")


if __name__ == "__main__":
    main()
