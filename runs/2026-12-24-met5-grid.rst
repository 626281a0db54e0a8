====================================
2026-12-24: met5 grid over the block
====================================

The first routed layout left each supply net in eight pieces, the block's grid
and the ring of each SRAM, because the rings can only be reached from met5 and
the block had none. The grid stage was rebuilt with 24 horizontal met5 straps
over the whole outline (12 per net, 3.4 um wide, 129.2 um pair pitch from
y = 39.1 um), joined by via4 to every met4 strap and to both met4 sides of each
ring. The met5 straps became the block's supply pins, and the ring sides are no
longer exported. The layout was built on commit 602e8a2 with ``make final`` on
seven threads (57 s).

First route: met4 spacing at four strap ends
============================================

The first build had the strap offset measured to the lower edge instead of
the centre, so every strap sat 1.7 um low. With that mended, the detailed
router left four violations, all of the same kind:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:_00056_ net:VSS
           bbox = (540.1500, 491.2750) - (540.2650, 491.3000) on Layer met4

Each is a band met4 strap that ends 0.6 um above a corner-turn bank, beside a
``dout1`` pin whose wire leaves on met4. The strap-end trim (then in global
routing) cuts such an end back to its last via, and the ``VSS`` met5 strap at
y = 491.3 um had put a via4 on the very end, so the end stayed where it was.
The trim moved into the grid stage, cuts back to the last via down to the
rails, and removes a via4 on the cut part. 16 strap ends were cut and the
router then finished clean, with no antenna fault.

Grid and drop
=============

.. code-block:: text

   pdn: 16 met4 strap ends pulled back from macro pins
   pdn: 84 via4 stacks onto the SRAM ring sides
   pdn: check supplies  PASS  136836 supply pins, 0 not on VDD or VSS,
        VDD grid joined (0 unconnected shapes or pins), VSS grid joined ...
   PASS  grid         7 of 9 items passed
   PASS  macros       7 of 8 items passed
   PASS  ir           2 of 4 items passed
           note: static, with ideal supplies: VDD at the 24 points of
           power.sources; VSS at the 24 points of power.sources

The items that did not pass were the pending rows of the old grid, which no
longer covered anything and were removed. The same grid and macros checks
passed on the placed layout (``-D layout_def=...5_detail_place.def``).

The grid generator adds a short strap of the other net in each outer channel
(``VSS`` at y = 25.5 um, ``VDD`` at y = 1,507.9 um), because each channel is
crossed by a strap of only one net. They end inside the outline.

.. list-table:: Static drop, sources at the 48 strap ends on the west and east edges
   :header-rows: 1
   :widths: 12 16 16 56

   * - Rail
     - Worst drop
     - Average
     - Worst point
   * - ``VDD``
     - 12.4 mV (0.69%)
     - 5.3 mV
     - ``vccd1`` of coefficient bank 1 (x 1,566.7, y 1,282.9 um)
   * - ``VSS``
     - 12.3 mV (0.68%)
     - 5.5 mV
     - ``vssd1`` of corner-turn bank 2 (x 1,938.2, y 282.4 um)

Both worst points lie at the middle of the die in x, the farthest from the
end feeds, at macros that draw most of the current (61.1 mW of the 86.5 mW
workload power, with 4 mW each for analysis). Near each point most of the
current runs along the met5 straps (58 mA in the segments within 400 um of
the ``VDD`` point, against 52 mA on met4 and 28 mA on met1), so the drop is
the drop along the straps, as the specification's estimate of 13.1 mV assumed.
The largest currents in single elements were 4.7 mA in a met5 segment
(1.4 mA/um on 3.4 um, against 10.2 mA/um in the technology LEF), 4.8 mA in a
met4 segment and 4.0 mA in a via4 pair, 2.0 mA a cut against 2.49 mA. Current
density is not judged by sign-off and these are figures only.

Decks
=====

LVS ran on this layout and passed but for the old pending row (no opens). The
DRC deck was stopped before it finished, because the layout was rebuilt with
the placement changes; DRC on met5 and via4 is judged in the closure run.

The floorplan check gained three lines for the grid (straps on their tracks,
via4 onto every ring side, supply pins on met5). They passed on this layout
and failed on a copy of its DEF with one strap moved by a track and the ring
via4 removed (``make check-floorplan-cases``):

.. code-block:: text

   FAIL grid.straps   ... track 0: VDD at 42.50 um, VDD at 39.10 wanted
   FAIL grid.rings    ... at least 0 straps of its net, 3 wanted; ...
   FAIL grid.pins     VDD strap at 42.50 um not covered by its pin
