============================
Sizing synthesis, 2026-12-23
============================

The first synthesis of the complete RTL was run for ``LANES`` = 2, 3 and 4 to
measure the size of the design and to confirm the lane count. Each count used
the project's synthesis script with registers kept, the slow corner
(ss, 1.60 V, 100 C) and the functional constraints. The 3-lane run is the
flow's own synthesis, and ``make synth`` reproduces its reports. For 2 and 4
lanes the top's ``LANES`` parameter was overridden at elaboration for this
count alone. No make target does that, because only the 3-lane design is
built. The runs used the RTL of commit 50ef239. The later change that opens
the CTRL and ZONE clock gates during core reset was not synthesized.

Results
=======

The counts include the macros. The scan swap after the floorplan replaces each
flop by one scan flop, so the counts hold with scan flops.

.. list-table:: Cell counts
   :header-rows: 1
   :widths: 10 12 10 10 12 22 24

   * - ``LANES``
     - Cells
     - Macros
     - Flops
     - Clock gates
     - Standard-cell area
     - Synthesis WNS and TNS
   * - 2
     - 11,564
     - 6
     - 2,307
     - 21
     - 119,805 um2
     - -1.693 ns, -211.38 ns
   * - 3
     - 15,768
     - 7
     - 2,946
     - 22
     - 160,318 um2, and 178,753 um2 with scan flops
     - -1.488 ns, -195.48 ns
   * - 4
     - 20,178
     - 8
     - 3,586
     - 23
     - 200,964 um2
     - -3.501 ns, -380.76 ns

The cell report of the 3-lane run reads as follows (totals, clock gates and
macros):

.. code-block:: text

       15768  2152086.786 cells
          22      495.475   sky130_fd_sc_hd__sdlclkp_4
           7  1991769.281   sky130_sram_2kbyte_1rw1r_32x512_8

Its timing report ends with these two lines:

.. code-block:: text

   wns -1.4880
   tns -195.4802

The synthesis timing report leaves the buffering of 27 high-fanout nets to
the layout (a lane's sum valid bit, for example, drives 60 register pins), so
its slack is not a closure figure. The worst path runs through the complex multiply of a
lane. After placement and repair the same design has +0.545 ns (record
*First placement, 2026-12-23*).

Decision
========

``LANES`` stays 3. Two lanes would need 48 x 64 x 32 / 2 = 49,152 cycles per
window against the specification's 34,816. Four lanes need an eighth macro,
and the fourth lane's beam bin would leave the east port at edge 12 against
the bound of 11.

The 3-lane count is 44% of the plan's estimate of about 36,000 cells, and its
standard-cell area with scan flops is 0.179 mm2 against the plan's 0.45 mm2.
The planned size in *Loksa-BF specification*, section Size, was corrected to
about 15,800 cells, and the outline was derived again from the measured area.
The ceiling of 72,000 cells in the specification's limits is unchanged. No
logic was added to reach a size.

.. list-table:: Planned size and outline, before and after
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Plan's estimate
     - From the first synthesis
   * - Planned size
     - about 36,000 cells
     - about 15,800 cells
   * - Standard-cell area
     - about 0.45 mm2
     - 0.179 mm2 with scan flops
   * - Core
     - 3,291.30 x 1,645.60 um
     - 3,113.28 x 1,544.96 um
   * - Die
     - 3,311.30 x 1,665.60 um
     - 3,133.52 x 1,566.72 um
   * - Middle band
     - 687.46 um
     - 583.96 um
   * - Ceiling
     - 72,000 cells
     - 72,000 cells

Not checked
===========

The 2-lane and 4-lane netlists were not placed, so their counts carry no
layout buffering. The placed 3-lane design holds 21,835 standard cells, taps
left out. The size check of sign-off was not run on this netlist.
