==================
Loksa-BF interface
==================

``loksa_bf`` has two AXI4-Stream ports on the core clock ``clk``, an AHB-Lite
slave on the fabric clock ``hclk``, and test ports. The two clocks are
asynchronous. ``clk`` runs at its grade's frequency (85 MHz, or 100 MHz for
Loksa-BF-100), and ``hclk`` at 50 MHz or lower, at any phase to ``clk``. You
may stop ``hclk`` while no AHB access is in progress. Every output comes from a
flop, except ``scan_out``, which is tied to 0 in the RTL and stitched after
placement. This document describes the block with ``LANES`` = 3, the only value
that is built. The data formats, the writer's rules and the minimum reset
lengths are given in *Loksa-BF specification*, sections Number formats, Writer
rules and Resets.


Ports
=====

.. list-table:: Ports
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 85 MHz (11.764 ns)
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, active low
   * - ``west_tvalid``
     - in
     - 1
     - ``clk``
     - West sample valid
   * - ``west_tready``
     - out
     - 1
     - ``clk``
     - West ready, from a flop
   * - ``west_tdata``
     - in
     - 32
     - ``clk``
     - I = [11:0], Q = [27:16], signed. Other bits are ignored.
   * - ``west_tuser``
     - in
     - 15
     - ``clk``
     - {zone[14:11], channel[10:6], bin[5:0]}
   * - ``west_tlast``
     - in
     - 1
     - ``clk``
     - Last sample of a window (channel 31, bin 63)
   * - ``east_tvalid``
     - out
     - 1
     - ``clk``
     - East beam bin valid
   * - ``east_tready``
     - in
     - 1
     - ``clk``
     - East ready
   * - ``east_tdata``
     - out
     - 32
     - ``clk``
     - I = [15:0], Q = [31:16], signed
   * - ``east_tuser``
     - out
     - 12
     - ``clk``
     - {beam[11:6], bin[5:0]}
   * - ``east_tlast``
     - out
     - 1
     - ``clk``
     - Last beam bin of a window (beam 47, bin 63)
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 50 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     -
     - AHB reset, active low, released synchronously to ``hclk``
   * - ``hsel``
     - in
     - 1
     - ``hclk``
     - Slave select
   * - ``haddr``
     - in
     - 16
     - ``hclk``
     - Byte address (offset in the block)
   * - ``htrans``
     - in
     - 2
     - ``hclk``
     - Transfer type
   * - ``hwrite``
     - in
     - 1
     - ``hclk``
     - Write when 1
   * - ``hsize``
     - in
     - 3
     - ``hclk``
     - Transfer size, 3'b010 only
   * - ``hwdata``
     - in
     - 32
     - ``hclk``
     - Write data
   * - ``hready``
     - in
     - 1
     - ``hclk``
     - Bus ready (previous transfer complete)
   * - ``hreadyout``
     - out
     - 1
     - ``hclk``
     - Slave ready
   * - ``hresp``
     - out
     - 1
     - ``hclk``
     - 0 OKAY, 1 ERROR
   * - ``hrdata``
     - out
     - 32
     - ``hclk``
     - Read data
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional use
   * - ``test_mode``
     - in
     - 1
     -
     - Passes the raw resets to the flops, 0 in functional use
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs, chain n on bit n
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs, tied to 0 in the RTL

In functional use you must hold ``scan_en`` and ``test_mode`` at 0.


West stream
===========

A sample is transferred at a rising edge of ``clk`` at which ``west_tvalid``
and ``west_tready`` are both 1.

.. list-table:: West sample
   :header-rows: 1
   :widths: 18 30 52

   * - Field
     - Bits
     - Meaning
   * - I
     - ``west_tdata[11:0]``
     - Signed 12-bit
   * - Q
     - ``west_tdata[27:16]``
     - Signed 12-bit
   * - Unused
     - ``west_tdata[31:28]``, ``west_tdata[15:12]``
     - Ignored
   * - bin
     - ``west_tuser[5:0]``
     - 0 to 63
   * - channel
     - ``west_tuser[10:6]``
     - 0 to 31
   * - zone
     - ``west_tuser[14:11]``
     - Range zone of the window, 0 to 15
   * - tlast
     - ``west_tlast``
     - 1 on channel 31, bin 63 and on no other sample

A window is 2,048 samples sent in channel order. The sample of position
p = 64 channel + bin comes p-th, so the 64 bins of channel 0 come first and
bin 63 of channel 31 comes last. The zone field should be the same in each
sample of a window. The first sample written into a window sets its zone. In
rev A the zone fields of later samples are used only in the comparison for
repeated samples. From rev A1 on, a later sample that is written into the
window with another zone also sets STATUS.SEQ_ERR, and it is written as usual
(section Zone check). The block places each sample by its tuser. Lost,
repeated and misordered samples, a mismatched tlast and a start in mid-window
are handled as given in *Loksa-BF specification*, section Writer rules, and
set STATUS.SEQ_ERR.

``west_tready`` comes from a flop behind a two-entry skid register, so it may
be 0 before ``west_tvalid`` rises. It is 0 during core reset, and it falls
when the skid is full. The skid fills when RUN is 0 and no window is open, or
when the sample at its head waits for its location to be freed by the
sequencer. While locations are free the block takes one sample per cycle.


East stream
===========

A beam bin is transferred at a rising edge of ``clk`` at which
``east_tvalid`` and ``east_tready`` are both 1.

.. list-table:: East beam bin
   :header-rows: 1
   :widths: 18 30 52

   * - Field
     - Bits
     - Meaning
   * - I
     - ``east_tdata[15:0]``
     - Signed 16-bit
   * - Q
     - ``east_tdata[31:16]``
     - Signed 16-bit
   * - bin
     - ``east_tuser[5:0]``
     - 0 to 63
   * - beam
     - ``east_tuser[11:6]``
     - 0 to 47
   * - tlast
     - ``east_tlast``
     - 1 on beam 47 of bin 63, the last beam bin of the window

A window gives 48 x 64 = 3,072 beam bins. They leave in bin order 0 to 63.
Within a bin they leave by beam step m = 0 to 15, and within a step by lane
0, 1 and 2, which form beams m, 16 + m and 32 + m. The beams of a bin
therefore come in the order 0, 16, 32, 1, 17, 33 and so on up to 15, 31, 47.

``east_tvalid`` does not wait for ``east_tready``. Once ``east_tvalid`` is 1,
``east_tdata``, ``east_tuser`` and ``east_tlast`` hold until the transfer.
Core reset is the only exception (see section Requests that meet). With
``east_tready`` held high the three beam bins of a step leave on consecutive
cycles, the last of them 11 cycles after the corner-turn read of its last
channel (*Loksa-BF specification*, section Pipeline and latency).

``east_tready`` may stay low for any time. The queue behind the port register
holds two beam steps of raw results, the sequencer pauses at the next beam-step
boundary, and nothing is lost. Once the sequencer has stopped, the writer soon
finds its next location not yet freed, and the west stream stops in turn.


AHB-Lite slave
==============

Transfers
---------

An address phase is taken when ``hsel``, ``htrans[1]`` (NONSEQ or SEQ) and
``hready`` are 1 at a rising edge of ``hclk``. IDLE and BUSY transfers, and
cycles with ``hsel`` = 0, get OKAY without a wait state. Only word accesses
are served (``hsize`` = 3'b010 and ``haddr[1:0]`` = 0). Bursts are served as a
sequence of single transfers.

Every taken transfer has at least one wait state, since ``hreadyout`` is 0 in
its first data-phase cycle. ``hwdata`` is captured at the end of that cycle.
The number of wait states depends on the access and on the phase of the two
clocks, and you must not rely on it. An access completes within 16
``hclk`` cycles of its address phase.

.. list-table:: Responses
   :header-rows: 1
   :widths: 14 86

   * - Response
     - Data-phase cycles
   * - OKAY
     - One or more cycles with ``hreadyout`` = 0 and ``hresp`` = 0, then one
       cycle with ``hreadyout`` = 1 and ``hresp`` = 0. For a read,
       ``hrdata`` is valid in that last cycle.
   * - ERROR
     - One or more cycles with ``hreadyout`` = 0 and ``hresp`` = 0, then one
       cycle with ``hreadyout`` = 0 and ``hresp`` = 1, then one cycle with
       ``hreadyout`` = 1 and ``hresp`` = 1.

``hrdata`` is specified only in the last cycle of an OKAY read, and it is 0
during AHB reset. An access answered with ERROR has no effect.

Errors
------

.. list-table:: Where each error is decided
   :header-rows: 1
   :widths: 50 25 25

   * - Error
     - Decided in
     - Crosses to the core
   * - ``hsize`` other than 3'b010, or ``haddr[1:0]`` other than 0
     - ``ahb_port``, from the registered address-phase values
     - no
   * - Core domain in reset when the request arrives, or ``core_reset_n``
       falling while it is served
     - ``cdc_bridge``, core half
     - yes
   * - Offset not mapped (section Register map)
     - ``control_regs``
     - yes
   * - Corner-turn bank access, or coefficient bank write, while BUSY is 1
     - ``control_regs``
     - yes
   * - Coefficient bank at or above ``LANES`` (0x9800 to 0x9FFC)
     - ``control_regs``
     - yes

A write to ID or to a read-only field gets OKAY and is ignored.


Register map
============

The offset is ``haddr[15:0]``. Unused bits read 0 and ignore writes. Each
register is reset to the value shown by the core reset. A register write takes
effect in one core cycle once the request reaches ``control_regs``.

.. list-table:: Access types
   :header-rows: 1
   :widths: 14 86

   * - Type
     - Meaning
   * - RO
     - Read only. Writes are ignored.
   * - RW
     - Read and write
   * - W1P
     - Writing 1 acts once. Writing 0 has no effect, and the field reads 0.
   * - W1C
     - Sticky. Set by the hardware, cleared by writing 1. Writing 0 has no
       effect.

.. list-table:: Registers
   :header-rows: 1
   :widths: 12 12 9 14 8 14 31

   * - Offset
     - Register
     - Bits
     - Field
     - Type
     - Reset
     - Meaning
   * - 0x0000
     - ID
     - [31:16]
     - (constant)
     - RO
     - 0x4C42
     - Block identifier
   * -
     -
     - [15:8]
     - REVISION
     - RO
     - 0x0A
     - Revision, 0x0A for rev A (section Overflow flag for the others)
   * -
     -
     - [7:0]
     - LANES
     - RO
     - 0x03
     - Number of lanes. ID reads 0x4C420A03 in rev A.
   * - 0x0004
     - CTRL
     - [0]
     - RUN
     - RW
     - 0
     - Writer runs. Clearing takes effect at the next window boundary.
   * -
     -
     - [1]
     - FLUSH
     - W1P
     - 0
     - Closes the open window and puts the writer in sync state
   * -
     -
     - [11:8]
     - SCALE
     - RW
     - 0
     - Right shift of the accumulator, 0 to 15
   * - 0x0008
     - STATUS
     - [0]
     - BUSY
     - RO
     - 0
     - RUN, or a window open, or a written bin not yet read
   * -
     -
     - [1]
     - SEQ_ERR
     - W1C
     - 0
     - A west sample broke the writer rules
   * -
     -
     - [2]
     - OVERFLOW
     - RO
     - 0
     - Reserved, reads 0 in rev A. W1C in rev B (a scaled result left the
       16-bit range).
   * -
     -
     - [31:16]
     - WINDOWS
     - RO
     - 0
     - East transfers with ``east_tlast`` = 1 since core reset, modulo 2^16
   * - 0x0040 + 4n
     - ZONE[n], n = 0 to 15
     - [15:0]
     - INVR
     - RW
     - 0
     - Inverse range of zone n, unsigned Q0.16

A CTRL write writes RUN, FLUSH and SCALE together, so write FLUSH with the
RUN and SCALE values that you want to keep. SCALE is applied as each result
enters the east port register. A ZONE entry is read by the sequencer at the
first issue of each window whose zone selects it. BUSY must be 0 before you
access a corner-turn bank or write a coefficient bank. To stop the block,
clear RUN, and set FLUSH as well if the FFT may have stopped in mid-window,
then poll STATUS until BUSY is 0.


Zone check
==========

From rev A1 on, the block also checks the zone field of the samples that it
writes into an open window. A sample written by rule 6 or rule 7 of the
writer (*Loksa-BF specification*, section Writer rules) whose zone field
differs from its window's zone sets STATUS.SEQ_ERR. It is written and sent as
in rev A, and the window keeps its zone. The window's zone is the zone field
of the first sample written into it, and that sample is not compared. Samples
that are dropped or that close a window are not compared either, nor are
samples while no window is open. Every case is given in *Loksa-BF
specification*, section Rev A1 changes. Rev A1 reads ID.REVISION = 0x2A, and
the flag stage and rev B, which are built on rev A1, make the same check. Rev C
has rev A1's function in every register and port and reads ID.REVISION = 0x0C
(ID 0x4C420C03).

.. list-table:: Outcomes for the zone check
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Zone mismatch and SEQ_ERR clear in one core cycle
     - SEQ_ERR stays set. A clear removes only sets of earlier cycles.
   * - Zone mismatch while a clear crosses the bridge
     - The order is free. A mismatch written before the core cycle that
       serves the clear is cleared, one written in that cycle or later leaves
       SEQ_ERR set.
   * - STATUS read against a zone mismatch
     - The order is free. The read returns SEQ_ERR as it stands in the core
       cycle that serves it, so a mismatch written in that cycle or later is
       seen by the next read.
   * - Zone mismatch against FLUSH
     - The order is free. A sample handled before the FLUSH takes effect is
       compared. A sample handled after it falls under the sync rule and is
       dropped with SEQ_ERR.
   * - Zone mismatch after RUN is cleared
     - Compared as while running, as long as the window stays open
   * - Core reset
     - Clears SEQ_ERR and the zone of both windows in the store. The first
       window after the reset takes its zone from its channel 0, bin 0.


Overflow flag
=============

In the flag stage and in rev B, STATUS bit 2 is the sticky OVERFLOW flag and
ID.REVISION names the revision. Rev B also rounds and saturates I and Q of
``east_tdata`` (*Loksa-BF specification*, section Output rounding). The rest
of the register map is as in rev A1.

.. list-table:: Fields that differ from rev A
   :header-rows: 1
   :widths: 12 9 14 8 14 43

   * - Register
     - Bits
     - Field
     - Type
     - Reset
     - Meaning
   * - ID
     - [15:8]
     - REVISION
     - RO
     - constant
     - 0x0A for rev A, 0x2A for rev A1, 0x3A for the flag stage and 0x1B
       for rev B. ID reads 0x4C420A03, 0x4C422A03, 0x4C423A03 and
       0x4C421B03. Rev C, which has no OVERFLOW flag, reads 0x0C (ID
       0x4C420C03).
   * - STATUS
     - [2]
     - OVERFLOW
     - W1C
     - 0
     - A result entered the east port register with I or Q outside
       -32,768 to 32,767, judged before the low 16 bits are taken in the flag
       stage and after rounding in rev B (*Loksa-BF specification*, section
       Overflow flag)

To clear OVERFLOW you write STATUS with bit 2 set. Writing 0 to bit 2 has no
effect, and SEQ_ERR in bit 1 is cleared on its own. The clear takes effect in
the core cycle that serves the write. Only the core reset clears the flag. It
reads 0 after core reset until a result overflows, and an AHB reset alone
leaves it as it was.

.. list-table:: Outcomes for OVERFLOW
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Overflow and clear in one core cycle
     - OVERFLOW stays set. A clear removes only sets of earlier cycles.
   * - Overflow while a clear crosses the bridge
     - The order is free. An overflow before the core cycle that serves the
       clear is cleared, one in that cycle or later leaves the flag set. Read
       STATUS after the clear to learn whether a new overflow came.
   * - STATUS read taken while the bridge serves an earlier access
     - The read waits with ``hreadyout`` = 0 and is served in the core after
       the earlier access. A read right behind a clear (its address phase in
       the last cycle of the write's data phase) therefore reads 0 unless a
       new overflow came.
   * - STATUS read against an overflow
     - The order is free. The read returns the flag as it stands in the core
       cycle that serves it, so an overflow while the read crosses is seen by
       this read or the next one. A read never clears the flag.
   * - SCALE write against queued results
     - Each result sets the flag or not with the SCALE value that its data
       uses (section Requests that meet).
   * - Core reset, AHB reset
     - The core reset clears the flag. An AHB reset alone does not, and the
       first read after it returns the flag.


Bank windows
============

Bank accesses use port 0 of the macro. The access is registered in the core
domain one cycle before the macro samples it, and read data is captured at the
following rising edge. Bank contents are not reset.

.. list-table:: Bank windows
   :header-rows: 1
   :widths: 24 36 40

   * - Offset
     - Bank
     - Access
   * - 0x4000 to 0x47FC
     - Corner-turn bank 0
     - Read and write while BUSY is 0
   * - 0x4800 to 0x4FFC
     - Corner-turn bank 1
     - Read and write while BUSY is 0
   * - 0x5000 to 0x57FC
     - Corner-turn bank 2
     - Read and write while BUSY is 0
   * - 0x5800 to 0x5FFC
     - Corner-turn bank 3
     - Read and write while BUSY is 0
   * - 0x8000 to 0x87FC
     - Coefficient bank 0 (lane 0, beams 0 to 15)
     - Read at any time, write while BUSY is 0
   * - 0x8800 to 0x8FFC
     - Coefficient bank 1 (lane 1, beams 16 to 31)
     - Read at any time, write while BUSY is 0
   * - 0x9000 to 0x97FC
     - Coefficient bank 2 (lane 2, beams 32 to 47)
     - Read at any time, write while BUSY is 0
   * - 0x9800 to 0x9FFC
     - None (lane 3 is not built)
     - ERROR

In both windows ``haddr[12:11]`` selects the bank and ``haddr[10:2]`` the word.
Any offset that is not listed here or in the register map gets ERROR.

A corner-turn buffer address a (11 bits, bank a[10:9] and word a[8:0]) is at
offset 0x4000 + 4a. Position j = 64 channel + bin of window k is stored at
a = rotl11(j, 6k mod 11), where rotl11 rotates the 11-bit value left, and the
writer stores the word {4'b0, Q, 4'b0, I}.

The coefficient of lane L for beam step m (beam 16L + m) and channel c is at
offset 0x8000 + 0x800 L + 0x80 m + 4c. Its word holds the curvature term in
bits [31:16] (signed) and the far-field delay in bits [15:0] (unsigned).


Requests that meet
==================

The table gives the outcome wherever two requests can meet on one address or
resource, or says that the order is free. "The order is free" means that
either order can occur and both outcomes are correct.

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Bank write against a sequencer read
     - They never meet. A corner-turn access or a coefficient write gets ERROR
       and has no effect while BUSY is 1. BUSY is 0 only after the last
       corner-turn read of the last written window has entered its macro, and
       the coefficient reads run five cycles ahead of it. BUSY stays 0 until
       an AHB write sets RUN. Beam bins still in the lanes or the east queue
       are sent unchanged.
   * - AHB bank access against the writer on corner-turn port 0
     - They do not meet. The writer is stopped at a window boundary whenever
       BUSY is 0.
   * - AHB coefficient read against a sequencer read of the same word
     - Allowed at any time. Port 0 and port 1 may read the same word in the
       same cycle, and both return the stored word. The order is free.
   * - ZONE write against a window start
     - A window uses ZONE[z] as it stands in the core cycle of its first issue
       (bin 0, beam step 0, channel 0). A write that has taken effect before
       that cycle is used, a later one first applies to the next window with
       zone z. From the bus the order is free, and all 3,072 beam bins of the
       window use one value, old or new, never a mix.
   * - ZONE write during a window
     - No effect on windows whose first issue has passed
   * - SCALE write against queued results
     - SCALE is applied when a result enters the east port register. Results
       in the lanes or the queue when the write takes effect leave with the
       new value. I and Q of one beam bin always share one value, while the
       beam bins of one step or one window may be split between the old and
       the new value.
   * - RUN cleared in mid-traffic
     - The open window is completed by further samples or closed by FLUSH.
       After it, samples wait and ``west_tready`` falls once the skid holds
       two. All written windows are read and sent, and BUSY falls after the
       last corner-turn read.
   * - RUN set
     - The sample at the head of the skid is handled at once, under the sync
       rule if the writer is in sync state.
   * - FLUSH in mid-window
     - The open window is closed at once and still sent in full, with stale
       data at its missing positions. The writer then drops samples until
       channel 0, bin 0, and each dropped sample sets SEQ_ERR. FLUSH sets no
       SEQ_ERR itself.
   * - FLUSH between windows
     - Clears the last-accepted record and puts the writer in sync state.
       Nothing else changes.
   * - West sample against FLUSH or a RUN change
     - The order is free. A sample that reaches the head of the skid in the
       cycle in which the register write takes effect is handled under either
       the old or the new setting.
   * - RUN and FLUSH in one write
     - FLUSH acts, then the new RUN value applies. Because FLUSH leaves no
       window open, RUN = 0 with FLUSH = 1 stops the writer at once, and
       BUSY falls when all written windows have been read. RUN = 1 with
       FLUSH = 1 leaves the writer running in sync state.
   * - West sample against the free check
     - The sample waits at the head of the skid until its location is freed.
       The freed-bin count advances in a register at the edge at which the
       last corner-turn read of the bin enters the macro, so the write enters
       the macro at a later edge. No sample of the next window reaches a read
       of the current one.
   * - SEQ_ERR set and cleared in one cycle
     - SEQ_ERR stays set. The same holds for OVERFLOW in rev B.
   * - STATUS read against a change of BUSY, SEQ_ERR or WINDOWS
     - The order is free. The read returns the value in the core cycle that
       serves it.
   * - Core reset (``rst_n``) during stream traffic
     - Transfers at the first two ``clk`` edges after ``rst_n`` falls still
       complete, and west samples taken at them are lost. Such a sample, like
       one already in the skid, may or may not have been written into the
       corner-turn buffer. After the second edge ``west_tready`` and
       ``east_tvalid`` are 0 until after release. The beam bin in the east
       port register and all results behind it are discarded. This is the
       only case in which ``east_tvalid`` falls without a transfer.
   * - Core reset during an AHB access
     - The access gets ERROR if its request reaches the core while
       ``core_reset_n`` is low, or if it was being served when
       ``core_reset_n`` fell. A register write among these has no effect, as
       all registers are reset. A bank write among these may or may not have
       reached its macro.
   * - AHB reset (``hresetn``) during an access
     - The access gets no response and may or may not take effect. A CTRL or
       ZONE write leaves the old or the new value, whole. A bank write is
       written whole or not at all. The streams and the beamformer are not
       affected. During AHB reset ``hreadyout`` = 1, ``hresp`` = 0 and
       ``hrdata`` = 0.
   * - Access in the first cycle after AHB reset
     - Served
   * - Access in the first cycle after core reset
     - Served when its address phase is sampled at or after the rising edge
       of ``rst_n``. An access sampled earlier gets ERROR and has no effect,
       or is served.
   * - West samples in the first cycles after core reset
     - ``west_tready`` rises at the third ``clk`` edge after ``rst_n`` rises,
       or at the fourth when the synchronizer misses the first. RUN is 0, so
       the skid takes two samples and ``west_tready`` falls until RUN is set.
       The writer is in sync state, and it drops all samples before channel
       0, bin 0 with SEQ_ERR.
   * - Both resets together
     - Each behaves as above. An access whose address phase comes at or after
       the later of the two releases is served.
   * - AHB accesses against each other
     - Serialized by ``hreadyout``. The next address phase is taken only with
       ``hready`` = 1, in the last cycle of the previous data phase, and each
       access has completed in the core before it is answered. Accesses
       therefore take effect in bus order, and a read after a write returns
       the written value of a RW field.
