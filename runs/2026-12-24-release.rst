=========================
Release 1.0, 2026-12-24
=========================

Rev A, the flag stage and rev B were built to GDS from one clean checkout of
commit 2aeb734 and signed off by ``make signoff``, which runs the three
sign-off configurations side by side and then the project's own checks. The
record of figures (``runs/signoff.csv``) was written by that run and committed
as f5be748, which changes nothing else. The release run then repeated
``make signoff`` with ``SIGNOFF_RELEASE=1`` in the same checkout, moved to
f5be748, on the same build.

Runs
====

The first attempt passed ``--release`` and ``--record`` together. The sign-off
command refuses that pair, so no configuration ran, and the clock tree checks,
which read the sign-off's parasitics, failed for want of them:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own
   FAIL input                  SPEF not found: 'build/signoff/full/parasitics/ss_100C_1v60.spef'
   signoff: 10 passed, 6 failed

The record run, at commit 2aeb734, with ``SIGNOFF_RECORD="reva flag revb"``:

.. code-block:: text

   SIGNOFF PASS loksa_bf: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS loksa_bf_flag: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS loksa_bf_revb: 31 passed; not applicable: levels, faults, record
   signoff: 16 passed, 0 failed

The release run, at commit f5be748:

.. code-block:: text

   SIGNOFF PASS loksa_bf: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS loksa_bf_flag: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS loksa_bf_revb: 32 passed; not applicable: levels, faults
   signoff: 16 passed, 0 failed

The 16 own checks are the scan shift, the control outputs after reset, the
clock trees and the floorplan and scan targets of each of the three layouts,
the latency of rev A, and the equivalence of each ECO stage's final netlist
with its patched RTL.

Figures
=======

.. list-table:: Release run, sign-off's extraction
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Rev A
     - Flag stage
     - Rev B
   * - Worst setup, func, ss
     - +0.290 ns
     - +0.290 ns
     - +0.211 ns
   * - Worst hold, ff
     - +0.065 ns
     - +0.066 ns
     - +0.066 ns
   * - Path into the east port register, ss
     - +4.166 ns
     - +4.026 ns
     - +0.375 ns
   * - Cells added, moved, resized, removed
     -
     - 101, 0, 0, 25
     - 180, 0, 0, 18
   * - Cells after synthesis
     - 15,729
     - 15,805
     - 16,082
   * - Static IR drop, VDD and VSS
     - 0.686%, 0.681%
     - 0.687%, 0.682%
     - 0.687%, 0.682%
   * - Power at the workload
     - 86.02 mW
     - 86.04 mW
     - 86.07 mW
   * - DRC, router and deck
     - 0, 0
     - 0, 0
     - 0, 0

The worst setup path of rev A and the flag stage is the ``hresetn`` crossing
into the bridge reset synchronizer. In rev B it runs from ``u_east_tx.lane[1]``
to the overflow flag. The path into the east port register was read for
this record by a timing session on each final database with the release run's
slow SPEF, and it is no sign-off figure. Mutant scores were 86.7% over all
modules and 95% in control logic in each configuration. The survivors are of
the kinds that the bench record explains: terms of the lane clock gate's
enable, the bank 3 read select and the drawn bit of the zone store.

What was not run, and a weakness
================================

The view sessions, which time each revision with the hand-off SPEF (with the
kit's via resistances), read -0.189 ns at ss on rev B's path from
``u_east_tx.lane[1]`` through the guard bit's ``mux4_2`` into the overflow
flag, and +0.189 ns on rev A. Sign-off's extraction, without cut resistance,
reads +0.211 and +0.290 ns. The integration notes give the figure.

The density rules of the DRC deck were not run. Timing through the SRAM macros
rests on their typical-only model in every corner and is an estimate.
