# Loksa-BF

Loksa-BF is the near-field frequency-domain beamformer of a 3D obstacle-avoidance sonar SoC.
It takes windows of 32 channels by 64 FFT bins from the west AXI4-Stream port, turns each window
in a four-bank corner-turn buffer, and forms 48 steered and range-focused beams per bin in three
beam lanes, which leave on the east AXI4-Stream port. An AHB-Lite slave on its own clock holds
the mode, the status, the range-zone table and access to all seven SRAM banks. The block is one
flat level in sky130hd with seven `sky130_sram_2kbyte_1rw1r_32x512_8` macros and about 15,800
cells, for 85 MHz at the slow corner.

![Placed layout](runs/placed.png)

The picture shows the first placement: the corner-turn banks in the south row, the coefficient
banks in the north row over their lanes, and the logic in the band between them.

## Targets and results

The block is **not signed off**. The design has been placed; the clock tree, routing and the
whole sign-off run are still to come. Figures come from the runs named in the last column,
recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at ss_100C_1v60, 5% OCV, 0.35 ns uncertainty | 11.764 ns, setup slack >= 0 | +0.545 ns after placement, ideal clocks | first placement |
| Hold at ss and ff, 0.05 ns uncertainty | slack >= 0 | -0.363 ns at ss before the clock tree; ff not run | first placement |
| AHB clock | 20.0 ns, 0.6 ns uncertainty | met after placement (crossing path +0.545 ns) | first placement |
| Throughput | at most 34,816 cycles a window | 32,768 cycles | bench, run workload |
| Latency, last channel read to transfer | at most 11 cycles | RTL assertion at edge 11, active in every run, never fired | bench, all runs |
| Size | about 36,000 cells planned | 15,768 cells at three lanes (planned size corrected) | sizing synthesis |
| Outline | about 2:1, 46% starting utilization | die 3,133.52 x 1,566.72 um, 46.09% | first placement |
| Path into the east port register | 3 ns kept for rev B | 4.10 ns | first placement |
| SRAM address and mask slew | 0.04 ns | 0.038 ns at worst, placed | first placement |
| Signal layers | met1 to met4 | met1 to met4 set; not routed yet | first placement |
| Static IR drop | 3% per rail | not run | none |
| Scan | full scan, clock gating | 8 chains (7 x 408 on clk, 91 on hclk), 22 clock gates | first placement |
| Equivalence | placed netlist equal to the RTL | proved, functional mode | first placement |
| Coverage | 90% of lines and branches | passed | sign-off coverage |

## Using the repository

You need the sign-off command `signoff`, the sky130A PDK at `$PDK_ROOT` with its SRAM macros,
OpenROAD-flow-scripts' sky130hd platform at `$FLOW_HOME`, OpenROAD, Verilator and Icarus
Verilog. The synthesis, layout, simulation and equivalence tools, their versions and the step
each runs are listed in [tools/README.rst](tools/README.rst).

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off's lock, design, bench and mutants checks on the sources, then synthesis,
layout through detailed placement, the equivalence check of the placed netlist against the RTL,
the early sign-off of the placed layout and the floorplan and scan check. Other targets:

| Target | Does |
|---|---|
| `make bench` | the testbench through sign-off, on the RTL |
| `make sim -j4` | every test in the four-state simulator |
| `make synth`, `make floorplan`, `make place` | the flow, one group of stages at a time |
| `make picture` | the layout picture above |

Build results go to `build/`, which is never committed. Each stage is redone when the content of
its inputs changes.

## Contents

| Folder | Holds |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the testbench, the reference model and simulation models of the SRAM and clock gate |
| `constraints/` | the timing constraints of both modes |
| `flow/` | the layout stages and their settings |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the floorplan and scan check, the scan shift check, the table generator, the picture |
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `doc/` | the specification, the interface, the design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

- Clock trees, routing, GDS and the whole sign-off run in both modes.
- The SRAM supply rings can be reached only from met5, which the specification leaves to the top
  (met4 is the block's top supply layer). Their met4 sides are exported as block supply pins
  for the top's met5 grid, so sign-off's grid and macro supply checks cannot pass at this level.
- Hold repair and the fast corner.
- The scan shift simulation on the final netlist, the four-state check of the control outputs
  after reset, and the clock skew and slew scripts.
