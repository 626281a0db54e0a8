===========================
First placement, 2026-12-23
===========================

The first placement run took the 3-lane netlist of the sizing synthesis
through the floorplan, the scan swap, the taps, the power grid, global
placement, scan stitching and detailed placement. The checks of every landing
then ran on the placed layout: the equivalence of the placed netlist with the
RTL, the early sign-off and the floorplan check. Timing is at ss, 1.60 V and
100 C in the functional mode, with ideal clocks and parasitics estimated from
the placement. No clock tree was built and nothing was routed. The run used
the RTL and flow scripts of commit 50ef239. The later change that opens the
CTRL and ZONE clock gates during core reset was not synthesized or placed.

.. figure:: placed.png
   :width: 100%

   The placed layout, corner-turn banks along the south and coefficient banks
   along the north

Outline
=======

The floorplan stage derived the outline from the netlist at a starting
utilization of 46%. Its derivation is printed in the floorplan log:

.. code-block:: text

   floorplan:   cells               178752.7 um2  15761 cells of the netlist, 160317.5 um2 before the scan swap of 2946 flops
   floorplan:   core area          4817411.3 um2  (cells + macros - density x rows lost) / (0.46 - density)
   floorplan:   core height          1544.96 um   1546.19 um exact, 568 rows of 2.72 um
   floorplan:   core width           3113.28 um   6768 sites of 0.46 um, die 2.0:1
   floorplan:   die                  3133.52 x 1566.72 um
   floorplan:   middle band           583.96 um   490.70 to 1074.66
   floorplan:   utilization            46.07 %    (178752.7 + 45487.2 + 1991769.3) / 4809893.1 um2

The derivation estimated 36,355 taps (45,487 um2). The tap stage placed
36,885 (46,150 um2), which brings the utilization to 46.09%:

.. code-block:: text

   taps: placed 36885 tap cells
   taps: starting utilization 46.09% (cells 178880.3, taps 46150.5, macros 1991769.3 over core 4809893.1 um2)

The corner-turn banks are at x 110.40, 853.50, 1,596.60 and 2,339.70 um
(R0, y 74.16 um) and the coefficient banks at x 482.08, 1,225.18 and
1,968.28 um (MX, y 1,074.66 um), each row centred with 60 um gaps. The
specification's Floorplan section was updated with these figures.

Placement and timing
====================

Global placement ended with a density overflow of 0.099 (a placement figure,
not the router's overflow). Detailed placement put in the port buffers, the
inverter chains of the slew-limited SRAM pins and the tie cells of
``wmask0``, repaired slew, load and setup, and legalized the result. The
placed design holds 21,835 standard cells (228,597 um2) besides the taps and
the macros, and its utilization is 47.12%.

.. list-table:: Before and after placement
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Synthesis
     - Global placement
     - Detailed placement
   * - WNS setup
     - -1.488 ns
     - -2.017 ns
     - +0.545 ns
   * - TNS setup
     - -195.48 ns
     - not reported
     - 0.000 ns
   * - Standard cells
     - 15,761
     - not reported
     - 21,835
   * - Standard-cell area
     - 160,318 um2 (178,753 um2 with scan flops)
     - not reported
     - 228,597 um2

The placement stage reports the worst path of each class:

.. code-block:: text

   detail_place: setup phase path                   0.811 ns  lanes[0].u_beam_lane.u_phase_unit.focus_delay[0]$_DFF_P_/Q -> lanes[0].u_beam_lane.u_phase_unit.tau[15]$_DFF_P_/D
   detail_place: setup east port register           4.104 ns  u_east_tx.lane[1]$_DFFE_PP0P_/Q -> u_east_tx.east_tdata[26]$_DFFE_PP_/D
   detail_place: setup AHB to core crossing         0.545 ns  hresetn -> u_bridge_reset.first_stage$_DFF_P_/D
   detail_place: hold before the clock tree -0.363 ns  hresetn -> u_ahb_port.transfer_size[1]$_DFFE_PN0P_/RESET_B

.. list-table:: Worst setup slack by class, placed, ideal clocks
   :header-rows: 1
   :widths: 26 12 62

   * - Class
     - Slack (ns)
     - Worst path
   * - AHB to core crossing
     - 0.545
     - ``hresetn`` into the first stage of the bridge's reset synchronizer,
       under the one-core-period bound
   * - Phase path
     - 0.811
     - Focus term into tau, lane 0
   * - Complex multiply
     - 0.972
     - Lane input register into a partial product, lane 2
   * - Accumulator loop
     - 1.176
     - Accumulator bit 0 into bit 29, lane 1
   * - Register read capture (half cycle)
     - 1.242
     - Corner-turn bank 1 port 0 into the response register of
       ``control_regs``
   * - East stream
     - 2.510
     - ``east_tready`` into the load enable of the east port register
   * - Reset and test ports
     - 3.208
     - Coefficient capture register of lane 0 to ``scan_out[0]``
   * - West stream
     - 3.441
     - ``west_tvalid`` into the skid register enable
   * - Corner-turn capture (half cycle)
     - 3.475
     - Corner-turn bank 3 port 1 into its capture register
   * - East port register
     - 4.104
     - Lane select into the east port register. At least 3.0 ns is kept for
       rev B.
   * - Coefficient capture (half cycle)
     - 4.181
     - Coefficient bank of lane 0 into its capture register
   * - SRAM inputs
     - 4.855
     - Bank enable of ``control_regs`` to ``din0`` of corner-turn bank 0
   * - Bank select
     - 6.916
     - Bank capture register into the broadcast register
   * - AHB ports
     - 8.027
     - ``hresetn`` to a reset pin of ``hrdata``
   * - Core to AHB crossing
     - 8.205
     - Held response of the bridge into ``hrdata``, under the
       one-core-period bound
   * - Core registers
     - 8.509
     - Core reset synchronizer to a reset pin in the sequencer
   * - Broadcast
     - 9.162
     - Broadcast register into the lane input register of lane 2
   * - AHB registers
     - 14.598
     - Acknowledge synchronizer into ``hrdata``

The worst setup path is the ``hresetn`` crossing. Its bound of 11.764 ns
includes the AHB input delay of 10 ns, so less than 1.8 ns is left inside the block
for the buffers and the setup time:

.. code-block:: text

   Fanout      Cap     Slew    Delay     Time   Description
   ---------------------------------------------------------------------------------
                              10.000   10.040 v input external delay
        1    0.011    0.057    0.000   10.040 v hresetn (in)
        5    0.124    0.125    0.296   10.336 v rebuffer347/X (sky130_fd_sc_hd__buf_12)
        6    0.107    0.111    0.361   10.698 v rebuffer349/X (sky130_fd_sc_hd__buf_12)
                      0.124    0.029   10.727 v u_bridge_reset.first_stage$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                                       10.727   data arrival time

                              11.764   11.764   max_delay
                              -0.492   11.272   library setup time
                                       11.272   data required time
   ---------------------------------------------------------------------------------
                                       11.272   data required time
                                      -10.727   data arrival time
   ---------------------------------------------------------------------------------
                                        0.545   slack (MET)

The worst hold slack is -0.363 ns, on the removal check of ``hresetn`` at an
AHB-port flop. It was taken before any clock tree or hold repair and is open.

Slew-limited SRAM pins
======================

The kit's macro view limits ``addr0``, ``addr1`` and ``wmask0`` to 0.04 ns,
which gives 154 pins on the seven macros. The 126 switching pins each got a
chain of four inverters ending in a ``clkinv_16`` next to the pin, and the 28
tied ``wmask0`` pins a tie cell beside them:

.. code-block:: text

   detail_place: 126 slew-limited SRAM pins get a chain of 4 inverters
   detail_place: check pin_drivers    PASS  worst gap 7.52 um from an inverter and 4.80 um from a tie cell to its pin, limit 10.0 um
   detail_place: check pin_slew       PASS  154 slew-limited SRAM pins, worst slew 0.0377 ns at lanes[2].u_beam_lane.u_coef_bank.u_sram.u_macro/addr1[8], 0 over 0.04 ns

The macro has only a typical timing view, so the slews and the half-cycle
margins above are estimates until sign-off after routing.

Checks
======

The floorplan check held the grid-stage and placed layouts to the floorplan
and scan targets (utilization, outline, macro rows, keep-outs, pin sides,
pin drivers, routing layers and chains). It passed every line:

.. code-block:: text

   check_floorplan: 31 passed, 0 failed

The equivalence checker proved the placed netlist equal to the RTL in the
functional mode, with ``scan_en`` and ``test_mode`` held at 0. Registers were
paired one for one, the seven macros were compared at their pins and the taps
were left out. The scan outputs were left out on both sides, because the RTL
ties them low. The proof took 15 to 17 s.

The early sign-off ran on the placed layout with ideal clocks and no
parasitics:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  constrained  19 of 19 items passed, 37 s
   PASS  exceptions   3 of 3 items passed, 37 s
   PASS  sdc          21 of 21 items passed, 38 s
   PASS  placement    2 of 2 items passed, 118 s

Its verdict was SIGNOFF PARTIAL, with every other check not run. The
placement check judged only the taps.

SRAM supply rings
=================

The supply rings of each macro lie on met3 and met4 inside its outline and are
closed to the side, so they can be reached only from met5. The block may not
use met5, because met4 is its top supply layer. The grid's connectivity check
therefore failed on both nets at every stage from the power grid on. It found
each net in eight parts, the block's grid and the rings of the seven macros,
with no cell on any ring and no fault outside the rings. The 14 met4 ring
sides of each net were exported as supply pins, so that the SoC's met5 grid
can drop onto them. The flow's supply check records the item and passes:

.. code-block:: text

   pdn: known open item: the VDD rings of 7 SRAMs are reached only from met5, through 14 met4 ring sides exported as block pins
   pdn: known open item: the VSS rings of 7 SRAMs are reached only from met5, through 14 met4 ring sides exported as block pins

This is not a pass of the grid. The grid and macro supply checks of sign-off
stay open, and no fix was made in this run.

Failed or not checked
=====================

* The SRAM rings are not connected to the block's grid (above).
* Hold is -0.363 ns and no hold repair was run.
* The clock tree, routing, the fast corner, timing in the shift mode,
  extracted parasitics, IR drop, DRC and LVS were not run, so the run has no router
  overflow and no DRC count.
* The equivalence proof covers the functional mode only.
* All SRAM timing and the pin slews rest on the typical-only macro view and
  are estimates.

Reproducing the run
===================

You can rebuild the run with these make targets, each of which runs the ones
before it when needed. On a checkout later than 50ef239 they also take in the
later RTL changes.

.. code-block:: text

   make synth
   make floorplan
   make place
   make ci-flow

``make ci-flow`` runs synthesis and the layout through detailed placement,
then the equivalence, the early sign-off and the floorplan check. From a clean
build directory it took 212 s on 8 threads.
