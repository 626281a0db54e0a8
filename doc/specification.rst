======================
Loksa-BF specification
======================

Loksa-BF is the frequency-domain beamformer of the sonar SoC. It takes one
window of FFT bins at a time from the 32 hydrophone channels of an 8 x 4
planar array, stores it in a corner-turn buffer, and forms 48 steered and
focused beams for each of the 64 bins. The steering phase of each channel is
computed per bin from a far-field delay and a curvature term scaled by the
inverse range of the window's zone, so the focus follows the range window by
window.

The block is one flat level in sky130hd (``sky130_fd_sc_hd``) with seven
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros and about 15,800 cells, and it
targets 85 MHz at the slow corner. The cell count was measured at the first
synthesis and replaced the plan's estimate of about 36,000. A second grade,
Loksa-BF-100, runs the same design at 100 MHz in the same footprint (section
Loksa-BF-100, the 100 MHz grade). The top module is
``loksa_bf`` with the parameter ``LANES`` = 3. Ports, protocols and registers
are specified bit by bit in *Loksa-BF interface*, which you should read
together with this document.


Function and data flow
======================

The FFT block sends each window on the west stream as 2,048 samples
(32 channels by 64 bins) in channel order. The writer places each sample by
the channel and bin in its tuser and stores it in the corner-turn buffer,
four banks of 512 words. The sequencer reads the buffer back in bin order.
For each bin it runs 16 beam steps, and in each step it reads the 32 channels
of the bin on 32 consecutive cycles. Each read is broadcast to all lanes.
Lane L forms beam 16L + m at beam step m, so three lanes form the 48 beams.
A lane computes the steering phasor of each channel from its own coefficient
bank and the window's inverse range, multiplies the sample by it and
accumulates over the 32 channels. The east transmitter sends the three results
of a step one after another on the east stream. The control port on the AHB
clock holds the mode, the status, the range-zone table and access to all
banks.

The macros have a read-only port 1 beside the read-write port 0. The sequencer
reads on port 1 while the writer fills the next window on port 0, and the next
window overwrites each location in place once its last read is done.

.. list-table:: Units of the design
   :header-rows: 1
   :widths: 18 30 52

   * - Unit
     - Module
     - Contents
   * - West receiver
     - ``west_rx``
     - Two-entry skid register, ``west_tready`` flop
   * - Corner-turn writer
     - ``turn_writer``
     - Sample placement by tuser, write position and window count, address
       rotation, free check, sequence errors, zone store
   * - Corner-turn buffer
     - ``turn_buffer``
     - Four banks, a capture register per bank, bank select and broadcast
       register
   * - Sequencer
     - ``beam_sequencer``
     - Bin, beam step and channel loops, coefficient issue and delayed
       corner-turn read, window handover, freed-bin count, output credits
   * - Beam lane (``LANES`` copies)
     - ``beam_lane``
     - ``coef_bank``, ``phase_unit``, ``phasor_table``, ``complex_mac`` and
       the lane's clock gate
   * - East transmitter
     - ``east_tx``
     - Two-slot queue of raw results, lane select, scaling and truncation
       into the east port register
   * - Control
     - ``ahb_port`` (hclk), ``cdc_bridge`` and ``control_regs`` (clk)
     - AHB-Lite protocol, request and acknowledge handshake between the
       clocks, registers, range-zone table, bank access
   * - Wrappers
     - ``sram_512x32``, ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - The only modules that name kit cells or macros


Pipeline and latency
====================

Edges are numbered from the rising edge of ``clk`` at which a corner-turn read
address enters its macro (edge 0). The sequencer issues the coefficient reads
of all lanes five cycles earlier (edge -5). The corner-turn read is the same
issue stream delayed by a five-stage shift register with a valid bit, so a
pause leaves one aligned bubble in both paths. The phase path, the
multiply-accumulate and each lane's clock gate follow these valid bits.

.. list-table:: Pipeline
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Register loaded at the edge
   * - -5
     - Coefficient address enters each coefficient macro (port 1)
   * - -4
     - Coefficient capture register at the macro pins
   * - -3 to 2
     - Phase pipeline, in order: focus multiply (two halves), focus add, tau
       add, bin multiply, quadrant and index, table
   * - 0
     - Corner-turn address enters the macro (port 1, only the addressed bank
       enabled)
   * - 1
     - Bank capture register at each bank (24 bits)
   * - 2
     - Bank select and broadcast register (sample, valid, first, last)
   * - 3
     - Lane input register and phasor register (sign)
   * - 4
     - Partial products xI C, xQ S, xI S and xQ C
   * - 5
     - Sums yI and yQ
   * - 6
     - Accumulator (the first channel loads y, later channels add y, and it
       holds when not valid)
   * - 7
     - Raw 30-bit I and Q of each lane into an east queue slot
   * - 8
     - Lane select, scaling and truncation into the east port register
       (lane 0)
   * - 9, 10, 11
     - Transfer of lanes 0, 1 and 2 with ``east_tready`` high

The macros drive read data after the falling edge of their clock, so each
read is captured at the next rising edge by a register placed at the macro
pins. A bank read for the control port is captured in the same way by the
response register in ``control_regs``. The kit models the macro at the typical
corner only, so the half-cycle margins of these captures at ss are estimates.
At the first placement, with ideal clocks, they were 3.475 ns for the
corner-turn captures, 4.181 ns for the coefficient captures and 1.242 ns for
the control port's bank reads.

The requirement allows 11 cycles from the corner-turn read of a beam bin's last
channel to its transfer at the east port, without output contention. The count
starts at the edge at which the read of channel 31 enters the macro and ends at
the edge at which the beam bin is transferred (``east_tvalid`` and
``east_tready`` both high). It includes the serialization of the lanes through
the one east port. The last of three lanes is transferred at edge 11, so the
bound is met with no cycle to spare. No stage may be added to this path, while
merging bank select and broadcast into one cycle is welcome where timing
allows. The coefficient lead costs no latency because it runs ahead of edge 0.
An assertion in ``loksa_bf`` checks the bound in each simulation. With
``east_tready`` high and no result waiting in the queue, the last lane's beam
bin must be transferred at edge 11 after the read of channel 31 entered the
macro.


Window handling and corner-turn addressing
==========================================

Address rotation
----------------

In this section rotl11(v, s) rotates the 11-bit value v left by s bits.
Window k is written with rotation rw(k) = 6k mod 11 and read with rotation
rr(k) = 6(k+1) mod 11. The writer stores position j = {channel[4:0], bin[5:0]}
(j = 64 channel + bin) at address rotl11(j, rw(k)). The sequencer reads index
r = {bin[5:0], channel[4:0]} at address rotl11(r, rr(k)). Address bits [10:9]
select the bank and bits [8:0] the word. The writer and the sequencer each
keep a rotation counter modulo 11. After reset rw = 0 and rr = 6, and each
counter advances by 6 modulo 11 at the end of its window.

Index r is j rotated left by 5, and 5 + 6 = 11, so each read finds the
location that its sample was written to. The write of position j of window
k+1 lands on the location of read index j of window k. A location is
therefore rewritten in place once its last read of window k is done. The
pattern repeats every 11 windows.

Freed bins and the free check
-----------------------------

Each location is read 16 times in a window, once per beam step. The freed-bin
counter FB (8 bits, modulo 256, reset to 0) counts bins whose last read is
done. It advances by one, in a register, when the corner-turn read of beam
step 15, channel 31 of a bin enters the macro. It follows the delayed read
stream and not the coefficient issue, which runs five cycles ahead. Because FB
is registered, a write never enters a macro at the same edge as the last read
of its location.

Position p of writer window kw reuses the location of read index p of the
previous window, which belongs to bin p[10:5]. The writer forms
need = {kw[1:0], p[10:5]} (8 bits), and position p is free when
(need - FB) mod 256 < 64. After reset kw = 0 and FB = 0, so the whole buffer
counts as free.

Writer rules
------------

The writer keeps its window count kw (2 bits), the expected position j
(11 bits, 0 to 2047), a flag ``open`` for a window that has received its first
sample, a sync state, and the tuser of the last sample written (the
last-accepted record). It applies the rules below to the sample at the head of
the west skid register, whose position is p = {channel, bin}. The first rule
that matches decides. A sample that waits stays at the head, and
``west_tready`` falls once the two-entry skid is full.

.. list-table:: Writer rules, in order of priority
   :header-rows: 1
   :widths: 6 34 48 12

   * - Rule
     - Sample at the head
     - Action
     - SEQ_ERR
   * - 1
     - RUN = 0 and no window open
     - Waits
     - no
   * - 2
     - A last-accepted record exists and this tuser equals it in all
       15 bits
     - Dropped
     - yes
   * - 3
     - Sync state and p > 0
     - Dropped
     - yes
   * - 4
     - p = 0 and a window is open (j > 0)
     - Window kw is closed: positions j to 2047 count as written, j = 0,
       kw advances, open = 0. The sample is then handled again from rule 1
       as the first sample of the next window.
     - yes
   * - 5
     - p = 0 and no window open
     - Leaves sync state. Written when free as the first sample of window
       kw, j = 1.
     - no
   * - 6
     - p > 0 and p = j
     - Written when free, j advances by one.
     - no
   * - 7
     - p > j
     - Positions j to p - 1 count as written, p is written when free,
       j = p + 1.
     - yes
   * - 8
     - p < j
     - Dropped
     - yes

The following also apply.

* ``west_tlast`` must be 1 exactly when p = 2047. A mismatch sets SEQ_ERR and
  changes nothing else. It is checked for each sample that leaves the skid.
* When position 2047 has been written or counted as written, the window is
  complete: j = 0, kw advances and open = 0.
* The first sample written into a window opens it (open = 1) and gives the
  window its zone (the tuser zone field). The zone goes into a two-entry zone
  store indexed by the window's parity, so the next window's zone cannot
  replace the one that the sequencer is still using. When channel 0, bin 0 of
  a window is lost, the first sample written after it gives the zone. Rev A
  does not compare the zone fields of later samples with it, and rev A1 does
  (section Rev A1 changes).
* Positions that count as written keep stale data and need no free check.
  Writer and sequencer therefore always share one window count and one
  rotation.
* The last-accepted record is cleared by reset and by FLUSH and kept across
  windows. A dropped sample does not change it.
* The writer can take one sample per cycle while its locations are free.

FLUSH
-----

Writing 1 to CTRL.FLUSH closes the open window at once, if there is one. Its
missing positions count as written, j = 0, kw advances and open = 0. FLUSH also
clears the last-accepted record and puts the writer in sync state. Samples
already in the skid then follow the sync rule. FLUSH sets no SEQ_ERR itself,
while the samples that the sync state drops afterwards do. The closed window is
read and sent like any other, with stale data in its missing positions.

RUN
---

With RUN = 1 the writer takes samples. Clearing RUN takes effect at the next
window boundary. A window that is open when RUN clears is completed by further
samples or closed by FLUSH, and samples then wait by rule 1. The sequencer does
not look at RUN. It reads all windows that have been written, so clearing RUN
does not cut a window's output short. Setting RUN takes effect at once.

Sequencer
---------

The sequencer keeps its window count kr (2 bits), bin b, beam step m and
channel c. Bin b of window kr is written when (kw - kr) mod 4 >= 1, or when
kw = kr and j >= 1985 + b (position 1984 + b, channel 31 of bin b, has been
written or counted as written). Before channel 0 of each step it checks that
the bin is written and that it holds at least ``LANES`` output credits. When
both hold, it issues the 32 channels of the step on 32 consecutive cycles.
Otherwise it waits. How soon it issues a bin once the bin is written is free,
within the throughput limit. At the first issue of a window (bin 0, step 0,
channel 0) it latches invR = ZONE[zone] for the zone in store entry kr[0] and
keeps it for the whole window. A ZONE write performed before that cycle is
used.

Output credits start at 2 x ``LANES``, drop by ``LANES`` at each step start and
return one at a time as ``east_tx`` moves a result from its queue into the east
port register. A step starts only when the queue has room for it and for the
step still in the pipeline. The multiply-accumulate pipeline therefore does not
stall, full rate is kept with ``east_tready`` high, and back-pressure pauses
the sequencer only at a step boundary.

Each issue sends the coefficient address {m, c} to port 1 of each lane's bank
together with the bin, invR and a valid bit. The corner-turn read address is
rotated at issue time and carried along the five-stage delay.

Port 1 reads
------------

Only the issue stream reads port 1 of the banks, so you can check every port 1
enable and address at the macro pins, cycle by cycle. Issues and reads are
counted from 0 after each core reset, because the reset restarts the sequencer
at window 0, bin 0, step 0, channel 0 and clears the issue valid bit and the
read delay.

* Issue q enables port 1 of every lane's coefficient bank at the same edge
  (edge -5 of its channel) with the word address q mod 512, which equals
  {m, c}. A coefficient bank's port 1 is enabled at no other edge.
* Exactly five edges after issue q, read q enters the corner-turn macros
  (edge 0). Read n belongs to window n / 32,768 (integer division), bin
  (n / 512) mod 64 and channel n mod 32, so its address is
  rotl11({bin, channel}, 6(n / 32,768 + 1) mod 11). Port 1 is enabled on the
  bank that address bits [10:9] select, with bits [8:0] on its address pins,
  and on none of the other three banks.
* At an edge that is not five edges after an issue, no corner-turn bank has
  port 1 enabled. At most one corner-turn bank is therefore read in any cycle.
* While the core reset is asserted, no port 1 is enabled.

Port 0 serves the writer and the control port and is outside these rules. The
testbench checks them in every run, on the RTL and on the netlists, from the
enable and address that each macro's simulation model samples at its rising
edge.

BUSY
----

BUSY = RUN or open or (FB != {kw, 6'b0}). It is 0 when the writer has stopped
at a window boundary and all bins of the written windows have had their last
corner-turn read. BUSY falls only after that final read has entered the macro.
Corner-turn bank accesses and coefficient bank writes are refused
while BUSY is 1, so port 0 never meets a port 1 read of the same word. Results
still in the lanes or the east queue when BUSY falls are sent normally.


Number formats
==============

The formats below are bit exact, and the reference model and the RTL must
agree on each one. Phase is counted in units of 2^-16 turn. The delay, the
focus term and tau are phase steps per bin in that unit.

.. list-table:: Formats and arithmetic
   :header-rows: 1
   :widths: 22 78

   * - Quantity
     - Definition
   * - Sample x
     - xI = ``west_tdata[11:0]``, xQ = ``west_tdata[27:16]``, two's
       complement 12-bit
   * - Corner-turn word
     - The writer stores {4'b0, Q[11:0], 4'b0, I[11:0]}. AHB writes store all
       32 bits. The datapath reads I = word[11:0] and Q = word[27:16].
   * - Coefficient word
     - Bank of lane L, word {m[3:0], c[4:0]} for beam step m and channel c.
       curv = word[31:16], signed 16-bit. delay = word[15:0], unsigned modulo
       2^16.
   * - invR
     - ZONE[zone][15:0], unsigned Q0.16
   * - Focus term
     - prod = signed(curv) x unsigned(invR), exact, 33-bit signed.
       focus = prod[31:16], the bits 31 to 16 of the two's-complement product.
       Because the product is smaller than 2^31 in magnitude, focus equals
       floor(prod / 2^16) as a signed 16-bit value.
   * - tau
     - (delay + focus) mod 2^16
   * - phase
     - (bin x tau) mod 2^16, bin 0 to 63 unsigned
   * - Table index
     - Quadrant q = phase[15:14], index i = phase[13:6]. phase[5:0] is not
       used.
   * - Quarter-wave table
     - T[n] = round(4095 sin((n + 0.5) pi / 512)) for n = 0 to 255, unsigned
       12-bit (T[0] = 13, T[255] = 4095). No entry lies near a rounding tie.
   * - Phasor
     - C and S, signed 13-bit, from T by the quadrant table below. C + jS is
       4095 exp(j 2 pi phase / 2^16) to within the table's resolution.
   * - Product
     - y = x (C + jS): yI = xI C - xQ S, yQ = xI S + xQ C, exact, fits 26 bits
       signed.
   * - Accumulator
     - 30-bit signed for each of I and Q. acc is the exact sum of y over
       channels 0 to 31. It cannot overflow because
       32 x 2048 sqrt(2) x 4095 (about 3.8 x 10^8) is below 2^29.
   * - Output (rev A)
     - out = (acc >>> SCALE)[15:0], an arithmetic shift right by CTRL.SCALE
       (0 to 15) keeping the low 16 bits, which wraps.
       ``east_tdata`` = {outQ, outI}.
   * - Output (rev B)
     - out = acc / 2^SCALE rounded to the nearest integer, ties to even, then
       saturated to -32,768 to 32,767 (section Output rounding)

.. list-table:: Phasor by quadrant
   :header-rows: 1
   :widths: 20 40 40

   * - q
     - C
     - S
   * - 0
     - T[255 - i]
     - T[i]
   * - 1
     - -T[i]
     - T[255 - i]
   * - 2
     - -T[255 - i]
     - -T[i]
   * - 3
     - T[i]
     - -T[255 - i]

The beam of lane L at step m is 16L + m, and ``east_tuser`` = {beam[5:0],
bin[5:0]}. Within a window the results leave in bin order 0 to 63, within a
bin in step order 0 to 15, and within a step in lane order 0 to
``LANES`` - 1. ``east_tlast`` is 1 on beam 47 of bin 63.


Throughput
==========

One window needs 64 bins x 16 steps x 32 channels = 32,768 issue cycles, with
no bubble inside a step. The requirement allows 34,816 core cycles per window,
the length of a 128-sample window at 312.5 kS/s per channel with the core
clock at 272 times the ADC rate. The sequencer may therefore lose at most
2,048 cycles per window to window handover and output credits, and it loses
none to credits while the east stream keeps up. At the FFT's own rate of one
sample every 17 cycles a window arrives in 34,816 cycles, and the sequencer
waits at each window boundary until position 1984 of the next window has been
written. The sustained-workload run measures the core cycles per window
(figure ``bench_window_cycles``). The specification's limit is 34,816.

``LANES`` = 3 is the only lane count that the targets allow. Two lanes need
48 x 64 x 32 / 2 = 49,152 cycles per window. Four lanes need an eighth macro,
and the fourth lane's beam bin would leave the east port at edge 12.


Registers
=========

The control port is an AHB-Lite slave with word accesses only. Field layouts,
access types, reset values and responses are given in *Loksa-BF interface*,
sections Register map and Bank windows.

.. list-table:: Register summary
   :header-rows: 1
   :widths: 26 22 52

   * - Offset
     - Register
     - Contents
   * - 0x0000
     - ID
     - Identification, revision, ``LANES``
   * - 0x0004
     - CTRL
     - RUN, FLUSH, SCALE
   * - 0x0008
     - STATUS
     - BUSY, SEQ_ERR, OVERFLOW (reserved in rev A), WINDOWS
   * - 0x0040 to 0x007C
     - ZONE[0] to ZONE[15]
     - invR of each range zone
   * - 0x4000 to 0x5FFC
     - Corner-turn banks 0 to 3
     - Read and write while BUSY is 0
   * - 0x8000 to 0x97FC
     - Coefficient banks 0 to 2
     - Read at any time, write while BUSY is 0


Clocking
========

Clocks and modes
----------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 24 20 20 20

   * - Clock
     - Use
     - Period in func
     - Period in shift
     - Uncertainty, setup and hold
   * - ``clk``
     - Core, both ports of each macro
     - 11.764 ns (85.003 MHz)
     - 40.0 ns
     - 0.35 ns and 0.05 ns
   * - ``hclk``
     - AHB fabric
     - 20.0 ns
     - 40.0 ns
     - 0.6 ns and 0.05 ns

The constraint clock names equal the port names. ``clk`` and ``hclk`` are
asynchronous in both modes. The block has two modes, set by case analysis:

* ``func``, with ``scan_en`` = 0 and ``test_mode`` = 0.
* ``shift``, with ``scan_en`` = 1 and ``test_mode`` = 1, every flop shifting
  at 25 MHz on both clocks.

Scan capture uses ``scan_en`` = 0 with ``test_mode`` = 1, so that the tester
still drives the resets directly. It is not a timing mode of its own, because
its paths are those of ``func`` at the tester's slower clock.

Setup is checked at ss, 1.60 V and 100 C with OCV, and hold at ss and ff, in
both modes.

Port budgets
------------

Budgets count from the mean clock arrival at the port registers. Every output
comes straight from a flop, and each data input goes straight into one. The
handshake inputs pass only their enable logic. ``east_tready`` drives the load
enable of the east port register and the queue pop directly, which leaves
11.764 - 4.7 - 0.35 = 6.7 ns before derates. ``hsel``, ``htrans[1]`` and
``hready`` pass one level of decode into the ``hreadyout`` flop.

.. list-table:: Port budgets (the specification's limits)
   :header-rows: 1
   :widths: 36 10 14 14 26

   * - Ports
     - Mode
     - Input delay
     - Output delay
     - Driver and load
   * - ``west_*``
     - func
     - 4.1 ns
     - 4.1 ns
     - ``buf_4``, 10 fF
   * - ``east_*``
     - func
     - 4.7 ns
     - 4.7 ns
     - ``buf_4``, 10 fF
   * - AHB ports and ``hresetn``
     - func
     - 10 ns
     - 9 ns
     - ``buf_4``, 20 fF
   * - ``rst_n`` and the test ports
     - func
     - 40% of the period
     - 40% of the period
     - ``buf_4``, 10 fF
   * - Every port
     - shift
     - 16 ns
     - 16 ns
     - ``buf_4``, 10 fF
   * - ``clk``, ``hclk``
     - both
     - clock roots
     -
     - ``clkbuf_8``

Clock trees and gating
----------------------

There is one tree per clock, and the core tree also clocks both ports of
each macro. In rev C each macro port has a clock gate of its own (section Rev
C, gated macro ports). A macro's port 1 clock must arrive no later than the capture
registers at its pins, because the read data already uses half of the cycle.
You should measure that skew on each routed layout.

``clock_gate`` wraps ``sky130_fd_sc_hd__sdlclkp_4`` with its test enable on
``scan_en``. Gated clocks serve each lane's pipeline (enabled by the issue
valid bit or any valid bit inside the lane, so a lane keeps its clock until
its last product has left), each ZONE entry, the CTRL register and each east
queue slot.

Lane clock gates
----------------

Each lane's pipeline, from the coefficient capture at edge -4 to the
accumulator at edge 6, runs on the lane's gated clock. The gate's enable is
the issue valid bit or any of the twelve valid bits that carry an issued
channel through the lane, one for each edge of the pipeline table from -5 to
6. The phasor's sign register at edge 3 has no valid bit of its own. The
latch of ``clock_gate`` passes the enable while ``clk`` is low, so the lane
clock rises at an edge exactly when the enable was high in the cycle that ends
at that edge. In this section the gate is open at an edge when the lane clock
rises there.

Counted in the edges of the pipeline table from a channel's own edge 0, a
channel opens the gate at edges -5 to 6, the edges that carry it from the
lane's copy of the coefficient address to the accumulator. Channel 31 also
opens it at edge 7, which clears the accumulator's valid bit after the result
has been taken. A beam step issues its 32 channels on consecutive cycles, so
with the edges counted from its channel 0 the gate is open at exactly the 44
edges from -5 to 38. Channel 31 is accumulated at edge 37, and edge 38 clears
the accumulator's valid bit. The gate is closed at every other edge. Between
two steps with g idle issue cycles between them the gate stays open when g is
12 or less, and is closed for g - 12 edges otherwise. It closes, for example,
at a window boundary where the sequencer waits for the writer at the FFT's own
rate.

A core reset clears the issue valid bit and every valid bit of the lanes at
once. The gate is therefore closed from the first edge after the reset is
asserted until the first issue after it, whatever step the reset cut short.
These rules hold with ``scan_en`` at 0. With ``scan_en`` at 1 the test enable
holds every gate open.

Sign-off runs the testbench a second time, on the RTL only, with a checker
bound to the clock gate cells, in the back-pressure run and a reset run. At
every edge after the first core reset the checker compares each lane's clock
with these rules. It takes the issue cycles from port 1 of the lane's
coefficient bank (section Port 1 reads).

Clock crossing
--------------

Only the control bridge crosses between ``clk`` and ``hclk``. The AHB side
loads the held request bus (address and write flag at the address phase,
write data at the end of the first data-phase cycle) and flips the request
toggle at the last of these edges. The toggle reaches the core half through
three stages. The core half loads its held response (error bit and read data)
and flips the acknowledge toggle at the same edge, and that toggle reaches the
AHB side through two stages. Each held bus stays stable until the other side has
used it.

These paths, and ``hresetn`` into the first stage of the bridge's reset
synchronizer, are the only timing exceptions between the clocks. Each has a
maximum delay of one core period (11.764 ns in func) with clock latency ignored
(``set_max_delay -ignore_clock_latency``) and no hold check
(``set_false_path -hold``). The bound is one core period because a held bus is
used no earlier than two core periods (core side) or one hclk period of 20 ns
(AHB side) after the first synchronizer stage can have captured its toggle.
Each bus therefore settles at its receiving flops before it is used, with at
least one core period to spare on the core side and 8.2 ns on the AHB side,
even when the toggle is captured at the first edge after it flips.


Resets
======

Each clock domain has its own active-low reset, and both may be asserted
together. ``reset_sync`` is two plain flops without a reset pin, clocked by
``clk``, that sample the raw reset. Its output is the second flop, or the raw
reset when ``test_mode`` is 1 so that the tester drives the reset directly.
With ``test_mode`` at 0, both assertion and release of a reset from
``reset_sync`` are therefore synchronous to ``clk``. With ``test_mode`` at 1
both edges of the raw reset act at once, without the synchronizer. The flops that it resets use their asynchronous clear,
timed by recovery and removal, and ``clk`` must run during reset.

Core reset
----------

``rst_n`` drives ``core_reset_n`` through a ``reset_sync``. It resets
``west_rx``, ``turn_writer``, ``beam_sequencer``, the lanes, ``east_tx`` and
``control_regs`` (CTRL, STATUS and the ZONE table). ``rst_n`` alone has these
effects:

* ``west_tready`` and ``east_tvalid`` are 0 from the second ``clk`` edge after
  ``rst_n`` falls until after release.
* The macros keep their contents.
* After release RUN is 0, the writer is in sync state, the whole corner-turn
  buffer counts as free and the window counts are 0.
* The bridge's core half is not reset. An AHB request that reaches it while
  ``core_reset_n`` is low is answered with ERROR and does nothing. An access
  in flight inside ``control_regs`` when ``core_reset_n`` falls also gets
  ERROR, and a bank write among these may or may not have reached its macro.
* An access whose address phase is sampled at or after the rising edge of
  ``rst_n`` is served normally, because its request passes three synchronizer
  stages after that edge while ``core_reset_n`` is released at the second.

``rst_n`` must stay low for at least 4 ``clk`` cycles with ``clk`` running.
``core_reset_n`` follows ``rst_n`` two edges later and stays low as long, one
cycle less when ``rst_n`` is asynchronous and its first edge is lost in the
synchronizer. Each core flop with a reset, including the valid bits of the
issue stream, the read delay, the lanes and the east queue and the registered
macro enables, is cleared in the first of these cycles. Pipeline flops without
a reset hold only data behind a cleared valid bit. The bridge's core half
samples ``core_reset_n`` as an ordinary input and needs one edge of it to
answer the access in flight. The clock gates close at the next low phase of
``clk`` after their enables clear. Three cycles of ``core_reset_n`` cover all
of this.

AHB reset
---------

``hresetn`` is the asynchronous clear of the AHB-domain flops. It is used
without a synchronizer because the fabric releases it synchronously to
``hclk``, and a synchronizer would make the slave miss the master's first
transfers. Its release is timed as an AHB input by recovery and removal against
``hclk``. The held request bus (address, write flag and write data) has no
reset, so a reset cannot change it while the core half may be reading it.
The bridge's core half is reset by ``bridge_reset_n``, from a second
``reset_sync`` on ``hresetn``, and not by ``rst_n``.

``hresetn`` alone resets ``ahb_port`` and ``cdc_bridge``. The core registers,
the beamformer and both streams are untouched. An access in progress may or may
not take effect and gets no response, since the master is in reset as well. A
CTRL or ZONE write in flight leaves its register with the old or the new value,
whole. In reset ``hreadyout`` = 1, ``hresp`` = 0 and ``hrdata`` = 0. The first
access after release is served.

When ``hresetn`` clears the AHB-side request toggle, the change passes three
stages into the core half, one more than the two of ``bridge_reset_n``. The
core half is therefore in reset before the change can reach it, and the change
is not taken as a request. The acknowledge toggle into the AHB side passes a
``sync_2ff`` reset by ``hresetn``.

``hresetn`` must stay low for at least 3 ``hclk`` cycles (60 ns) with both
clocks running. The AHB side clears at once. 60 ns spans at least five ``clk``
edges, of which the synchronizer may lose the first, so ``bridge_reset_n``
asserts within three ``clk`` cycles (35.3 ns), while ``hresetn`` is still low,
and stays low for at least four cycles. One cycle clears the core half (toggle
stages, acknowledge toggle and held response). A shorter ``hresetn`` could
release the AHB side before the core half has been reset, and the next access
would then see a stale acknowledge. After release a request toggle that flips
while ``bridge_reset_n`` is still low is a level, so it is taken as soon as the
core half leaves reset.


Size
====

The planned size is about 15,800 cells with ``LANES`` = 3, macros included.
It is the count of the first synthesis, which replaced the plan's estimate of
about 36,000 cells (the measured count is 44% of it). The specification's
ceiling of 72,000 cells is unchanged. The design is neither padded nor cut.

RTL freeze
----------

The RTL is frozen at commit 8985b74, after the first whole sign-off of the
routed block. From then on the RTL and the flow scripts of rev A stay as they
are, so that the build rebuilds rev A's database. Each later change is an ECO:
a script on the routed database, with any RTL or test change kept as a patch
that the build applies to a copy. The outline is fixed with the RTL (section
Floorplan).

Measured cell counts
--------------------

The first synthesis counted cells for ``LANES`` = 2, 3 and 4 with registers
kept, at the slow corner and with the functional constraints. Only the 3-lane
design is built further, and 2 and 4 lanes were elaborated for this count
alone. The counts include the macros. The scan swap replaces each flop by one
scan flop, so the counts hold with scan flops.

.. list-table:: Cell counts from the first synthesis
   :header-rows: 1
   :widths: 12 16 12 12 14 34

   * - ``LANES``
     - Cells
     - Macros
     - Flops
     - Clock gates
     - Standard-cell area, before the scan swap
   * - 2
     - 11,564
     - 6
     - 2,307
     - 21
     - 119,805 um2
   * - 3
     - 15,768
     - 7
     - 2,946
     - 22
     - 160,318 um2
   * - 4
     - 20,178
     - 8
     - 3,586
     - 23
     - 200,964 um2

The counts leave ``LANES`` at 3, for the reasons given in section Throughput.


Floorplan
=========

The die is a rectangle of 2:1 with its long side west to east. The floorplan
stage derives the outline below from the netlist of the first synthesis at a
starting utilization of 46%. The RTL is frozen, and the outline with it: the
floorplan stage still prints the derivation, but lays out the frozen rows and
sites, so that no later netlist moves the outline.

Outline
-------

The core is sized to hold the cells after the scan swap, the taps and the
macros at the starting utilization. Taps are counted as a density over the
rows that are left beside the macros, so the core area is solved for together
with them. The die adds its margins outside the core.

.. list-table:: Outline derivation (first synthesis, ``LANES`` = 3)
   :header-rows: 1
   :widths: 20 26 54

   * - Item
     - Value
     - Derivation
   * - Macro
     - 683.10 x 416.54 um
     - Kit abstract, 0.28454 mm2
   * - Seven macros
     - 1,991,769 um2
     - 7 x 683.10 x 416.54 um
   * - Cells
     - 178,753 um2
     - The 15,761 standard cells of the netlist, with each of the 2,946 flops
       replaced by its scan flop (160,318 um2 before the swap)
   * - Tap density
     - 0.01643
     - One 1.2512 um2 tap every 28 um of each 2.72 um row, twice the tap
       distance of 14 um
   * - Rows lost
     - 2,048,625 um2
     - 7 x (683.10 + 2 x 3.00) x (416.54 + 2 x 2.72 + 2.72) um, the macros
       with their halos and one row of rounding
   * - Core area
     - 4,817,411 um2
     - (cells + macros - density x rows lost) / (0.46 - density)
   * - Taps
     - 45,487 um2
     - density x (core area - rows lost), about 36,355 taps
   * - Die margin
     - 10.12 um (x), 10.88 um (y)
     - 10 um rounded up to 22 sites of 0.46 um and to 4 rows of 2.72 um.
       Pins and their access to the outer rows need it. No core ring is
       needed, because the supply comes from met5 onto the met4 straps.
   * - Core height
     - 1,544.96 um
     - The height at which the core of a 2:1 die with these margins has the
       core area (1,546.19 um), rounded to 568 rows of 2.72 um
   * - Core width
     - 3,113.28 um
     - Twice the die height less both x margins, rounded to 6,768 sites of
       0.46 um
   * - Core
     - 3,113.28 x 1,544.96 um
     - 4,809,893 um2, from (10.12, 10.88) to (3,123.40, 1,555.84) um
   * - Die
     - 3,133.52 x 1,566.72 um
     - Core plus margins, 2.000:1
   * - Utilization
     - 46.07%
     - (178,753 + 45,487 + 1,991,769) / 4,809,893 um2

Regions
-------

The core is a vertical stack of five regions. Each read port faces the band
where its data is used, and each write port faces the outer channel that its
writes come from. The corner-turn broadcast runs along the band and does not
cross a macro row.

.. list-table:: Vertical stack (die coordinates)
   :header-rows: 1
   :widths: 22 14 14 12 38

   * - Region
     - From y (um)
     - To y (um)
     - Height (um)
     - Contents
   * - South channel
     - 10.88
     - 74.16
     - 63.28
     - Corner-turn write bus from the writer, port 0 pins of the corner-turn
       banks, ``clk`` and test pins
   * - Corner-turn row, R0
     - 74.16
     - 490.70
     - 416.54
     - Corner-turn banks 0 to 3, read ports facing north
   * - Middle band
     - 490.70
     - 1,074.66
     - 583.96
     - Bank capture registers along the south row; the broadcast, the lanes,
       ``east_tx``, ``west_rx`` and ``turn_writer`` gathered at its centre
       (see Placement of the logic)
   * - Coefficient row, MX
     - 1,074.66
     - 1,491.20
     - 416.54
     - Coefficient banks 0 to 2, read ports facing south onto their lanes
   * - North channel
     - 1,491.20
     - 1,555.84
     - 64.64
     - AHB port and bridge at the centre, coefficient write bus

Macros sit on the manufacturing grid with their top edges 0.8 um above a
multiple of 6.9 um in die coordinates. The corner-turn row's top edge is
71 x 6.9 + 0.8 = 490.70 um, the lowest such value that leaves the south
channel at least 60 um. The coefficient row's top edge is
216 x 6.9 + 0.8 = 1,491.20 um, the highest that leaves the north channel at
least 60 um. The band gets the remaining 583.96 um.

Each row is centred on the core's centre line (x = 1,566.76 um) with 60 um
gaps, and its west end is rounded to a site. The corner-turn row is
4 x 683.10 + 3 x 60 = 2,912.40 um wide and leaves 100.28 um of core at its
west end and 100.60 um at its east end. The coefficient row is
3 x 683.10 + 2 x 60 = 2,169.30 um wide and leaves 471.96 um and 472.02 um.
Lane 1, the broadcast register and the gap between corner-turn banks 1 and 2
share the centre line.

.. list-table:: Macro placement (lower-left corner, die coordinates)
   :header-rows: 1
   :widths: 34 18 24 24

   * - Macro
     - Orientation
     - x (um)
     - y (um)
   * - Corner-turn bank 0
     - R0
     - 110.40
     - 74.16
   * - Corner-turn bank 1
     - R0
     - 853.50
     - 74.16
   * - Corner-turn bank 2
     - R0
     - 1,596.60
     - 74.16
   * - Corner-turn bank 3
     - R0
     - 2,339.70
     - 74.16
   * - Coefficient bank 0 (lane 0)
     - MX
     - 482.08
     - 1,074.66
   * - Coefficient bank 1 (lane 1)
     - MX
     - 1,225.18
     - 1,074.66
   * - Coefficient bank 2 (lane 2)
     - MX
     - 1,968.28
     - 1,074.66

The channels and gaps are wide enough for rows with taps (14 um or more) and
are kept as soft blockages, so that global placement does not fill them with
logic. A window of 320 um at the centre of the north channel
(x 1,406.76 to 1,726.76 um), above coefficient bank 1, is left open for the
AHB port and the bridge. Each macro blocks met1 to met4 over its whole area,
so no signal crosses a macro.

Placement of the logic
----------------------

The AHB registers (the 91 registers on ``hclk``) and the first stage of the
bridge reset synchronizer are held in a placement region at the top of the AHB
window, 320 x 44 um, from the floorplan on. The ``hresetn`` crossing into that
synchronizer is bounded by one core period counted from the port budget, so
the mean ``hclk`` latency counts into it, and the region keeps the ``hclk``
tree at two levels (0.72 ns at ss). The lower 20 um of the channel is left to
the port and repair buffers, because detailed placement keeps every cell that
is not a member out of a region. A region over the whole channel depth pushed
those buffers west of the window and overflowed global routing at its edge.

The rest of the band logic is not guided, apart from the east transmitter.
Global placement gathers it in the middle third of the core, which holds 88%
of the cell area, rather than under each lane's coefficient bank. You should
keep it so, because no path gains from spreading it.

The 438 registers of ``east_tx`` are held in a region of 300 x 260 um at the
east end of the middle third, centred on the band, during global placement
only. The region is released before detailed placement, which would keep every
other cell, and every cell that a later ECO adds, out of it. Left free, global
placement of the netlist with the revision tie cells pulled the 32 east port
data registers to the east edge, 1.2 mm from the lane select, and rev B's
rounding on that path then needed 231 cells against the ECO limit of 200
(run record 2026-12-25 release 1.2). At global route the densest 100 um bin of the band is at
0.53 and none reaches 0.60. The paths with the least slack (multiply 0.35 ns,
phase path 0.53 ns, accumulator loop 0.50 ns) are bound by logic, and no net
on them is longer than 152 um. The paths that carry long wires have slack to
spare: each lane's half-cycle coefficient capture 4.94 ns or more, with up to
386 um from the pin to its register, the broadcast 9.15 ns over about 600 um,
and the east port register 3.84 ns.

A trial held each lane (about 3,950 cells) in a region under its bank. At
detailed placement the coefficient capture fell from 3.98 to 0.46 ns, the
multiply from 0.71 to 0.42 ns and the east port register from 3.94 to
3.58 ns. After the tree the bank select, the broadcast and the path into the
east port register each ran over 2 to 3 mm of wire, and global routing ended
with 569 congested gcells after timing repair, in the gap between corner-turn
banks 2 and 3.

Macro pins and driver sites
---------------------------

In R0, port 0 sits on the bottom edge (``din0``, ``dout0``, ``wmask0``,
``addr0[1:0]``) and low on the left edge (``csb0``, ``web0``, ``clk0``,
``addr0[8:2]``). Port 1 has ``dout1``, ``addr1[1:0]`` and ``clk1`` on the top
edge, ``addr1[6:2]`` low on the right edge, ``csb1`` high on the right edge and
``addr1[8:7]`` on the bottom edge near the right corner. The read address
therefore reaches each bank from the band, through the gap on its right and
from the outer channel. MX mirrors the coefficient banks top to bottom, so a
pin at height h in R0 sits at 416.54 - h.

The kit's macro view limits the slew at ``addr0``, ``addr1`` and ``wmask0`` to
0.04 ns. The chip selects carry no limit of their own in the view and are held
to the block's ordinary limit. This gives 22 limited pins on each macro and
154 in all. ``wmask0`` is tied high in the wrapper, so its pins are driven by
a tie cell beside them and never switch. The other 126 pins switch.

A buffered route from the sequencer does not meet 0.04 ns at ss. Each
switching pin is therefore driven by a chain of four inverters (``inv_8``,
then three ``clkinv_16``), and the last inverter of the chain is placed within
10 um of the pin. The floorplan reserves driver sites beside each group of
limited pins, which global placement leaves empty and detailed placement fills
with the chains and the tie cells. Slew repair works on a copy of the macro
view without the pin limit, because a limit that it cannot meet stops the
repair at ss. The placement stage checks the 154 pins against 0.04 ns itself.
A pin is listed under the macro-pin exceptions only where a layout shows that
the limit cannot be met, with the figure, and no pin is listed.

At the first placement the last inverter of each chain was at most 7.52 um
from its pin, and each tie cell at most 4.80 um. The worst slew was
0.0377 ns, at ``addr1[8]`` of the coefficient bank of lane 2. The macro view is
typical-only, so these figures are estimates until sign-off after routing.

.. list-table:: Slew-limited pin groups (from the lower-left corner in R0)
   :header-rows: 1
   :widths: 20 30 25 25

   * - Pins
     - Position in R0
     - Drivers, corner-turn row
     - Drivers, coefficient row
   * - ``addr0[1:0]``, ``wmask0[3:0]``
     - Bottom edge, x 80 to 110 um
     - South channel
     - North channel
   * - ``addr0[8:2]``
     - Left edge, y 140 to 185 um (231 to 276 um in MX)
     - Gap to the west, or the side area for bank 0
     - Gap to the west, or the side area for bank 0
   * - ``addr1[1:0]``
     - Top edge, x 592 to 599 um
     - Middle band
     - Middle band
   * - ``addr1[6:2]``
     - Right edge, y 68 to 97 um (319 to 349 um in MX)
     - Gap to the east, or the side area for bank 3
     - Gap to the east, or the side area for bank 2
   * - ``addr1[8:7]``
     - Bottom edge, x 616 to 617 um
     - South channel
     - North channel

Pins
----

Pins on the west and east edges are on met3, and pins on the north and south
edges on met2. Each interface is confined to a range of its edge, and the
pins are placed within it.

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 20 34 10 36

   * - Interface
     - Ports
     - Edge
     - Range (die coordinates)
   * - West stream
     - ``west_*`` (50 pins)
     - West
     - y 500.70 to 1,064.66 um, the middle band less 10 um at each end
   * - East stream
     - ``east_*`` (47 pins)
     - East
     - y 500.70 to 1,064.66 um, as the west stream
   * - AHB-Lite
     - ``hclk``, ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``,
       ``hsize``, ``hwdata``, ``hready``, ``hreadyout``, ``hresp``,
       ``hrdata`` (92 pins)
     - North
     - x 1,416.76 to 1,716.76 um, 300 um centred on the die
   * - Core clock and reset
     - ``clk``, ``rst_n``
     - South
     - x 1,546.76 to 1,586.76 um, in front of the gap between corner-turn
       banks 1 and 2
   * - Test
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - South
     - x 1,606.76 to 1,756.76 um, east of ``clk`` and ``rst_n``

Recomputed outline
------------------

The outline was derived from the first synthesis, checked on the layouts of
the first placement and fixed at RTL freeze. The die is 3,133.52 x 1,566.72 um,
4.909 mm2.

.. list-table:: Outline at RTL freeze
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Measured cell area, ``LANES`` = 3
     - 160,318 um2, and 178,753 um2 with scan flops
   * - Core
     - 3,113.28 x 1,544.96 um (568 rows, 6,768 sites)
   * - Die
     - 3,133.52 x 1,566.72 um (2.000:1)
   * - Middle band height
     - 583.96 um
   * - Taps
     - 36,885 (46,150 um2) placed, against 36,355 (45,487 um2) estimated
   * - Utilization
     - 46.07% derived, 46.09% on the layout with taps and grid, 47.12% after
       placement


Power grid
==========

The supply nets are ``VDD`` and ``VSS``, and the macros' ``vccd1`` and
``vssd1`` connect to them. The grid has met1 followpins along every row,
vertical met4 straps and horizontal met5 straps. The met5 straps alternate
``VDD`` and ``VSS``, run from the west to the east die edge and are the
block's supply pins. Your met5 grid continues them on the same tracks over
the block. Signals stay on met1 to met4.

Each macro's supply rings lie on met3 and met4 inside its outline and are
closed to the side on both layers, so only met5 reaches them. Every met5
strap that crosses a macro is joined by via4 to both met4 sides of that
macro's ring of its own net, and to every met4 strap of its net that it
crosses. Met4 straps cannot cross a macro, so they run in segments through
the band, the gaps, the channels and the side areas.

.. list-table:: Grid layers
   :header-rows: 1
   :widths: 14 16 16 18 36

   * - Layer
     - Direction
     - Width
     - Pitch
     - Placement
   * - met1
     - Horizontal
     - 0.48 um
     - Every row
     - Followpins on the cell rails
   * - met4
     - Vertical
     - 1.6 um
     - 54.28 um per pair
     - ``VDD`` at 13.57 um from the core's west edge, ``VSS`` half a pitch
       east of it
   * - met5
     - Horizontal
     - 3.4 um
     - 129.2 um per pair
     - ``VDD`` centres at 39.1 + 129.2 k um from the south die edge
       (k = 0 to 11), ``VSS`` 64.6 um above each

Sizing the met5 straps
----------------------

Over the block the SoC has no metal above met5 and its met4 stops at the
outline, so the current of each met5 strap enters only at its west and east
ends. For N straps of width W per net, carrying the block's current I evenly
along their length L, the largest drop lies midway between the ends and is

.. math::

   V = \frac{I \, R_\square \, L}{8 \, N \, W}

with the kit's met5 sheet resistance R = 0.0285 ohm/square. Sign-off's
workload power is 86.5 mW at the typical corner, with 4 mW for each macro
(61.1 mW of it in the macros), so I = 48 mA per rail at 1.8 V, and L is
3,133.52 um. With N = 12 and W = 3.4 um the drop along the straps is
13.1 mV (0.73%), a quarter of the limit of 54 mV (3% of 1.8 V). Eight straps
of 1.6 um per net would drop 42 mV (2.3%) on the straps alone, which would
leave little of the limit for the rest of the grid and for your grid.

The pitch is a whole number of met5 tracks (38 tracks of 3.4 um), so that
every strap centre lies on a met5 track and the SoC's router sees them as
tracks. Twelve pairs fit in the 1,566.72 um die with 39.1 um from the south
edge to the first ``VDD`` centre and 41.8 um from the last ``VSS`` centre to
the north edge. Each macro row, 416.54 um tall, is then crossed by three
straps of each net, every one over both met4 sides of that net's ring. A
3.4 um strap over a 1.74 um ring side takes two via4 cuts at the kit's
1.6 um cut pitch.

Each outer channel carries a strap of only one net, so the grid generator
adds a short strap of the other net in it to reach that net's met4 segments:
``VSS`` at y 25.5 um (x 104.31 to 3,037.03 um) and ``VDD`` at y 1,507.9 um
(x 457.13 to 2,684.21 um). They are part of the supply pins, but end inside
the outline and need no strap of yours.

Strap ends beside the macro pins
--------------------------------

The band's met4 straps end 0.6 um from a macro, beside its met4 read pins,
where no wire can leave a pin along the strap. The grid stage cuts such an
end back to its last via down to the rails, below which the strap carries no
current, and removes a via4 that stood on the cut part.

Static IR drop
--------------

Static drop is limited to 3% per rail (the specification's limit), analysed
with 4 mW for each macro and the activity of the sustained workload. The
analysis feeds each net only at the west and east ends of its met5 straps, as
your grid does, so its figure includes the drop along the straps. It is this
level's share of the SoC's budget, and the drop in your grid up to the strap
ends adds to it. The figures of the routed layout are recorded in the run
records and in the integration notes.


Scan
====

The block has full scan in eight chains. Chains 0 to 6 hold the core domain,
balanced by length, and chain 7 holds the AHB domain. Chain n runs from
``scan_in[n]`` to ``scan_out[n]``. No chain mixes clocks, so no lockup latch
is needed. No chain ends on a synchronizer's first stage, so no ``scan_out``
pin is driven by a flop that can be metastable in functional mode. Flops are
swapped to scan flops after the floorplan and stitched by location after
global placement, and ``scan_out`` is tied to 0 in the RTL until then.

In shift mode ``scan_en`` = 1 selects the scan inputs and enables each clock
gate through its test enable. ``test_mode`` = 1 passes the raw resets straight
to the flops, so you must hold ``rst_n`` and ``hresetn`` high while shifting.


Spare cells
===========

Rev A carries spare cells, so that a change after its base masks are made
can be taken in metal alone. The spares stage of the flow adds them after
global placement and before the scan chains are stitched. They stand in
clusters of eight or nine cells on a grid over the placed logic, each cluster
with its own tie cell. No later stage changes them, apart from the drive of a
spare flop (see Connections).

Mix
---

The mix follows the cells that the two ECOs of release 1.1 added, counted
over all drives in their final netlists: 103 cells that the flag stage added
to rev A and 190 that rev B added to the flag stage. The most frequent were ``o21ba`` (32), XOR2 (26),
``o22ai`` (23), the half adder (22), inverters (19), NAND2 and NOR2 (13 and
11, with the ``b`` forms 16 and 13) and ``a22oi`` and ``a222oi`` (11), besides
40 buffers of timing repair, 8 2-to-1 muxes and one flop with reset. Every
cluster holds the usual fix gates and one of the other types in turn, by
cluster number. Over the 46 clusters of rev A the rotation gives 7 each of
``o21ba_1``, ``o22ai_2``, ``ha_1`` and ``a22oi_2`` and 6 each of
``xnor2_2``, ``a21oi_2`` and ``buf_2``: a spare buffer stands in only 6
clusters, and no spare is larger than size 2 (five of the spare flops were
resized to ``sdfrtp_2``, see Connections). A metal change that needs a driver
lists the free spares near its nets first.

.. list-table:: Cells of a cluster
   :header-rows: 1
   :widths: 34 14 22 30

   * - Function
     - Type name
     - Cell
     - Count
   * - 2-input NAND
     - ``nand2``
     - ``nand2_1``
     - 1
   * - 2-input NOR
     - ``nor2``
     - ``nor2_2``
     - 1
   * - Inverter
     - ``inv``
     - ``inv_1``
     - 1
   * - 2-to-1 mux
     - ``mux2``
     - ``mux2_1``
     - 1, and 2 in a cluster beside the writer or the receiver
   * - XOR2
     - ``xor2``
     - ``xor2_2``
     - 1, and 2 in a cluster beside the writer or the receiver
   * - One of seven in turn: ``o21ba``, ``o22ai``, half adder, ``a22oi``,
       XNOR2, ``a21oi``, buffer
     - ``o21ba``, ``o22ai``, ``ha``, ``a22oi``, ``xnor2``, ``a21oi``, ``buf``
     - ``o21ba_1``, ``o22ai_2``, ``ha_1``, ``a22oi_2``, ``xnor2_2``,
       ``a21oi_2``, ``buf_2``
     - 1
   * - Scan flop with reset
     - ``flop``
     - ``sdfrtp_1``
     - 1
   * - Tie cell
     -
     - ``conb_1``
     - 1

A cluster beside the writer or the receiver is one that is the nearest
cluster of a ``turn_writer`` or ``west_rx`` register. These clusters hold at
least four 2-to-1 muxes between them, which the zone check of rev A1 needs
(section Zone check) to read the zone store by the writer's window parity,
and at least four XOR2. The zone bits at the head of the west skid come from
size-1 gates (``a22o_1``), which drive about 90 um of added wire within the
slew limit at ss, so each of the four comparisons must find an XOR2 that
close. With one XOR2 in each cluster, the first build of rev A1 joined two zone
bits to XOR2 spares 190 and 230 um away, and sign-off read 0.863 and 1.021 ns
of slew on them (run record 2026-12-25 release 1.2).

Reach
-----

A change joins a spare's input to a net near the fix and its output to the
pin that it mends, so both new wires are about as long as the distance from
the fix to the cluster. The output wire is limited by the spare's drive,
because no buffer can be added in metal. The input wire loads the tapped net,
whose driver is often a size-1 gate with part of its drive already used.

The table gives the load that each cell drives at ss within the slew limit of
0.75 ns, with an input slew of 0.3 ns. The wire is routed on met2 and met3,
0.176 fF/um on average with the flow's layer values for the kit (0.136 and
0.215 fF/um), beside the load of one input of 2.4 fF. Wire resistance adds
less than 5 ps at these lengths, so the drive sets the reach, not the wire
delay.

.. list-table:: Drive at ss within 0.75 ns
   :header-rows: 1
   :widths: 40 30 30

   * - Cell
     - Load
     - Wire length
   * - ``inv_1``
     - 60.8 fF
     - 332 um
   * - ``mux2_1``
     - 53.5 fF
     - 291 um
   * - ``nand2_1``
     - 46.7 fF
     - 252 um
   * - ``nor2_1``
     - 25.0 fF
     - 129 um
   * - ``xor2_1``, ``a21oi_1``, ``xnor2_1``
     - 21.6, 21.3, 19.6 fF
     - 109, 108, 98 um
   * - ``o22ai_1``, ``a22oi_1``
     - 19.5, 19.3 fF
     - 97, 96 um
   * - ``nor2_2``, ``xor2_2``, ``a21oi_2``
     - 42.0, 38.2, 37.5 fF
     - 225, 204, 200 um
   * - ``o22ai_2``, ``xnor2_2``, ``a22oi_2``
     - 37.1, 35.7, 35.0 fF
     - 198, 189, 186 um

The reach is 150 um (Manhattan) from any logic cell in the band or the AHB
window to the centre of the nearest cluster, a little over half of what a size-1 NAND2 drives, so that
the driver of the tapped net keeps room for its 26 fF of new wire. The
single-stage gates that cannot drive 150 um at size 1 are taken at size 2.

At ss a ``nand2_1`` at the end of 150 um of wire switches in 0.50 ns and a
``mux2_1`` in 1.03 ns. The control paths of rev A's routed layout, timed with
the flow's extraction, keep at least 2.90 ns of setup slack at ss (control registers), 3.71 ns (receiver),
3.79 ns (writer) and 4.54 ns (the SEQ_ERR set), so a change of one or two
spare levels fits on them.

Clusters
--------

The spares stage divides the band between the macro rows into 22 x 4 tiles
of 141.51 x 145.99 um and the AHB placement region into three tiles of
106.67 x 44 um, the largest tiles of at most 146 um on a side that divide
them evenly. It places a cluster at the centre of every tile that holds logic
after global placement or a reserved driver site beside an SRAM pin, because
detailed placement later moves each pin's inverter into its site. No point of
a tile is then more than 143.75 um from its centre, which leaves 6 um of the
reach to legalization. A cluster is laid out in two rows about its centre,
and a cluster beside the writer, which holds ten cells in the densest logic,
in three.

On the layout of the flow the logic lies in the middle third of the band,
with the writer and the receiver at its west end and ``east_tx`` at its east
end. It takes 43 clusters in the band and 3 in the AHB window, 332 spares and
46 tie cells, 2.2% of the 15,175 logic cells of the final layout. No spare
lies more than 40 um from its planned centre (33.2 um at most), and the worst
distance from a logic cell of the band or the window to a cluster is
142.5 um.

Another 62 logic cells stand in the channels and gaps: the write multiplexers
at port 0 of the corner-turn banks and a few inverters. They lie up to
574 um from a cluster. A change there is taken through a spare inverter pair
or buffer.

Spares in the AHB window join its placement group, so that detailed
placement keeps them in the region.

Connections
-----------

Every spare is named ``spare_cNN_TYPE_N``, with the cluster number ``NN``, a
type name of the table and a number within the cluster, for example
``spare_c07_nand2_0`` or ``spare_c07_flop_0``. The tie cell is
``spare_c07_tie``, and its outputs drive the nets ``spare_c07_low`` and
``spare_c07_high``. ECO scripts find and skip spares by the prefix
``spare_``. The stage writes each cluster's planned centre, clock and writer
mark to ``spare_clusters.txt`` in the build folder.

Each gate input is on the tie cell's low output, so every output is
constant, and every output is open. The gates, the tie cell and its nets are
dont_touch, so that repair and buffering leave them alone. The tie cell is
padded against npc.2 like every other tie cell.

Each flop has D on the low output and RESET_B on the high output. Its clock
pin is joined to the root net of ``clk`` in the band, or of ``hclk`` in the
AHB window, before the tree is built, so that the tree builder hangs it on an
ungated leaf. The scan stitch puts it in a chain of its clock by location
(chains 0 to 6 for ``clk``, chain 7 for ``hclk``). A flop is not dont_touch,
because that stops the tree builder, so repair may give it a larger drive
where its chain link is long (5 of 46 on the layout of the flow). In
functional mode a spare flop is unobservable, because its Q drives only the
scan input of the next flop of its chain.

To take a spare into use, you move its inputs from the low net to the nets of
the change and connect its output. A flop is taken into use by its D and Q
alone, so its clock leaf and its place in the chain stay as they are.

Each bit of ID.REVISION comes from its own tie cell
(``u_control_regs.revision_tie[N].u_tie.u_cell``) on the register branch of
the read mux. Synthesis and the floorplan keep these eight cells as written,
so a metal-only change flips a bit by moving its load to the cell's other
output, with no spare and no gate on the bank read path. This is the only
change to rev A's RTL after the freeze, and rev A's final netlist is proved
equal to it.

The floorplan check holds a layout to this section: the cells of every
cluster against the table, the place of each spare against its planned
centre, the reach from every logic cell in the band and the AHB window,
every input of an unused spare on its own tie cell and every input of a used
one driven, each spare flop in a chain of its clock and on a leaf that reaches
the clock port through buffers alone, and the muxes beside the writer.


Rev A1 changes
==============

Rev A1 is rev A with one change, the zone check, made in metal only on rev
A's layout. It uses spare cells that were placed with rev A and keeps every
cell, pin and clock tree of rev A where it is. ID.REVISION reads 0x2A. The
flag stage and rev B are built on rev A1, so they make the same check.

Zone check
----------

In rev A1 every sample that the writer writes into an open window, by rule 6
or rule 7 of section Writer rules, is compared with the window's zone. If its
zone field differs, SEQ_ERR is set. The sample is still written as its rule
says, and the window keeps its zone, so the data on the east stream is the
same as in rev A. The window's zone is the zone field of the first sample
written into it. That sample opens the window and is not compared, and no
sample is compared while no window is open.

The comparison is made in the core cycle in which the sample is written, and
SEQ_ERR is set at the edge that ends that cycle. A sample that finds the skid
empty and its location free is written in the cycle that begins at its
transfer edge on the west port. Like every other set of SEQ_ERR, it survives a
STATUS write that clears SEQ_ERR in the same cycle. A STATUS read returns
SEQ_ERR as it stands in the cycle that serves the read, so a set in that cycle
is seen by the next read. Where a sample breaks another rule as well, SEQ_ERR
is set once and the sample is handled as the rule says.

.. list-table:: Zone check of each case
   :header-rows: 1
   :widths: 40 12 48

   * - Sample at the head of the skid
     - Compared
     - Outcome
   * - Channel 0, bin 0 with no window open (rule 5)
     - no
     - Written as the first sample of window kw. Its zone field becomes the
       window's zone in the store entry kw[0].
   * - Position p > 0 with no window open and the writer out of sync state,
       after a lost channel 0, bin 0 (rule 7)
     - no
     - Positions 0 to p - 1 count as written and SEQ_ERR is set by rule 7.
       The sample is written and gives the window its zone.
   * - Position p = j > 0 in the open window (rule 6)
     - yes
     - Written. SEQ_ERR is set when the zone field differs.
   * - Position p > j in the open window (rule 7)
     - yes
     - Positions j to p - 1 count as written and p is written. SEQ_ERR is set
       once, whatever the zone field.
   * - Rule 6 or 7 with a wrong ``west_tlast`` and another zone
     - yes
     - Written. SEQ_ERR is set once.
   * - Position 2047 with another zone
     - yes
     - Written, SEQ_ERR is set, and the window is complete.
   * - Repeated, late or out-of-sync samples (rules 2, 3 and 8)
     - no
     - Dropped with SEQ_ERR. The window and its zone stay as they were.
   * - Channel 0, bin 0 in an open window (rule 4)
     - no
     - Closes the window with SEQ_ERR, then is written as the first sample of
       the next window and gives it its zone.
   * - Samples waiting with RUN = 0 and no window open (rule 1)
     - no
     - They wait. Once RUN is set, the first of them is handled as the first
       sample of a window.
   * - Samples of a window that is open when RUN is cleared
     - yes
     - As in a running window, until the window is complete or FLUSH closes
       it.
   * - Samples after FLUSH
     - no
     - FLUSH closes the window. The sync rule drops every sample until
       channel 0, bin 0, each with SEQ_ERR, and that sample gives the next
       window its zone.
   * - Samples after a core reset
     - no
     - The reset clears SEQ_ERR and both store entries and puts the writer in
       sync state, so the first window after it takes its zone from its
       channel 0, bin 0.

Each window's zone is kept in the store entry of its own parity, and the
comparison reads the entry of the writer's window count kw. A window that is
being written is therefore compared with its own zone also while the
sequencer still reads the previous window, whose zone is in the other entry.
The check covers both parities alike.

Four 2-to-1 muxes select the window's zone from the store by kw[0]. The
sequencer's own zone mux cannot serve, because it is selected by the
sequencer's count kr, which is a window behind kw while a window is being
written. Four XOR gates compare the selected zone with the zone field of the
sample at the head of the skid, and the mismatch, qualified by the write of
the sample into an open window, joins the set term of SEQ_ERR. No register is
added, and the SEQ_ERR register is the only one whose next state changes.
REVISION bit 5 takes the other output of its tie cell.

In rev A's netlist the set term has no net of its own beside the writer,
because synthesis merged it into the logic of the SEQ_ERR register in
``control_regs``. The metal change therefore joins the mismatch, by a NOR2 and
an inverter, at the first net of that logic whose other loads reach no other
register, about 85 um from the register and 150 um from the writer's nearest
registers. The spares are chosen so that none stands more than about 160 um
from a net that it joins, and every pin of the change meets the slew limit
without a buffer (run record 2026-12-25 release 1.2).


Rev B changes
=============

Rev A ships without the two changes below. Each is an ECO of at most 200 cells
on the frozen database of the stage before it (rev A1 for the flag, the flag
stage for the rounding), with macros, power grid and clock tree unchanged.
New flops join existing clock leaves and scan chains, and each ECO is proved
equivalent to its patched RTL.

* Rounding. The path into the east port register rounds acc / 2^SCALE to the
  nearest integer, ties to even, and saturates it to -32,768 to 32,767. The
  change waits on the detector's approval, because its CFAR thresholds were
  tuned on truncated data.
* Overflow flag. STATUS.OVERFLOW (bit 2) is set when a result enters the east
  port register and its scaled value for I or Q lies outside -32,768 to
  32,767. The scaled value is acc >>> SCALE without the rounding change and the
  rounded value with it. The flag is sticky and cleared by writing 1.

Rev A prepares for both. The output format is made in one place, after the
lane select and from raw 30-bit values, so each ECO changes one copy of the
logic (about 150 cells for rounding and saturation, about 70 for the flag).
STATUS bit 2 is reserved and reads 0. The path into the east port register
keeps at least 3 ns of setup slack at ss (+4.167 ns on the routed rev A of
the run record 2026-12-24 rev A closure), and free placement sites are left
beside ``east_tx`` and ``control_regs``. The ID revision field reads 0x1B in
rev B.


Revisions
---------

Rev A is the shipped revision, and rev A1 adds the zone check to it in metal
only; rev A1 supersedes rev A as the default stepping (section Hand-off
parasitics). The flag stage is rev A1 with the overflow flag, the stepping that the
SoC integrator asked for, and rev B adds the rounding to it. Each has its own
database, built by make from rev A and the patches in ``eco/``, and its own
sign-off. Software tells them apart by ID.REVISION (*Loksa-BF interface*,
section Overflow flag). Rev C is not among them: it is an all-layer stepping
with rev A1's function and files of its own (section Rev C, gated macro ports).

.. list-table:: Revisions
   :header-rows: 1
   :widths: 12 14 26 12 18 18

   * - Revision
     - ID
     - Patches on rev A
     - Zone check
     - East output
     - STATUS.OVERFLOW
   * - Rev A
     - 0x4C420A03
     - none
     - no
     - Truncated, wraps
     - Reserved, reads 0
   * - Rev A1
     - 0x4C422A03
     - ``zone.patch``
     - yes
     - Truncated, wraps
     - Reserved, reads 0
   * - Flag stage
     - 0x4C423A03
     - ``zone.patch``, ``flag.patch``
     - yes
     - Truncated, wraps
     - Set by a truncated value outside 16 bits
   * - Rev B
     - 0x4C421B03
     - ``zone.patch``, ``flag.patch``, ``rounding.patch``
     - yes
     - Rounded, saturated
     - Set by a rounded value outside 16 bits

Output rounding
---------------

In rev B each lane's I and Q are rounded and saturated on the path into the
east port register, with the SCALE value that applies when the result enters
it. The quotient acc / 2^SCALE is rounded to the nearest integer. A quotient
exactly halfway between two integers (a tie) goes to the even one, so 1.5 and
2.5 both give 2, and -1.5 and -2.5 both give -2. At SCALE 0 nothing is
rounded. A rounded value above 32,767 gives 32,767 and one below -32,768
gives -32,768.

The tie at the top of the range rounds up to 32,768 and saturates, while the
tie at the bottom rounds to -32,768 and does not. At SCALE s of 1 or more,
the output therefore saturates high for acc >= 2^(15+s) - 2^(s-1) and low for
acc <= -2^(15+s) - 2^(s-1) - 1. The accumulator never leaves -379,518,976 to
379,518,976 (32 channels at full scale with the phasor that gives the largest
sum), so at SCALE 14 and 15 no output saturates.

Rev A keeps the low 16 bits of acc >>> SCALE. A sum outside the range
therefore wraps to an unrelated value in rev A, where rev B saturates. The
table gives both for the largest sums that the accumulator can reach.

.. list-table:: Outcome at each SCALE
   :header-rows: 1
   :widths: 8 16 16 15 15 15 15

   * - SCALE
     - Saturates high for acc at or above
     - Saturates low for acc at or below
     - Rev A, acc = 379,518,976
     - Rev B, acc = 379,518,976
     - Rev A, acc = -379,518,976
     - Rev B, acc = -379,518,976
   * - 0
     - 32,768
     - -32,769
     - 0
     - 32,767
     - 0
     - -32,768
   * - 1
     - 65,535
     - -65,538
     - -32,768
     - 32,767
     - -32,768
     - -32,768
   * - 2
     - 131,070
     - -131,075
     - -16,384
     - 32,767
     - 16,384
     - -32,768
   * - 3
     - 262,140
     - -262,149
     - -8,192
     - 32,767
     - 8,192
     - -32,768
   * - 4
     - 524,280
     - -524,297
     - -4,096
     - 32,767
     - 4,096
     - -32,768
   * - 5
     - 1,048,560
     - -1,048,593
     - -2,048
     - 32,767
     - 2,048
     - -32,768
   * - 6
     - 2,097,120
     - -2,097,185
     - 31,744
     - 32,767
     - -31,744
     - -32,768
   * - 7
     - 4,194,240
     - -4,194,369
     - 15,872
     - 32,767
     - -15,872
     - -32,768
   * - 8
     - 8,388,480
     - -8,388,737
     - -24,832
     - 32,767
     - 24,832
     - -32,768
   * - 9
     - 16,776,960
     - -16,777,473
     - 20,352
     - 32,767
     - -20,352
     - -32,768
   * - 10
     - 33,553,920
     - -33,554,945
     - -22,592
     - 32,767
     - 22,592
     - -32,768
   * - 11
     - 67,107,840
     - -67,109,889
     - -11,296
     - 32,767
     - 11,296
     - -32,768
   * - 12
     - 134,215,680
     - -134,219,777
     - 27,120
     - 32,767
     - -27,120
     - -32,768
   * - 13
     - 268,431,360
     - -268,439,553
     - -19,208
     - 32,767
     - 19,208
     - -32,768
   * - 14
     - 536,862,720
     - -536,879,105
     - 23,164
     - 23,164
     - -23,164
     - -23,164
   * - 15
     - 1,073,725,440
     - -1,073,758,209
     - 11,582
     - 11,582
     - -11,582
     - -11,582

.. list-table:: Examples at SCALE 4
   :header-rows: 1
   :widths: 25 25 25 25

   * - acc
     - acc / 16
     - Rev A
     - Rev B
   * - 24
     - 1.5
     - 1
     - 2
   * - 40
     - 2.5
     - 2
     - 2
   * - 25
     - 1.5625
     - 1
     - 2
   * - -24
     - -1.5
     - -2
     - -2
   * - -40
     - -2.5
     - -3
     - -2
   * - -23
     - -1.4375
     - -2
     - -1
   * - 524,279
     - 32,767.44
     - 32,767
     - 32,767
   * - 524,280
     - 32,767.5
     - 32,767
     - 32,767, saturated
   * - -524,296
     - -32,768.5
     - -32,769, wraps to 32,767
     - -32,768
   * - -524,297
     - -32,768.56
     - -32,769, wraps to 32,767
     - -32,768, saturated

Overflow flag
-------------

STATUS.OVERFLOW is set at the core edge at which a result enters the east
port register when its I or its Q lies outside -32,768 to 32,767. In the flag
stage the value judged is the truncated acc >>> SCALE before its low 16 bits
are taken, so the flag marks every output that wrapped. In rev B it is the
rounded value before saturation, so the flag marks every output that was
saturated. A value of -32,768.5 rounds into the range and does not set it,
and one of 32,767.5 does. Both use the SCALE value of the result's own data.

The flag is a flop on ``clk`` in ``east_tx``, beside the detector, on the
ungated clock leaf of the valid and credit flops, so it can be set in any
cycle. It is never clocked from the gated clock of CTRL, which ticks only on
CTRL writes. Its clear is decoded from a STATUS write in ``control_regs``, and
reads and clears cross the existing control bridge like the other STATUS
fields, so the flag adds no crossing. The next state is set or (flag and not
clear), and only the core reset clears it. Writing, reading and the outcome
of requests that meet are given in *Loksa-BF interface*, section Overflow
flag.


Loksa-BF-100, the 100 MHz grade
===============================

Loksa-BF-100 is an all-layer stepping of rev A for the SoC's faster variant,
which samples each channel at 367.6 kS/s. Its core clock runs at 100 MHz
(``clk`` 10.0 ns in func), 272 times the channel rate as in rev A. ``hclk``
(20 ns) and the scan shift clock (40 ns) are unchanged, and so are the
uncertainties, the 5% OCV derate and the corners of section Clocking. The
grade has rev A's function exactly, ID.REVISION included, and passes rev A's
testbench (``make g100-sim``, on the grade's RTL at 10 ns) with no file under
``tb/`` changed. The SoC tells the two grades apart by its part number.

What stays and what changes
---------------------------

The grade takes rev A's place in the SoC, so everything that the SoC sees at
the outline stays as it is. Only the modules that need shorter paths change,
each in a copy of its own.

.. list-table:: Loksa-BF-100 against rev A
   :header-rows: 1
   :widths: 28 32 40

   * - Item
     - Rev A
     - Loksa-BF-100
   * - ``clk`` in func
     - 11.764 ns (85.003 MHz)
     - 10.0 ns (100 MHz)
   * - Function, registers, ID
     - Section Function and data flow, ID 0x4C420A03
     - As rev A
   * - Ports, pin positions and pin order, outline, met5 straps
     - Sections Pins, Recomputed outline and Power grid
     - As rev A. Each pin is copied shape for shape from rev A's abstract.
   * - Macros and lanes
     - Seven macros placed as in section Regions, three lanes
     - As rev A
   * - Latency and coefficient lead
     - 11 cycles and 5 cycles
     - As rev A
   * - Spare cells, scan, clock gates
     - Sections Spare cells, Scan and Clock trees and gating
     - The same plan (count, mix, grid and reach of the spares, eight scan
       chains, the lane and register clock gates) on the grade's own layout
   * - Modules of the grade's own
     - None
     - ``turn_buffer``, ``coef_bank``, ``phase_unit``, ``complex_mac``,
       ``east_tx``, ``control_regs``
   * - ``hresetn`` into the bridge reset synchronizer
     - One core period from the ``hclk`` edge
     - 20 ns from the ``hclk`` edge (section AHB reset bound)
   * - Bank reads of the control port
     - Captured by the response register in ``control_regs``, answered in
       three core cycles
     - Captured beside each bank, answered in four (section Port 0 reads)
   * - ``east_tready``
     - Enable logic into the east port register and the queue pop
     - One gate ahead of every flop that it steers
   * - Setup margin in synthesis
     - None beyond the 0.35 ns uncertainty
     - 0.4 ns more, for the clock tree
   * - Setup reserve into the east port register
     - 3 ns, for rev B's rounding
     - 0.3 ns, since the grade's function is rev A's
   * - Locked cell limit, SRAM load of the IR analysis
     - 32,000 cells, 4 mW per macro
     - 35,000 cells (about 17,500 planned), 4.7 mW per macro (scaled with
       the clock)

Timing budgets
--------------

The budgets below are given before derates. The derates lengthen the launch
clock and the data path by 5% and shorten the capture clock by 5%, and they
lengthen the SRAM's own delays by 10%, since its view is typical only.
Against rev A the faster period takes 1.76 ns from every full-cycle path and
0.88 ns from every half-cycle capture.

.. list-table:: Budget of each path class in func at 10.0 ns
   :header-rows: 1
   :widths: 34 30 36

   * - Path class
     - Bound
     - Budget before derates
   * - Register to register on ``clk``, the register read from the port 0
       capture into the response register included
     - One period, 10.0 ns
     - 9.65 ns (10.0 - 0.35)
   * - Half-cycle captures at the macro pins (corner-turn, coefficient and
       port 0 reads)
     - Falling edge of the macro clock to the next rising edge, 5.0 ns
     - 4.65 ns less the macro's delay from the falling edge to ``dout``,
       which takes the 10% derate
   * - West stream, inputs and outputs
     - 4.1 ns outside the block
     - 5.55 ns (10.0 - 4.1 - 0.35)
   * - East stream, inputs and outputs, ``east_tready`` included
     - 4.7 ns outside the block
     - 4.95 ns (10.0 - 4.7 - 0.35), against 6.7 ns in rev A
   * - AHB inputs and outputs on ``hclk``
     - 10 ns in, 9 ns out
     - 9.4 ns in and 10.4 ns out, as in rev A
   * - ``rst_n`` and the test ports
     - 40% of the period, 4.0 ns
     - 5.65 ns (10.0 - 4.0 - 0.35)
   * - Held request bus and request toggle (``hclk`` to ``clk``), held
       response and acknowledge toggle (``clk`` to ``hclk``)
     - One core period with clock latency ignored, no hold check
     - 10.0 ns
   * - ``hresetn`` into ``u_bridge_reset.first_stage``
     - 20.0 ns from the ``hclk`` edge with clock latency ignored, no hold
       check
     - 10.0 ns after the AHB input delay of 10 ns

In shift both clocks run at 40 ns and every port has 16 ns outside the block,
which leaves 23.65 ns on ``clk`` ports and 23.4 ns on ``hclk`` ports. The
crossings, ``hresetn`` included, are bounded by one shift period (40 ns).

The crossing bound of one core period holds at 10 ns for the reason given in
section Clock crossing. A held bus is used no earlier than two core periods
(core side) or one ``hclk`` period (AHB side) after the first synchronizer
stage can have captured its toggle, which leaves one core period to spare on
the core side and 10 ns on the AHB side.

Synthesis builds ``clk`` with 0.75 ns of setup uncertainty, 0.4 ns more than
sign-off, because the clock tree takes about 0.3 ns of skew from every path
bound by logic after placement, and synthesis sizes each path only for the
clock that it is given. Placement and the clock tree of the grade are given in
section Layout of the grade.

AHB reset bound
---------------

In rev A, ``hresetn`` into the first stage of the bridge reset synchronizer is
bounded by one core period from the ``hclk`` edge, like the other crossings.
At 10 ns the AHB input delay of 10 ns fills that period and leaves nothing
for the path inside the block. The grade derives the bound from the ordering
of the bridge instead.

``hresetn`` clears the AHB request toggle at once. The toggle passes three
synchronizer stages in the core half, against the two stages of the bridge
reset synchronizer, and the cleared toggle can be captured at the first
``clk`` edge after ``hresetn`` reaches the port. The reset must therefore
reach the first stage of the bridge reset synchronizer
(``u_bridge_reset.first_stage``) within one core period of the port. It is
then captured at most one edge after the earliest capture of the toggle, and
``bridge_reset_n`` asserts at the latest at the edge at which the cleared
toggle reaches the third stage, one edge before the core half could act on
it. The core half is therefore in reset before it can take the cleared toggle
as a request.

The release then also lands ahead of the first request toggle.
``bridge_reset_n`` is released at most 30 ns after the release reaches the
port (one core period to the first stage, then two edges). The AHB half
launches its first toggle one ``hclk`` period (20 ns) after the release at
the earliest, and the toggle reaches the third stage two ``clk`` edges after
its capture, 40 ns after the release at the earliest.

The constraint is a maximum delay of 20 ns from ``hresetn`` to ``clk`` in
func, the AHB input delay of 10 ns plus one core period, with clock latency
ignored and no hold check. Recovery and removal of ``hresetn`` against
``hclk`` are timed as in rev A, and both resets keep the minimum lengths of
section Resets.

Port 0 reads
------------

At the first placement of rev A the control port's bank read, captured half a
cycle after the macro in the response register of ``control_regs``, kept
1.24 ns. At 10 ns it would keep about 0.36 ns before OCV, the macro derate
and the skew. The grade therefore captures every port 0 read in a register
beside the bank's ``dout0`` pins (``port0_data``, in ``coef_bank`` and in each
bank of ``turn_buffer``), which placement keeps in the channel at those pins
(section Layout of the grade). The register runs on the ungated ``clk`` like
the macro, and its clock must arrive no earlier than the macro's, as at every
capture at the macro pins. A flag (``port0_read``), set at the edge at which
the macro samples a read, loads it at the next rising edge, so the writer's
port 0 writes, AHB writes and idle cycles leave the captured word in place.
The response register takes the word from there one full cycle later.

A bank read therefore answers one core cycle later than in rev A, four core
cycles after the request reaches ``control_regs`` instead of three. Bank
writes and register accesses answer as in rev A.

No multicycle path can serve instead of the capture register. The macro's
simulation model drives read data only from 3 ns after the falling edge of
its clock until 1 ns after the next rising edge, and X after that. At 10 ns
the word is therefore valid from 8 to 11 ns after the edge at which the macro
samples the read. A capture at any later edge reads X, and a second read of
the same word does not move the window.

East port handshake
-------------------

``east_tready`` arrives 4.7 ns into the cycle and has 4.95 ns before derates.
In rev A it passes up to four levels of logic to the queue pop. In the grade
``east_tx`` forms the next state of every flop that ``east_tready`` steers
twice from registers alone, once for ``east_tready`` high and once for low.
These flops are the two slot valid bits, the read slot, the lane count,
``east_tvalid``, ``east_tlast`` and the load enable of the east port register.
``east_tready`` selects between the two values in the last gate ahead of each
flop. Both values are kept nets, because synthesis would otherwise merge them
and move ``east_tready`` to the front of the logic. The registers of
``east_tx`` and their next states are those of rev A, and the grade's
``east_tx`` is proved equal to rev A's (section Rev A as released).

Lane arithmetic
---------------

The coefficient lead stays 5, because the testbench expects each corner-turn
read exactly five cycles after its coefficient read. The phase path therefore
keeps the seven register stages of rev A between the coefficient capture at
edge -4 and the phasor register at edge 3, and the complex multiply keeps its
two stages. The grade spreads the arithmetic of ``phase_unit`` and
``complex_mac`` over these stages differently. The phasor table is rev A's
file (``rtl/phasor_table.v``), and the accumulator keeps rev A's form.

The products by invR and by the sample use radix-4 (Booth) digits, and their
rows are summed in carry-save form, so that a stage ends in at most one
carry-propagate add. A negative digit row is the complement of its multiple,
and its +1 goes into a low bit of the next row, which is still clear. The
product by the bin has one row for each bin bit.

.. list-table:: Phase path of the grade (``phase_unit``)
   :header-rows: 1
   :widths: 10 20 70

   * - Edge
     - Register
     - Contents
   * - -5
     - Issue
     - Valid bit, bin and invR of the issue, while the coefficient address
       enters the macro
   * - -4
     - Coefficient capture
     - Curvature and delay at the macro pins (in ``coef_bank``). Beside
       them, the bin and invR recoded into eight radix-4 digits, so that the
       digits are ready when the curvature arrives.
   * - -3
     - Focus rows
     - curv x invR as eight digit rows and a ninth (the curvature at bit
       16, taken when the top digit is negative), reduced by three carry-save
       levels to three rows. The delay is registered beside them.
   * - -2
     - tau
     - The three rows and the delay at bits 31 to 16 as a fourth row,
       reduced by two carry-save levels to two rows and added. Bits 31 to 16
       of the sum are tau.
   * - -1
     - Bin rows
     - bin x tau modulo 2^16 as six rows, reduced by three carry-save levels
       to two. Bits 15 to 4 of both rows are registered.
   * - 0
     - phase
     - Sum of the two rows, bits 15 to 6
   * - 1
     - Index
     - Quadrant folded into the cosine index and the two signs, as rev A
   * - 2
     - Table
     - Both magnitudes read, the sine index being the complement of the
       cosine index, as rev A
   * - 3
     - Phasor
     - Signs applied to C and S, beside the lane input register, as rev A

The delay row has clear low bits, so the sum at edge -2 gives exactly
(delay + focus) mod 2^16, and phase is exactly rev A's.

.. list-table:: Complex multiply and accumulator of the grade (``complex_mac``)
   :header-rows: 1
   :widths: 10 20 70

   * - Edge
     - Register
     - Contents
   * - 3
     - Lane input
     - xI and xQ from the broadcast register, each recoded into six radix-4
       digits
   * - 4
     - Product rows
     - For yI = xI C - xQ S and for yQ = xI S + xQ C, twelve digit rows and a
       thirteenth row with the +1 of both top rows, reduced by three
       carry-save levels to four rows. For yI, xQ S is subtracted by
       inverting the signs of the digits of xQ.
   * - 5
     - Sums
     - The four rows reduced to two by two carry-save levels and added into
       the 25-bit yI and yQ
   * - 6
     - Accumulator
     - As rev A. The first channel loads y, and each later channel adds y in
       one 30-bit carry-propagate add within the cycle.

The sums of the grade are exact for every operand. Rev A's 24-bit products
differ from them only for a phasor of -4096 with a sample of -2048, which
never occurs because the table stops at 4095, so every value in the lane is
that of section Number formats, bit for bit.

Each unit was timed alone with registers at its inputs, the 5% derate and
0.35 ns of uncertainty (run record 2026-12-25 g100 RTL). A carry-save
accumulator with its final add in the dump was slower than rev A's one-cycle
add, so rev A's form stays.

.. list-table:: Shortest clock of each lane unit in synthesis
   :header-rows: 1
   :widths: 40 30 30

   * - Unit
     - Rev A
     - Loksa-BF-100
   * - ``phase_unit``
     - 6.00 ns
     - 4.75 ns
   * - ``complex_mac``, multiply
     - 6.50 ns
     - 5.00 ns
   * - Accumulator
     - 4.25 ns
     - 4.25 ns (carry-save form 5.00 ns)
   * - ``phasor_table``
     - 4.00 ns
     - 4.00 ns, rev A's file

Every stage keeps its valid bit, so the lane still carries one valid bit for
each edge from -5 to 6, and section Lane clock gates applies unchanged.

Latency
-------

The latency is rev A's, 11 cycles from the read of channel 31 to the transfer
of the last lane, with the pipeline of section Pipeline and latency from
edge 0 on. A third multiply stage without merging bank select and the
broadcast register would send lane 2 out at edge 12. The testbench would not
see it, because it checks values, order and spacing at the east port and only
prints the first-output latency. The project's own checks cover the bound,
and each runs at 10 ns.

.. list-table:: Latency checks of the grade
   :header-rows: 1
   :widths: 32 40 28

   * - Target
     - Run
     - Fails when
   * - ``make g100-check-latency``
     - Latency testbench, every beam step of the workload, on the grade's RTL
     - A step takes more than 11 cycles
   * - ``make g100-check-latency-netlist``
     - The same on the grade's final netlist with the kit's cell models
     - A step takes more than 11 cycles
   * - ``make g100-check-first-latency``
     - Workload run of the testbench on rev A and on the grade, same seed
     - The first-output latency of a window differs from rev A's
   * - ``make g100-check-latency-cases``
     - Both checks on an unchanged copy of the grade's RTL, then on a copy
       with ``tests/cases/g100_extra_stage.patch`` (a third multiply stage)
     - The unchanged copy fails either check, or the extra stage passes
       either. It must fail the latency check at 12 cycles.

The latency assertion of ``loksa_bf`` also runs in every simulation of the
grade, since the top module is shared.

Rev A as released
-----------------

Rev A's RTL, constraint and flow files stay byte for byte as in release 1.2,
so that a rebuilt rev A gives release 1.2's database and rev A1, the flag
stage and rev B rebuild on it unchanged. A parameter or generate branch in a
shared file cannot make the grade, because it renames rev A's registers and
nets, which rev A1's held-net route and the ECO scripts find by name. One
period variable in a shared constraint file could not change the ``hresetn``
bound either. The grade's files are therefore its own, and it shares only the
units that it leaves unchanged.

.. list-table:: Files of each grade
   :header-rows: 1
   :widths: 24 32 44

   * - Part
     - Rev A
     - Loksa-BF-100
   * - Design description
     - ``design.json``
     - ``grade100/design.json`` (``clk`` 10.0 ns)
   * - RTL
     - ``rtl/``
     - ``rtl/`` for the shared units, ``grade100/rtl`` for its six modules
   * - Constraints
     - ``constraints/loksa_bf.sdc``
     - ``constraints/loksa_bf_100.sdc``
   * - Synthesis script
     - ``tools/synth.tcl``
     - ``tools/synth_100.tcl``, with the 0.4 ns margin
   * - Layout scripts
     - ``flow/``
     - ``flow/``, with ``grade100/flow/settings.tcl`` appended to the
       settings and the stage scripts of ``grade100/flow`` in place of rev
       A's, put together in ``build/g100/src/flow``
   * - Build folder
     - ``build/flow``
     - ``build/g100`` (``make g100-synth``, ``g100-place``, ``g100-final``)
   * - Sign-off configuration and limits
     - ``signoff/loksa_bf.toml``, ``signoff/loksa_bf.limits.toml``
     - ``signoff/loksa_bf_100.toml``, ``signoff/loksa_bf_100.limits.toml``

Sign-off of the grade holds its pins, pin order, outline and met5 against
rev A's final layout, and its final netlist is proved equal to its RTL
(``make g100-equivalence``). Where the grade keeps rev A's registers, in
``east_tx``, its RTL is proved equal to rev A's. ``phase_unit`` and
``complex_mac`` move stages, so the locked testbench and the latency checks
of section Latency cover them instead. The checks below hold the grade and
rev A against each other.

.. list-table:: Checks against rev A
   :header-rows: 1
   :widths: 34 66

   * - Target
     - Check
   * - ``make check-release-layout``
     - Rev A's rebuilt final DEF and GDS against the SHA-256 checksums in
       ``runs/release-1.2-layout.sha256``. The GDS is compared with the dates
       of its BGNLIB and BGNSTR records zeroed, because they change with every
       build while the shapes do not.
   * - ``make check-eco-patches``
     - Every patch of ``eco/`` applied stage by stage, in the order of the ECO
       flow, to fresh copies of rev A's ``rtl/``, ``tb/`` and
       ``design.json``. Any offset, fuzz, reversed or failed hunk fails it.
   * - ``make g100-equivalence-units``
     - The grade's ``east_tx`` proved equal to rev A's, register by register
   * - ``make g100-equivalence-units-cases``
     - The same proof on a copy with ``tests/cases/g100_east_tx_pop.patch``,
       which also pops the read slot while ``east_tready`` is low. It must
       end in a not-equivalent verdict.

Layout of the grade
-------------------

The grade is laid out by rev A's flow with ``grade100/flow/settings.tcl``
read after rev A's settings, and with scripts of its own for the floorplan,
global placement, the spare cells, detailed placement, the clock tree and the
views. The view scripts differ from rev A's only in naming the grade in the
headers of the views. The floorplan check of the grade is a copy of rev A's
that counts the port 0 capture regions of the floorplan as channel keepouts,
and a floorplan without them fails it (``make g100-check-floorplan-cases``).

The floorplan copies every pin from rev A's committed abstract
(``views/reva/loksa_bf.lef``) with its layer, shape and position, and stops
when a port has no shape there or more than one. The placer's own pin placement would follow the new netlist, and it
moved 186 pins in a first trial (run record 2026-12-25 g100 first placement).

The floorplan also gathers the ``port0_`` registers of each bank in a region
in the channel at its ``dout0`` pins. The region starts at the macro's halo,
is 20 um deep and reaches 20 um past the first and last ``dout0`` pin, and
the channel's soft blockage leaves it open in the region's rows alone, so that
the AHB window keeps its width of 320 um. Global placement releases the
regions once it has placed the cells, because detailed placement keeps every
other cell out of a region and would push the drivers at the macro pins and
the cells of a later ECO away from these registers. Without the regions the
registers were pulled toward the read mux, with 2,000 um of wire and
+1.62 ns on the half-cycle path, against 150 um and +2.67 ns with them
(run record 2026-12-25 g100 RTL).

Detailed placement reports the worst setup path at ss of each class of path,
with the port 0 capture and the register read as classes of their own. Its
check ``placed_slack`` stops the flow before the clock tree unless the worst
setup slack is not negative and the phase path, complex multiply and
accumulator loop classes keep 0.3 ns for the tree's skew. At the last
placement the complex multiply was the tightest of these with 1.796 ns
(run record 2026-12-25 g100 RTL).

The clock tree stage takes the macro clock pins off ``clk`` before it builds
the tree. It then hangs each macro on the tree net above the leaf buffers of
its port 1 capture registers by one ``clkbuf_4`` tap, which feeds a
``clkbuf_16`` for each clock pin. A pin more than 60 um from its buffer gets
a second ``clkbuf_16`` beside it. A tap moves up the tree while the macro's
clocks lead their capture registers by less than 0.15 ns at ss or ff, and the
check ``macro_clocks`` fails if a macro clock still arrives after any capture
register of its port. Rev A hangs both ``clkbuf_16`` inputs of every macro
directly on a tree net. In the grade that put up to six of them on one net
and left the registers of lanes 0 and 1 about 0.2 ns late.

The spare stage follows rev A's plan, with one difference: a cell that
global placement leaves over a macro counts in the band tile beside it, where
legalization takes it. In rev A's stage the chip select inverter of
corner-turn bank 3 was left out that way and ended 162.9 um from the nearest
cluster. The grade has 49 clusters, against rev A's 46, with the worst cell
143.5 um from a cluster.

The clock tree stage also bounds the fanout of the scan enable tree and
repairs the ``test_mode`` net together with it, since both are held by case
analysis, which hides their slew.

The tree is aimed at release 1.1's register-to-register skew of 0.19 ns,
because rev A's 0.31 ns would be 3.1% of the period. The aim is not met. The
released layout's register clock arrivals at ss spread over 0.283 ns with
extraction (``make check-clocks``), against 0.325 ns for rev A and 0.519 ns
on a placement with rev A's tree stage (run record 2026-12-25 g100 clock
tree), and sign-off's clock skew is 0.330 ns, against 0.310 ns for rev A. The tree is balanced on
placement estimates that price long clock wires at about 1.7 times their
extracted capacitance. After routing, branches whose delay lies mostly in long
trunks therefore come out 0.21 to 0.31 ns faster, and the lane branches only
0.18 to 0.19 ns. Setup at ss keeps +1.585 ns at sign-off with this skew.

Measured figures
----------------

The figures below are those of the final layout of the release run
(run record 2026-12-25 release 1.3), with the views' column from the release
1.4 run. The finish stage times the layout with its own extraction, the second
column with the SPEF and SDC of the views (``make views-timing-check``), whose
extraction takes each corner's own cut resistances (section Hand-off
parasitics), and the last is sign-off's own extraction.

.. list-table:: Worst slack of the final layout in func (ns)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Corner and check
     - Finish stage
     - SPEF of the views
     - Sign-off
   * - ss, setup
     - +1.550
     - +1.580
     - +1.585
   * - ss, hold
     - +0.429
     - +0.477
     - +0.479
   * - tt, setup
     - not timed
     - +3.499
     - +3.497
   * - tt, hold
     - not timed
     - +0.182
     - +0.183
   * - ff, setup
     - +4.132
     - +4.145
     - +4.142
   * - ff, hold
     - +0.099
     - +0.093
     - +0.093

.. list-table:: Size, clock and power of the final layout
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Cells and area after synthesis, the seven macros included
     - 16,690, 2,178,874 um2
   * - Cells and standard-cell area of the final layout, at sign-off
     - 24,093 placed cells, 16,665 of them logic, 273,973 um2
   * - Clock skew of ``clk`` at sign-off, and the spread of its register clock
       arrivals at ss (``make check-clocks``)
     - 0.330 ns, 0.283 ns (aim 0.19 ns)
   * - Power at the sustained workload, tt, 100 MHz, and its leakage
     - 108.45 mW, 0.124 mW
   * - Static IR drop on ``VDD`` and ``VSS``
     - 15.1 mV (0.84%), 15.1 mV (0.84%)

Hand-off parasitics
===================

The SoC times the block flat, with the netlist and the SPEF of its views
(*Loksa-BF integration notes*, section Views). Those files must describe the
layout that sign-off judged, at each corner's own values.

Extraction of the views
-----------------------

Sign-off extracts each corner with the kit's RC rules of that corner (max at
ss, nominal at tt, min at ff), by OpenROAD's extractor, and sets the kit's
nominal cut resistances at every corner (mcon 9.3 ohm, via 4.5, via2 and via3
3.41, via4 0.38), since the flow platform's technology LEF gives the cuts
none. The views' SPEF is extracted by the same extractor from the final DEF,
with the same rules, and with the cut resistances of the kit's technology LEF
of the same corner: at ss mcon 23, via 15, via2 and via3 8 and via4 0.891 ohm
(a met1 to met4 stack 54 ohm against 20.6 at nominal), at ff 1.6, 2.0, 0.5,
0.5 and 0.012 ohm (4.6 ohm a stack).

Up to release 1.3 the views' SPEF came from the router's own extractor with
the nominal cut resistances at every corner. Rev B's overflow flag path
(``u_east_tx.lane[0]`` to ``u_east_tx.overflow``) read -0.082 ns at ss with
it, against +0.139 ns at sign-off. The cause was the extractor and not the
cuts or the wires: with the same rules and cut resistances the router's
extractor gives the nets 18% more capacitance than sign-off's (median over
all nets, 29% on nets under 20 um, none on nets over 100 um), about 0.11 fF
more at each mcon and 0.16 fF at each met1 to met2 via, so each of the flag
path's 21 data stages is 1 to 6% slower, 0.243 ns in all, while the long
clock nets come out slightly lighter. With every cut resistance at zero the
router's extraction still gives -0.085 ns, and sign-off's extractor +0.141 ns.
The nets of the flow, the nets that rev A1's metal route spliced into held
wiring and the nets that the ECO route step routed for the flag stage and rev
B differ in the same way once their lengths are compared (run record
2026-12-25 hand-off parasitics). The views' extraction was therefore moved to
sign-off's extractor, every revision's views were rebuilt, and rev B's flag
path reads +0.119 ns at ss with its views, 0.018 ns below sign-off, from the
slow corner's cut resistances. Which extractor is nearer the silicon was not
measured.

The views' timing check
-----------------------

``make views-timing-check`` times the final layout of each current stepping
with its own views' SPEF and SDC, in func and shift at ss, tt and ff, one
session each with only that corner's libraries loaded, and fails on a negative
setup or hold slack, on a missing corner or mode and on a driver of a loaded
net without parasitics. It stands in for the corners' own cut resistances,
which sign-off does not read. The SDC's driving cells name the slow library;
at tt and ff the check takes the same cells from the corner's library.
``make views-timing-cases`` shows it failing on three bad inputs of rev B:
the slow corner's SPEF written by the router's extractor as in release 1.3
(-0.082 ns), the same SPEF without the net into the overflow flag register,
and a missing result of shift mode at ff. Both run in ``make signoff``.

.. list-table:: Steppings
   :header-rows: 1
   :widths: 20 20 60

   * - Stepping
     - In the check
     - Why
   * - Rev A
     - figures printed
     - superseded by rev A1, which carries its function and the zone check
   * - Rev A1
     - current
     - the default 85 MHz stepping
   * - Flag stage
     - not covered
     - the step between rev A1 and rev B, with no hand-off views
   * - Rev B
     - current
     - the 85 MHz stepping with the overflow flag and the rounding
   * - Loksa-BF-100
     - current
     - the 100 MHz grade
   * - Rev C
     - current
     - the 85 MHz all-layer stepping with rev A1's function and gated macro
       ports, for a new tapeout

Rev B1
------

The plan held a rev B1, a metal-only change of rev B's final database, for
whatever of the flag path stayed short with the views' own extraction. With
the views extracted by sign-off's extractor at each corner's cut resistances,
rev B meets its views' timing at every corner and mode (+0.119 ns of setup at
ss, +0.103 ns of hold at ff), and rev A1 does too (+0.319 ns and +0.102 ns),
so neither rev B1 nor rev A2 was built: no metal change has anything left to
mend. For a later change to the flag path, the free spare gates within 90 um
of each of its nets are listed in the run record: the first seven nets have
four to sixteen, the next twelve one between them (an inverter 85 um away),
and only the last two have a ``buf_2`` within reach.

Rev C, gated macro ports
========================

Rev C is the 85 MHz block's all-layer stepping with rev A1's function, the
zone check included, written in RTL. It differs in one respect: each of the
14 macro ports is clocked only at the edges that use it. The kit's SRAM view
charges 13.8 pJ at every rising edge of a macro clock pin, selected or not,
so in rev A1 the 14 clock pins take about 33 mW of the 87.27 mW that the
block draws at the workload, while only about four ports work in a streaming
cycle. Rev C drops into rev A's place in the SoC as Loksa-BF-100 does: same
ports, pin positions and pin order, outline and met5 straps, frozen to rev A's
final DEF, with the seven macros where rev A has them. It reads ID.REVISION =
0x0C. Its files are its own (``revc/``, ``constraints/loksa_bf_revc.sdc``,
``signoff/loksa_bf_revc.toml``), so rev A's files stay as released.

Port gates
----------

Each macro port has a ``clock_gate`` of its own inside ``sram_512x32``
(``u_port0_gate`` and ``u_port1_gate``), and the gate's output is the only
load of the macro clock pin. The gate's enable is the port's select for the
coming edge, the same term that drives the chip select low, with every
requester of the port in it.

.. list-table:: Gate enables
   :header-rows: 1
   :widths: 22 38 40

   * - Port
     - Select
     - Extra edges
   * - Corner-turn port 0
     - control port access to the bank, or a writer store into it
     - none
   * - Corner-turn port 1
     - a sequencer read of the bank
     - the edge after each read, every edge under core reset
   * - Coefficient port 0
     - control port access to the bank
     - none
   * - Coefficient port 1
     - an issue (every lane reads at each issue)
     - the edge after each issue, every edge under core reset

The testbench records each port 1 enable and address as the macro sampled
them at its last rising edge, and checks the records after every falling edge
of ``clk``. A gate that closed after a read would leave the read in the record.
The port 1 gate therefore also opens at the edge after each selected edge, so
the macro samples its chip select high once after every read, and at every
edge while the core reset is asserted. A register beside the gate
(``selected1``, cleared by the core reset) holds the select of the last edge.
Port 0 has no such edge, because no check reads what port 0 sampled.

The gate's latch passes the enable while ``clk`` is low, so the enable must be
settled before the gate's own clock rises, which is earlier than the macro pin
by the gate's delay. The enable is the chip select's term, so its path is no
longer than the chip select's.

The macros hold no scan state. The macro gates take their test enable low, and
their enable is forced low while ``scan_en`` is 1, so no macro clock pulses in
shift and shifting makes no random access. In capture the gates follow their
selects. The lane, ZONE, CTRL and east queue gates keep their test enable on
``scan_en`` as in rev A.

Clock tree and layout
---------------------

Rev A's clock tree stage takes the macro clock pins off the tree and drives
each from a ``clkbuf_16`` on a tap, and passes over clock gates. Rev C has a
stage of its own (``revc/flow/cts.tcl``). It takes the 14 port gates off the
core clock before the tree is built, chooses each macro's tap as rev A's stage
does (the net above the leaf buffers of the macro's port 1 capture registers,
moved up the tree while the macro clock's lead over those registers is under
0.15 ns), and drives each gate's clock pin from a ``clkbuf_16`` beside the
tap's driver. It fails if a macro clock pin is not driven by its own gate
alone, or if a gate stands more than 60 um from its pin.

The port 1 gates stand in the band beside the clock pins and the port 0 gates
in the outer channels, 1 um past the halo. They are put there after global
placement with the cells that drive their enables alone, back through buffers.
Held there during global placement, the gates drew their enable logic and its
registers apart and the tree grew three levels deeper. Left free after it, the
enable cells followed the chip select nets that they share to the macros'
sides, out of reach of the spare cells. Detailed placement holds the spare
cells while it improves the placement, because the improvement pulled one
cluster's flop and tie cell 80 um towards the flop's scan neighbours.

Rev C keeps rev A's spare-cell plan, the eight scan chains and the floorplan
check, and takes rev A's pins from rev A's committed abstract.

Checks
------

.. list-table:: Checks of rev C
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Does
   * - Testbench
     - Rev A1's, with rev C's ID value by a patch of one line
       (``revc/bench.patch``), which ``make revc-check-bench-patch`` holds to
       that line
   * - Gate check (``tests/revc_macro_gate_check.sv``)
     - At every core edge, each macro port's clock pulses exactly when its
       select is active, at its deselect edge or under reset, and never while
       ``scan_en`` is 1. A select without a pulse is a lost access, any other
       pulse lost power.
   * - Lane gate check (``tests/revc_lane_gate_check.sv``)
     - Rev A's rules for the three gates named ``u_clock_gate`` under
       ``lanes[N]``
   * - Equivalence
     - The final netlist against rev C's RTL, and rev C's RTL against rev
       A1's patched RTL with REVISION set to 0x0C, register by register where
       the gating leaves the logic alone
   * - Scan shift
     - Every chain, with every macro clock pin still during the shift
   * - Clock tree stage cases
     - The stage fails on a gate moved 200 um from its pin and on a macro
       clock pin left on the core clock
   * - Macro clocks (``make revc-macro-clocks``)
     - Arrival of both ports' clocks at the pins through the gates, the lead
       over the capture registers, the half-cycle captures and the gate enables
       at ss and ff with sign-off's parasitics

The gate and lane gate checks fail on a corner-turn port 0 gate held open and
a lane gate held open, which the testbench alone passes, and on a port 1 gate
held shut (``make revc-check-gates-cases``).

Measured figures
----------------

.. list-table:: Rev C against rev A1 at sign-off (run record 2026-12-25 rev C)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Rev A1
     - Rev C
   * - Power at the workload, tt
     - 87.27 mW
     - 62.87 mW (goal at most 66.0)
   * - Macro clock pins
     - 32.87 mW
     - 8.25 mW
   * - Port duty, coefficient port 1 / corner-turn port 1
     - 1
     - 0.843 / 0.231 each
   * - Port duty, coefficient port 0 / corner-turn port 0
     - 1
     - 0.003 / 0.013 each
   * - Setup at ss / tt / ff
     - +0.322 / +0.998 / +1.259 ns
     - +0.323 / +1.000 / +1.259 ns
   * - Hold at ss / tt / ff
     - +0.376 / +0.170 / +0.103 ns
     - +0.308 / +0.178 / +0.079 ns
   * - Port 1 clock lead over its capture registers, ss / ff
     - at least 0.15 ns by the stage's rule
     - 0.389 to 0.680 / 0.18 to 0.28 ns
   * - Gate enable setup at ss, worst
     -
     - 3.729 ns
   * - Clock skew of clk
     - 0.310 ns
     - 0.399 ns
   * - Cells after synthesis
     - 15,792
     - 15,965

The power report shows no other register group that is worth a gate: the
corner-turn capture registers of all four banks take 0.39 mW, and gating the
three that are not read would save about 0.3 mW while changing their contents
at the edges without a read. They stay on the free clock.

Loksa-BF-S, compact derivative
==============================

Loksa-BF-S is rev C's netlist in a smaller outline for the SoC's next die,
with rev C's RTL, function, ID, constraints and testbench unchanged. Its
limits are every limit of the 85 MHz block, power at the workload of at most
66.0 mW, a die of at most 3.60 mm2 and an aspect of 2.3 to 2.8, long side west
to east (``signoff/loksa_bf_s.limits.toml``). Its files are in ``bfs/``, and its
sign-off configuration is ``signoff/loksa_bf_s.toml``.

Outline
-------

The width is bound by the four corner-turn banks in one row (2,912.4 um with
the 60 um gaps), and every read port faces the band, so the area is recovered
in height. The macros keep their rows, order and orientations, the outer
channels keep rev C's heights within 0.2 um (63.28 and 64.80 um), and the row
ends shrink to 40 um.
The die is then 2,992.30 um wide, and its height is 982.76 um plus the band,
which stands on the 6.9 um macro grid.

The band was chosen by trial at global route. The same netlist and settings
were placed and routed globally at bands of 197.6, 204.5 and 211.4 um, and a
band was taken only with no overflow at any of the global route stage's three
routes, no negative placed slack at ss, 0.3 ns more on the logic-bound lane
paths, and hold met at ff after repair. All three passed, so the smallest,
197.6 um, sets the outline: 2,992.30 x 1,180.48 um, 3.532 mm2 and 2.535:1, at
63.7% utilization of the core by cells, taps and macros. The floorplan
derives the rows from the band and stops on an outline more than 2% off 2.54:1
or a point off 63%.

Placement of the units
----------------------

In a 200 um band the logic spreads over the band's whole length, so the units
are gathered by regions during global placement, which are released after
it:

* The east port registers stand in a 150 x 100 um corner of the free area at
  the east end of the coefficient row, and the west receiver and writer in the
  free area at its west end.
* The east transmitter's queue, with its read logic back to the queue
  registers, stands between lanes 1 and 2 in a 200 um region, so that only the
  port register's inputs run east.
* Each bank's capture registers stand above its read pins, and the select and
  broadcast register over the middle gap of the corner-turn row.
* Each lane, its registers and the logic that drives them, stands under its
  coefficient bank, halfway into the gaps on either side and 80 um into the
  band's ends for the outer lanes.

The short ends of the corner-turn row are soft-blocked, because a cell placed
there is cut off from the band. The sequencer and the control registers are
left to the placer, which puts them at the east end of the band and in the
east free area.

Supply grid and routing
-----------------------

The met5 straps keep the SoC grid's width and pair pitch (3.4 um, 129.2 um),
and the pattern is shifted so that two straps of each net lie wholly in the
band, centred, on a met5 track where one lets all four fit. In the 197.6 um
band none does, so the first VDD strap stands at 105.0 um. Sign-off feeds the
straps only at their west and east ends, as for every stepping.

Global routing gives met1 its whole capacity. Rev A cuts it by 5% for pin
access, but the derivative's band is the limit of its horizontal tracks, and
detailed routing closes without the cut.

Clock tree, spares and the routed ECO
-------------------------------------

The derivative's clock tree stage (``bfs/flow/cts.tcl``) is rev C's, with one
``clkbuf_4`` tap per macro on the tree net feeding a ``clkbuf_16`` for each
port gate, so that each macro loads the tree with one small input. The tap is
raised as rev C's buffers are. This is the cause of rev C's larger skew (run
record 2026-12-25 Loksa-BF-S): rev C hangs two ``clkbuf_16`` inputs a macro on
the balanced tree, and on its deeper tree they land on weak leaves.

The spare plan is rev C's mix and reach. The band's tiles are as wide as the
150 um reach allows at half the band's height, less 5 um for legalization, so
the band takes 34 clusters, and the free areas at the ends of the coefficient
row are tiled at the pitch where they hold logic, with a 20 um grace at the
tile edges. The 53 clusters take 2.47% of the logic cells.

A routed ECO stage (``bfs/flow/eco.tcl``) runs between detailed routing and
the final stage. It hangs the bridge reset's first stage on the ``hresetn``
input buffer when it misses setup behind the AHB reset tree, then repairs
slew and setup on wires extracted as the final stage does, to 0.25 ns of
setup, since the views' extraction reads up to 0.18 ns less on the band's long
reset and lane paths. The changed nets are routed again, and the stage fails
on any router violation.

Measured figures
----------------

.. list-table:: Loksa-BF-S against rev C at sign-off (run record 2026-12-25 Loksa-BF-S)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Rev C
     - Loksa-BF-S
   * - Die, utilization
     - 3,133.52 x 1,566.72 um, 4.909 mm2, 46%
     - 2,992.30 x 1,180.48 um, 3.532 mm2, 63.7%
   * - Power at the workload, tt
     - 62.87 mW
     - 64.70 mW (goal at most 66.0)
   * - Setup at ss / tt / ff
     - +0.323 / +1.000 / +1.259 ns
     - +0.088 / +0.930 / +1.213 ns
   * - Hold at ss / tt / ff
     - +0.308 / +0.178 / +0.079 ns
     - +0.530 / +0.225 / +0.118 ns
   * - Clock skew of clk
     - 0.399 ns
     - 0.322 ns
   * - Static IR drop, VDD and VSS
     - 0.51%, 0.50%
     - 0.67%, 0.65%
