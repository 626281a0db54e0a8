=========================
Release 1.2, 2026-12-25
=========================

Release 1.2 puts spare cells into rev A's layout and adds rev A1, a
metal-only change of rev A built from those spares: a sample written into an
open window with a zone other than its window's sets STATUS.SEQ_ERR, and
ID.REVISION reads 0x2A. The flag stage and rev B are now built on rev A1,
with the zone patch first. Rev A's RTL changed only in the revision tie cells
(*Loksa-BF specification*, section Spare cells).

Spare cells in rev A
====================

The spare stage runs after global placement. It places one cluster at the
centre of every tile of about 146 um that holds logic or a reserved SRAM
driver site: 43 in the band and 3 in the AHB window, 332 spares and 46 tie
cells. Every gate input is tied low, every gate is dont_touch, and each
cluster's scan flop with reset is clocked from the root of its domain before
the tree is built and stitched into the chains.

.. list-table:: Rev A before and after the spares, sign-off's extraction
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Worst setup, func, ss
     - +0.290 ns
     - +0.322 ns
   * - Worst hold
     - +0.065 ns (ff)
     - +0.103 ns (ff)
   * - Cells after synthesis
     - 15,729
     - 15,744 (the eight revision tie cells and their logic)
   * - Cell area (standard cells)
     - 234,890 um2
     - 242,903 um2
   * - Wire length
     - 1.750 m
     - 1.820 m
   * - Global-route overflow, router DRC
     - 0, 0
     - 0, 0
   * - Clock skew, register to register
     - 0.189 ns
     - 0.310 ns
   * - Static IR drop, VDD and VSS
     - 0.69%, 0.68%
     - 0.69%, 0.68%
   * - Power at the workload
     - 86.02 mW
     - 87.27 mW
   * - Leakage at the workload
     - not read in release 1.1
     - 0.124 mW

The spares and the revised placement cost 8,000 um2 of cells (3.4%, spares,
tie cells and the larger clock tree) and 1.25 mW at the workload, most of it
in the clock tree, which now reaches 46 more flops. Register-to-register skew
rose to 0.310 ns. Every target of the specification still holds.

What failed on the way
======================

Four whole runs of ``make signoff`` were made in the working tree. Each
failure was traced and fixed before the next.

East transmitter spread over the band. After the revision tie cells went
in, global placement pulled the 32 east port data registers to the east
edge, 1.2 mm from the lane select (x = 3,084 um against 1,818 um for the
output queue). Rev A still met its 3 ns margin into the east port register,
but rev B's rounding on that path took 231 cells against the limit of 200
(placed slack -3.37 ns, then 54 buffers of repair). The transmitter's 438
registers are now gathered by a region during global placement only, and rev
B takes 190 cells.

Rev A1's slew. The first whole run failed rev A1's electrical check, and the
flag stage and rev B inherited it:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 12 pins over; worst spare_c13_xor2_0/A 1.021 ns (at most 0.75)

Two zone bits at the head of the west skid, driven by ``a22o_1`` gates, had
been joined to XOR2 spares 190 and 230 um away, because each cluster held
one XOR2 and the comparison needs four beside the writer. The clusters beside
the writer now hold a second XOR2, the mapping of the change onto spares
takes the place that its nets pull each cell to and then moves and swaps
cells while that shortens their wires, and the route step checks slew at ss
on the kit's largest-capacitance extraction. That check first read 0.33 ns
on the net that sign-off read at 1.021 ns: the timer had kept its wire
estimate after the extraction, and reads the extraction only once it is
written to a SPEF and read back (1.01 ns then). The finish stage's timing
report had the same fault and now reads its SPEF back too, so its figures
before this release rest on estimated wires.

Routing a crowded cluster. A mapping that put seven cells into one cluster
left congestion, two shorts and antenna faults between the held wires. The
mapping now counts 40 um more wire for every cell already taken in a
cluster, and a failed route lists the spares beside its faults and maps and
routes again without them, at most three times. The final mapping routed at
the first attempt.

Floorplan check of the second run. An inverter that detailed placement moves
into its driver site beside coefficient bank 0 lay 395 um from a cluster,
and the flop and tie cell of a ten-cell cluster beside the writer were
legalized 106 and 99 um from their centre. The spare stage now gives the
driver sites a cluster's reach and lays the writer's clusters in three rows.
The scan trace took ``bufinv_8`` for a buffer and failed three links that
timing repair had given an inverter pair; it now counts it as an inverter.

Flag stage's scan enable. The third run failed the flag stage's slew at
1.495 ns on the overflow flag's scan enable, which had joined the enable leaf
of its chain neighbour far off. A new flop now takes the enable of the
nearest scan flop.

Rev A1
======

Rev A1 is built on rev A's final database in three scripted steps (ECO notes,
section Rev A1 on spare cells). The comparison named the SEQ_ERR register as
the one changed point, swapped the outputs of REVISION bit 5's tie cell, and
found the join at ``net7474``, the output of an ``inv_1`` about 85 um from
the SEQ_ERR register, since every deeper net of that register's logic also
reaches other registers:

.. code-block:: text

   eco_compare: tie: u_control_regs.revision_tie[5].u_tie.u_cell now gives HI
   eco_compare: rectified: u_control_regs.sequence_error$_DFF_PP0_/D by _14242_ joined at net7474 (depth 4), 1 loads moved
   eco_compare: 17 cells copied, 6 layout nets reused, 1 of them inverted
   spare_patch: check cells          PASS  17 spares used, 0 cells added, moved, resized or removed
   spare_patch: 39 changed nets, a spare at most 157.3 um from a net it joins
   metal_route: 24425 nets held as special wiring, 402911 shapes
   eco: reva1 routed at attempt 1

.. list-table:: Spares taken by rev A1 (place of the cell's corner; distance to the farthest net it joins)
   :header-rows: 1
   :widths: 30 16 26 28

   * - Spare
     - Cell
     - Place (um)
     - Distance (um)
   * - ``spare_c06_mux2_0``, ``_mux2_1``
     - ``mux2_1``
     - (1064.0, 707.2), (1068.1, 707.2)
     - 85.9, 86.9
   * - ``spare_c06_xor2_0``, ``_xor2_1``
     - ``xor2_2``
     - (1064.4, 712.6), (1073.2, 707.2)
     - 80.2, 62.8
   * - ``spare_c06_nor2_0``, ``_nand2_0``, ``_inv_0``
     - ``nor2_2``, ``nand2_1``, ``inv_1``
     - (1064.4, 709.9), (1063.1, 709.9), (1062.6, 707.2)
     - 146.7, 157.3, 129.3
   * - ``spare_c10_mux2_0``, ``_mux2_1``
     - ``mux2_1``
     - (1204.3, 707.2), (1211.6, 707.2)
     - 44.6, 50.5
   * - ``spare_c10_xor2_0``, ``_xor2_1``
     - ``xor2_2``
     - (1202.9, 712.6), (1211.2, 712.6)
     - 140.3, 132.0
   * - ``spare_c10_nor2_0``, ``_nand2_0``, ``_inv_0``
     - ``nor2_2``, ``nand2_1``, ``inv_1``
     - (1217.2, 712.6), (1208.9, 712.6), (1216.2, 707.2)
     - 157.3, 146.7, 12.8
   * - ``spare_c14_nor2_0``
     - ``nor2_2``
     - (1342.3, 709.9)
     - 140.3
   * - ``spare_c11_nor2_0``, ``_inv_0`` (the join)
     - ``nor2_2``, ``inv_1``
     - (1199.7, 848.6), (1203.4, 848.6)
     - 153.5, 118.4

The 39 changed nets are the 17 spares' outputs and the nets they read or
feed, the four tie nets of the clusters used, and the two outputs of the
revision tie cell. The route held 24,425 nets, clock nets included, as
special wiring and took 14 s on four threads. It left no router violation
and no antenna fault, and every untouched net, the fill and every cell equal
the start. Timed with sign-off's SPEF of this run, the worst setup through a
spare at ss is +2.314 ns (through ``spare_c06_nand2_0`` into the SEQ_ERR
register) and the worst hold through one at ff is +0.978 ns. Sign-off's
frozen check passed 7 of 7 items: base layers, pins, pin order, outline,
clock tree, met5 and via4.

Runs
====

Six whole runs were made, the first four in the working tree with
``make signoff`` (each build redone by content) and the last two in clean
checkouts, besides one run of rev B alone.

.. list-table:: Whole runs
   :header-rows: 1
   :widths: 14 86

   * - Commit
     - Result
   * - f588133
     - rev A: 30 passed, record failed (wire length 1.794 m against 1.750 m
       recorded, expected after the layout change). Rev A1, flag stage and
       rev B: electrical failed on the zone bits (1.021 ns), record failed.
       The own checks were stopped.
   * - 00bb826
     - ``SIGNOFF_RECORD``: all four SIGNOFF PASS. Own checks: 19 passed,
       6 failed. The floorplan check of rev A and rev A1 failed the reach
       (395 um), the cluster places (106 um) and three scan links, as
       described above. The equivalence and scan shift of rev A1 failed once
       and passed when run again on the same sources, with no cause found.
       The clock trees of the flag stage and rev B and the floorplan check of
       rev B ran while the next build rewrote their layouts, so their results
       count for nothing.
   * - 22ff6ea
     - Stopped after the flag stage failed electrical (scan enable slew
       1.495 ns).
   * - ef7e9d9
     - ``SIGNOFF_RECORD``: all four SIGNOFF PASS, figures written to
       ``runs/signoff.csv`` (commit 208845f). Own checks: 24 passed, 1
       failed, the floorplan check of rev B (``spares.ties``: two spares that
       the flag stage took fed only logic that rev B removes, and kept their
       driven inputs). Commit c476cd3 ties such spares again.
   * - 208845f
     - Clean checkout, ``SIGNOFF_RELEASE=1``: all four SIGNOFF PASS with the
       release bars, on layouts of rev A, rev A1 and the flag stage equal to
       the working tree's (same DEF). Own checks: 24 passed, 1 failed, the same
       floorplan check of rev B as in the record run.
   * - 74dcffc
     - Rev B alone in the working tree, after the re-tie: ``--release``
       SIGNOFF PASS (32 passed, 188 cells added, setup +0.139 ns), and its
       own checks (equivalence and scan shift, four-state outputs, clock
       trees, floorplan check 40 of 40, metal density) passed.
   * - 1392f84
     - Clean checkout, ``SIGNOFF_RELEASE=1``: all four SIGNOFF PASS with the
       release bars (30, 31, 30 and 31 passed; the lock is not applicable in a
       clone without the lock's folder), and all 25 own checks passed. This is
       release 1.2.

The record run's verdicts:

.. code-block:: text

   SIGNOFF PASS loksa_bf: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS loksa_bf_reva1: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS loksa_bf_flag: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS loksa_bf_revb: 31 passed; not applicable: levels, faults, record

.. list-table:: Record run, sign-off's extraction
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - Rev A
     - Rev A1
     - Flag stage
     - Rev B
   * - Worst setup, func, ss
     - +0.322 ns
     - +0.322 ns
     - +0.322 ns
     - +0.155 ns
   * - Worst hold, ff
     - +0.103 ns
     - +0.103 ns
     - +0.102 ns
     - +0.104 ns
   * - Cells added (ECO goal, at most 200)
     -
     - 0
     - 102
     - 190
   * - Cell area
     - 242,903 um2
     - 242,903 um2
     - 243,838 um2
     - 245,609 um2
   * - Power, leakage at the workload
     - 87.27, 0.124 mW
     - 87.27, 0.124 mW
     - 87.30, 0.124 mW
     - 87.33, 0.124 mW
   * - Clock skew, register to register
     - 0.310 ns
     - 0.310 ns
     - 0.310 ns
     - 0.309 ns
   * - Static IR drop, VDD and VSS
     - 0.69%, 0.68%
     - 0.69%, 0.68%
     - 0.69%, 0.68%
     - 0.69%, 0.68%

The worst setup path of rev A, rev A1 and the flag stage is the ``hresetn``
crossing into the bridge reset synchronizer; in rev B it runs from
``u_east_tx.lane[0]`` into the overflow flag. The metal density check of each
GDS reads a clear area of 0.79 or more on every layer.

What was not run, and weaknesses
================================

Only one metal-only change was built, so the spare mix beyond rev A1's
cone has not been tried. The reach of 150 um holds for nets that a spare
drives; a net of rev A that a spare joins keeps its own driver, often of size
1, and that connection must stay within about 90 um.

Timed with the views' SPEF, which carries the kit's via resistances, rev B's
overflow flag path reads -0.082 ns at ss (sign-off +0.139 ns), and rev A and
rev A1 read +0.278 ns (the multiply of lane 0). The integration notes say so.
Rev B's ECO was not changed to mend it.

The flow's finish stage and the ECO stages' path reports read the timer on
estimated wires before this release, because the extraction was not read
back. The finish stage now reads its SPEF back; the ECO patch's reports are
unchanged, since its repairs follow estimated wires on purpose.

The mutant survivors on the zone store bit and lane 2's ``tau_valid`` stand
(record 2026-12-25 gating checks). Timing through the SRAM macros rests on
their typical-only model and is an estimate. The density rules are written for
a whole die and were applied over the block's outline.
