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

**Release 1.1.** The RTL is frozen at commit 8985b74. One clean checkout of commit b8a0460 ran
`make signoff`: it built rev A, the flag stage (rev A with the overflow flag) and rev B (flag
and rounding) to GDS, ran the three sign-off configurations side by side and then the 19 own
checks, and wrote `runs/signoff.csv` (commit bc68f10). All three ended in SIGNOFF PASS and every
own check passed. The same checkout at bc68f10 then ran `make signoff SIGNOFF_RELEASE=1`, which
passes `--release` to each configuration:

    SIGNOFF PASS loksa_bf: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS loksa_bf_flag: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS loksa_bf_revb: 32 passed; not applicable: levels, faults

Release 1.1 differs from release 1.0 only in rev B, whose overflow flag is set by faster logic,
and in the metal density check of each GDS. Rev A and the flag stage are unchanged.

The hand-off views are in `views/reva` and `views/revb` (`make views`, `make views-revb` build
the rest). Rev B's rounding waits on the detector team's approval, so the integration notes
(`doc/integration.rst`) give rev A as the default.

| Target | Specification | Rev A | Flag stage | Rev B |
|---|---|---|---|---|
| Sign-off verdict, release bars | SIGNOFF PASS | PASS, 31 checks | PASS, 31 checks | PASS, 32 checks |
| Setup at ss_100C_1v60, 5% OCV, 0.35 ns uncertainty | 11.764 ns, slack >= 0 | +0.290 ns | +0.290 ns | +0.290 ns |
| Setup in shift mode, ss | 40 ns, slack >= 0 | +15.06 ns | +14.81 ns | +14.81 ns |
| Hold at ss and ff | slack >= 0 | +0.292 / +0.065 ns | +0.293 / +0.066 ns | +0.294 / +0.066 ns |
| Path into the east port register, ss | 3 ns kept in rev A for rev B | +4.166 ns | +4.026 ns | +0.689 ns |
| Throughput | at most 34,816 cycles a window | 32,768 | 32,768 | 32,768 |
| Latency, last channel read to transfer | at most 11 cycles | 11 (check-latency) | unchanged RTL path | unchanged RTL path |
| Size | 32,000 cells at most | 15,729 after synthesis | 15,805 | 15,983 |
| ECO size | at most 200 cells added or moved | | 101 added, 0 moved | 190 added, 0 moved |
| Outline | 4.88 to 4.91 mm2, aspect 1.9 to 2.1 | 4.909 mm2, 2.000:1 | frozen | frozen |
| Static IR drop, 4 mW per macro, fed at the met5 strap ends | 3% per rail | 0.69% VDD, 0.68% VSS | 0.69%, 0.68% | 0.69%, 0.68% |
| Slew, capacitance, fanout | Liberty and SDC limits | met | met | met |
| Clock skew, register to register | | 0.189 ns | 0.188 ns | 0.189 ns |
| Scan | full scan, clock gating | 8 chains, shift check passes | shift check passes on the new order | shift check passes |
| DRC, LVS | clean | clean | clean | clean |
| Metal density, kit's density rules over the outline | clear area at least 0.40 (met5 0.24) | 0.79 or more | 0.79 or more | 0.79 or more |
| Equivalence | final netlist equal to the RTL | proved | proved to the patched RTL | proved to the patched RTL |
| Coverage, mutants | 90% lines and branches; 85% of mutants | passed | passed | passed |

Figures come from the release run (record `runs/2026-12-24-release-1.1.rst`). The path into the east
port register was read on each final database with that run's slow SPEF. The records of the
stages are `runs/2026-12-24-rev-a-closure.rst`, `runs/2026-12-24-eco-flag.rst`,
`runs/2026-12-24-eco-revb.rst` and `runs/2026-12-24-eco-revb-cells.rst`, and release 1.0 is
recorded in `runs/2026-12-24-release.rst`. Timing and power
through the SRAM macros rest on their typical-only model and are estimates.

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
the early sign-off and the grid and macros checks of the placed layout, the floorplan and scan
check, and the floorplan, views and density checks on their bad inputs. Other targets:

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
| `make check-density` | the metal density of a final GDS by the kit's density rules |
| `make check-floorplan-cases`, `make views-cases`, `make check-density-cases` | the floorplan, views and density checks on their bad inputs, which must fail |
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

Nothing of the specification is open. These weaknesses stand:

- The tight paths are the `hresetn` crossing into the bridge reset synchronizer (+0.290 ns at
  ss in every revision) and the hold of scan inputs at ff (+0.065 ns). Rev B's east port path
  has +0.689 ns and its overflow flag path +0.736 ns.
- Timed with the views' own SPEF, which carries the kit's via resistances, the worst setup at
  ss is +0.189 ns in both revisions, on lane 1's phase path (sign-off's extraction reads the flow
  platform's technology LEF, which gives the cuts no resistance). Rev B's flag path reads
  +0.354 ns that way.
- The SRAM macros have a typical-only timing view, so every path through them is an estimate.
- The kit's density rules are written for a whole die and were applied over the block's outline.
