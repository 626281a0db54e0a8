=====================================
ECO 1, rounding, 2026-12-24
=====================================

Rounding half to even with saturation was added to the flag stage's routed
database by ``make eco-revb``. Synthesis of the patched RTL (``eco/flag.patch``
and ``eco/rounding.patch``) gave 16,053 cells. The comparison with the flag
stage's netlist found the 32 bits of ``east_tdata`` and bits 8 and 12 of the
ID changed. The flag's next state also changes, because its set moves onto the
saturation detect, but only where rounding carries a value out of range. The
comparison's random words never reach that case, so the point is named in
``eco/layout.mk``. The equivalence check of a first build, which missed it,
found the difference.

.. code-block:: text

   eco_compare: 4435 points compared, 35 changed, 0 registers added
   eco_compare: changed: u_east_tx.overflow$_DFF_PP0_/D (named as changed)
   eco_compare: 228 cells copied, 123 layout nets reused, 24 of them inverted
   eco_patch: 24 copied cells take dead gates in place
   eco_patch: east port path placed: slack -2.233 ns at ss, u_control_regs.scale[3]$_DFF_PP0_/Q -> u_east_tx.east_tdata[31]$_DFFE_PP_/D
   eco_patch: 274 cells added, 0 resized, 13 removed

The ECO misses the specification's limit of 200 cells added or moved. The
copied cones hold 228 gates, because the synthesized rounding (guard and
sticky selection, 17-bit increment and saturation for I and Q) is about 1.4
times the smallest patch that was estimated for it. Of these, 24 took dead
gates of the flag's range check in place. Repair then added 23 buffers for
slew and 42 for setup, since the rounding sits on the path into the east port
register and left it 2.2 ns short after placement.

Results
=======

.. list-table:: Before and after, extracted wires of the flow
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Flag stage
     - Rev B
   * - Setup slack into the east port data register, ss
     - +5.301 ns
     - +2.913 ns
   * - Worst setup slack, ss
     - +0.529 ns
     - +0.529 ns
   * - Worst hold slack, ff
     - -0.007 ns
     - -0.007 ns
   * - Cells added, moved, resized, removed
     -
     - 274, 0, 0, 13

The equivalence check proved the final netlist equal to the patched RTL with
``scan_en`` held at 0, and the scan shift check passed:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0)
   scan_shift_check: PASS (8 chains, 2947 flops)

What failed or was not run
==========================

Sign-off with ``--only frozen,equiv,rtl,slack,routing,antenna,placement,goals``
on the final build passed every group but goals:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  antenna      1 of 1 items passed
   PASS  frozen       8 of 8 items passed
   PASS  slack        48 of 48 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   FAIL  goals        4 of 6 items passed
           fail eco_cells: 274 (at most 200)

The goals group also misses ``bench_window_cycles``, which such a run does not
measure. No whole sign-off was run on this stage, and the floorplan check was
not run on its DEF. The flag stage's whole sign-off found slew and load faults
on nets that its rewired gates drive (see that record). The scripts now keep
those nets free for repair, but neither stage has been rebuilt with them.

Final build and whole sign-off
==============================

The stage was rebuilt with the later scripts and signed off in the same clean
``make signoff`` of commit 869edce as rev A and the flag stage. It ends in
SIGNOFF OPEN: every check passes but the two items below, which stand in
``signoff/pending``, so rev B is not signed off.

.. code-block:: text

   eco_compare: 227 cells copied, 123 layout nets reused, 24 of them inverted
   eco_patch: east port path placed: slack -0.639 ns at ss
   eco_patch: east port path routed: slack 0.004 ns at ss
   eco_patch: 232 cells added, 0 resized, 20 removed
   OPEN  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 7 pins over; worst eco_flag_cell_23/A 0.7772 ns (at most 0.75)
   OPEN  goals        ...  fail eco_cells: 232 (at most 200)
   SIGNOFF OPEN loksa_bf_revb (not signed off): 29 passed; open: electrical, goals
   Verdict: EQUIVALENT (exit 0)
   scan_shift_check: PASS (8 chains, 2947 flops)

.. list-table:: Final figures, sign-off's extraction
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Flag stage
     - Rev B
   * - Cells added, moved, resized, removed
     -
     - 232, 0, 0, 20
   * - Setup slack into the east port register, ss
     - +4.03 ns
     - +0.076 ns (``east_tdata[13]``, the worst path of rev B)
   * - Worst hold, ff
     - +0.066 ns
     - +0.066 ns

Three attempts at the cell count were made: the plain copy of the changed
cones (274 cells), cutting the copy at database nets of the same function,
with inverted inputs absorbed and dead gates reused in place (274, then 232
with rewiring kept local), and a repair with the flow's slew margin of 40%,
which cleared the seven slew pins but left the east port path 0.22 ns short at
global route and was dropped. What limits the count is the synthesized
rounding itself, about 1.5 times the estimate of the plan; the next attempt
needs a leaner RTL formulation of the rounding (for example the bias-and-add
form of round half to even ahead of the shift), which was not tried. The
0.076 ns left on the east port path shows that the 3 ns kept in rev A is
almost all spent by this formulation. The floorplan check passed on the
stage's DEF (34 of 34), run by hand.

Cell form and release
=====================

The rounding was then written in the kit's cells (run record 2026-12-24 ECO 1,
rounding written in cells). The last form, with the saturation forced in the
last gate of each output bit, was signed off in the clean ``make signoff`` of
commit 2aeb734 and in the release run at f5be748 (run record 2026-12-24
release 1.0), and both items of ``signoff/pending`` were removed.

.. code-block:: text

   eco_compare: 170 cells copied, 109 layout nets reused, 8 of them inverted
   eco_patch: 180 cells added, 0 resized, 18 removed
   SIGNOFF PASS loksa_bf_revb: 32 passed; not applicable: levels, faults
   Verdict: EQUIVALENT (exit 0)
   scan_shift_check: PASS (8 chains, 2947 flops)

.. list-table:: Release figures, sign-off's extraction
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Flag stage
     - Rev B
   * - Cells added, moved, resized, removed
     -
     - 180, 0, 0, 18
   * - Setup slack into the east port register, ss
     - +4.026 ns
     - +0.375 ns
   * - Worst setup, ss
     - +0.290 ns
     - +0.211 ns (``u_east_tx.lane[1]`` to the overflow flag)
   * - Worst hold, ff
     - +0.066 ns
     - +0.066 ns

Release 1.1
===========

Rev B's overflow flag set was then made faster (run record 2026-12-24 ECO 1,
rounding written in cells, section Flag set in complement) and signed off in
release 1.1 (run record 2026-12-24 release 1.1) with 190 cells added, 0 moved,
0 resized and 17 removed. Its worst setup at ss is now the ``hresetn``
crossing of rev A (+0.290 ns), the path into the east port register reads
+0.689 ns and the flag path +0.736 ns, both with that run's slow SPEF.
