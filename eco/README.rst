Functional ECOs
===============

Rev A stays frozen in ``rtl/``, ``tb/`` and ``design.json``, so that make
still rebuilds its database. Each change of rev B is a patch in this folder,
which make applies to a copy of rev A under ``build/eco/STAGE/src/``.

.. list-table:: Stages
   :header-rows: 1
   :widths: 15 35 50

   * - Stage
     - Patches, in order
     - Change
   * - ``flag``
     - ``flag.patch``
     - Sticky overflow flag in STATUS bit 2 (ECO 2), on rev A
   * - ``revb``
     - ``flag.patch``, ``rounding.patch``
     - Rounding half to even with saturation (ECO 1), on the flag stage

``make eco-sources`` builds both copies, with ``design.json`` and
``tb/files.f`` pointing into the copy. A copy is redone when the content of a
patch or of a rev A source changes. ``make eco-synth`` synthesizes every stage
into ``build/eco/STAGE/synth/`` and prints its cell count against rev A, and
``make eco-bench`` runs the testbench of every stage through sign-off, with
the configurations ``signoff/loksa_bf_flag.toml`` and
``signoff/loksa_bf_revb.toml``.

Making a patch
--------------

A patch is written by git from an edited copy kept in ``build/``, and never
by hand. Start the copy from the stage before it, commit it, edit it, and let
git write the difference:

.. code-block:: sh

   mkdir -p build/eco/edit/flag
   cp -r rtl tb design.json build/eco/edit/flag/
   git -C build/eco/edit/flag init -q
   git -C build/eco/edit/flag add -A
   git -C build/eco/edit/flag commit -qm "rev A"
   # edit build/eco/edit/flag, then
   git -C build/eco/edit/flag diff > eco/flag.patch

For ``rounding.patch`` the copy starts from rev A with ``flag.patch`` applied
(``patch -p1 -d build/eco/edit/revb < eco/flag.patch`` before the commit).
Both patches name paths as in rev A, so they apply with ``patch -p1`` in the
root of a copy.
