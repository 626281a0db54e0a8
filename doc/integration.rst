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
edges). The block uses met1 to met4 for signals, so you can route met5 over
it freely.

Power
=====

The block's supply pins are its vertical met4 straps of ``VDD`` and ``VSS``.
Drop your met5 grid onto them. The SRAM macros' supply rings can be reached
only from met5, because the macros close them to the side on met3 and met4.
Their met4 sides are exported as supply pins as well, two on each net of each
macro, and your met5 straps must cross every macro so that the rings are
connected. Until they are, the macros are not powered. The static drop inside
the block is limited to 3% per rail, so your met5 grid needs its own share of
the SoC's budget.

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
