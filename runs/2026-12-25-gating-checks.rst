===================================================
2026-12-25: lane clock gate and bank read checks
===================================================

The mutant check of sign-off left survivors on the terms of each lane's
clock-gate enable and on the corner-turn bank 3 read select. The testbench
judged the ports only, and a gate that stays open or a bank that reads for
nothing changes no port. The specification now gives the lane gate and the
port 1 enables cycle by cycle (sections Lane clock gates and Port 1 reads),
and the testbench checks both. The RTL is unchanged.

Port 1 of every macro is checked in every run of the main bench. The SRAM
simulation model records the enable and address that each macro samples at
its rising edge, and the testbench compares them after the falling edge with
the issue and read that the count since the last core reset fixes. The model
finds its bank from its instance path, which names ``g_bank[N]`` or
``lanes[N]`` in the RTL and in both netlists, so the check also runs at gate
level. No macro pin shows a lane's gated clock, and the mutant simulation
keeps the names of the macros and the clock gate cells only, because it runs
a flattened netlist. The lane gate check is therefore bound to the clock gate
cells and runs in a second bench of the same top (sign-off's extra bench),
which may reach inside the design but runs on the RTL only. It takes the issue
cycles from port 1 of the lane's coefficient bank. A check of the valid bits
inside the lanes was tried first and dropped, because their nets have no names
in the mutant simulation and it could not catch anything there.

.. list-table:: Mutants of the rev A draw
   :header-rows: 1
   :widths: 44 10 14 14 18

   * - Mutant
     - Draw
     - Before
     - After
     - Caught by
   * - ``u_turn_writer.zone_store[7]`` stuck at 1 on the hold path
     - all
     - survived
     - survived
     - none, see below
   * - ``lanes[2]`` ``u_phase_unit.tau_valid`` stuck at 0
     - all
     - survived
     - survived
     - none, see below
   * - ``lanes[2]`` ``phase_active`` inverted in the gate enable
     - all
     - survived
     - caught
     - ``lane_gate``, reset run
   * - ``lanes[0]`` ``u_phase_unit.phase_valid`` stuck at 1
     - all
     - survived
     - caught
     - ``lane_gate``, reset run
   * - ``u_turn_buffer`` bank 3 read select stuck at 1
     - control
     - set aside, redrawn
     - caught
     - ``turn_port1``, ahb run
   * - ``lanes[1]`` ``product_valid`` stuck at 0 in ``u_phase_unit.active``
     - control
     - survived (drawn in place of the one above)
     - not drawn
     - none, see below
   * - Totals
     - all, control
     - 26 of 30, 19 of 20
     - 28 of 30, 20 of 20
     -

Two survivors remain. The zone store mutant keeps the argument of the run
record 2026-12-23 bench: it acts only while an even window opens, after the
odd window's first issue has latched its invR, and the next odd window writes
the entry again first. The other drops one valid bit, or one term of the
enable, in the middle of the lane pipeline. A beam step is always 32
consecutive issues and every valid bit before the accumulator's is set for at
least 32 consecutive cycles, so the stages on either side hold the enable high in every cycle
where the lost bit would have. The gate, the lane's registers and every
output stay exactly as they are. Only an issue stream shorter than five
channels would show it, and the sequencer never makes one. Forcing such a
stream into the lane would catch it, but would test a lane that the block
cannot drive, so it was not done. The same holds for the control mutant on
``product_valid`` that an earlier draw held.

The catches of the lane gate bench count for the mutant check, but not at a
release, where the design's own bench alone binds (all: 86.7%, which still
meets 85%).

Each check failed on a wrong design. ``make check-gating-cases`` applies each
patch in ``tests/cases`` to a copy of the RTL and runs the back-pressure run
in the simulator with the lane gate checker:

::

    check-gating-cases: gating_lane_gate_open at 02:51:58
    check lane_gate passed 296226 failed 91473
    check-gating-cases: gating_turn_bank3_read at 02:52:00
    check turn_port1 passed 55496 failed 73728
    check-gating-cases: gating_coef_read_always at 02:52:02
    check coef_port1 passed 157 failed 129067
    check-gating-cases: the unchanged RTL passed and every wrong design failed its check

.. list-table:: Results
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - ``signoff run --only lock,design,bench,coverage,mutants``
     - SIGNOFF PARTIAL, all five groups PASS
   * - bench, ten runs
     - PASS, 14 of 14 items, the runs take 18.0 s together (15.0 s before)
   * - coverage
     - PASS, lines 99.6% and branches 99.5%
   * - mutants
     - PASS, all 28 of 30 (93.3%), control 20 of 20 (100%)
   * - ``make check-gating-cases``
     - PASS, the unchanged RTL passes and the three wrong designs fail
   * - gate-level runs (``--only gatesim``) on copies of the synthesized and
       final netlists of rev A
     - PASS, 20 of 20 items, ten runs on each from three random starts and
       from all ones
   * - four-state simulator, reset and back-pressure runs
     - PASS

The configurations of the flag stage, rev A1 and rev B were not run. They
need the same extra bench, with the testbench files of their own sources.
