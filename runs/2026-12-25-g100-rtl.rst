Loksa-BF-100: the grade's RTL and placement
============================================

After the first placement (record ``2026-12-25-g100-first-placement.rst``)
every path class of the grade held at 10 ns with rev A's RTL, once synthesis
kept 0.4 ns for the tree. The RTL was still changed in the order of the plan,
so that the logic-bound paths hold their margin by structure and not by the
synthesizer's sizing alone, and so that the control port's bank read and the
east handshake meet the review's rules.

Lane arithmetic
---------------

Each unit was synthesized alone with registers at its inputs, 5% derate and
0.35 ns uncertainty, and the clock was stepped down by 0.25 ns until the
synthesizer's estimate missed it (four seeds each).

.. list-table:: Shortest clock of each unit
   :header-rows: 1
   :widths: 22 18 18 42

   * - Unit
     - Rev A
     - Grade
     - Change
   * - ``phase_unit``
     - 6.00 ns
     - 4.75 ns
     - invR recoded into radix-4 digits a cycle early, curvature x invR
       reduced to three rows, the delay added and the sum completed in the
       tau stage, the bin multiple reduced to two rows in the freed stage
   * - ``complex_mac``
     - 6.50 ns
     - 5.00 ns
     - samples recoded at the lane input register, ic - qs and is + qc
       reduced to four rows each in the product stage, added in the sum stage
   * - ``phasor_table``
     - 4.00 ns
     - unchanged
     - rev A's file
   * - Accumulator
     - 4.25 ns
     - unchanged
     - a carry-save accumulator with the final add in the dump met only
       5.00 ns, so rev A's one-cycle form stays

The coefficient lead stays 5 and the latency 11: the phase path keeps its
stages from the coefficient capture (edge -4) to the phasor, and the multiply
keeps two stages. Against rev A's modules the two changed units were compared
cycle by cycle over 300,000 random cycles, values and the lane gate's
``active`` term included, and exhaustively over their multiplier operands,
with no mismatch; both comparisons failed on deliberately broken copies. Each
unit's netlist was proved equal to its own RTL. The one operand pair where the
two differ (a phasor of -4096 with a sample of -2048, where rev A's 24-bit
product wraps) never occurs, because the table stops at 4095.

Control port and east handshake
-------------------------------

A register read now takes the word from ``port0_data``, a register beside
each bank's ``dout0`` pins on the macro's own clock, and answers one core cycle
later (four cycles from the request). A copy that still captured the word at
``control_regs`` one cycle later read ``xxxxxxxx`` in all 156 bank reads of
the ahb run. ``east_tready`` now reaches each register that it steers through
one gate (it was up to four levels to the queue pop), and the grade's
``east_tx`` is proved equal to rev A's (``make g100-equivalence-units``).

At the first placement with these units the port 0 capture registers were
pulled toward the read mux (+1.62 ns, 2,000 um of wire on the half-cycle
path). Regions in the channel beside each bank's ``dout0`` pins, held during
global placement only, brought that to +2.67 ns and 150 um.

Placement
---------

.. list-table:: Setup slack at ss after detailed placement (ns), ideal clocks
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Rev A's RTL, with margin
     - Grade's RTL
     - With port 0 regions
   * - Phase path (worst lane)
     - 1.062
     - 1.427
     - 1.985
   * - Complex multiply
     - 0.622
     - 1.367
     - 1.796
   * - Accumulator loop (worst lane)
     - 1.120
     - 1.538
     - 2.028
   * - Port 0 capture (half cycle)
     - 1.19 after the tree, at the response register
     - 1.621
     - 2.673
   * - Register read
     - none
     - 2.021
     - 1.712
   * - East port register
     - 1.727
     - 2.249
     - 2.483
   * - Broadcast
     - 7.438
     - 6.322
     - 6.563

The detailed placement stage now fails unless setup slack at ss is positive
and the phase path, complex multiply and accumulator classes keep 0.3 ns for
the tree (``detail_place: check placed_slack``); the last build passed with
1.796 ns. Its flow closed with +1.68 ns of setup at ss and +0.067 ns of hold
at ff in the finish stage's own timing. The broadcast path lost 1.2 ns to the
recoding ahead of the lane input register and keeps over 6 ns.

The placed slack check was seen to fail once on a bad setting: with the
reserve raised to 3.0 ns on the same placement it reported ``detail_place:
check placed_slack FAIL worst setup slack 6.125 ns, at least 0; logic-bound
worst 1.796 ns (complex multiply), at least 3.00 ns`` and stopped the flow.
