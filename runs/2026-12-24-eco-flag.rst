=====================================
ECO 2, overflow flag, 2026-12-24
=====================================

The overflow flag was added to rev A's routed database by ``make eco-flag``.
Synthesis of the patched RTL (``eco/flag.patch``) with rev A's script gave
15,812 cells. Its netlist was compared with the database's netlist point by
point, and two points changed besides the new flop ``u_east_tx.overflow``:
bit 2 of the STATUS read data, which now reads the flag, and bit 12, which is
the new ID value. The comparison then copied 92 gates of these cones into the
database, cut at 66 database nets of the same function.

.. code-block:: text

   eco_compare: 4435 points compared, 2 changed, 1 registers added
   eco_compare: changed: u_control_regs.response_rdata[12]$_DFFE_PP0P_/D (value)
   eco_compare: changed: u_control_regs.response_rdata[2]$_DFFE_PP0P_/D (reads u_east_tx.overflow$_DFF_PP0_)
   eco_compare: 92 cells copied, 66 layout nets reused, 10 of them inverted
   eco_patch: clock leaf clknet_leaf_36_clk of u_east_tx.east_tvalid$_DFF_PP0_, from port clk through 8 buffers
   eco_patch: u_east_tx.overflow$_DFF_PP0_ in chain 6 at 128, behind u_east_tx.slot1_q\[47\]$_DFF_P_
   eco_patch: 8 copied cells take dead gates in place
   eco_patch: 107 cells added, 0 resized, 13 removed

The flag's flop is clocked from the ungated leaf of ``east_tvalid``, which
reaches ``clk`` through buffers alone, and is placed beside ``east_tx``. It
joins core chain 6 behind the nearest flop, so that every core chain holds 408
flops and the spread is 0. Eight dead gates of the old read data were rewired
in place, and the other 13 were removed. The new cells were placed by least
wire length with every other cell locked, and sized and buffered with the
start's cells and nets held by dont_touch. Routing was incremental on the
touched nets, with no antenna repair needed and no router violation.

Results
=======

.. list-table:: Before and after, extracted wires of the flow
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Rev A
     - Flag stage
   * - Setup slack into the east port data register, ss
     - +5.401 ns
     - +5.301 ns
   * - Setup slack into the east port register, ss (valid included)
     - +4.427 ns
     - +4.431 ns
   * - Worst setup slack, ss
     - +0.529 ns
     - +0.529 ns
   * - Worst hold slack, ff
     - -0.007 ns
     - -0.007 ns
   * - Cells added, moved, resized, removed
     -
     - 107, 0, 0, 13

The worst hold figure is the flow's estimate of rev A's scan input path, which
the ECO does not touch. Sign-off times it at +0.111 ns.

The equivalence check proved the final netlist equal to the patched RTL,
register by register with ``scan_en`` held at 0 and the scan outputs
removed, and the scan shift check passed on the new chain list:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0)
   scan_shift_check: 8 chains from build/eco/flag/flow/scan_chains.txt, lengths 408 408 408 408 408 408 408 91
   scan_shift_check: PASS (8 chains, 2947 flops)

Sign-off with ``--only frozen,equiv,rtl,slack,routing,antenna,placement,goals``
passed every group but goals on an earlier build of the same scripts (162
cells added, before dead gates were reused). The goals group fails in such a
run because the limits' ``bench_window_cycles`` goal needs the bench. The
``eco_cells`` goal read 107 on the final build.

.. code-block:: text

   PASS  frozen       8 of 8 items passed
   PASS  placement    4 of 4 items passed
   PASS  slack        48 of 48 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   ERROR goals        5 of 6 items passed

A whole sign-off (``signoff run signoff/loksa_bf_flag.toml``) then ran on the
final build. Every group that had ended when this record was written passed
but two. Its DRC was still running.

.. code-block:: text

   PASS  frozen       8 of 8 items passed
   PASS  slack        48 of 48 items passed
   FAIL  electrical   11 of 19 items passed
           fail slew/func/ss_100C_1v60: 14 pins over; worst _14979_/A 1.215 ns (at most 0.75)
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst lanes[1].u_beam_lane.u_coef_bank.u_sram.u_macro/dout0[2] 183.3 fF (at most 27.56)
   FAIL  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught
   PASS  lvs          10 of 10 items passed

The electrical faults come from the reuse of dead gates. Gate ``_14979_`` of
the old read data was rewired up to 200 um from where its new function was
placed, and the SRAM output that now drives it was held by dont_touch, so no
repair reached that net. The patch script now rewires dead gates within 50 um
only and leaves the nets of rewired gates free for repair, but the stage has
not been rebuilt with it. The mutant score is the patched bench's and is not
changed by the layout.

What was not run
================

The floorplan check (``scripts/check_floorplan.tcl``) was not run on the
ECO's DEF. The ``[frozen]`` list of removed cells names rev A's gates and
buffers, so it has to be renewed when rev A's database changes.

Final build and whole sign-off
==============================

The stage was rebuilt with the later scripts (dead gates rewired only within
50 um, their nets left free for repair) and signed off in a clean checkout of
commit 869edce by ``make signoff`` (the three configurations side by side,
``--record`` for this one). It ended in SIGNOFF PASS, and every own check of
the stage passed:

.. code-block:: text

   eco_compare: 92 cells copied, 66 layout nets reused, 10 of them inverted
   eco_patch: u_east_tx.overflow$_DFF_PP0_ in chain 6 at 238, behind u_east_tx.east_tvalid$_DFF_PP0_
   eco_patch: 108 cells added, 0 resized, 25 removed
   PASS  electrical   19 of 19 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS loksa_bf_flag: 30 passed; not applicable: rebuilt, levels, faults, record
   Verdict: EQUIVALENT (exit 0)
   scan_shift_check: PASS (8 chains, 2947 flops)
   XCHECK PASS; clock_report: 7 passed, 0 failed (each corner and mode)

The mutant score passed after the overflow run gained the range-edge cases
(each SCALE 0 to 13, I and Q apart, just outside and just inside), which
catch the two survivors in the range check that the first run left. The
floorplan check passed on the stage's DEF (34 of 34), run by hand.

.. list-table:: Final figures, sign-off's extraction
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Rev A
     - Flag stage
   * - Cells added, moved, resized, removed
     -
     - 108, 0, 0, 25
   * - Setup slack into the east port register, ss
     - +4.167 ns
     - +4.03 ns
   * - Worst setup, ss, and hold, ff
     - +0.290 and +0.065 ns
     - +0.290 and +0.066 ns
   * - Static drop, ``VDD`` and ``VSS``
     - 0.69% and 0.68%
     - 0.69% and 0.68%

The electrical faults and the mutant figure above belong to the first build
and are superseded by these.

Rebuild and release
===================

The later repair scheme of the ECO script, which sizes new cells before any
buffer is added (commit e21c29c), rebuilt the stage with 101 cells added, 0
moved and 25 removed. It was signed off in the clean ``make signoff`` of commit 2aeb734
and in the release run at f5be748 (run record 2026-12-24 release 1.0):

.. code-block:: text

   SIGNOFF PASS loksa_bf_flag: 31 passed; not applicable: rebuilt, levels, faults

Setup is +0.290 ns at ss, hold +0.066 ns at ff, and the path into the east
port register +4.026 ns at ss.
