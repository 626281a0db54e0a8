=========================
Release 1.4, 2026-12-25
=========================

Release 1.4 moves the extraction of every stepping's hand-off SPEF to
sign-off's extractor, with each corner's own cut resistances, rebuilds the
views, and adds the views' timing check to ``make signoff`` (*Loksa-BF
specification*, section Hand-off parasitics; run record 2026-12-25 hand-off
parasitics). No layout changed, and no metal change was built.

Run
===

One clean checkout of commit 2cf0ca8, beside the lock so that the lock check
compared it, ran ``make signoff SIGNOFF_RELEASE=1`` in 66 minutes (15:23 to
16:30). It built rev A, rev A1, the flag stage, rev B and Loksa-BF-100 to GDS
with their views, ran the five sign-off configurations with ``--release`` in
two waves (rev A, rev A1 and the flag stage, then rev B and the grade), and
then the project's own checks: 42 steps passed and none failed.

::

    SIGNOFF PASS loksa_bf: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS loksa_bf_reva1: 32 passed; not applicable: levels, faults
    SIGNOFF PASS loksa_bf_flag: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS loksa_bf_revb: 32 passed; not applicable: levels, faults
    SIGNOFF PASS loksa_bf_100: 32 passed; not applicable: levels, faults
    signoff: 42 passed, 0 failed

The four steps that are new in this release:

.. list-table:: New steps of make signoff
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Outcome
   * - Views' timing of each current stepping at every corner and mode
     - rev A1, rev B and Loksa-BF-100 PASS; rev A's figures printed, as
       superseded by rev A1
   * - Views' timing check on its bad inputs
     - the unchanged views of rev B passed; the router's extraction of
       release 1.3 failed with ``setup slack -0.082 ns``, the SPEF without
       ``eco_revb_net_187`` with ``1 drivers of loaded nets without
       parasitics``, and the missing result of shift at ff with ``is missing
       or empty``
   * - Sign-off's extraction against the views' and the router's
     - ``build/parasitics/compare.rst``, equal line for line, but for the
       commit in its first line, to the tables of the run record 2026-12-25
       hand-off parasitics
   * - The router's extraction versions and options against sign-off's
     - the seven lines quoted in ``tools/README.rst``, the same figures

The sign-off figures of every configuration equal those of release 1.3: setup
at ss +0.322 ns for rev A, rev A1 and the flag stage, +0.139 ns for rev B and
+1.585 ns for the grade; hold at ff +0.103, +0.103, +0.102, +0.105 and
+0.093 ns. Rev A's final DEF and GDS still give release 1.2's checksums
(``make check-release-layout``), and every ECO patch applies with no offset or
fuzz. The committed views under ``views/`` equal those that the run rebuilt.

.. list-table:: Views' timing of the release run, func (ns)
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Stepping
     - Setup ss
     - Setup tt
     - Setup ff
     - Hold ss
     - Hold tt
     - Hold ff
   * - Rev A1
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
   * - Rev A, superseded
     - +0.319
     - +0.999
     - +1.261
     - +0.382
     - +0.169
     - +0.102

In shift mode every stepping keeps at least +11.7 ns of setup, and +0.105 ns
of hold at ff in the 85 MHz steppings and +0.093 ns in the grade.

CI (``.ci/run`` in a clean clone, with no HOME and only PATH and
``PYTHON_EXE`` set) passed at 2cf0ca8 in 5 minutes, and at abccf53, which adds
the verdict cases of the views' timing check, in 5 minutes.

Not run
=======

- Rev B1 and rev A2: nothing was short, so no metal change was built.
- The flag stage has no hand-off views and is not in the views' timing check.
