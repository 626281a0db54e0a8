=============================================
ECO 1, rounding written in cells, 2026-12-24
=============================================

The rounding and saturation of rev B was written again as the module
``east_round`` in the kit's cells (``eco/rounding.patch``), so that the patch
on the flag stage's routed database meets the limit of 200 cells added or
moved. The runs below were made on the working tree and judged by sign-off's
own checks, run with ``--only`` on the groups named. No whole sign-off of this
form has been run yet.

What decided the form
=====================

* The synthesized form of the earlier record copied 227 cells into the
  database. Written in cells, with the rounding bit carried through half
  adders in blocks of four, the copied cones fell to 155, but the path went
  through two levels of 4-to-1 muxes for the guard bit (1.2 ns each at ss) and
  through the rounding bit into the saturation of every output bit. Repair
  added 90 buffers (245 cells added) and sign-off still read setup -0.405 ns
  on ``east_tdata[18]`` (``--only slack,electrical``).
* The saturation of the output was then taken from a test that needs no
  rounding bit (32,767 with the sign clear saturates to itself, and -32,769
  rounded up gives -32,768, the value that saturation gives), the guard bit
  from two raw bits that the shifter already holds, and the rounding bit was
  moved to the last gate before the carries, with the result's bit 0 on its
  last input. The flag keeps the exact test of the rounded value.
* Placement estimates read about 1 ns slower than sign-off's extraction on
  this path, so the layout stage now sizes at placement and buffers only on
  the global routes (``eco/eco_patch.tcl``): weak new drivers take a larger
  drive first, then buffers mend what is left. With a slew margin of 20% for
  both, sign-off still read four pins at up to 0.87 ns against 0.75; with
  larger drives at 40% below the limit and buffers at 20%, no pin is over.

Results of the final form
=========================

.. code-block:: text

   eco_compare: 167 cells copied, 109 layout nets reused, 8 of them inverted
   eco_patch: east port path repaired on global routes: slack 0.264 ns at ss
   eco_patch: 179 cells added, 0 resized, 20 removed
   PASS  slack        48 of 48 items passed
   PASS  electrical   slew, capacitance and fanout of every corner (the two
                      pending slew rows of rev B then hold nothing and were removed)
   PASS  frozen       8 of 8 items passed
   figures: setup_slack_ns=0.16617 hold_slack_ns=0.066125 eco_cells=179

The goals run also names ``bench_window_cycles``, ``die_area_um2`` and
``die_aspect`` as unmeasured, which a run limited to those groups does not
measure; ``eco_cells`` passed at 179 of 200. The unit bench of the cells
(``make eco-round``) passed 408,395 cases, and both wrong designs failed it
(``make eco-round-cases``). The bench's rounding run passed on the first cell
form in the simulator.

The change of ``eco/eco_patch.tcl`` also rebuilds the flag stage, which now
adds 101 cells (108 before).

What was not run
================

The whole sign-off of the flag stage and rev B in this form (bench, mutants,
equivalence, DRC, LVS, IR drop and the rest), the equivalence check of rev B's
final netlist with eqcheck, the scan shift check and the other own checks of
``make signoff``, and ``make signoff`` from a clean checkout. Until they pass,
rev B is not signed off.
