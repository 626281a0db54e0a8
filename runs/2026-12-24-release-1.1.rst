=========================
Release 1.1, 2026-12-24
=========================

Release 1.1 takes rev B's faster overflow flag set (run record 2026-12-24
ECO 1, rounding written in cells, section Flag set in complement) and the
metal density check of each final GDS. Rev A and the flag stage are built from
the same sources as in release 1.0.

One clean checkout of commit b8a0460 ran ``make signoff`` with
``SIGNOFF_RECORD="reva flag revb"``. The record of figures that it wrote was
committed as bc68f10, which changes nothing else. The same checkout, moved to
bc68f10, then ran ``make signoff SIGNOFF_RELEASE=1`` on the same build, which
rebuilt nothing.

Runs
====

The record run, at commit b8a0460:

.. code-block:: text

   eco_compare: 174 cells copied, 108 layout nets reused, 7 of them inverted
   eco_patch: 190 cells added, 0 resized, 17 removed
   SIGNOFF PASS loksa_bf: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS loksa_bf_flag: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS loksa_bf_revb: 31 passed; not applicable: levels, faults, record
   signoff: 19 passed, 0 failed

The release run, at commit bc68f10:

.. code-block:: text

   SIGNOFF PASS loksa_bf: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS loksa_bf_flag: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS loksa_bf_revb: 32 passed; not applicable: levels, faults
   signoff: 19 passed, 0 failed

The 19 own checks are those of release 1.0 and the metal density of each of
the three GDS files:

.. code-block:: text

   density: layer    metal   clear   least
   density: li1      0.135   0.865    0.40  ok
   density: m1       0.208   0.792    0.40  ok
   density: m2       0.107   0.893    0.40  ok
   density: m3       0.054   0.946    0.40  ok
   density: m4       0.058   0.942    0.40  ok
   density: m5       0.056   0.944    0.24  ok
   density: PASS 0 violations

These lines are rev B's. Rev A and the flag stage differ by at most 0.001.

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
     - +0.290 ns
   * - Worst hold, ff
     - +0.065 ns
     - +0.066 ns
     - +0.066 ns
   * - Path into the east port register, ss
     - +4.166 ns
     - +4.026 ns
     - +0.689 ns
   * - Overflow flag path, ss
     -
     - +2.943 ns
     - +0.736 ns
   * - Cells added, moved, resized, removed
     -
     - 101, 0, 0, 25
     - 190, 0, 0, 17
   * - Cells after synthesis
     - 15,729
     - 15,805
     - 15,983
   * - Static IR drop, VDD and VSS
     - 0.69%, 0.68%
     - 0.69%, 0.68%
     - 0.69%, 0.68%
   * - Power at the workload
     - 86.02 mW
     - 86.04 mW
     - 86.07 mW
   * - Clock skew, register to register
     - 0.189 ns
     - 0.188 ns
     - 0.189 ns

The worst setup path of all three is the ``hresetn`` crossing into the bridge
reset synchronizer. The paths into the east port register and the overflow
flag were read for this record by a timing session on each final database
with the release run's slow SPEF, and they are no sign-off figures.

Timed with the hand-off SPEF of the views, which carries the kit's via
resistances, both revisions read +0.189 ns at ss on the phase path of lane 1
(view sessions of this build), and rev B's flag path reads +0.354 ns. In
release 1.0 rev B read -0.189 ns that way.

What was not run
================

Timing through the SRAM macros rests on their typical-only model in every
corner and is an estimate. The density rules are written for a whole die and
were applied over the block's outline. The views check on its bad inputs
(``make views-cases``, 10 of 10 cases failed as expected) and the density
check on its bad input (``make check-density-cases``, which fails on the met4
rule) were run on the working tree with the same scripts, not in this
checkout.
