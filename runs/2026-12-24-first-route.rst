======================================
2026-12-24: first route and sign-off
======================================

The flow was taken from the placed design through the clock tree, global and
detailed routing, fill and the GDS merge (``make final``, under two minutes on
eight threads), and the whole sign-off ran on the result (``signoff run
signoff/loksa_bf.toml``, about 40 minutes). The layout was built on commit
c387973 from the RTL of commit 8985b74.

Result
======

Every check passes but those that need the SRAM supply rings joined to the
block's grid, and the record, which needs its first recorded run:

.. code-block:: text

   PASS  slack        48 of 48 items passed
   PASS  drc          3 of 3 items passed
   FAIL  lvs          9 of 10 items passed
           fail opens: 2 opens: VDD is in 8 pieces, the smallest with
           lanes[0].u_beam_lane.u_coef_bank.u_sram.u_macro/vccd1 ...
   FAIL  grid         5 of 7 items passed
           fail connected/VDD: 35 pins and shapes are cut off ...
   FAIL  macros       6 of 7 items passed
   ERROR ir           0 of 2 items passed
           error drop/VDD: VDD is not in one piece; see the check grid
   SIGNOFF FAIL loksa_bf (not signed off): 25 passed; failed: macros, grid,
   ir, lvs, record

.. list-table:: Figures of the routed layout
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Measured
     - Bound
   * - Setup slack, func, ss_100C_1v60
     - +0.386 ns
     - 0
   * - Setup slack, func, tt and ff
     - +1.036 and +1.284 ns
     - 0
   * - Setup slack, shift, ss
     - +13.73 ns
     - 0
   * - Hold slack, worst (ff, both modes)
     - +0.114 ns
     - 0
   * - Hold slack, ss
     - +0.393 ns
     - 0
   * - Clock skew, worst clock
     - 0.346 ns
     -
   * - Port register skew
     - 0.205 ns
     - 2% of the period or 300 ps
   * - Clock slew at typical
     - 122 ps
     - 150 ps
   * - SRAM address and mask slew, ss
     - 0.0381 ns
     - 0.04 ns
   * - Router and DRC markers
     - 0 and 0
     - 0
   * - Wire length, met1 to met4
     - 1.76 m (no met5)
     -
   * - Power, workload
     - 86.3 mW (macros 61.1 mW)
     -
   * - Utilization
     - 47.3%
     - starts at 46%

Cause of the open checks
========================

The SRAM's supply rings lie on met3 and met4 inside its outline, and its LEF
obstructs both layers on every side of them, so they can be reached only from
met5. The specification's top supply layer is met4 and the block uses no met5.
Each ring's met4 sides are exported as block supply pins, which the top's met5
straps must cross, but at this level each supply net is in eight pieces: the
block's grid and the ring of each of the seven macros. grid, macros and lvs
report the pieces, and ir cannot compute a drop on a net that is not in one
piece. These rows stand in ``signoff/pending``. No static drop figure exists
for the block yet.

Fixes made on the way
=====================

* A netlist reader refused two layouts, because the flow named new nets like
  the instances that drive them (the SRAM pin drivers, then the repeaters at the
  macro clock pins). Both now have names of their own, and the finish stage
  fails on any net named like an instance.
* The GDS merge placed the three mirrored coefficient banks one height low,
  because the layout reader takes a relative LEF path from the DEF's folder
  and read the SRAM as an empty abstract. The merge now passes full paths, and
  LVS finds every instance in its place.
* The crossing of ``hresetn`` into the bridge reset synchronizer missed its
  one-core-period bound by 0.27 ns, because the placer had spread the AHB
  registers into the band and deepened the hclk tree to about 1.4 ns. The
  clock tree stage moves them back into the north window (hclk latency
  0.66 ns), and the synchronizer's first stage sits beside the port buffer.

Recorded run
============

A second whole run with ``--record``, on the same layout and with the open
items listed in ``signoff/pending``, ended with:

.. code-block:: text

   SIGNOFF OPEN loksa_bf (not signed off): 25 passed; open: macros, grid,
   ir, lvs; not applicable: frozen, rebuilt, levels, faults, record

It wrote ``runs/signoff.csv``, the figures that the record check holds later
runs to. The scan shift check, the four-state reset check on the
final netlist, the latency check, the clock report and the floorplan check all
passed on this layout (``make signoff`` runs them after the sign-off command).

Clean checkout
==============

``make signoff`` ran once from a clean clone of commit 0af80ab, which froze the
outline and came before ``runs/signoff.csv``. It rebuilt the flow from
synthesis to GDS in about five minutes, with a final DEF equal byte for byte
to the one above, and ran the sign-off command and the own checks in 37
minutes in all:

.. code-block:: text

   SIGNOFF FAIL loksa_bf (not signed off): 24 passed; failed: record; open:
   macros, grid, ir, lvs; not applicable: lock, frozen, rebuilt, levels, faults
   scan_shift_check: PASS (8 chains, 2946 flops)
   XCHECK PASS
   LATENCY PASS
   clock_report: 7 passed, 0 failed
   check_floorplan: 31 passed, 0 failed
   signoff: 5 passed, 1 failed

The one failure is the record check, which had no ``runs/signoff.csv`` at that
commit; the recorded run above wrote it. The lock check was not applicable in
the clone, which had no locked limits beside it.

