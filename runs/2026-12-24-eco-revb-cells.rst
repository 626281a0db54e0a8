=============================================
ECO 1, rounding written in cells, 2026-12-24
=============================================

The rounding and saturation of rev B was written again as the module
``east_round`` in the kit's cells (``eco/rounding.patch``), so that the patch
on the flag stage's routed database meets the limit of 200 cells added or
moved. The runs below were made on the working tree and judged by sign-off's
own checks, run with ``--only`` on the groups named. No whole sign-off of this
form has been run yet.

What decided the form
=====================

* The synthesized form of the earlier record copied 227 cells into the
  database. Written in cells, with the rounding bit carried through half
  adders in blocks of four, the copied cones fell to 155, but the path went
  through two levels of 4-to-1 muxes for the guard bit (1.2 ns each at ss) and
  through the rounding bit into the saturation of every output bit. Repair
  added 90 buffers (245 cells added) and sign-off still read setup -0.405 ns
  on ``east_tdata[18]`` (``--only slack,electrical``).
* The saturation of the output was then taken from a test that needs no
  rounding bit (32,767 with the sign clear saturates to itself, and -32,769
  rounded up gives -32,768, the value that saturation gives), the guard bit
  from two raw bits that the shifter already holds, and the rounding bit was
  moved to the last gate before the carries, with the result's bit 0 on its
  last input. The flag keeps the exact test of the rounded value.
* Placement estimates read about 1 ns slower than sign-off's extraction on
  this path, so the layout stage now sizes at placement and buffers only on
  the global routes (``eco/eco_patch.tcl``): weak new drivers take a larger
  drive first, then buffers mend what is left. With a slew margin of 20% for
  both, sign-off still read four pins at up to 0.87 ns against 0.75; with
  larger drives at 40% below the limit and buffers at 20%, no pin is over.

Results, and the loop that made them wrong
==========================================

The form above first read 179 cells added, setup +0.166 ns and no slew pin
over in sign-off's slack, electrical, frozen and goals groups (commit
63ea0c7). Those figures were wrong: the comparison had copied the pair of
inverters that synthesis put behind the saturation select of each lane as a
loop (the input of the pair took the copy of its output, which has the same
function), so the select of all 16 output muxes of a lane hung on a loop that
timing breaks. The equivalence check of ``make eco-check`` rejected the final
netlist (``REJECTED: combinational-loop``), and sign-off's structure, equiv,
rtl and gate-level groups failed on the same build, while its bench on the
RTL passed 16 of 16 runs and coverage passed.

``eco/eco_compare.py`` now registers a copy only once its inputs are
connected (commit 85cfc96). Both ECO stages then prove equivalent to their
patched RTL and pass the scan shift check. On that build:

.. code-block:: text

   eco_compare: 173 cells copied, 109 layout nets reused, 8 of them inverted
   eco_patch: global route sizing ss setup -0.310 ns
   eco_patch: 321 cells added, 0 resized, 19 removed
   PASS  frozen       8 of 8 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   FAIL  goals        fail eco_cells: 321 (at most 200)
   figures: setup_slack_ns=0.22321 hold_slack_ns=0.066174 eco_cells=321

About 150 of the cells are buffers of the repair on the global routes. The
path that needs them runs through the guard bit's chain of four 2-to-1 muxes
(0.77 to 0.85 ns each at ss) into the rounding bit and the half adders. The
synthesized form of the earlier record, rebuilt with the same scripts, added
226 cells with setup +0.290 ns and 12 slew pins at up to 1.045 ns.

Output forced in the last gate, guard bit by one mux
====================================================

The path report of the 321-cell build showed the output select of each lane
five gates after the scaled value (two for the 15-bit all-ones test, then an
``a21o``, an ``xor2`` and a ``nor3_4`` driving all 16 output muxes), with
repair inverters on its fanout and the mux's select input at 0.69 ns. The
scaled value arrives at about 9.7 ns, 3.4 ns before the setup time of the east
port register.

* The saturation now drives two force signals, the largest positive value
  (``o41a_4``, three gates after the scaled value) and the largest negative
  value (``a21boi_4``, one gate after bit 15), and each output bit is an
  ``o21ba`` whose fast inputs take them. The count of cells stays the same.
* The guard bit's last two 2-to-1 muxes became one ``mux4_2``, one cell less
  per lane.
* ``eco/eco_patch.tcl`` put a start cell that a repair had flipped back one
  row off, because it set the place before the orientation; it now sets the
  orientation first (commit 099dc15). The flag stage is unchanged by it (101
  cells added).

.. code-block:: text

   eco_compare: 170 cells copied, 109 layout nets reused, 8 of them inverted
   eco_patch: global route ss setup -0.004 ns, hold 0.280 ns
   eco_patch: global route sizing ss setup 0.104 ns, hold 0.280 ns
   eco_patch: 180 cells added, 0 resized, 18 removed
   PASS  frozen       8 of 8 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   figures: period_ns=11.764 setup_slack_ns=0.21099 hold_slack_ns=0.065713 eco_cells=180

Sizing alone closed setup on the global routes, so no timing buffer was added.
The 10 cells beyond the copy are slew buffers. The goals group also reported
errors for the die and bench figures, which a run of those groups alone does
not measure. The equivalence check proved the final netlist equal to the
patched RTL (``EQUIVALENT (exit 0)``), the scan shift check passed on 8 chains
and 2,947 flops, sign-off's design and bench groups passed 16 of 16 runs on
the patched RTL, and the unit bench passed 408,395 cases (``ROUND PASS``),
with both wrong designs failing it.

Now the worst path at ss runs through the guard bit: the ``mux4_2`` takes
1.29 ns from the shifter's raw bit, then the rounding bit, the block carry and
three half adders.

.. list-table:: Rev B, before and after
   :header-rows: 1

   * - Build
     - Copied
     - Added
     - Setup, ss (sign-off)
   * - Loop-free copy, 85cfc96
     - 173
     - 321
     - +0.223 ns
   * - Forced output, one guard mux
     - 170
     - 180
     - +0.211 ns

Sign-off
========

This form was signed off in the clean ``make signoff`` of commit 2aeb734 and
in the release run at f5be748 (run record 2026-12-24 release 1.0), with rev B
at 180 cells added and SIGNOFF PASS.

Trial after release 1.0: a faster flag set
==========================================

Timed with the hand-off SPEF, which carries the kit's via resistances, the
released rev B reads -0.189 ns at ss on the path from ``u_east_tx.lane[1]``
through the guard bit's ``mux4_2`` (1.33 ns) and the ``xor3`` of the flag's
saturation into the overflow flag. A trial on the working tree replaced the
``mux4_2`` by two 2-to-1 muxes, with the shifter's raw bit for SCALE bit 0 on
the last one, and split the ``xor3`` into an early ``xor2`` of the sign and bit
15 and a late ``xor2`` with the rounding edge. The unit bench passed.

.. code-block:: text

   eco_compare: 172 cells copied, 109 layout nets reused, 8 of them inverted
   eco_patch: 178 cells added, 0 resized, 16 removed
   PASS  slack        48 of 48 items passed
   figures: period_ns=11.764 setup_slack_ns=0.28279 hold_slack_ns=0.065817
   views: ss_100C_1v60 setup worst slack -0.019 ns

The worst path with the hand-off SPEF then runs from ``u_control_regs.scale[3]``
through the 15-bit all-ones test into the flag's ``or3_4`` (0.75 ns) and the
``or2_4`` that joins I and Q (0.60 ns). Giving the module's saturation in
complement (``nor3``), so that I and Q join in a ``nand2``, should take about
0.8 ns off that path. The trial was not taken into release 1.0, because it needs the ECO, a
whole sign-off and a release run again, and the build was put back to the
released form (its views rebuild byte for byte equal to ``views/revb``).

Flag set in complement, taken for release 1.1
=============================================

The trial's two edits were kept, and the module's saturation now leaves it in
complement (``saturate_n``, a ``nor3_2``), so that ``east_tx`` joins I and Q
in a NAND. The unit bench takes the new port, passes 408,395 cases and still
fails on both wrong designs. The rounding itself is unchanged.

.. code-block:: text

   eco_compare: 174 cells copied, 108 layout nets reused, 7 of them inverted
   eco_patch: global route ss setup -0.026 ns, hold 0.280 ns
   eco_patch: global route sizing ss setup 0.213 ns, hold 0.280 ns
   eco_patch: 190 cells added, 0 resized, 17 removed
   views: ss_100C_1v60 setup worst slack 0.189 ns

On the flag path, the ``or3_4``, the ``or2_4`` and the flag's ``a22o``
(1.87 ns) became a ``nor3_2``, an ``a21o`` and a ``nand2`` (1.08 ns), into
which synthesis folded the flag's next state. Timed with the
hand-off SPEF, rev B's worst setup is now rev A's own lane phase path
(+0.189 ns), and the flag path reads +0.354 ns.

.. list-table:: Rev B at ss, before and after
   :header-rows: 1

   * - Build
     - Added
     - Flag path, sign-off SPEF
     - Flag path, hand-off SPEF
     - East port path, sign-off SPEF
   * - Release 1.0
     - 180
     - +0.211 ns
     - -0.189 ns
     - +0.375 ns
   * - Flag set in complement
     - 190
     - +0.736 ns
     - +0.354 ns
     - +0.69 ns

The figures after the change were read on the working tree's build with the
SPEF of a whole sign-off of rev B on that build.
