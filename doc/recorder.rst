Recorder design notes
=====================

The recorder path takes four chosen channels off the channel stream,
requantizes them to 8-bit I/Q and writes them as whole blocks into four
two-port 1024x32 ring buffers on ``smp_clk``. The tracker writes its tone
records into a two-port 256x32 buffer in the same way. The framer drains all
five buffers on ``out_clk`` into frames of 16-bit words, and the recorder
output stage sends each word as two bytes with a forwarded ``rec_clk``. The
bus format is specified under Recorder bus in the Interface document.

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Work
   * - ``rsr_quasar``
     - smp_clk
     - frame time register, four ``rsr_quasar_writer`` lanes
   * - ``rsr_quasar_writer``
     - smp_clk
     - settings, requantizer, word packing, block writes, commit pointer, drop count
   * - ``rsr_quasar_requant``
     - none
     - shift, round and saturate of one 16-bit value
   * - ``rsr_framer``
     - out_clk
     - ``rec_ready`` synchronizer, pointers, round robin, read pipeline, header
   * - ``rsr_recorder_if``
     - smp_clk
     - byte serializer, ``rec_clk`` flop
   * - ``rsr_sram_2p1024x32``, ``rsr_sram_2p256x32``
     - both
     - macro wrappers, port A writes on smp_clk and port B reads on out_clk

Quasar writer
-------------

Each lane keeps its own copy of the QCFG settings. The copy is reloaded on
every cycle in which the lane is between blocks and has no sample, so a block
always runs with one channel and one shift. A reload that changes anything
sets the gap flag for the next block.

A block starts with the first sample of the lane's channel after the previous
block. At that sample the lane checks that the whole block fits:

- ``used = write_addr - read_ptr`` on 11 bits, and the block fits when
  ``used <= 958`` (1024 words less one block of 66). Between blocks the write
  address equals the commit pointer, but it gets there one cycle after the
  last sample, while the commit pointer needs two. After a settings change the
  next block can start two cycles after the last sample, so only the write
  address is early enough.
- The comparison is registered, so the decision is one cycle late. This is
  safe, because the read pointer only frees space.
- A block that does not fit is skipped whole. The lane counts it in its
  16-bit drop counter, which saturates, and sets the gap flag.

A kept block is written in this order:

1. In the cycle of the first sample, the seconds word (word 0, with the gap
   flag in bit 31) goes to the write register straight from ``ch_time``.
2. One cycle later the sample word (word 1) follows from a frame register
   loaded on ``ch_first``. That register still holds the right frame even
   when the first sample sat in slot 15.
3. Every second sample completes a data word with the sample held from the
   one before. After a one-sample frame at the first marker (Channelizer
   notes) the second sample of a block can come in the cycle of the sample
   word. Its data word is then held for one cycle and written after the
   sample word.
4. The commit pointer moves to the write address after word 65 on the same
   edge that writes word 65 into the macro, so the framer never sees a
   commit ahead of its data.

Every write goes to the write address, which counts up by one a word and is
left alone when a block is skipped.

The requantizer sits in the sample cycle itself. It shifts by one less than
asked, takes the last bit out as the round bit and adds it to the low eight
bits, while the saturation test looks only at the upper bits of the shifted
value. No adder wider than eight bits is on the path.

Framer
------

The framer serves five sources: the four ring buffers in turn, and the
record buffer after every quasar frame whenever it holds a whole record. With
no ring eligible, the record buffer is served again. This keeps the records
at their production rate while the rings drain a backlog, which a plain turn
of five sources does not (Bandwidth). A source is eligible when it holds a committed block or at least one
whole record, synchronized ``rec_ready`` is high, the datapath is out of reset
and no frame is in progress.

Every word of a frame passes three stages, one ``out_clk`` cycle each.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - Issue
     - operation and read enable registered, drive ``ren`` and ``raddr`` of the macros
   * - Fetch
     - macro read, each source's data registered on its own (clock-gated)
   * - Output
     - select the source, build the header or a half word, register ``word``
       and ``word_frame``

The idle word before every frame reads word 0 of the next block or record, so
the block's gap flag is in its register when the header passes the output
stage. A header therefore follows the previous frame's last word after
exactly one idle word, and the bus carries back-to-back frames at full rate.
The read pointer of a source moves on the same edge as the frame's last macro
read. A writer needs at least three more ``smp_clk`` edges before it can write
into the words that this frees.

Timed crossings
~~~~~~~~~~~~~~~

``out_clk`` is ``smp_clk`` divided by two, so every crossing is a timed path
with at least one ``smp_clk`` period. None of them has a synchronizer.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Use
   * - ``commit_ptr``
     - quasar writer, framer
     - eligibility and realignment, compared directly
   * - ``rec_commit_ptr``
     - tracker, framer
     - registered on arrival, because the tracker sits farther away
   * - ``read_ptr``, ``rec_read_ptr``
     - framer, quasar writer and tracker
     - free space
   * - ``dp_rst_n``
     - reset synchronizer, framer
     - clears the read pointers and is sampled as a level
   * - ``word``, ``word_frame``
     - framer, recorder output
     - taken at the end of the first ``smp_clk`` cycle of each ``out_clk`` cycle

Resets
------

The framer's read pointers and its copy of the record commit pointer are
cleared by ``dp_rst_n``, not by the framer reset. Every commit pointer is
cleared by the same reset, so both sides of each buffer start again at zero
together with no realignment needed. The framer samples ``dp_rst_n`` as a
level, cuts a frame in progress, starts no frame while it is low and marks
every source for a gap. The datapath soft reset must last at least 4
``smp_clk`` cycles so that the framer sees it.

The framer reset clears the sequencer, the pipeline and the output word at
once, which cuts the frame on the bus. The read pointers keep their values,
and while the reset is held they are loaded from the commit pointers on every
cycle, with one more load in the first cycle after it. The writers therefore
see an empty ring throughout and never drop a block because of a framer
reset. The blocks passed over are not counted. The first frame of every
source after the reset carries the gap flag and sequence number 0, and no
frame starts until the ``rec_ready`` synchronizer has filled, three cycles
after release.

Bandwidth
---------

The bus carries one 16-bit word an ``out_clk`` cycle, 50 M words/s. We count
the header and one idle word for every frame.

.. list-table::
   :header-rows: 1

   * - Source
     - Frame
     - Words a frame
     - Rate
   * - Quasar, each buffer
     - one block every 20.48 us
     - 133 + 1
     - 6.54 M words/s
   * - Quasar, four buffers
     -
     -
     - 26.17 M words/s
   * - Records, worst case
     - one record, 8 records every 5.12 us
     - 9 + 1
     - 15.63 M words/s
   * - Total
     -
     -
     - 41.80 M words/s (83.6%)

The worst case for records is one record a frame. Records that wait behind
quasar frames share a header, up to eight a frame. While the rings drain a
backlog, a round is four quasar frames of 134 cycles, each followed by a
record frame of 8n + 2 cycles for n records. With eight tones at the
shortest interval (8 records every 256 ``out_clk`` cycles) the round settles
near 725 cycles with about 5.7 records a frame, and the records take
13.05 M words/s. The remaining 10.8 M words/s is what drains the ring
buffers after a stall. A record frame of eight after a quasar frame takes
200 cycles in all, in which 6.25 records are produced, so the record buffer
never falls behind.

Recorder stall
--------------

A stall longer than a ring buffer (rec_ready low for 400 us against 307.2 us
of whole blocks) has this outcome:

- The framer finishes the frame in progress and starts no other.
- Each ring buffer fills to 15 blocks (990 words). Every later block is
  skipped whole and counted, and the first block written afterwards carries
  the gap flag in its first word and so in its header.
- The record buffer fills to 64 records, and the tracker skips and flags
  records in the same way.
- When ``rec_ready`` returns, the backlog drains at the spare rate. With
  records at their highest rate, four full rings and a full record buffer
  take about 0.75 ms to drain.
- Records are lost only until the first record frame after the stall has
  gone out. From then on the record buffer gains about 1.75 records of room
  for every quasar frame and is back to its usual fill within about
  6,600 cycles (133 us).
- Once a ring has sent its first block after the stall, it loses no more
  blocks. A round of the four rings, each followed by a full record frame,
  takes at most 800 ``out_clk`` cycles, and a ring starts a block only every
  1,024.

Recorder output
---------------

``rsr_recorder_if`` takes ``word`` and ``word_frame`` on the ``smp_clk`` edge
that ends the first half of each ``out_clk`` cycle (``div_q`` high), which
gives the crossing a full ``smp_clk`` period. The high byte goes out on that
edge, and the low byte, held in its own register, on the next one.
``rec_frame`` is registered with the high byte and holds for the low one.

``rec_clk`` comes from a flop on the falling edge of ``smp_clk`` that takes
the inverse of ``div_q``. It rises half a ``smp_clk`` period after the high
byte is launched and falls half a period after the low byte, so it is a copy
of ``out_clk`` delayed by 15 ns nominal. The clock tree sets the final offset.

Clock gates
-----------

These register groups are clocked through ``rsr_clock_gate``:

- in each quasar lane, the write port registers (42 flops), the held sample
  of a pair (16 flops), the sample held for a deferred data word (16 flops)
  and the drop counter (16 flops),
- in the framer, each source's read data register (32 flops each) and the
  frame registers loaded at the start of a frame (21 flops).

For the lanes' gates, ``rsr_quasar`` has a ``cg_test_en`` input beyond the
ports in the Design notes. It is tied to the same test enable as every other
clock gate.

Estimates
---------

A quick synthesis of each unit alone, with Yosys and ABC on the slow library
and an ideal clock, gave the figures below. OpenROAD buffered high-fanout
nets and sized gates before timing. The inputs were given 1.5 ns of delay and
every path was timed at 10 ns, which is pessimistic for the framer's own
paths at 20 ns. There is no placement or extracted wiring in these figures.

.. list-table::
   :header-rows: 1

   * - Module
     - Cells
     - Area (um2)
     - Worst slack at 10 ns
   * - ``rsr_quasar``
     - 2,719
     - 50,327
     - 3.1 ns, channel select to the write address
   * - ``rsr_framer``
     - 1,304
     - 26,887
     - 2.1 ns, ring commit pointer to the frame registers
   * - ``rsr_recorder_if``
     - 37
     - 1,201
     - not timed alone

The quasar lanes come to about 680 cells each, above the plan's estimate,
mostly for the two requantizers and the pointer arithmetic of each lane.

Verification
------------

The model ``model/recorder.py`` gives the blocks of every ring buffer, the
frame words of both kinds, a parser for the byte stream and checks for each
source. The unit testbench in ``tests/unit/recorder`` runs the quasar writer,
the four ring buffers, the record buffer, the framer and the recorder output
with the kit's SRAM models under Verilator. A stand-in for the tracker writes
records at the highest rate and discards them when the buffer is full.
``run_test.py`` generates the channel stream, runs every case and compares the
parsed bus with the model per source.

.. list-table::
   :header-rows: 1

   * - Case
     - Checks
   * - ``normal``
     - every block and record arrives exactly, no drops, no cut frames
   * - ``settings``
     - QCFG change of two buffers in mid-block, new block at the boundary with the gap flag
   * - ``settings_stall``
     - change to a channel two slots later while the ring is full, so the next block starts two cycles after the last
   * - ``stall``
     - ``rec_ready`` low for 400 us, drops equal the missing blocks, gap flags, full drain
   * - ``dp_reset``, ``dp_reset_sweep``
     - datapath reset at eight points of a frame and block, no word twice, gap after the reset
   * - ``out_reset``, ``out_reset_sweep``
     - framer reset at ten points, cut frame discarded, gap and sequence 0 after the reset

All cases pass, and the whole run takes under 15 seconds with the Verilator
build. With ``--wrong-model`` the model truncates instead of rounding, and
every case fails on the blocks of the buffers with a non-zero shift. That run
was made once to show that the comparison can fail. The ``settings_stall``
case also failed on an earlier writer that judged free space from the commit
pointer, and the ``ring_not_overrun`` assertion fires when the fit limit is
raised above 958.

These are not yet covered:

- the real tracker and channelizer around these units, which the top-level
  testbench covers,
- gate-level simulation and timing with placement,
- a reset shorter than 4 ``smp_clk`` cycles, which the framer may miss.
