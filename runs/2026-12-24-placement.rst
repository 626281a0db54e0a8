=======================================
2026-12-24: placement of the band logic
=======================================

The first routed layout left two points open. Global placement had gathered
the band logic in the middle third of the core, while the floorplan plan puts
each lane under its coefficient bank, the writer at the west end and the east
transmitter at the east edge. The clock tree stage also moved the AHB
registers and the first stage of the bridge reset synchronizer into the AHB
window after placement, and rewired that stage onto the ``hresetn`` port
buffer. Both were measured on the first routed layout (commit df3aaf1) and on
trials, with ``make placement-report`` at global route and with ``signoff run
signoff/loksa_bf.toml --only slack`` on the routed result. Every run used four
threads. The outline and the macro placement are unchanged.

Paths by class
==============

The figures are the worst setup path of each class at ss, from the global
route database with parasitics estimated from the placement. Wire is the
bounding-box length of the nets on the path, and the longest net is named
apart.

.. list-table:: Worst setup path of each class at global route
   :header-rows: 1
   :widths: 34 22 22 22

   * - Class
     - Central, first route
     - Lane regions, trial
     - Central, AHB region
   * - ``hresetn`` crossing
     - +0.384 ns, 61 um
     - +0.129 ns (move kept)
     - +0.343 ns, 214 um
   * - Coefficient capture, lanes 0, 1, 2
     - +5.133, +5.308, +5.086 ns; longest 203, 75, 200 um
     - +3.812, +5.107, +3.079 ns; 1,490 and 2,023 um on lanes 0 and 2
     - +5.091, +5.188, +4.940 ns; longest 386, 88, 190 um
   * - Bank select
     - +5.937 ns, 1,154 um
     - +5.033 ns, 3,242 um
     - +6.984 ns, 1,127 um
   * - Broadcast, lanes 0, 1, 2
     - +9.266, +8.630, +8.923 ns; 631 to 756 um
     - +7.623, +7.081, +7.318 ns; 2,092 to 2,790 um
     - +9.156, +9.352, +9.146 ns; 571 to 615 um
   * - Phase path, lanes 0, 1, 2
     - +0.529, +0.533, +0.814 ns; longest net 132 um
     - +0.570, +0.313, +0.810 ns
     - +0.529, +0.658, +0.592 ns; longest net 151 um
   * - Accumulator loop, lanes 0, 1, 2
     - +0.804, +0.474, +0.722 ns; longest net 75 um
     - +1.018, +0.563, +0.365 ns
     - +0.888, +1.185, +0.501 ns; longest net 97 um
   * - Complex multiply (core registers)
     - +0.414 ns, longest net 108 um
     - +0.134 ns
     - +0.354 ns, longest net 79 um
   * - East port register
     - +4.137 ns (from ``east_tready``, 672 um)
     - +3.880 ns (2,940 um)
     - +3.843 ns (840 um)
   * - West input path
     - +2.795 ns (821 um)
     - +2.712 ns (876 um)
     - +3.113 ns (791 um)

The lane trial failed global routing, so its column is taken after the clock
tree (the same estimate, before the global-route repair). At detailed
placement, where both runs stop at the same step, the trial lost on every
class that carries wire:

.. code-block:: text

   detail_place: setup coefficient capture     3.977 ns  (first route)   0.458 ns  (lane regions)
   detail_place: setup complex multiply        0.714 ns                  0.418 ns
   detail_place: setup east port register      3.938 ns                  3.582 ns
   detail_place: setup register read capture   1.247 ns                  0.619 ns
   detail_place: setup broadcast               9.024 ns                  7.891 ns
   global_route: check overflow  FAIL  569 congested gcells after timing repair (lane regions)

Density
=======

.. list-table:: Cell density in 100 um bins of the band, at global route (the lane trial after the tree)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - First route
     - Lane regions
     - AHB region
   * - Densest band bin
     - 0.54
     - 0.59
     - 0.53
   * - Bins at 0.60 or more
     - 0
     - 0
     - 0
   * - Cell area in the west, middle and east thirds
     - 4.4, 87.6, 7.9%
     - 25.0, 52.6, 22.4%
     - 5.0, 88.1, 7.0%
   * - Lane registers, x mean (banks at 824, 1,567, 2,310 um)
     - 1,469, 1,691, 2,004 um
     - 983, 1,713, 2,144 um
     - 1,454, 1,622, 2,006 um

The cluster at the centre is not crowded: its densest bin is at the target
density of 0.5, and the band around it is empty.

Decision
========

The band logic stays unguided. The paths with the least slack are the
multiply, the phase path and the accumulator loop, which are bound by logic
and have no net longer than about 150 um. The paths with long wires (the
coefficient capture, the bank select, the broadcast and the east port
register) keep 3.8 ns or more. Regions under the banks stretched every one of
those and overflowed global routing. The floorplan part of the specification
states this with the figures.

The AHB registers and the first stage of the bridge reset synchronizer are now
a group in a region of the AHB window, set in the floorplan stage, and the
clock tree stage no longer moves or rewires them. The first region took the
whole depth of the north channel (64.64 um) and overflowed global routing with
268 gcells at the west edge of the window. Detailed placement keeps the port
and repair buffers out of a region, and 82 of them went to the channel west of
the window. A region of 44 um at the top of the channel leaves them a 20 um
strip and routes clean. Depths of 30 and 20 um also routed. At 30 um the
crossing had +0.259 ns at global route, and at 20 um removal from ``hresetn``
to the AHB registers missed by 0.025 ns at ss. A region without the bridge
request registers (``cross_*``) let them into the band and deepened the
``hclk`` tree to 1.8 ns (crossing -0.805 ns after the tree).

The crossing keeps 0.078 ns less than with the move. Its path now runs from
the port through the port buffer, which also drives the rest of the reset tree
(40.7 fF against 10.8 fF), and the ``hclk`` reference is 0.011 ns later:

.. code-block:: text

   before   0.7095  reference hclk latency   0.0329  hresetn (in)   0.2118  rebuffer372/X   0.3858 slack
   after    0.7206  reference hclk latency   0.0571  hresetn (in)   0.2581  input7532/X     0.3079 slack

Routed result
=============

.. list-table:: Routed layout, sign-off slack group and flow reports
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Before (move in the tree stage)
     - After (AHB region)
   * - ``hresetn`` crossing, setup at ss (worst setup of the block)
     - +0.386 ns
     - +0.308 ns
   * - Setup at tt and ff
     - +1.036 and +1.284 ns
     - +0.989 and +1.251 ns
   * - Hold, worst (ff)
     - +0.114 ns
     - +0.100 ns (removal, core reset to ``windows``)
   * - Recovery from ``hresetn`` at ss
     - +5.564 ns
     - +7.015 ns
   * - East port register, setup at ss (detailed route stage)
     - +4.153 ns
     - +3.759 ns
   * - East port register at global route (``east_margin``)
     - +4.170 ns
     - +3.757 ns
   * - Global-route overflow
     - 0
     - 0
   * - Router violations
     - 0
     - 0
   * - Global-route wire length
     - 2.19 m
     - 2.16 m
   * - Standard-cell area
     - 236,895 um2
     - 235,664 um2

The slack group passed with 48 of 48 items on both layouts, and every stage
check of the flow passed. The floorplan check passed (31 of 31) on the new
final DEF.

Not checked
===========

* The whole sign-off, LVS, DRC, IR drop and the own checks after sign-off
  (scan shift, four-state reset, latency, clock report) were not run on the
  new layout.
* The lane trial was judged at detailed placement and after the tree. It was
  not taken further than its failed global route. Its scan enable tree had 41
  loads on one net, one over the tree stage's limit, which was raised to 41
  for that trial only.
* Regions for the writer at the west end and the east transmitter at the east
  edge were not tried on their own. The east port register keeps 3.8 ns with
  the transmitter at the centre, and the west input path 3.1 ns.
* Each setting was placed with one seed.
