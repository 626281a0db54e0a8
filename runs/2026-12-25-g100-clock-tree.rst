Loksa-BF-100: clock skew
========================

The plan aims the grade's clock tree at 0.19 ns of register-to-register skew,
release 1.1's figure, against the 0.31 ns of release 1.2. Skew here is the
spread of the late clock arrival over every register clock pin of ``clk`` at
ss, on the final layout with extraction (``make check-clocks`` with the
finish stage's SPEF, which reads within 0.01 ns of sign-off's).

Where the spread comes from
---------------------------

A copy of the clock tree stage printed the spread after each of its steps, on
one placement of the grade's RTL (placement parasitics, ss):

.. list-table:: Spread of the register clock arrivals in the tree stage
   :header-rows: 1
   :widths: 50 25 25

   * - After
     - Rev A's macro clocks
     - One tap per macro
   * - The tree builder
     - 0.069 ns
     - 0.069 ns
   * - Hanging the macro clock buffers on the tree
     - 0.131 ns
     - 0.076 ns
   * - Raising them until each leads its capture registers by 0.15 ns
     - 0.261 ns
     - 0.076 ns
   * - Setup repair
     - 0.316 ns
     - 0.120 ns

Rev A hangs two ``clkbuf_16`` inputs (7.45 fF each) per macro directly on a
tree net, and the rounds that raise the macro clocks put up to six of them on
the net that feeds the clock gates of lanes 0 and 1, so those lanes' registers
came out 0.2 ns late. The grade now hangs each macro by one ``clkbuf_4`` tap
(2.1 fF), which feeds a strong buffer for each clock pin. Setup repair moves a
few tree buffers (one by 17 um), which adds about 0.04 ns. Holding the tree
cells during repair kept the spread at 0.076 ns, but global routing then
overflowed by one gcell at the AHB window's corner in three variants, so that
was left out.

After routing the spread grows again, because the estimate prices long clock
wires at the platform's met3 capacitance (2.15e-4 pF/um) while the extraction
gives about 1.2e-4 on met3 and 1.34e-4 on met4. Branches whose delay lies
mostly in long trunks (free registers and spare flops) become 0.21 to 0.31 ns
faster at extraction, the lane branches, whose delay lies mostly in cells, only
0.18 to 0.19 ns. A uniform change of the met3 and met4 capacitance in the
estimate did not make the per-register error smaller (standard deviation 0.045
against 0.049 ns), so it is not used. The spare flops sit alone on leaves and
set the early end; without them the spread of the same layout was 0.316 ns.

Attempts
--------

.. list-table:: Extracted skew at ss on the grade's final layout
   :header-rows: 1
   :widths: 60 20 20

   * - Tree
     - Skew
     - Kept
   * - Rev A's tree stage (port 0 capture regions as released)
     - 0.519 ns
     - no
   * - ``-max_skew`` 0.06, 0.08 and 0.10 ns
     - unchanged
     - no
   * - ``-max_slew`` 0.15, 0.12 and 0.10 ns (one placement each)
     - 0.22, 0.28, 0.40 ns
     - no
   * - Late clock gates hung one level higher
     - overshoot by 0.3 ns
     - no
   * - One ``clkbuf_8`` or ``clkbuf_16`` tap per macro, no buffer at the tap
     - 0.39, 0.54 ns, clock slew 0.80 ns with ``clkbuf_8``, hold at ff
       -0.02 to -0.07 ns
     - no
   * - One ``clkbuf_4`` tap per macro, a ``clkbuf_16`` for each pin beside it
     - 0.368 ns, setup +1.67 ns, hold at ff +0.089 ns
     - yes

Figures move by 0.1 to 0.2 ns between placements, and each row was measured on
one placement, so only the diagnosis above, not the size of the gain, is firm.
The aim of 0.19 ns is not met. On the released layout, whose floorplan keeps
the channel blockages whole outside the port 0 regions, the register clock
arrivals spread over 0.283 ns and sign-off's clock skew is 0.330 ns, against
0.325 ns and 0.310 ns for rev A (release record). The estimate could be driven by the kit's extraction rules, and the
routed tree rebalanced, only with the place-and-route tool's own commands,
which were not tried.
