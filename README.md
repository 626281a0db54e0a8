# Loksa-BF

Loksa-BF is the near-field frequency-domain beamformer of a 3D obstacle-avoidance sonar SoC.
It takes windows of 32 channels by 64 FFT bins from the west AXI4-Stream port, turns each window
in a four-bank corner-turn buffer, and forms 48 steered and range-focused beams per bin in three
beam lanes, which leave on the east AXI4-Stream port. An AHB-Lite slave on its own clock holds
the mode, the status, the range-zone table and access to all seven SRAM banks. The block is one
flat level in sky130hd with seven `sky130_sram_2kbyte_1rw1r_32x512_8` macros and about 15,800
cells, for 85 MHz at the slow corner.

![Routed layout](runs/routed.png)

The picture shows the routed block: the corner-turn banks in the south row, the coefficient banks
in the north row, the logic and its wiring in the band between them, and the 24 met5 supply
straps (blue) that run across the block for the SoC's grid to continue.

## Targets and results

The RTL is frozen at commit 8985b74. Rev A is **signed off**: the whole sign-off of the layout
built on commit 98a19d0 ends in SIGNOFF PASS (30 checks passed; frozen, levels, faults and record
not applicable), and every own check passes on that layout (run record
`runs/2026-12-24-rev-a-closure.rst`). Rev B is not signed off yet (see Open items).

| Target | Specification | Rev A, measured | Run |
|---|---|---|---|
| Core clock at ss_100C_1v60, 5% OCV, 0.35 ns uncertainty | 11.764 ns, setup slack >= 0 | +0.290 ns (func), +15.06 ns (shift) | rev A closure |
| AHB clock, 0.6 ns uncertainty | 20.0 ns | met in both modes | rev A closure |
| Hold at ss and ff, 0.05 ns uncertainty | slack >= 0 | +0.292 ns at ss, +0.065 ns at ff | rev A closure |
| Throughput | at most 34,816 cycles a window | 32,768 cycles | rev A closure (bench) |
| Latency, last channel read to transfer | at most 11 cycles | 11 cycles on all 3,072 steps | rev A closure (check-latency) |
| Size | 32,000 cells at most | 15,729 cells after synthesis | rev A closure |
| Outline | 4.88 to 4.91 mm2, aspect 1.9 to 2.1, 46% starting utilization | 4.909 mm2, 2.000:1, 46.09% at the floorplan | rev A closure |
| Path into the east port register | 3 ns kept for rev B | +4.167 ns | rev A closure |
| SRAM address and mask slew | 0.04 ns | met (electrical) | rev A closure |
| Signal and supply layers | signals met1 to met4, supply up to met5 | as specified | rev A closure |
| Static IR drop, 4 mW per macro, fed at the strap ends | 3% per rail | 0.69% VDD, 0.68% VSS | rev A closure |
| Scan | full scan, clock gating | 8 chains (7 x 408 on clk, 91 on hclk), shift check passes | rev A closure |
| DRC, LVS | clean | clean | rev A closure |
| Equivalence, gate-level bench | final netlist equal to the RTL | proved; bench passes on the netlist | rev A closure |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | passed | rev A closure |

## Using the repository

You need the sign-off command `signoff`, the sky130A PDK at `$PDK_ROOT` with its SRAM macros,
OpenROAD-flow-scripts' sky130hd platform at `$FLOW_HOME`, OpenROAD, KLayout with its Python
module at `$PYTHON_EXE`, Verilator and Icarus Verilog. The synthesis, layout, simulation and
equivalence tools, their versions and the step each runs are listed in
[tools/README.rst](tools/README.rst).

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off's lock, design, bench, coverage and mutants checks on the sources, then synthesis,
layout through detailed placement, the equivalence check of the placed netlist against the RTL,
the early sign-off and the grid and macros checks of the placed layout, and the floorplan and scan
check. Other targets:

| Target | Does |
|---|---|
| `make signoff` | rev A, both ECO stages and their views to GDS, the three sign-off configurations and the project's own checks (`SIGNOFF_RELEASE=1` for the release bars) |
| `make final` | rev A from synthesis to the final DEF, netlist and GDS |
| `make eco-flag`, `make eco-revb` | the flag stage on rev A's routed database, and rev B on the flag stage's |
| `make eco-check` | equivalence of each ECO stage's final netlist with its patched RTL, and its scan shift |
| `make eco-sources`, `make eco-synth`, `make eco-bench` | the patched copies of the sources, their synthesis and their testbench through sign-off |
| `make views`, `make views-revb` | GDS, netlist, LEF, Liberty and SPEF per corner, resolved SDC and pin order of rev A or rev B |
| `make bench` | the testbench through sign-off, on the RTL |
| `make sim -j4` | every test in the four-state simulator |
| `make check-x`, `make check-latency`, `make check-clocks` | the project's own checks |
| `make check-floorplan-cases`, `make views-cases` | the floorplan and views checks on their bad inputs, which must fail |
| `make placement-report` | the worst path of each class with its wire, and the cell density |
| `make picture` | a layout picture |

Build results go to `build/`, which is never committed. Each stage is redone when the content of
its inputs changes.

## Contents

| Folder | Holds |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the testbench, the reference model and simulation models of the SRAM and clock gate |
| `tests/` | the project's own check benches and their bad inputs |
| `constraints/` | the timing constraints of both modes |
| `flow/` | the layout stages and their settings |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the floorplan, scan shift, clock and views checks, the GDS merge, the pin order, the table generator |
| `eco/` | the RTL patches of the two ECOs, their make rules and the scripts that apply them to the routed databases |
| `views/` | the committed abstract and timing views of each revision, held equal to the rebuilt ones |
| `signoff/` | the sign-off configurations of rev A and the two ECO stages, and the specification's locked limits |
| `doc/` | the specification, the interface, the integration notes, the design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

- Rev B: the overflow flag (ECO 2) and the rounding (ECO 1) are specified and their patches pass
  the testbench on the patched RTL; their layout stages and sign-off are not finished.
- The tight paths of rev A are the `hresetn` crossing into the bridge reset synchronizer
  (+0.290 ns at ss) and the hold of scan inputs at ff (+0.065 ns).
- Timing and power through the SRAM macros rest on their typical-only model and are estimates.
