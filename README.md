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
in the north row over their lanes, and the logic and its wiring in the band between them.

## Targets and results

The RTL is frozen at commit 8985b74. The block is **not signed off**: the whole sign-off on the
routed layout ends with SIGNOFF OPEN, 25 checks passed and the four that need the SRAM supply
rings joined to the block's grid open (see Open items).
Figures come from the runs named in the last column, recorded in `runs/`; the routed figures are
those of the layout built on commit c387973.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at ss_100C_1v60, 5% OCV, 0.35 ns uncertainty | 11.764 ns, setup slack >= 0 | +0.386 ns (func), +13.7 ns (shift) | first route and sign-off |
| AHB clock, 0.6 ns uncertainty | 20.0 ns | met in both modes | first route and sign-off |
| Hold at ss and ff, 0.05 ns uncertainty | slack >= 0 | +0.393 ns at ss, +0.114 ns at ff | first route and sign-off |
| Throughput | at most 34,816 cycles a window | 32,768 cycles | bench, run workload |
| Latency, last channel read to transfer | at most 11 cycles | 11 cycles on all 3,072 steps | check-latency |
| Size | about 36,000 cells planned | 15,768 cells at three lanes (planned size corrected) | sizing synthesis |
| Outline | about 2:1, 46% starting utilization | die 3,133.52 x 1,566.72 um, 46.09% at the floorplan | first placement |
| Path into the east port register | 3 ns kept for rev B | 3.95 ns | first route and sign-off |
| SRAM address and mask slew | 0.04 ns | 0.0381 ns | first route and sign-off |
| Signal layers | met1 to met4 | met1 to met4, no met5 | first route and sign-off |
| Static IR drop, 4 mW per macro | 3% per rail | not measured (open) | first route and sign-off |
| Scan | full scan, clock gating | 8 chains (7 x 408 on clk, 91 on hclk), shift check passes | first route and sign-off |
| DRC, LVS | clean | DRC clean; LVS clean but for the supply pieces | first route and sign-off |
| Equivalence, gate-level bench | final netlist equal to the RTL | proved; bench passes on both netlists | first route and sign-off |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | passed; 26 of 30 and 19 of 20 | bench record |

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
the early sign-off of the placed layout and the floorplan and scan check. Other targets:

| Target | Does |
|---|---|
| `make signoff` | the routed block and GDS, the whole sign-off and the project's own checks |
| `make final` | the flow from synthesis to the final DEF, netlist and GDS |
| `make bench` | the testbench through sign-off, on the RTL |
| `make sim -j4` | every test in the four-state simulator |
| `make check-x`, `make check-latency`, `make check-clocks` | the project's own checks |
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
| `scripts/` | the floorplan, scan shift and clock checks, the GDS merge, the table generator |
| `signoff/` | the sign-off configuration, the specification's locked limits and the open items |
| `doc/` | the specification, the interface, the integration notes, the design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

- The SRAM supply rings can be reached only from met5, which the specification leaves to the top
  (met4 is the block's top supply layer). Their met4 sides are exported as block supply pins for
  the top's met5 grid, so at this level each supply net is in eight pieces. Sign-off's grid,
  macros and LVS checks report the pieces, and its IR-drop check cannot run, so no static drop
  figure exists yet. These rows stand in `signoff/pending`.
- The RTL is frozen at commit 8985b74 and the outline with it (die 3,133.52 x 1,566.72 um); the
  outline has not joined the locked limits yet.
- The hand-off views (LEF, Liberty per corner, SPEF, pin order) are not written yet.
- Rev B (rounding and the overflow flag) is not started.
