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

**Release 1.2.** Rev A's layout now carries 332 spare cells in 46 clusters, and rev A1 is the
first change built from them in metal alone: a sample written into an open window with a zone
field other than its window's sets STATUS.SEQ_ERR, and ID.REVISION reads 0x2A. The flag stage
and rev B are built on rev A1. Rev A's RTL changed only in the tie cells that give each
ID.REVISION bit, so that a metal change can flip it.

One clean checkout of commit 1392f84 ran `make signoff SIGNOFF_RELEASE=1`: it built rev A,
rev A1, the flag stage and rev B to GDS with their views, ran the four sign-off configurations
side by side with `--release`, and then the 25 own checks, which all passed. The clone has no
copy of the lock to compare, so the lock check reads not applicable there; it passes in the
working tree. `runs/signoff.csv` comes from the record run at commit ef7e9d9 (`SIGNOFF_RECORD`).
An earlier clean run, at 208845f, had failed one own check on rev B, fixed in c476cd3 (record
`runs/2026-12-25-release-1.2.rst`). The verdicts of 1392f84 are:

    SIGNOFF PASS loksa_bf: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS loksa_bf_reva1: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS loksa_bf_flag: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS loksa_bf_revb: 31 passed; not applicable: lock, levels, faults

Each revision has its own database, views (`views/reva`, `views/reva1`, `views/revb`) and
sign-off. Take rev A1 by default: its east stream is rev A's, which the detector's thresholds
were tuned on (`doc/integration.rst`).

| Target | Specification | Rev A | Rev A1 | Flag stage | Rev B |
|---|---|---|---|---|---|
| Sign-off verdict, release bars | SIGNOFF PASS | PASS, 30 checks | PASS, 31 checks | PASS, 30 checks | PASS, 31 checks |
| Setup at ss_100C_1v60, 5% OCV, 0.35 ns uncertainty | 11.764 ns, slack >= 0 | +0.322 ns | +0.322 ns | +0.322 ns | +0.139 ns |
| Setup in shift mode, ss | 40 ns, slack >= 0 | +11.84 ns | +11.84 ns | +11.73 ns | +11.73 ns |
| Hold at ss and ff | slack >= 0 | +0.481 / +0.103 ns | +0.480 / +0.103 ns | +0.483 / +0.102 ns | +0.485 / +0.105 ns |
| Path into the east port register, ss (flow's own timing) | 3 ns kept in rev A for rev B | +3.92 ns | unchanged | +3.86 ns | +0.63 ns |
| Throughput | at most 34,816 cycles a window | 32,768 | 32,768 | 32,768 | 32,768 |
| Latency, last channel read to transfer | at most 11 cycles | 11 (check-latency) | unchanged RTL path | unchanged RTL path | unchanged RTL path |
| Size | 32,000 cells at most | 15,744 after synthesis | 15,792 | 15,943 | 16,012 |
| ECO size | at most 200 cells added or moved | | 0 (17 spares taken) | 102 added, 0 moved | 188 added, 0 moved |
| Metal-only change | base layers, pins, clock tree frozen | | frozen check passes | | |
| Outline | 4.88 to 4.91 mm2, aspect 1.9 to 2.1 | 4.909 mm2, 2.000:1 | frozen | frozen | frozen |
| Static IR drop, 4 mW per macro, fed at the met5 strap ends | 3% per rail | 0.69% VDD, 0.68% VSS | 0.69%, 0.68% | 0.69%, 0.68% | 0.69%, 0.68% |
| Power and leakage at the workload | | 87.27 / 0.124 mW | 87.27 / 0.124 mW | 87.30 / 0.124 mW | 87.32 / 0.124 mW |
| Slew, capacitance, fanout | Liberty and SDC limits | met | met | met | met |
| Clock skew, register to register | | 0.310 ns | 0.310 ns | 0.310 ns | 0.309 ns |
| Spare cells | about 2% in clusters within 150 um of the logic | 332 in 46 clusters, reach 142.5 um | 17 taken | 5 more taken | 5 more taken, 2 freed again |
| Scan | full scan, clock gating | 8 chains, shift check passes | shift check passes | shift check passes | shift check passes |
| DRC, LVS | clean | clean | clean | clean | clean |
| Metal density, kit's density rules over the outline | clear area at least 0.40 (met5 0.24) | 0.79 or more | 0.79 or more | 0.79 or more | 0.79 or more |
| Equivalence | final netlist equal to the RTL | proved | proved to the patched RTL | proved to the patched RTL | proved to the patched RTL |
| Coverage, mutants | 90% lines and branches; 85% of mutants | passed | passed | passed | passed |

Figures come from the record run of ef7e9d9, and rev B's from its release run at 74dcffc (record
`runs/2026-12-25-release-1.2.rst`, which also gives rev A before and after the spares). The path
into the east port register is the flow's own figure on its extraction, not sign-off's. The
earlier releases are recorded in `runs/2026-12-24-release-1.1.rst` and
`runs/2026-12-24-release.rst`. Timing and power through the SRAM macros rest on their
typical-only model and are estimates.

## Using the repository

You need the sign-off command `signoff`, the sky130A PDK at `$PDK_ROOT` with its SRAM macros,
OpenROAD-flow-scripts' sky130hd platform at `$FLOW_HOME`, OpenROAD, KLayout with its Python
module at `$PYTHON_EXE`, Verilator and Icarus Verilog. The synthesis, layout, simulation and
equivalence tools, their versions and the step each runs are listed in
[tools/README.rst](tools/README.rst).

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off's lock, design, bench, coverage and mutants checks on the sources, then synthesis,
layout through detailed placement with the spare cells, the equivalence check of the placed
netlist against the RTL, the early sign-off and the grid and macros checks of the placed layout,
the floorplan, scan and spare check, the floorplan, views, density, lane gate and bank read checks
on their bad inputs, and sign-off's design and bench checks of rev A1 on its patched RTL. Routing,
the ECO stages and their layouts, the views and the whole sign-off run only in `make signoff`.
Other targets:

| Target | Does |
|---|---|
| `make signoff` | rev A, rev A1, both ECO stages and their views to GDS, the four sign-off configurations and the project's own checks (`SIGNOFF_RELEASE=1` for the release bars) |
| `make final` | rev A from synthesis to the final DEF, netlist and GDS |
| `make eco-reva1` | rev A1, a metal-only change of rev A's routed database built from its spare cells |
| `make eco-flag`, `make eco-revb` | the flag stage on rev A1's routed database, and rev B on the flag stage's |
| `make eco-check` | equivalence of each ECO stage's final netlist with its patched RTL, and its scan shift |
| `make eco-sources`, `make eco-synth`, `make eco-bench` | the patched copies of the sources, their synthesis and their testbench through sign-off |
| `make views`, `make views-reva1`, `make views-revb` | GDS, netlist, LEF, Liberty and SPEF per corner, resolved SDC and pin order of rev A, rev A1 or rev B |
| `make bench` | the testbench through sign-off, on the RTL |
| `make sim -j4` | every test in the four-state simulator |
| `make check-x`, `make check-latency`, `make check-clocks` | the project's own checks |
| `make check-density` | the metal density of a final GDS by the kit's density rules |
| `make check-floorplan-cases`, `make views-cases`, `make check-density-cases`, `make check-gating-cases` | the floorplan and spare, views, density, lane gate and bank read checks on their bad inputs, which must fail |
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
| `eco/` | the RTL patches of rev A1 and the two ECOs, their make rules and the scripts that apply them to the routed databases |
| `views/` | the committed abstract and timing views of each revision, held equal to the rebuilt ones |
| `signoff/` | the sign-off configurations of rev A, rev A1 and the two ECO stages, and the specification's locked limits |
| `doc/` | the specification, the interface, the integration notes, the design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

Nothing of the specification is open. These weaknesses stand:

- The tight paths are rev B's overflow flag path (+0.139 ns at ss, from lane 0's raw register
  through the saturation detect), the `hresetn` crossing into the bridge reset synchronizer
  (+0.322 ns in every revision) and the hold of scan inputs at ff (+0.102 ns).
- Timed with the hand-off SPEF of the views, which carries the kit's via resistances, rev B's
  overflow flag path reads -0.082 ns at ss (sign-off's extraction gives the cuts no resistance
  and reads +0.139 ns). Rev A and rev A1 read +0.278 ns that way.
- Register-to-register clock skew rose from 0.189 ns in release 1.1 to 0.310 ns, with the spare
  flops on ungated leaves and the tree rebuilt around the east transmitter's gathered registers.
- Rev A1 joins its mismatch into the logic of the SEQ_ERR register in `control_regs`, because
  rev A's netlist holds no set term of its own beside the writer. The change meets timing and
  slew, but its nets run up to about 160 um.
- A spare joined to a net of rev A is driven by that net's own gate, often of size 1, so a later
  metal change must stay within about 90 um of such a net or take a spare buffer. The reach of
  150 um holds for nets that a spare drives.
- Two mutant survivors stand: the drawn bit of the zone store and lane 2's `tau_valid` stuck at 0,
  which no input of the block reaches (record `runs/2026-12-25-gating-checks.rst`). At a release
  only the main bench counts, and the lane gate checks of the extra bench drop out.
- The SRAM macros have a typical-only timing view, so every path through them is an estimate.
- The kit's density rules are written for a whole die and were applied over the block's outline.
