Loksa-BF-100: first synthesis and placement
============================================

The 100 MHz grade was first built from rev A's RTL unchanged, under the
grade's own design description, constraints and build folder (commit 8110e35,
``make g100-place``), to see which paths the shorter period breaks before any
RTL was changed. A second build (commit 8727a52) added the two changes that
need no RTL: the ``hresetn`` bound derived from the bridge's ordering, and a
setup margin of 0.4 ns on ``clk`` in synthesis alone, kept for the tree's
skew. Rev A's own placement at 85 MHz (release 1.2, ``make placement-report
PLACEMENT_STAGE=5_detail_place``) stands beside them.

Synthesis
---------

.. list-table:: Cells after synthesis
   :header-rows: 1
   :widths: 40 20 20 20

   * - Build
     - Cells
     - Registers
     - Area (um2)
   * - Rev A, 11.764 ns (release 1.2)
     - 15,751
     - 2,946
     - 2,151,711
   * - Grade, rev A's RTL at 10.0 ns
     - 16,455
     - 2,946
     - 2,154,643
   * - Grade, with the hresetn bound and the 0.4 ns margin
     - 17,166
     - 2,946
     - 2,156,735

The synthesizer sizes every adder and product to the clock that it is given,
so at 10 ns the logic-bound paths came out only just above zero after
placement, with nothing left for the tree. Built for 9.6 ns of usable period,
the same RTL kept about 1 ns on every lane path for 711 more cells (4.3%).

Worst path of each class
------------------------

Setup slack at ss after detailed placement, ideal clocks, placement
parasitics, OCV and uncertainty included (``placement_report:`` lines of
``make g100-placement-report G100_STAGE=5_detail_place``).

.. list-table:: Setup slack at placement (ns)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Class
     - Rev A at 85 MHz
     - Grade, rev A's RTL
     - Grade, bound and margin
   * - ``hresetn`` crossing
     - 0.652
     - -0.696
     - 8.647
   * - Coefficient capture (worst lane)
     - 4.015
     - 2.925
     - 3.081
   * - Bank select
     - 6.574
     - 4.747
     - 4.917
   * - Broadcast (worst lane)
     - 9.312
     - 7.490
     - 7.438
   * - Phase path (worst lane)
     - 0.922
     - 0.344
     - 1.062
   * - Accumulator loop (worst lane)
     - 0.790
     - 0.590
     - 1.120
   * - Complex multiply (in core registers)
     - 0.790
     - 0.091
     - 0.622
   * - East transmitter
     - 4.150
     - 2.348
     - 1.916
   * - East port register
     - 3.962
     - 3.148
     - 1.727
   * - West input path
     - 3.901
     - 1.654
     - 2.108
   * - AHB to core crossing
     - 0.652
     - -0.696
     - 0.836

In the first build only the ``hresetn`` crossing missed (-0.696 ns): its bound
of one core period includes the AHB input delay of 10 ns, which leaves nothing
at 10 ns. The lane paths held, but with 0.09 to 0.38 ns, under the 0.3 ns that
the tree takes. The east port reserve of rev A (3.0 ns for rev B's rounding)
then stopped the flow at global route (2.870 ns), and the grade drops it to
0.3 ns. The half-cycle bank read for the control port had 1.19 ns at ss after
the tree in the second build, before the port 0 capture registers were added.

Macros and logic
----------------

No macro moved: the grade's floorplan is rev A's, and the paths that bind are
logic-bound, not wire-bound (the longest wire on a lane path was 163 um). The
pins are copied from rev A's abstract, since the placer's own pin placement
followed the new netlist and moved 186 of them in the first sign-off trial.
