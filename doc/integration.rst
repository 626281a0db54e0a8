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

Place the block in R0 only. A mirrored or rotated copy would put the streams
and the AHB port on other edges, and would move the met5 supply tracks off
the positions given under Power. Keep the top's standard cells and their
rows at least 10 um outside the outline, so that every edge pin can be reached
on its own layer. The block has no cells in its outer 10 um (the margin between
die and core), and it needs no halo of its own beyond that.

Signal pins are on met2 (north and south edges) and met3 (west and east
edges). The block uses met1 to met4 for signals and met5 only for its supply
straps. You may route over the block on met5 between those straps, at the
kit's met5 spacing from them, and nowhere on met1 to met4.

The block carries no metal fill. Measured over its own outline by the kit's
density rules (``make check-density``), its metal covers 13.5% of li1, 20.8%
of met1, 10.7% of met2 and under 6% of met3, met4 and met5 in every
revision, so the clear area lies well above the least that the rules allow
(0.40, and 0.24 on met5). Any fill that the chip needs is the top's.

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
the west and east edges, is the block's share of the SoC's drop budget. At the
sustained workload with 4 mW for each SRAM macro, rev A drops 12.4 mV (0.69%)
on ``VDD`` and 12.3 mV (0.68%) on ``VSS`` (run record 2026-12-24 rev A
closure), against the specification's limit of 3% per rail. The drop in your
grid up to the strap ends adds to it, so about 2.3% of the supply is left for
your grid at the block's edges.

Port budgets
============

Each budget counts from the mean arrival of the block's clock at its port
registers, which is the reference pin named in the resolved constraints. The
block meets them at every corner. Keep the top's share to the same budgets.

.. list-table:: Port budgets of the block
   :header-rows: 1
   :widths: 36 10 18 18 18

   * - Ports
     - Mode
     - Input delay
     - Output delay
     - Driver and load
   * - ``west_*``
     - func
     - 4.1 ns
     - 4.1 ns
     - ``buf_4``, 10 fF
   * - ``east_*``
     - func
     - 4.7 ns
     - 4.7 ns
     - ``buf_4``, 10 fF
   * - AHB ports and ``hresetn``
     - func
     - 10 ns
     - 9 ns
     - ``buf_4``, 20 fF
   * - ``rst_n`` and the test ports
     - func
     - 40% of the period
     - 40% of the period
     - ``buf_4``, 10 fF
   * - Every port
     - shift
     - 16 ns
     - 16 ns
     - ``buf_4``, 10 fF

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
In rev A, rev A1, the flag stage, rev B and Loksa-BF-100 a shift can write the
SRAM macros, so load the coefficient banks again after scan test.

Revisions
=========

Four revisions of the block are built from one frozen design. Each has its
own database, views and sign-off. They have the same ports, pins, outline,
power grid and clock trees, and differ only in the values on the east stream,
in two registers and in the sequence errors that rev A1 adds. Rev A1 is rev A
changed in metal only, so rev A's base masks serve it. The table also gives
Loksa-BF-100, the 100 MHz grade, which is rev A rebuilt in all layers for the
faster clock (section Loksa-BF-100, the 100 MHz grade).

.. list-table:: Differences at the ports and registers
   :header-rows: 1
   :widths: 15 17 17 17 17 17

   * - Item
     - Rev A
     - Rev A1
     - Flag stage
     - Rev B
     - Loksa-BF-100
   * - ID.REVISION
     - 0x0A
     - 0x2A
     - 0x3A
     - 0x1B
     - 0x0A
   * - STATUS.SEQ_ERR
     - Set by the writer rules
     - Also set by a sample written into an open window with a zone field
       other than the window's
     - as rev A1
     - as rev A1
     - as rev A
   * - STATUS bit 2
     - Reserved, reads 0
     - Reserved, reads 0
     - OVERFLOW, sticky, write 1 to clear; set by a truncated value outside
       16 bits
     - OVERFLOW, as in the flag stage, set by a rounded value outside 16 bits
     - Reserved, reads 0
   * - East I and Q
     - acc >>> SCALE, low 16 bits (wraps)
     - as rev A
     - as rev A
     - acc / 2^SCALE rounded half to even, saturated to 16 bits
     - as rev A
   * - Core clock
     - 85 MHz
     - 85 MHz
     - 85 MHz
     - 85 MHz
     - 100 MHz

*Loksa-BF interface* gives the exact rules of the zone check, the flag and the
rounding. Rev C (section Rev C, gated macro ports) has rev A1's column in
every row but ID.REVISION, which reads 0x0C. Take rev A1 by default. Its east stream is rev A's, which the
detector's CFAR thresholds were tuned on, and it reports a zone field that
changes inside a window, which rev A passes silently. Rev A is superseded by
rev A1: it stays buildable and signed off, and its views' figures are still
printed (section Parasitics), but take it only where firmware must see
exactly rev A's SEQ_ERR. Take rev B where the overflow flag and the rounding
are wanted, once the detector team approves the rounding, and Loksa-BF-100
for the 100 MHz variant. For a new tapeout at 85 MHz with rev A1's function,
take rev C, which draws 62.87 mW at the workload against rev A1's 87.27 mW;
take rev A1 for silicon on rev A's base masks. The current steppings, whose
views the views' timing check holds at every corner, are rev A1, rev B,
Loksa-BF-100 and rev C. The flag
stage, the overflow flag without the rounding, is built and signed off as the
step between rev A1 and rev B, but it has no hand-off views and the check does
not cover it; build its views before taking it.

Spare cells
===========

Rev A's layout carries 332 spare cells in 46 clusters for later metal-only
changes: 43 clusters on a grid of about 146 um over the logic of the band and
3 in the AHB window, so that no logic cell there is more than 150 um from a
cluster. Each cluster holds a NAND2, a NOR2, an inverter, a 2-to-1 mux, an
XOR2, one more gate in turn (``o21ba``, ``o22ai``, half adder, ``a22oi``,
XNOR2, ``a21oi`` or a buffer), a scan flop with reset and its own tie cell.
The five clusters beside the writer hold a second mux and a second XOR2. The
cells are named ``spare_cNN_TYPE_N``, their planned centres are listed in
``build/flow/spare_clusters.txt``, and *Loksa-BF specification*, section
Spare cells, gives the mix, the reach and how a spare is taken into use.

Rev A1 took 17 spare gates beside the writer (4 muxes, 4 XOR2, 4 NOR2,
2 NAND2 and 3 inverters) and the other output of the tie cell of REVISION
bit 5. The other 269 gates and all 46 flops are free in rev A1. The flag stage
took 5 more spare gates, and rev B took 5 and tied 2 of the flag stage's
again, whose logic it removes (each stage's patch log names them). A spare
flop is already on an ungated clock leaf and in a scan chain, so a change that
uses one moves only D and Q. A net of the logic that a spare joins is driven
by the gate that rev A gave it, often of size 1, so keep each added
connection within about 90 um of such a net, or drive it from a spare. No
spare is larger than size 2, and the rotation puts a ``buf_2`` in only 6 of
the 46 clusters, so list the free spares near each net first. Every bit
of ID.REVISION comes from its own tie cell, so the next metal change can take
its own revision value in metal too.

Views
=====

Each revision of the block is handed over as the set of views below, all
written from its final layout by ``make views`` (rev A, from ``build/flow``),
``make views-reva1`` (rev A1, from ``build/eco/reva1/flow``) or
``make views-revb`` (rev B, from ``build/eco/revb/flow``) into
``build/views/reva``, ``build/views/reva1`` or ``build/views/revb``. The
abstract and the three Liberty views are also committed under ``views/``
(``make views-commit``, ``views-commit-reva1``, ``views-commit-revb``), and
sign-off holds the committed copies equal to the rebuilt ones.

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
shapes that the database exports on ``VDD`` and ``VSS``, the met5 straps
given under Power, so they follow the power grid of the revision. Li1 and met1
to met4 are obstructed over the whole outline, because the block uses them for
its cells and signals. Met5 carries no obstruction: its only shapes are the
supply pins, so your straps can join them and your routes can pass between
them. You reach the signal pins from the edges.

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

The SPEF files are extracted from the final layout (its DEF) by the same
extractor as the block's sign-off, OpenROAD's, with the kit's RC rules of the
corner and the cut resistances of the kit's technology LEF of the same corner.

.. list-table:: Extraction corners
   :header-rows: 1
   :widths: 16 26 26 32

   * - Corner
     - Cell library
     - RC rules
     - Cut resistances, ohm (technology LEF)
   * - ss, 1.60 V, 100 C
     - ``sky130_fd_sc_hd__ss_100C_1v60``
     - ``rules.openrcx.sky130A.max.calibre``
     - mcon 23, via 15, via2 8, via3 8, via4 0.891 (``sky130_fd_sc_hd__max.tlef``)
   * - tt, 1.80 V, 25 C
     - ``sky130_fd_sc_hd__tt_025C_1v80``
     - ``rules.openrcx.sky130A.nom.calibre``
     - mcon 9.3, via 4.5, via2 3.41, via3 3.41, via4 0.38 (``sky130_fd_sc_hd__nom.tlef``)
   * - ff, 1.95 V, -40 C
     - ``sky130_fd_sc_hd__ff_n40C_1v95``
     - ``rules.openrcx.sky130A.min.calibre``
     - mcon 1.6, via 2.0, via2 0.5, via3 0.5, via4 0.012 (``sky130_fd_sc_hd__min.tlef``)

For flat timing at the top, read ``loksa_bf.v`` and each corner's SPEF with
``read_spef -path`` on the block's instance.

The block's sign-off extracts with the same rules but takes the nominal cut
resistances at every corner. The SPEF of ss therefore carries more resistance
in each stack of cuts than sign-off's (54 ohm from met1 to met4 against 20.6),
and that of ff less (4.6 ohm). Sign-off does not judge the corners' own cut
resistances: the views' timing check does. It times each current stepping's
final layout with its own views' SPEF and SDC, in func and shift mode at ss,
tt and ff, and fails on a negative setup or hold slack, a missing corner or
mode, or a driver of a loaded net without parasitics (``make
views-timing-check``, run by ``make signoff``). A current stepping is one that
the SoC takes: rev A1, rev B and Loksa-BF-100. Rev A is superseded by rev A1,
and the check prints its figures only.

.. list-table:: Worst slack with the views' SPEF and SDC, ns (release 1.4 run)
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Stepping
     - Setup ss
     - Setup tt
     - Setup ff
     - Hold ss
     - Hold tt
     - Hold ff
   * - Rev A1 (and rev A)
     - +0.319
     - +0.999
     - +1.261
     - +0.382
     - +0.169
     - +0.102
   * - Rev B
     - +0.119
     - +0.999
     - +1.261
     - +0.385
     - +0.171
     - +0.103
   * - Loksa-BF-100
     - +1.580
     - +3.499
     - +4.145
     - +0.477
     - +0.182
     - +0.093

The figures are those of the functional mode; scan shift at 25 MHz keeps
at least +11.7 ns of setup and +0.105 ns of hold in the 85 MHz steppings and
+0.093 ns in Loksa-BF-100. At ss, 61 endpoints of rev A1, 64 of rev B and 35
of Loksa-BF-100 lose between 0.05 and 0.083 ns of setup slack against
sign-off's extraction, all of them with at least 2.88 ns left, among them the
SRAM address and write data paths. Rev B's overflow flag path
(``u_east_tx.lane[0]`` to ``u_east_tx.overflow``), the block's tightest,
loses 0.018 ns, from +0.137 to +0.119 ns (run record 2026-12-25 hand-off
parasitics).

Up to release 1.3 the views' SPEF came from the router's own extractor, with
the nominal cut resistances at every corner. That extractor gives the nets
about 18% more capacitance than sign-off's with the same rules, so rev B's
flag path read -0.082 ns at ss with those files, and flat timing with rev B's
release 1.3 views shows it short by 82 ps. Take the views of release 1.4.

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

Loksa-BF-100, the 100 MHz grade
===============================

Loksa-BF-100 is the grade of the block for the SoC's faster variant, whose
core clock runs at 100 MHz. It drops into rev A's place. Its function and
ID.REVISION are rev A's, and so are its pins, pin order, outline and met5
supply straps on the same tracks. Every pin is copied from rev A's committed
abstract with its layer, shape and position. Placement, Power, Port budgets,
Test and Pin order above therefore apply to it as written. Software reads the
same ID from both grades, so the SoC tells them apart by its part number.

.. list-table:: Loksa-BF-100 against rev A at the SoC
   :header-rows: 1
   :widths: 30 30 40

   * - Item
     - Rev A
     - Loksa-BF-100
   * - ``clk``
     - 85 MHz (11.764 ns)
     - 100 MHz (10.0 ns)
   * - ``hclk`` and scan shift
     - 50 MHz, up to 25 MHz
     - Unchanged
   * - Bank read, in the core domain
     - Three core cycles
     - Four core cycles
   * - ``rst_n`` and the test ports in func
     - 4.7 ns (40% of the period)
     - 4.0 ns (40% of the period)
   * - ``hresetn`` into the bridge reset synchronizer
     - One ``clk`` period from the ``hclk`` edge, the AHB input budget
       included
     - 20 ns from the ``hclk`` edge, 10 ns after the AHB input budget
   * - Zone check of rev A1
     - In rev A1 and later revisions
     - Not in the grade
   * - Views
     - ``build/views/reva``, ``views/reva``
     - ``build/views/g100``, ``views/g100``

Drive ``clk`` at 100 MHz from a clock tree of the top with a buffer no weaker
than ``clkbuf_8``, as for rev A. The reset lengths under Clocks and resets
hold unchanged. Keep ``hresetn`` within its AHB input budget of 10 ns at the
port. The grade bounds the path inside the block to 10 ns more, which the
views cannot carry, so time ``hresetn`` at the top as an asynchronous crossing
of at most 20 ns from the ``hclk`` edge to ``clk``, with no hold check.

A read of a corner-turn or coefficient bank takes one core cycle more than in
rev A, because the grade captures the word beside the bank before the
response register takes it. Its core part takes 40 ns against 35.3 ns in
rev A, so a bank read can need one more ``hclk`` wait state, depending on the
phase of the two clocks. Register reads and every write take as many core
cycles as in rev A. The AHB protocol is unchanged, so a master that waits for
``hreadyout`` needs nothing else.

Power at 100 MHz
----------------

The grade is analysed with 4.7 mW for each SRAM macro, rev A's 4 mW scaled
with the clock, at the sustained workload and the typical corner. The static
drop is taken with the straps fed only at their west and east ends (release
run, run record 2026-12-25 release 1.3).

.. list-table:: Power and static drop of the grade
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Power at 100 MHz
     - 108.45 mW
   * - Of it in the macros
     - 71.80 mW
   * - Of it in leakage
     - 0.124 mW
   * - Drop on ``VDD``
     - 15.1 mV (0.84%)
   * - Drop on ``VSS``
     - 15.1 mV (0.84%)

Against the limit of 3% per rail, this leaves about 2.2% of the supply
for your grid at the block's edges.

Views of the grade
------------------

Use the grade's own views, which are timed at 10 ns. ``make views-g100``
writes them from the grade's final layout in ``build/g100/flow`` into
``build/views/g100``, with the same set and file names as rev A's: GDS,
netlist and abstract, Liberty and SPEF of ss, tt and ff, resolved SDC of func
and shift, and pin order. Their constraints come from
``constraints/loksa_bf_100.sdc``. The abstract and the three Liberty views are
also committed under ``views/g100`` (``make views-commit-g100``), and sign-off
holds the committed copies equal to the rebuilt ones. Its SPEF files carry
each corner's own cut resistances, as rev A's (section Parasitics), and with
its views' SPEF and SDC the grade keeps +1.580 ns of setup slack at ss and
+0.093 ns of hold slack at ff (run record 2026-12-25 hand-off parasitics).

Spare cells of the grade
------------------------

The grade carries rev A's spare-cell plan on its own layout, with the same
mix, grid, reach and names (``spare_cNN_TYPE_N``). Its clusters stand where
its own logic lies, and their planned centres are listed in
``build/g100/flow/spare_clusters.txt``. Rev A1's zone check is not in the
grade, which sets SEQ_ERR as rev A does. The check reaches the grade later as
a metal change made from the grade's own spares, with a REVISION value of its
own.

Rev C, gated macro ports
========================

Rev C is an all-layer stepping of the 85 MHz block with rev A1's function. It
drops into rev A's place: its pins are copied from rev A's committed abstract
with their layer, shape and position, and its pin order, outline and met5
straps are rev A's, so Placement, Power, Port budgets, Clocks and resets and
Pin order above apply to it as written. Its seven macros stand where rev A's
do. Software tells it from rev A1 by ID.REVISION = 0x0C (ID 0x4C420C03).

Each macro port is clocked only at the edges that use it, so the block draws
62.87 mW at the workload at tt against rev A1's 87.27 mW (4 mW of analysis
load a macro in both). Use 62.9 mW for the block in the SoC's power budget and
its static drop analysis. The block's own drop at that power is 0.51% of VDD
and 0.50% of VSS, fed at the met5 strap ends.

For scan, rev C shifts as the other revisions do. The macro clocks are held
off while ``scan_en`` is 1, so a shift makes no macro access and the macros
keep their contents through it. In capture the macros see their selects as in
functional use.

Rev C's views are in ``build/views/revc``, with the same set and file names as
rev A's, and the abstract and the three Liberty views are committed under
``views/revc`` (``make views-commit-revc``). Their constraints come from
``constraints/loksa_bf_revc.sdc``, which has rev A's clocks and budgets. Rev C
is a current stepping of the views' timing check, and with its views' SPEF and
SDC it keeps +0.319 ns of setup slack at ss and +0.080 ns of hold slack at ff
(run record 2026-12-25 release 1.5).


Loksa-BF-S, compact derivative
==============================

Loksa-BF-S is rev C in a smaller outline, for the SoC's next die. Its
function, ports, ID (0x4C420C03), constraints, budgets and testbench are rev
C's, and its netlist is rev C's, placed and routed anew. Only the layout
differs, so Port budgets, Clocks and resets, Test and the scan notes of rev C
apply to it as written, and Placement, Power and Pin order apply with the
outline, pins and tracks below. Later steppings of the derivative keep this
outline, these pin positions and these met5 tracks, frozen to its final DEF.

The die is 2,992.30 x 1,180.48 um (3.532 mm2, 2.535:1), with the long side
west to east, and the core is set 10.12 um (x) and 10.88 um (y) inside it.
Place it in R0 only. The corner-turn row stands 40 um from the west and east
edges, and the band between the macro rows runs from y 490.70 to 688.26 um.

.. list-table:: Pins of Loksa-BF-S (block coordinates, pin centres)
   :header-rows: 1
   :widths: 24 12 12 52

   * - Pins
     - Edge
     - Layer
     - Span
   * - ``west_*`` (50)
     - West
     - met3
     - y 500.82 to 677.62 um, rev C's order
   * - ``east_*`` (47)
     - East
     - met3
     - y 506.94 to 671.50 um, rev C's order
   * - AHB-Lite and ``hclk`` (92)
     - North
     - met2
     - x 1,346.65 to 1,642.89 um, rev A's places moved 70.38 um west with the
       rows
   * - ``clk``, ``rst_n`` and test pins (20)
     - South
     - met2
     - x 1,477.29 to 1,628.17 um, rev A's places moved 70.38 um west

The stream pins keep rev C's order and its pitch within each group, and the
gaps between the groups are shrunk so that each edge's pins fit the band.
``loksa_bf_pins.txt`` in ``build/views/bfs`` gives every pin's place.

The supply pins are 17 horizontal met5 straps, 3.4 um wide, from the west to
the east die edge, VDD first, a pair every 129.2 um. Continue them with your
own met5 straps on the same tracks, and feed each at both ends. The pattern
is shifted from rev C's so that two straps of each net lie wholly in the band
(VDD at 492.6 and 621.8 um, VSS at 557.2 and 686.4 um). Its centres are not
on the kit's met5 track grid, because no position on the grid lets all four
fit the 197.6 um band. Short straps at y 39.1 (``VDD``), 45.9 and 1,120.3 um
(``VSS``) end inside the outline and need no strap of yours.

.. list-table:: Met5 supply tracks of Loksa-BF-S, from the south edge
   :header-rows: 1
   :widths: 20 40 40

   * - Net
     - Centres (um)
     - Spacing
   * - ``VDD``
     - 105.0, 234.2, 363.4, 492.6, 621.8, 751.0, 880.2, 1,009.4, 1,138.6
     - 129.2 um
   * - ``VSS``
     - 169.6, 298.8, 428.0, 557.2, 686.4, 815.6, 944.8, 1,074.0
     - 129.2 um

The block draws 64.70 mW at the workload at tt (4 mW of analysis load a
macro), against rev C's 62.87 mW, because the band's longer wires take more
in the logic. Use that figure in the SoC's power budget. Its own static drop is
0.67% of VDD and 0.65% of VSS, fed at the met5 strap ends.

Its views are in ``build/views/bfs``, with rev C's set and file names, and the
abstract and the three Liberty views are committed under ``views/bfs``
(``make views-commit-bfs``). With its views' SPEF and SDC it keeps +0.049 ns
of setup slack at ss and +0.118 ns of hold slack at ff (run record 2026-12-25 Loksa-BF-S).
