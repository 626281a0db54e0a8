=============================
Loksa-BF integration notes
=============================

Loksa-BF is delivered as one hard block for the SoC top. These notes give what
you need to place it, connect it, time it and test it. The behaviour at the
ports is specified in *Loksa-BF interface*, and the sizes and budgets are
derived in *Loksa-BF specification*.

Placement
=========

The block is a 2:1 rectangle with its long side west to east. Place it with
the west edge against the FFT block and the east edge against the detector,
because both streams abut and their budgets (4.1 ns and 4.7 ns) leave no room
for long wires outside the block. The AHB port sits at the centre of the north
edge and may be reached by a longer route, since its budgets are 10 ns in and
9 ns out.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 18 50 32

   * - Edge
     - Ports
     - Position
   * - West
     - ``west_tvalid``, ``west_tready``, ``west_tdata[31:0]``,
       ``west_tuser[14:0]``, ``west_tlast``
     - Along the middle band
   * - East
     - ``east_tvalid``, ``east_tready``, ``east_tdata[31:0]``,
       ``east_tuser[11:0]``, ``east_tlast``
     - Along the middle band
   * - North
     - ``hclk``, ``hresetn`` and every AHB-Lite port
     - A 320 um window at the centre
   * - South
     - ``clk``, ``rst_n``, then ``scan_en``, ``test_mode``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - Near the middle

Signal pins are on met2 (north and south edges) and met3 (west and east
edges). The block uses met1 to met4 for signals and met5 only for its supply
straps. You may route over the block on met5 between those straps, at the
kit's met5 spacing from them, and nowhere on met1 to met4.

Power
=====

The block's supply pins are 24 horizontal met5 straps, 3.4 um wide, which
alternate ``VDD`` and ``VSS`` from the south edge and run from the west to the
east die edge. Continue them with your own met5 straps on the same tracks:
over the block your grid has no metal above met5, and your met4 must stop at
the outline. The straps are joined inside the block to the met4 straps and to
the supply rings of every SRAM macro, so the block needs nothing else from
you. Two shorter straps in the outer channels (``VSS`` at y 25.5 um and
``VDD`` at y 1,507.9 um) belong to the block's pins but end inside the
outline, and need no strap of yours.

.. list-table:: Met5 supply tracks, from the south edge (block coordinates)
   :header-rows: 1
   :widths: 10 14 30 46

   * - Track
     - Net
     - Centre y (um)
     - Strap y (um)
   * - 0
     - ``VDD``
     - 39.1
     - 37.4 to 40.8
   * - 1
     - ``VSS``
     - 103.7
     - 102.0 to 105.4
   * - 2
     - ``VDD``
     - 168.3
     - 166.6 to 170.0
   * - 3
     - ``VSS``
     - 232.9
     - 231.2 to 234.6
   * - 4
     - ``VDD``
     - 297.5
     - 295.8 to 299.2
   * - 5
     - ``VSS``
     - 362.1
     - 360.4 to 363.8
   * - 6
     - ``VDD``
     - 426.7
     - 425.0 to 428.4
   * - 7
     - ``VSS``
     - 491.3
     - 489.6 to 493.0
   * - 8
     - ``VDD``
     - 555.9
     - 554.2 to 557.6
   * - 9
     - ``VSS``
     - 620.5
     - 618.8 to 622.2
   * - 10
     - ``VDD``
     - 685.1
     - 683.4 to 686.8
   * - 11
     - ``VSS``
     - 749.7
     - 748.0 to 751.4
   * - 12
     - ``VDD``
     - 814.3
     - 812.6 to 816.0
   * - 13
     - ``VSS``
     - 878.9
     - 877.2 to 880.6
   * - 14
     - ``VDD``
     - 943.5
     - 941.8 to 945.2
   * - 15
     - ``VSS``
     - 1,008.1
     - 1,006.4 to 1,009.8
   * - 16
     - ``VDD``
     - 1,072.7
     - 1,071.0 to 1,074.4
   * - 17
     - ``VSS``
     - 1,137.3
     - 1,135.6 to 1,139.0
   * - 18
     - ``VDD``
     - 1,201.9
     - 1,200.2 to 1,203.6
   * - 19
     - ``VSS``
     - 1,266.5
     - 1,264.8 to 1,268.2
   * - 20
     - ``VDD``
     - 1,331.1
     - 1,329.4 to 1,332.8
   * - 21
     - ``VSS``
     - 1,395.7
     - 1,394.0 to 1,397.4
   * - 22
     - ``VDD``
     - 1,460.3
     - 1,458.6 to 1,462.0
   * - 23
     - ``VSS``
     - 1,524.9
     - 1,523.2 to 1,526.6

The pair pitch is 129.2 um (38 met5 tracks of 3.4 um), and every centre lies
on the kit's met5 track grid (1.7 um plus a multiple of 3.4 um). Feed each
strap at both of its ends, on the west and on the east edge.

The static drop inside the block, with the straps fed only at their ends on
the west and east edges, is the block's share of the SoC's drop budget. It is
given with its run in the run records and in the README, against the
specification's limit of 3% per rail; the drop in your grid up to the strap
ends adds to it.

Clocks and resets
=================

``clk`` (85 MHz) and ``hclk`` (50 MHz) are asynchronous. Drive each from a
clock tree of the top with a buffer no weaker than ``clkbuf_8``. Hold ``rst_n``
low for at least 4 ``clk`` cycles and ``hresetn`` low for at least 3 ``hclk``
cycles, with both clocks running. ``hresetn`` must be released synchronously to
``hclk``, as an AHB fabric does, because the AHB side uses it without a
synchronizer. Either reset may be asserted alone, and *Loksa-BF specification*,
section Resets, says what each one clears.

Test
====

For scan shift, set ``test_mode`` = 1 and ``scan_en`` = 1 and hold ``rst_n`` and
``hresetn`` high. Chains 0 to 6 shift on ``clk`` and chain 7 on ``hclk``, from
``scan_in[n]`` to ``scan_out[n]``, at up to 25 MHz. For capture, set
``scan_en`` = 0 and keep ``test_mode`` = 1, which passes ``rst_n`` straight to
the core registers. In functional use tie ``scan_en`` and ``test_mode`` to 0.

Timing views and hand-off
=========================

The block is timed at ss, 1.60 V and 100 C for setup and at ss and ff for
hold, with 5% on-chip variation and 10% on the SRAM macros, whose only timing
model is typical. Figures that rest on that model are estimates. The
constraints of both modes are in ``constraints/loksa_bf.sdc``, selected by
``SIGNOFF_MODE`` (``func`` or ``shift``). The GDS, LEF, Liberty views per
corner, the netlist, SPEF and the pin order for the top are built from the
routed database. They are not produced yet, because the block has been placed
but not routed.
