Recorder bus
------------

The chip sends quasar data and tone records to the station recorder as frames
of 16-bit words on the east side. One word leaves every ``rec_clk`` cycle, as
two bytes on ``rec_data``.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Function
   * - ``rec_clk``
     - out
     - 50 MHz, low in chip reset and free-running afterwards
   * - ``rec_data[7:0]``
     - out
     - high byte of a word around the rising edge of ``rec_clk``, low byte around the falling edge
   * - ``rec_frame``
     - out
     - high for both bytes of every word of a frame, low for idle words
   * - ``rec_ready``
     - in
     - high while the recorder accepts frames, asynchronous

Both bytes of a word are launched on rising edges of ``smp_clk``, the high
byte first. Each ``rec_clk`` edge comes nominally half a ``smp_clk`` period
(5 ns) after the byte it belongs to is launched, so it sits near the middle of
that byte. The exact offset is set in the clock tree against the window in
the port table. Idle words are sent as two zero bytes with ``rec_frame`` low.

Frames
~~~~~~

Every frame begins with a header word.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 15:12
     - sync
     - ``0xA``
   * - 11:9
     - source
     - 0 to 3 for quasar buffers 0 to 3, 4 for tone records
   * - 8
     - gap
     - 1 if data of this source was lost or restarted before this frame
   * - 7:3
     - sequence
     - frame count of this source, modulo 32
   * - 2:0
     - count
     - number of records less one in a record frame, 0 in a quasar frame

.. list-table::
   :header-rows: 1

   * - Frame
     - Length in words
     - Content after the header
   * - Quasar
     - 133
     - the 66 words of one block, each 32-bit word as its high half and then its low half
   * - Records
     - 1 + 8 n, for n from 1 to 8
     - n whole records of four 32-bit words, in the order the tracker wrote them, each high half first

Record words are passed through unchanged. Their format is given under the
tone tracker registers.

Quasar blocks
~~~~~~~~~~~~~

A block holds 128 consecutive samples of one channel, one sample a frame, so
it spans 20.48 us.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0
     - 31
     - gap flag of the block
   * - 0
     - 30:0
     - bits 30:0 of ``seconds`` of the first sample's frame
   * - 1
     - 31:0
     - ``sample`` of the first sample's frame
   * - 2 to 65
     - 7:0, 15:8
     - I and Q of the earlier sample of a pair
   * - 2 to 65
     - 23:16, 31:24
     - I and Q of the later sample of a pair

The time words are the ``ch_time`` of the frame that carries the first
sample, that is ``seconds`` and ``sample`` of the slot 0 input sample of that
frame. Every sample is requantized from the 16-bit channel value ``x`` with
the shift ``s`` of the buffer's QCFG register (values above 8 act as 8):

.. math::

   y = \mathrm{sat}_8\left(\left\lfloor \frac{x + 2^{s-1}}{2^s} \right\rfloor\right) \text{ for } s \ge 1,
   \qquad y = \mathrm{sat}_8(x) \text{ for } s = 0

Here ``sat8`` limits to the range -128 to 127, and I and Q are treated alike,
so halves are rounded up.

A write to a buffer's QCFG register takes effect at the next block boundary.
The first block whose ENABLE, CHANNEL or SHIFT (values above 8 taken as 8)
differs from what the lane held before carries the gap flag, so rewriting a
value sets no gap. The new block starts with the first
sample of the new channel after the last sample of the old block, which can
fall in the same frame when the new channel's output slot comes at least two
slots later. A write lands safely ahead of a frame if it is complete two
``smp_clk`` cycles before the frame starts.

Flow control
~~~~~~~~~~~~

- A frame starts only while ``rec_ready``, synchronized on chip, is high. A
  frame once started is sent whole.
- Between frames there is at least one idle word.
- A frame can still begin up to 8 ``rec_clk`` cycles after ``rec_ready``
  falls at the pin. After lowering ``rec_ready`` the recorder must therefore
  accept up to 141 more words.
- The four ring buffers are served in turn, and after every quasar frame the
  record buffer is served whenever it holds a whole record. Frames of one
  source arrive in order, and the interleaving of sources carries no
  meaning.
- A record frame carries every whole record waiting in the record buffer, up
  to eight.

While ``rec_ready`` is high no data is lost. A ring buffer holds 15 whole
blocks (307.2 us), and the record buffer holds 64 records. After a longer
stall, records are lost only until the first record frame after it has gone
out.

Gaps, losses and resets
~~~~~~~~~~~~~~~~~~~~~~~

A frame shorter than its header announces was cut by a reset and must be
discarded. The header gap flag is the block's own gap flag ORed with the
framer's, and a frame with the gap flag clear carries the sequence number
after that of the previous frame of its source.

.. list-table::
   :header-rows: 1

   * - Event
     - Quasar frames
     - Record frames
   * - Chip reset
     - first frame of every buffer has the gap flag and sequence 0
     - first frame has the gap flag and sequence 0
   * - Ring buffer full
     - each block that does not fit is discarded whole and counted in QDROP (16 bits, saturating), and the next block written has the gap flag
     - no effect
   * - Record buffer full
     - no effect
     - the tracker discards whole records and flags the next record, and the frame gap flag stays clear
   * - Datapath soft reset
     - the frame in progress is cut, unsent blocks are discarded, QDROP is cleared, and the next frame has the gap flag and the sequence number after that of the last frame begun, the cut one included
     - the frame in progress is cut, unsent records are discarded, and the next frame has the gap flag and the sequence number after that of the last frame begun, the cut one included
   * - Framer soft reset
     - the frame in progress is cut, unsent blocks and those committed during the reset are discarded without a count, and the next frame has the gap flag and sequence 0
     - as for quasar frames, with unsent records
   * - QCFG change
     - the first block with a changed setting has the gap flag
     - no effect

No word is ever sent twice, and no frame joins data from either side of a
loss. The time words of the first block after a gap give its start.
