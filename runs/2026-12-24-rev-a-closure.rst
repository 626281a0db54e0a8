========================================
2026-12-24: rev A closure, SIGNOFF PASS
========================================

The met5 grid (record 2026-12-24-met5-grid) and the AHB region in the
floorplan (record 2026-12-24-placement) were combined, and the flow was run
from synthesis to GDS on commit 98a19d0 (``make final``, 98 s on three
threads). Later commits up to the record changed no flow, RTL or constraint
file that the layout reads. The whole sign-off then ran on the result with
``--record``, about 34 minutes, and ended in SIGNOFF PASS:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 330 s
   PASS  clocks       16 of 16 items passed, 436 s
   PASS  ir           2 of 2 items passed, 604 s
   PASS  lvs          10 of 10 items passed, 1150 s
   PASS  drc          3 of 3 items passed, 2004 s
           note: black boxes, not checked inside: sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
           note: density was not checked
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS loksa_bf: 30 passed; not applicable: frozen, levels, faults, record

The release run (``--release``) on the same layout, after the record was
written, also passed, with the record compared:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS loksa_bf: 31 passed; not applicable: frozen, levels, faults

Every other check (lock, rebuilt, size, design, structure, equiv, bench,
coverage, antenna, grid, placement, crossings, macros, parasitics,
electrical, corners, power, exceptions, constrained, sdc, gatesim, routing,
rtl and mutants) passed too. ``runs/signoff.csv`` was rewritten from this run.

.. list-table:: Before and after
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - First route (c387973)
     - This run
   * - Verdict
     - SIGNOFF FAIL, 25 passed
     - SIGNOFF PASS, 30 passed
   * - Setup slack, func, ss
     - +0.386 ns
     - +0.290 ns (``hresetn`` to the bridge reset's first stage)
   * - Setup slack, func, tt and ff
     - +1.036 and +1.284 ns
     - +0.983 and +1.248 ns
   * - Hold slack, ss and ff
     - +0.393 and +0.114 ns
     - +0.292 and +0.065 ns
   * - Path into the east port register, ss
     - +3.95 ns
     - +4.167 ns (from ``u_east_tx.lane[0]``)
   * - Clock skew (sign-off's figure)
     - 0.346 ns
     - 0.189 ns
   * - Clock slew at tt
     - 122 ps
     - 115 ps
   * - Static drop, ``VDD`` and ``VSS``
     - not measured (rail in 8 pieces)
     - 0.69% (12.4 mV) and 0.68% (12.3 mV)
   * - LVS
     - 2 opens (supply pieces)
     - clean
   * - DRC deck and router markers
     - 0 and 0
     - 0 and 0
   * - Power, workload
     - 86.3 mW
     - 86.0 mW (macros 61.1 mW)
   * - Wire length, signal
     - 1.765 m
     - 1.750 m
   * - Utilization
     - 47.3%
     - 47.25%

Worst paths
===========

The worst setup path at ss is the ``hresetn`` crossing into the first stage of
the bridge reset synchronizer, bounded by one core period counted from the
port budget, at +0.290 ns. The placement record gives the cause: the AHB
region makes the ``hresetn`` port buffer drive the whole reset tree of the
AHB registers as well, 0.07 ns more, and the region itself moves the mean
``hclk`` reference 0.011 ns later. The next paths are the lanes' phase
multiply (+0.330 ns) and complex multiply (+0.386 ns), which are logic-bound.
The worst hold is +0.065 ns at ff, on a scan input into a lane register.

Clock skew
==========

Sign-off's clock skew of 0.189 ns is the register-to-register skew of
``clk`` (the ``hclk`` tree spreads 0.006 ns). The project's clock report on
the same parasitics names its ends at ss: the earliest register clock pins
are ``u_turn_writer.write_rotation[0]`` and ``write_valid`` at the west end of
the band (2.851 ns), and the latest are ``u_bridge_reset.second_stage`` and
``u_control_regs.bank_wdata[23]`` in the north channel (3.049 ns). None of
these passes a clock gate. On the met5 layout built before the AHB region
(commit 602e8a2) the earliest were the ZONE entries behind their clock gates
and the latest the control registers' bank registers, which the clock tree
stage then moved after the tree was built. With the region set in the
floorplan, the tree is built on the final places, and the skew fell from
0.346 to 0.189 ns.

At the tree stage, with placement parasitics, the same tree spreads 0.051 ns;
the rest comes from the routed clock wires. A tree built with a skew target of
0.08 ns instead of 0.15 ns was identical at that stage, so the builder was not
the limit. Further reduction would need skew repair on routed parasitics, and
was not tried.

The macros' port 1 clocks lead their capture registers by design. That lead
is reported apart from the skew above, at ss:

.. list-table:: Port 1 clock lead over the capture registers, ss
   :header-rows: 1
   :widths: 60 20 20

   * - Macro
     - clk1 late
     - Lead
   * - Coefficient bank 0
     - 2.044 ns
     - 0.572 ns
   * - Coefficient bank 1
     - 1.931 ns
     - 0.749 ns
   * - Coefficient bank 2
     - 2.106 ns
     - 0.515 ns
   * - Corner-turn bank 0
     - 2.291 ns
     - 0.294 ns
   * - Corner-turn bank 1
     - 2.147 ns
     - 0.452 ns
   * - Corner-turn bank 2
     - 2.065 ns
     - 0.644 ns
   * - Corner-turn bank 3
     - 2.274 ns
     - 0.436 ns

Own checks
==========

The project's own checks were run on the same final layout:

.. code-block:: text

   scan_shift_check: PASS (8 chains, 2946 flops)
   xcheck: 471 clk cycles and 278 hclk cycles judged, 0 failures   (final netlist)
   LATENCY PASS, latency_cycles 11                                 (RTL)
   clock_report: 7 passed, 0 failed                                (ss and ff, func and shift)
   check_floorplan: 34 passed, 0 failed
   check_views: PASS                                               (rev A views)

The views of rev A (LEF, Liberty at three corners) were rebuilt from this
layout and committed before the run, and sign-off's rebuilt check held them
equal to the views built again.

Not checked
===========

The DRC deck ran without its density rules, and the SRAM macros are black
boxes to it and to LVS. Timing and power through the SRAMs rest on their
typical-only model and are estimates. Current density is not judged by
sign-off; the figures of the grid record are not a check.
