========================================
2026-12-23: testbench, coverage, mutants
========================================

The self-checking testbench ran on the RTL through sign-off in Verilator and
in the four-state simulator, then the mutant check drew 30 mutants over all
modules and 20 in control logic. The first draw left six survivors, 24 of 30
against a bar of 26. Three of them showed gaps in the bench, and the bench
got a test for each.

.. list-table:: Mutant survivors of the first draw
   :header-rows: 1
   :widths: 40 30 30

   * - Mutant
     - Cause
     - Answer
   * - ``turn_writer`` zone store, odd window bit 3 stuck at 1
     - Zones in the bench never set that bit apart
     - Every ZONE entry gets its own invR, and windows of both parities cover
       every zone bit. The mutant as drawn still survives, see below
   * - ``reset_sync`` raw reset stuck at 1 in the test-mode bypass
     - No run raised ``test_mode``
     - The resets run pulses ``rst_n`` with ``test_mode`` high and checks that
       the reset acts at once and clears the registers
   * - ``beam_sequencer`` next-bin check, bit 0 inverted
     - The sequencer never waited for the writer inside the last row
     - The dr1 run holds channel 31 after odd and even bins of the last row
   * - ``phase_unit`` valid bits stuck (two), ``beam_lane`` enable term
       inverted
     - Clock-gate enables only
     - None possible, see below
   * - ``turn_buffer`` bank 3 read select stuck at 1 (control draw)
     - Adds an idle read of bank 3
     - None possible, see below

After the new tests the draw catches 26 of 30 over all modules and 19 of 20 in
control logic, and the check passes. The survivors that remain cannot change
an output, which was worked out from the RTL:

* The phase pipeline's valid bits and the lane's enable term feed only the
  lane clock gate. A beam step is always 32 consecutive issues, so the valid
  bits of neighbouring channels keep the gate open wherever one bit is lost,
  and an extra open cycle loads only data registers that are reloaded before
  use.
* The bank 3 read select adds reads whose data no output selects.
* The drawn zone mutant sits on the hold path of the odd entry while an even
  window opens. The free check lets that write happen only after the odd
  window's first issue has latched its invR, and the next odd window writes
  the entry again first, so the wrong bit is never read.

.. list-table:: Results
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - bench, nine runs
     - PASS, 13 of 13 items, ``bench_window_cycles`` = 32768, runs take
       about 20 s together
   * - coverage
     - PASS, lines and branches at 90% or more
   * - mutants
     - PASS, 26 of 30 and 19 of 20
   * - four-state simulator, every test
     - PASS, nine runs, one from a random start state
   * - check-x
     - PASS, no control output unknown after both resets at minimum length
   * - check-latency
     - PASS, 3,072 steps, every one at 11 cycles

The gate-level runs of the bench have not been run yet. They need the final
netlist.
