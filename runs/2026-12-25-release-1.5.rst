=========================
Release 1.5, 2026-12-25
=========================

Release 1.5 adds rev C, the 85 MHz all-layer stepping with rev A1's function
and a clock gate on each macro port (*Loksa-BF specification*, section Rev C,
gated macro ports; run record 2026-12-25 rev C). No earlier layout changed.

Runs
====

The first clean run, of commit 7b27db0, failed two of 63 steps. ``make
signoff`` built rev C's layout and views but not its testbench, which make
writes from rev A1's patched testbench and rev C's patch, so rev C's sign-off
found no bench files::

    FAIL  design       8 of 10 items passed, 1 s
            fail files: 1 named files do not exist: build/revc/src/tb/loksa_bf_model.sv
    SIGNOFF FAIL loksa_bf_revc (not signed off): 23 passed; failed: design, bench, coverage, mutants, gatesim, power, ir, goals, record; not applicable: levels, faults
    signoff: 61 passed, 2 failed

The power group step failed after it, for want of rev C's power report. The
other 61 steps passed, the other five sign-off configurations among them, and
every own check of rev C, which builds its testbench on demand. ``make
signoff`` now builds rev C's testbench before the sign-off runs (commit
9421bdb).

The second clean checkout, of commit 9421bdb, beside the lock so that the lock
check compared it, ran ``make signoff SIGNOFF_RELEASE=1`` in 90 minutes (20:04
to 21:34; its first 22 minutes ran beside the end of the first run). It built
rev A, rev A1, the flag stage, rev B, Loksa-BF-100 and rev C to GDS with their
views, ran the six sign-off configurations with ``--release`` in two waves
(rev A, rev A1 and the flag stage, then rev B, the grade and rev C), and then
the project's own checks: 63 steps passed and none failed.

::

    SIGNOFF PASS loksa_bf: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS loksa_bf_reva1: 32 passed; not applicable: levels, faults
    SIGNOFF PASS loksa_bf_flag: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS loksa_bf_revb: 32 passed; not applicable: levels, faults
    SIGNOFF PASS loksa_bf_100: 32 passed; not applicable: levels, faults
    SIGNOFF PASS loksa_bf_revc: 32 passed; not applicable: levels, faults
    signoff: 63 passed, 0 failed

Rev C's sign-off figures equal those of its record run at c775566: 62.875 mW
at the workload, setup +0.323, +1.000 and +1.259 ns at ss, tt and ff, hold
+0.308, +0.178 and +0.079 ns, clock skew 0.399 ns, static drop 0.51% of VDD.
The other five configurations gave release 1.4's figures, since none of their
layouts changed, and rev A's release 1.2 DEF and GDS checksums held.

Rev C's own checks
==================

.. list-table:: Steps of make signoff that are new in this release
   :header-rows: 1
   :widths: 44 56

   * - Step
     - Outcome
   * - Equivalence of rev C with its RTL
     - proved, register by register, with the 14 port gates compared as cells
   * - Equivalence of rev C's RTL with rev A1's, and its failing case
     - proved against rev A1's RTL with REVISION 0x0C, both proofs; the
       unchanged copy (0x2A) was refuted at the ID read
   * - Rev C's testbench on every run
     - 11 runs passed
   * - Rev C's macro port and lane gates, and their wrong designs
     - 3 runs passed; a port 0 gate held open, a port 1 gate held shut and a
       lane gate held open each failed its check
   * - Rev C's testbench patch, and its bad input
     - one line, ID_VALUE 0x4C422A03 to 0x4C420C03; the two-line patch and a
       missing patch failed
   * - Rev C's clock tree stage on bad databases
     - a gate 206 um from its pin failed ``port_gates``, a pin on the core
       clock stopped the stage
   * - Scan shift of rev C, and rev A1's netlist with its clocks ungated
     - 8 chains, 2,992 flops, no rise of a macro clock pin; rev A1's netlist
       failed with 86,940 rises
   * - Control outputs after reset, latency on the RTL and final netlist,
       first-output latency against rev A1
     - passed, 11 cycles on both, every window equal to rev A1's
   * - Macro clocks, half-cycle captures and gate enables, and the late
       clock case
     - every port 1 lead and every slack positive at ss and ff; the written
       table with a late port 1 clock failed
   * - Clock trees, floorplan and scan targets, metal density of rev C
     - passed, 40 of 40 floorplan items
   * - Power by group of rev A1 and rev C
     - 87.27 against 62.87 mW, the macro clock pins 32.87 against 8.25 mW,
       3.51 of 14 ports at work on the mean
   * - Views' timing of each current stepping
     - rev A1, rev B, Loksa-BF-100 and rev C passed, rev A's figures printed

Views' timing of rev C
======================

::

    check_views_timing: rev C (current stepping), its views' SPEF and SDC
    check_views_timing:   func  ss_100C_1v60  setup +0.319 ns  hold +0.305 ns  unannotated 0
    check_views_timing:   func  tt_025C_1v80  setup +1.000 ns  hold +0.178 ns  unannotated 0
    check_views_timing:   func  ff_n40C_1v95  setup +1.261 ns  hold +0.080 ns  unannotated 0
    check_views_timing:   shift ss_100C_1v60  setup +13.156 ns  hold +0.305 ns  unannotated 0
    check_views_timing:   shift tt_025C_1v80  setup +18.103 ns  hold +0.178 ns  unannotated 0
    check_views_timing:   shift ff_n40C_1v95  setup +20.141 ns  hold +0.080 ns  unannotated 0
    check_views_timing: rev C PASS

Not run
=======

The flag stage has no hand-off views, so the views' timing check does not
cover it. The testbench has no scan shift run, so rev C's gate check never sees
``scan_en`` at 1. CI ran at the release commit afterwards (the README gives
its time).
