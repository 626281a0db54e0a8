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

Views
=====

Each revision of the block is handed over as the set of views below, all
written from its final layout by ``make views`` (rev A, from ``build/flow``)
or ``make views-revb`` (rev B, from ``build/eco/revb/flow``) into
``build/views/reva`` or ``build/views/revb``. The abstract and the three
Liberty views are also committed under ``views/reva`` (``make views-commit``),
and sign-off holds the committed copies equal to the rebuilt ones.

.. list-table:: Views of one revision
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``loksa_bf.gds``
     - Final layout, a copy of the flow's merged GDS
   * - ``loksa_bf.v``
     - Final netlist, with the clock trees, scan chains and repair buffers
   * - ``loksa_bf.lef``
     - Abstract with every signal pin, the supply pins and the obstructions
   * - ``loksa_bf_ss_100C_1v60.lib``, ``loksa_bf_tt_025C_1v80.lib``,
       ``loksa_bf_ff_n40C_1v95.lib``
     - Timing views, one for each corner
   * - ``loksa_bf_ss_100C_1v60.spef``, ``loksa_bf_tt_025C_1v80.spef``,
       ``loksa_bf_ff_n40C_1v95.spef``
     - Parasitics of the routed block for flat timing
   * - ``loksa_bf_func.sdc``, ``loksa_bf_shift.sdc``
     - Constraints of the block in functional and scan shift mode, with every
       value resolved
   * - ``loksa_bf_pins.txt``
     - Pin order

Abstract
--------

The abstract is written from the final database. Its supply pins are the
shapes that the database exports on ``VDD`` and ``VSS``, so they follow the
power grid of the revision. For rev A these are the met4 straps and the met4
sides of the SRAM rings, as described under Power. Every layer that the block
uses (li1 and met1 to met4 for rev A) is obstructed over the whole outline.
You reach the signal pins from the edges and can route over the block only on
the layers that stay free, which is met5 for rev A.

Timing views
------------

The block is timed at ss (1.60 V, 100 C) for setup and at ss and ff for hold,
and its views cover ss, tt and ff. Each Liberty view is written in a session
of its own with one corner loaded, because with several corners the fast view
would take the slow clock-to-output delays. The session reads the kit's cell library of the corner,
the final database and the SPEF of that corner, and times the block in
functional mode with propagated clocks. The constraints are those of
``constraints/loksa_bf.sdc`` with the ``set_driving_cell`` lines left out,
because a driving cell on the clock ports would be counted into every arc of
the view. Drive the block's ports from your own cells at the top.

The SRAM macros have only a typical timing model, which is used at all three
corners with a 10% derate on its cell delays, as in the block's sign-off.
Every arc that passes through an SRAM therefore is an estimate, and so are the
setup, hold and clock-to-output figures of the views wherever the SRAMs are on
the path. The standard cells carry the usual 5% derate at every corner.

``scan_en`` and ``test_mode`` are held at 0 in the functional mode and have no
arcs in the views. The inputs that the function never reads (``htrans[0]`` and
``west_tdata`` bits 15 to 12 and 31 to 28) have none either. Every other input
has setup and hold checks against ``clk`` or ``hclk``, and every output a
clock-to-output arc. ``hresetn`` has checks against both clocks, because it
also enters the core's reset synchronizer. The views cannot carry the block's
crossing bounds, so time ``hresetn`` against ``clk`` at the top as the
asynchronous crossing that it is (at most one ``clk`` period, no hold check). The clock pins carry the insertion delay of the block's
trees.

Parasitics
----------

The SPEF files are extracted from the final database with the kit's RC rules
of the corner, the same rules as in the block's sign-off.

.. list-table:: Extraction corners
   :header-rows: 1
   :widths: 25 40 35

   * - Corner
     - Cell library
     - RC rules
   * - ss, 1.60 V, 100 C
     - ``sky130_fd_sc_hd__ss_100C_1v60``
     - ``rules.openrcx.sky130A.max.calibre``
   * - tt, 1.80 V, 25 C
     - ``sky130_fd_sc_hd__tt_025C_1v80``
     - ``rules.openrcx.sky130A.nom.calibre``
   * - ff, 1.95 V, -40 C
     - ``sky130_fd_sc_hd__ff_n40C_1v95``
     - ``rules.openrcx.sky130A.min.calibre``

The cut resistances are those of the kit's nominal technology LEF at every
corner. For flat timing at the top, read ``loksa_bf.v`` and each corner's SPEF
with ``read_spef -path`` on the block's instance.

Constraints
-----------

The constraints of both modes are kept in ``constraints/loksa_bf.sdc``,
selected by ``SIGNOFF_MODE`` (``func`` or ``shift``). The resolved SDC files
hold them with no variables, no
sourced files and nothing from outside the repository, so you can read them
in any timer. They are written from a session with all three corners and the
SPEF files loaded. Each port delay refers, by ``-reference_pin``, to the clock
pin of the register nearest the mean clock arrival at all three corners, which
is where the block's budgets count from. The driving cells stay in these files
and name the slow library. Use the functional file for sign-off of the
integrated block and the shift file for scan shift at 25 MHz, where
``scan_en`` and ``test_mode`` are held at 1. The reference registers are
chosen anew for each revision, so take the files of the revision that you
integrate.

Pin order
---------

``loksa_bf_pins.txt`` is written by ``scripts/pin_order.py`` from the final
DEF and netlist, and says so in its first lines. It has one line for each
signal pin, with its direction, edge, layer and the position of its centre in
um from the block's lower-left corner. The pins run edge by edge (north, east,
south, west), west to east on the north and south edges and south to north on
the east and west edges. A second table lists every supply pin shape with its
net, layer, run (vertical or horizontal), centre, width and length. The script
fails if a port of the netlist has no placed pin or a pin lies off the edges.
