=========================
Release 1.3, 2026-12-25
=========================

Release 1.3 adds Loksa-BF-100, the 100 MHz grade of rev A, beside the
unchanged 85 MHz revisions (*Loksa-BF specification*, section Loksa-BF-100,
the 100 MHz grade). The grade's design runs are recorded in
``2026-12-25-g100-first-placement``, ``2026-12-25-g100-rtl`` and
``2026-12-25-g100-clock-tree``.

Runs
====

.. list-table:: Sign-off runs of release 1.3
   :header-rows: 1
   :widths: 14 28 58

   * - Commit
     - Run
     - Outcome
   * - d2af75a
     - ``--record`` of the grade, working tree, eight processors
     - SIGNOFF PASS, 31 passed, 22 minutes. A first attempt with
       ``--release`` as well was refused (``SIGNOFF ERROR: CI and releases
       compare figures with the record; write it in a run of your own``).
   * - 4350309
     - clean checkout, ``make signoff SIGNOFF_RELEASE=1``, five runs at once
     - stopped: rev A's routing check was killed for want of memory
       (``openroad exited with -9``, 42 of 47 GB in use). ``make signoff``
       now runs the configurations in two waves of at most three (155ae1d).
   * - 155ae1d
     - clean checkout, ``make signoff SIGNOFF_RELEASE=1``
     - SIGNOFF PASS for all five; own checks 37 passed, 1 failed: the grade's
       floorplan check (``keepouts.soft``, ``keepouts.ahb_window``,
       ``spares.reach``), fixed in 8c2be00 (record
       ``2026-12-25-g100-clock-tree`` and the specification's section Layout
       of the grade)
   * - 8c2be00
     - clean checkout, ``make signoff SIGNOFF_RELEASE=1``
     - SIGNOFF PASS for rev A (31), rev A1 (32), the flag stage (31) and
       rev B (32). The grade passed 31 checks and failed ``record`` alone:
       its wire length of 1.899 m was 4% over the 1.827 m recorded from the
       layout of d2af75a, against 2% allowed. Every own check of the run passed (37 steps passed; the one failed step is the grade's verdict).
   * - 8c2be00
     - ``--record`` of the grade in that clean checkout
     - SIGNOFF PASS, 31 passed; its figures replace the grade's rows of ``runs/signoff.csv``.

A last clean checkout, of commit c422664, which carries the new record, ran
``make signoff SIGNOFF_RELEASE=1`` in 58 minutes with the lock compared: SIGNOFF
PASS for rev A (31 passed), rev A1 (32), the flag stage (31), rev B (32) and
the grade (32, the record check included), and 38 steps passed and none failed
in all. The layout of the grade was the same as that of 8c2be00. CI passed at
c422664 in 5 minutes in a clean clone.

The figures of the grade below are those of the release layout of 8c2be00.

.. list-table:: Sign-off figures of the grade
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Setup
     - Hold
   * - func, ss_100C_1v60
     - +1.585 ns
     - +0.479 ns
   * - func, tt_025C_1v80
     - +3.497 ns
     - +0.183 ns
   * - func, ff_n40C_1v95
     - +4.142 ns
     - +0.093 ns
   * - shift, ss / tt / ff
     - +13.07 / +18.08 / +19.19 ns
     - +0.479 / +0.183 / +0.093 ns

Power at the workload is 108.45 mW (71.80 mW in the macros at 4.7 mW each by
the analysis load, 10.36 mW in the clock), with 0.124 mW of leakage. The static
drop is 15.1 mV (0.84%) on ``VDD`` and on ``VSS``. Synthesis gave 16,683
cells; the final layout holds 24,093 placed cells over 273,973 um2 of
standard cells and 1.899 m of wire. Sign-off's clock skew is 0.330 ns, and
the late clock arrivals at the register pins spread over 0.283 ns at ss
(``make check-clocks``); rev A reads 0.310 ns and 0.325 ns in the same two
ways. With the views' SPEF, which carries the via resistances, setup at ss is
+1.528 ns and hold at ff +0.074 ns. The placed slack check passed with
1.499 ns on the phase path. Rev A rebuilt to release 1.2's DEF checksum
(8125baae...) and to its GDS checksum with the dates zeroed (ac910d35...), and
every ECO patch applied with no offset or fuzz.
