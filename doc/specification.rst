Donegal-RSR specification
=========================

Donegal-RSR is an open-loop radio-science recorder and tone tracker for a
deep-space station back end. It sits behind the X-band downconverter and
digitizer of one IF channel, takes one complex sample per cycle at 100 MS/s,
splits the band into sixteen 6.25 MHz channels, tracks up to eight tones with
a predicted phase polynomial and a third-order PLL, records four chosen
channels, and streams both to the station recorder. The chip is built flat in
IHP SG13G2 as one level, ``donegal_rsr``, with its pad ring, about 32,000
placed cells and eight SRAM macros. A partition would add abstracts and a
second clock tree for no gain at this size, so timing is analysed on the flat
design.

The ports, registers, frame formats and resets are specified in the
Interface document. The channelizer, the tone tracker and the recorder each
have their own design notes, and the unit ports are fixed in the Design
notes.

Data flow
---------

Every datapath unit runs on ``smp_clk`` at one sample per cycle. A frame is
16 cycles, and each channel gets one sample per frame.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Work
     - Cells (plan estimate)
   * - Capture and timebase
     - ``rsr_capture``, ``rsr_timebase``
     - smp_clk
     - register ``dig_*``, number samples and seconds, slot counter
     - 800
   * - Polyphase filter bank
     - ``rsr_pfb``
     - smp_clk
     - 16 branches, ``TAPS`` taps, ``TAPS`` complex-by-real products a cycle
     - 9,000
   * - FFT
     - ``rsr_fft16``
     - smp_clk
     - radix-2\ :sup:`2` single-path delay feedback, 4 stages, bit-reversed output
     - 8,000
   * - Quasar recorder
     - ``rsr_quasar``
     - smp_clk
     - pick 4 channels, requantize to 8-bit I/Q, write blocks into the ring buffers
     - 1,500
   * - Tone tracker
     - ``rsr_tracker`` and its parts
     - smp_clk
     - 8 tones, queue, NCO, third-order PLL, dumps and records
     - 8,000
   * - Framer
     - ``rsr_framer``
     - out_clk
     - drain 5 buffers into frames, one 16-bit word an out_clk cycle
     - 1,300
   * - Recorder output
     - ``rsr_recorder_if``
     - smp_clk
     - byte serializer and ``rec_clk`` phase flop
     - 300
   * - SPI and registers
     - ``rsr_spi``, ``rsr_regs``
     - sck, smp_clk
     - SPI frames, register bus, status
     - 2,500
   * - Clocks, resets, test
     - ``rsr_clocks``
     - all
     - out_clk divider, test clock muxes, reset synchronizers
     - 200

``TAPS`` is set in ``rsr_pkg`` and is 3 in the chip. It may take 3 to 6 without a change in
throughput, and of the parameters it moves the cell count most. After the
first synthesis it is set to the value whose placed count comes nearest
32,000 cells. The first synthesis of the chip, in its run record, gives
44,290 standard cells at ``TAPS`` = 3 and 45,947 at ``TAPS`` = 4, before
scan and placement, and a placed estimate of about 55,400 cells at
``TAPS`` = 3. The tracker alone is about 25,700 cells against the 8,000
planned, so no value of ``TAPS`` reaches 32,000, and the record recommends
``TAPS`` = 3. The cell ceiling of 64,000 still holds.

The chip top is ``donegal_rsr`` (pads and ``rsr_core``). Pads, SRAMs, clock gates, clock
muxes and synchronizers sit behind wrappers (``rsr_pad_in``,
``rsr_pad_out``, ``rsr_sram_*``, ``rsr_clock_gate``, ``rsr_clock_mux``,
``rsr_sync``, ``rsr_reset_sync``).

Streams between units
---------------------

Every stream below is in the ``smp_clk`` domain, has a ``valid`` bit and
carries one element a cycle. After the datapath reset ends, ``valid`` rises at
a frame boundary and stays high.

.. list-table::
   :header-rows: 1

   * - Stream
     - From, to
     - Fields
   * - sample
     - ``rsr_timebase`` to ``rsr_pfb``
     - ``i[7:0]``, ``q[7:0]`` (two's complement), ``slot[3:0]``, ``time[63:0]``
   * - branch
     - ``rsr_pfb`` to ``rsr_fft16``
     - ``i[15:0]``, ``q[15:0]``, ``slot[3:0]``, ``time[63:0]``
   * - channel
     - ``rsr_fft16`` to ``rsr_quasar`` and ``rsr_tracker``
     - ``i[15:0]``, ``q[15:0]``, ``ch[3:0]``, ``first`` (first output of a frame), ``time[63:0]``

``time`` is ``{seconds[31:0], sample[31:0]}``. On the sample stream it is the
time of that sample. On the branch and channel streams it is the time of the
slot 0 sample of the newest input frame that contributed, and it is constant
over a frame.

Timebase
--------

The slot counter numbers the samples of a frame from 0 to 15. The sample that
carries ``dig_marker`` is sample 0 of the next second and has slot 0, so the
first marker after a reset aligns the frames to the second. A second is
6,250,000 frames, so later markers do not move the slot counter. Before the
first marker, ``seconds`` is 0 and ``sample`` counts from the first sample
after the datapath reset, whose slot is also 0. When the markers stop,
``seconds`` keeps its value and ``sample`` counts on past 99,999,999 and
wraps at 2^32, 42.9 s after the last marker. The next marker sets
``sample`` to 0 and advances ``seconds`` by one.

Channelizer
-----------

Branch ``b`` of frame ``m`` is ``y_b[m] = sum over t of h[16 t + b] x[16 (m - t) + b]``
for ``t = 0 .. TAPS-1``, with ``x`` the sample stream and the delay lines
cleared by the datapath reset. Channel ``k`` is the 16-point DFT of ``y`` over
``b`` with the kernel ``exp(-j 2 pi b k / 16)``. The prototype coefficients,
scaling, rounding and saturation, and the output order are given in the
channelizer notes.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Ports and clocks
     - Use
   * - ``u_state_a``, ``u_state_b``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.5 x 64.4
     - one port, smp_clk
     - loop state, 64 bits a tone in each
   * - ``u_predicts``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.5 x 64.4
     - one port, smp_clk
     - two sets of four words a tone, written over SPI
   * - ``u_qbuf0`` to ``u_qbuf3``
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - 685.5 x 385.4
     - A write on smp_clk, B read on out_clk
     - quasar ring buffers
   * - ``u_tone_rec``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.8 x 137.0
     - A write on smp_clk, B read on out_clk
     - tone records

The macros cover 1.30 mm\ :sup:`2`. Slow-corner read access is 5.15 ns
(64x64), 5.25 ns (256x32) and 7.41 ns (1024x32). Read data is always
registered before any logic, and the 1024x32 is read only on out_clk. BIST
inputs are tied inactive and ``A_DLY`` and ``B_DLY`` are tied to 1 in the
wrappers.

Ring buffers
------------

The quasar writer and the tracker write whole blocks into their ring buffers
and publish a commit pointer after the last word of a block. A pointer has
one bit more than the address, which makes 11 bits for a ring buffer and 9
bits for the record buffer. The framer reads only committed blocks and publishes its
read pointer. Both pointers cross between ``smp_clk`` and ``out_clk`` on timed
paths, because ``out_clk`` is a divided copy of ``smp_clk``. A block is
started only when the whole block fits. Otherwise the block is discarded,
counted, and the next block written carries the gap flag. The framer never
sees a partial block, so it never sends a word twice or splices two blocks.

For the tone records the block is one whole record of four words. A record
that does not fit is discarded and counted, and the next record written
carries the records-lost flag.

Each quasar sample is 8-bit I and Q, and a 32-bit word holds two samples. A
channel delivers 6.25 MS/s, so it writes one word every 32 cycles, and a
1024-word ring buffer holds 2,048 samples or 327.7 us. A block is two time
words and 64 data words (128 samples, 20.48 us), so a ring buffer holds 15
whole blocks, which is 307.2 us. The record buffer holds 64 records, which
eight tones at the shortest dump interval fill in 41 us. A recorder stall
therefore loses tone records long before it loses quasar data.

Recorder bandwidth
------------------

The recorder bus carries one 16-bit word an out_clk cycle (two bytes on
``rec_data``), which is 8 words a frame. The sources need, per frame:

- quasar data: 4 channels times one 16-bit sample, which is 4 words (50%),
- tone records: 8 records of eight 16-bit words at the shortest dump interval
  of 32 frames, which is 2 words (25%).

The payload therefore takes 6 of the 8 words. Headers, time words and idle
words between frames must fit in the remaining 2 words a frame. The recorder
notes count them for the frame formats and reach 41.8 M words/s in the worst
case, 83.6% of the bus or 6.7 words a frame. A dump interval of 8 frames
would need 8 words of records a frame, 12 words in all, so intervals shorter
than 32 frames are rejected. No data is lost while ``rec_ready`` is high.

Tracker schedule
----------------

The FFT delivers one channel sample a cycle in bit-reversed channel order.
The samples of tracked channels wait in a queue of at most eight entries, and
the tracker starts one tone on each even cycle in arrival order. Even and odd
cycles are told apart by bit 0 of a free-running cycle counter in the
tracker. A start
reads the tone's word from both state banks (same address, lockstep) and its
predicts word. The updated words are written back exactly L = 7 cycles later,
which is always an odd cycle, so reads and writes never meet on a bank. SPI
reaches the predicts bank on odd cycles only.

We derive the worst case as follows. Eight tones in consecutive output slots
beginning on an odd slot ``s`` arrive at ``s + k`` for ``k = 0 .. 7`` and
start at ``s + 1 + 2k``, so the last one waits 8 cycles. Its state is written
back 8 + 7 = 15 cycles after its sample reached the tracker, one cycle before
the tone's next sample arrives. With eight tones both state banks are busy in
all cycles.

With eight tones all start slots are used, so a queue that falls behind
never catches up. These rules keep the schedule safe:

- A sample that cannot start within 8 cycles of its arrival is dropped. Its
  update is skipped, the drop is counted, and the tone's next record is
  flagged.
- A retuned tone takes no sample for one whole frame before its first sample
  in the new channel. With this rule and a fixed tone set, no sample is ever
  dropped.
- Dump intervals are whole multiples of 8 frames and at least 32 frames.
  Tone *i* dumps only in frames whose number is congruent to *i* modulo 8. A
  queue for two whole records sits ahead of the write port of the record
  buffer, because two dumps in consecutive frames can finish two cycles
  apart.
- The predicts bank holds two sets of four words a tone. SPI writes the idle
  set, and a commit at a programmed sample time switches the tone to it at
  one sample. Per-tone settings that affect the records change only at a
  commit.
- The banks hold the high parts of phase, frequency and loop integrators. The
  low-order bits stay in per-tone registers, as do the amplitude sums and
  dump counters, because 64 bits a bank cannot resolve the smallest Doppler
  rate (2\ :sup:`-45` cycle per frame per frame for 1 Hz/s at X-band).

The cycle numbering, widths, loop equations and assertions are given in the
tone tracker notes.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock (SDC name)
     - Source
     - Period
     - Sinks
   * - ``smp_clk``
     - pad ``smp_clk``, west
     - 10 ns (func), 40 ns (shift)
     - all datapath, state and predicts banks, buffer A ports
   * - ``out_clk``
     - divide-by-2 flop on ``smp_clk``, defined on the cell after it
     - 20 ns
     - framer, buffer B ports
   * - ``rec_clk``
     - forwarded on port ``rec_clk`` from a falling-edge flop, rising 15 ns after out_clk rises
     - 20 ns
     - recorder
   * - ``sck``
     - pad ``spi_sck``, south
     - 40 ns
     - SPI shift logic

The modes are ``func`` (``test_mode`` and ``scan_en`` low) and ``shift``
(both high, 25 MHz on the ``smp_clk`` pad). In test mode the out_clk and sck
domains switch to ``smp_clk`` through ``rsr_clock_mux``, so shift has one
clock.

- out_clk is synchronous to ``smp_clk``, and its crossings are timed, not
  synchronized.
- sck is asynchronous to both. Crossings go through two-flop synchronizers
  and carry ``set_max_delay -ignore_clock_latency`` of at most 10 ns.
- ``rst_n`` and ``rec_ready`` are asynchronous inputs. ``rec_ready`` is
  synchronized on out_clk.
- Register groups with an enable (per-tone accumulators, packers, framer,
  register file) are clocked through ``rsr_clock_gate`` (sg13g2_slgcp_1),
  whose test enable comes from ``scan_en``.
- All flops but the spare cells are scan flops on four balanced chains. A
  chain that crosses between branches of the tree, or leaves a scheduled
  group, goes through a lockup latch. No chain ends on the first stage of a
  synchronizer. Scan outputs are forced low outside test mode.

Resets
------

Every reset is active low, asserted asynchronously and released on the clock
of its domain. In test mode all resets are held inactive.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Clears
   * - ``rst_n`` pad
     - ``smp_clk`` and out_clk, through two-flop synchronizers
     - the whole chip except the SPI frame logic
   * - datapath soft reset
     - ``smp_clk`` (``dp_rst_n``)
     - capture, timebase, channelizer, quasar recorder, tracker, and the framer's read pointers
   * - framer soft reset
     - out_clk (``out_rst_n``)
     - framer
   * - ``spi_cs_n`` high
     - sck, asynchronous
     - SPI frame logic with its request and ready synchronizers

``rst_n`` does not reach the sck domain, which has no clock while idle, and
``spi_cs_n`` is timed against sck for recovery and removal. A request that is
high when the ``smp_clk`` side leaves reset is ignored. After reset the
``smp_clk`` side also ignores SPI requests until it has seen a synchronized
``spi_cs_n`` high, so a frame that overlaps a reset writes nothing.

Either soft reset alone leaves each ring buffer's read pointer equal to its
commit pointer. The datapath reset clears both, and the framer reset copies
the commit pointer over the timed path. The framer cuts its current frame
and flags a gap in the next frame of each source, so no word is sent
twice. No port accepts a transfer while
the logic behind it is in reset. The minimum length of each reset, and what
an access in the first cycle after it sees, are given in the Interface
document.

Ports and pads
--------------

The pad sides follow the layout of the digitizer board. Data enters on the
west and leaves on the east. Control and test pins sit on the south, and the
north carries supplies only.

.. list-table::
   :header-rows: 1

   * - Side
     - Signal pads
     - Supply pads
     - Pads
     - Length (um)
   * - west
     - ``smp_clk``, ``dig_i[7:0]``, ``dig_q[7:0]``, ``dig_marker`` (18 in)
     - ``VDD``, ``VSS``, ``IOVDD``, ``IOVSS``
     - 22
     - 1,760
   * - east
     - ``rec_clk``, ``rec_data[7:0]``, ``rec_frame`` (10 out), ``rec_ready`` (1 in)
     - ``VDD``, ``VSS``, 3 ``IOVDD``, 3 ``IOVSS``
     - 19
     - 1,520
   * - south
     - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``rst_n``, ``test_mode``,
       ``scan_en``, ``scan_in[3:0]`` (10 in), ``spi_miso``, ``scan_out[3:0]``
       (5 out)
     - ``VDD``, ``VSS``, ``IOVDD``, ``IOVSS``
     - 19
     - 1,520
   * - north
     - none
     - ``VDD``, ``VSS``, ``IOVDD``, ``IOVSS``
     - 4
     - 320

That is 44 signal pads and 20 supply pads. The two extra I/O supply pairs on
the east serve the ten switching outputs. Inputs use sg13g2_IOPadIn and
outputs sg13g2_IOPadOut30mA. The pad cells are 80 um wide and 180 um deep,
and the corner cells are 180 um square.

The output pad is rated for 2.6 pF at the slow corner, while the board load
is 10 pF and the pad tables reach 30 pF. The output pad pins are therefore
listed as macro pins held to the limits of the SDC, which come from the range
of the tables.

Port timing
-----------

The timing of each port at the pins is given in the Interface document. Here
we derive the margins that set the clock schedule. Figures are for the slow
corner unless stated otherwise, and rest on the kit's Liberty views.

Digitizer input
~~~~~~~~~~~~~~~

The digitizer figures are read as its output delay. New data arrives at most
5.5 ns and changes at least 1.0 ns after its clock edge at our pins, so the
input delay is 1.0 ns (min) and 5.5 ns (max), and a sample is captured on the
next ``smp_clk`` edge.

- Hold binds. The earliest data change reaches the capture flop 1.0 ns after
  the edge plus the rising delay of the input pad (about 0.13 ns). The clock
  passes through the same pad type. After 5% OCV and 50 ps of uncertainty,
  the clock must reach the capture flops within about 1.0 ns of the edge at
  the pin.
- Setup has over 3 ns to spare. The latest data (5.5 ns plus up to 1.0 ns
  for the falling delay of the pad) must arrive before the next edge, which
  comes 10 ns later, less 0.30 ns of uncertainty.

An ordinary sink sits about 2.5 ns from the pad, so the capture flops are
clocked early by about 1.5 ns. They are placed at the middle of the west
edge, next to the ``smp_clk`` pad.

Recorder output
~~~~~~~~~~~~~~~

The bytes on ``rec_data`` and ``rec_frame`` are launched by rising edges of
``smp_clk`` in ``rsr_recorder_if``, one byte every 10 ns. ``rec_clk`` comes
from a falling-edge flop that follows the out_clk divider, so nominally its
edges sit half a ``smp_clk`` period after each data change. The recorder
wants data valid 4.0 ns before and 1.5 ns after each ``rec_clk`` edge. Data
and clock leave through the same 30 mA pad into 10 pF, which takes about
4.1 ns for a rising and 3.9 ns for a falling edge at the slow corner (about
1.8 ns and 1.5 ns at the fast corner). Most of the pad delay is common to
both, so the budget is set by the difference between the data change at the
pins (D) and the ``rec_clk`` edge at the pin (E).

.. list-table::
   :header-rows: 1

   * - Term
     - Setup side (ns)
     - Hold side (ns)
   * - Recorder requirement
     - 4.0
     - 1.5
   * - Uncertainty (3% of 20 ns, 50 ps)
     - 0.60
     - 0.05
   * - Pad rise and fall mismatch
     - 0.2
     - 0.2
   * - 5% OCV on the unshared paths (about 5.5 ns each)
     - 0.55
     - 0.55
   * - Resulting bound on E - D
     - at least 5.35
     - at most 7.7

The middle of the window is E - D of about 6.5 ns, which would leave about
1.1 ns on each side at the slow corner. The half period gives 5.0 ns, and the
input pad delays the falling edge of ``smp_clk`` by 0.55 to 1.05 ns more than
the rising edge, depending on the input transition that the SDC states. The
tree must add the rest, so the ``rec_clk`` phase flop is clocked late, and its
target is derived from the propagated falling edge at each corner.

At the fast corner the pad mismatch grows to about 0.4 ns, the falling-edge
excess of the input pad drops to about 0.25 to 0.5 ns, and a built offset
shrinks by about half. The lower bound there is about 5.3 ns. We therefore set
the slow target near the late end, about +1.0 ns, which puts E - D at 6.55 to
7.05 ns at the slow corner (at least about 0.6 ns of margin) and at 5.75 to
6.0 ns at the fast corner (about 0.5 ns). The output stage sits at the east
edge in the channel between the ring-buffer pairs, next to the ``rec_*``
pads.

SPI and asynchronous inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

SPI inputs are valid 40% of the sck period, and ``spi_miso`` is valid 45% of
the period after the falling edge. The read latency through the dummy byte
and the SPI lead, lag and idle times are derived in the Interface document.
``rst_n`` and ``rec_ready`` are bounded by ``set_max_delay
-ignore_clock_latency`` like the sck crossings. ``spi_cs_n`` also reaches
the ``smp_clk`` chip select synchronizer and the clears of the request
synchronizer. Those paths carry ``set_max_delay -ignore_clock_latency`` of
20 ns from the sck falling edge that launches the chip select, its 16 ns
input delay included: the ``smp_clk`` side then has the chip select by the
sck rising edge that samples it in the frame logic, half an sck period
later. No other path needs a bound over 10 ns.

Floorplan
---------

Data flows from the west pads to the east pads. The sizes below are derived
from the pad count, the LEF sizes and 56% utilization. They are estimates
until the floorplan and placement runs measure them.

Die and core
~~~~~~~~~~~~

The west side is the longest pad row and sets the die height.

- The 22 west pads of 80 um give 1,760 um. A supply pad keeps a 5 um I/O
  filler to any pad that it would otherwise abut, which adds 20 um on the
  west, so the row is 1,780 um long.
- Two corner cells of 180 um close the row.
- The pad pin of each pad cell is on its outer edge, so the 70 um bond pad
  sits outside the cell. About 70 um more is kept for the seal ring, which
  makes 140 um outside the pad cells on each side.
- The die height is 1,780 + 2 x 180 + 2 x 140 = 2,420 um.
- The core keeps 60 um inside the pad ring on all sides for the core ring
  and its spacing. The core height is 1,780 - 2 x 60 = 1,660 um, which is
  439 rows of 3.78 um (1,659.4 um).

Utilization is standard-cell and macro area over core area, and it must be
56% at RTL freeze, because area is billed per mm\ :sup:`2`. The macros cover
1.30 mm\ :sup:`2` (three 64x64, four 1024x32, one 256x32). We derive the
core width for two cell areas:

- The plan estimate takes 32,000 placed cells at about 20 um\ :sup:`2`
  each, because about a sixth of the cells are scan flops with a reset
  (about 64 um\ :sup:`2`) and the rest average about 10 um\ :sup:`2`. This
  gives 0.64 mm\ :sup:`2`.
- The first synthesis (``TAPS`` = 4) has 0.77 mm\ :sup:`2` of cells. Scan
  adds 14.5 um\ :sup:`2` to each of 8,616 flops (0.13 mm\ :sup:`2`), and
  placement adds about 5,980 tie cells (0.04 mm\ :sup:`2`) and about 5,050
  fanout buffers (0.05 mm\ :sup:`2`). This gives about 0.98 mm\ :sup:`2`.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Plan estimate
     - First synthesis
   * - Standard cells (mm\ :sup:`2`)
     - 0.64
     - 0.98
   * - Core area at 56%, (1.30 + cells) / 0.56 (mm\ :sup:`2`)
     - 3.47
     - 4.07
   * - Core width, area / 1.66 mm (mm)
     - 2.09
     - 2.45
   * - Die width, core + 2 x (140 + 180 + 60) um (mm)
     - 2.85
     - 3.21
   * - Die area with the height of 2.42 mm (mm\ :sup:`2`)
     - 6.9
     - 7.8
   * - Core width west of the ring-buffer block (um)
     - 640
     - 1,000

Each 0.1 mm\ :sup:`2` of standard cells widens the core by about 108 um. The
east and south rows (1,520 um each and their fillers) fit within their sides
in both cases.

Release 1.2 set the core width from the measured cell area of the netlist
after scan. Its outline is now held: the die is 3,084 x 2,420 um and the
core 2,323.68 x 1,659.42 um from (380.16, 381.78). The floorplan still
prints the width that 56% of the current netlist would give, and it stops
if the die or core that it has made differs from the held figures. The
revision register therefore cannot widen the core by a site column, and
the spare cells, which are inserted at placement, never enter the sum. The
first placement checks the utilization again, with the spares counted
(57.6% in the trial below, 58.1% in release 1.2).

Macro placement
~~~~~~~~~~~~~~~

Each SRAM has all its signal pins on one long edge, which faces the logic
that uses it.

- The four ring buffers form a 2x2 block against the east core edge,
  2 x 685.5 + 40 = 1,411 um wide. The north pair stands in R0 with its pins
  facing south, and the south pair in MX with its pins facing north. Both
  pairs sit flush with the core edge, which leaves a channel of about
  1,660 - 2 x 385.4 = 889 um between them.
- The quasar writer, the framer, the record buffer and the recorder output
  stage sit in that channel, where the pins of both ports face. The record
  buffer is at the west mouth of the channel, near the tracker that writes
  it, and the output stage is at the east edge next to the ``rec_*`` pads.
- The state banks stand upright (rotated) on either side of the tracker with
  their pins facing it, and the predicts bank stands below bank A in the same
  way. An upright bank is 784.5 um tall, so two of them and a 40 um gap take
  1,609 um of the 1,660 um core height. The tracker column runs the full core
  height between the banks, west of the ring-buffer block.
- The input capture flops sit at the middle of the west edge, next to the
  ``smp_clk`` pad. The PFB and FFT fill the west region.
- Macros keep at least 40 um to each other and sit flush with the core edge
  where they touch it. Coordinates come from the LEF sizes by query.

The west region is the tight part. The width that the ring-buffer block
leaves (640 um to 1,000 um, from the table above) must hold the tracker
column with its three banks and the PFB and FFT, and the tracker is now the
largest unit. The channel holds only about 3,100 cells and the record
buffer, so the placer may use its west part for tracker logic. The first
placement is judged on its picture and congestion map.

Spare cells
~~~~~~~~~~~

Spare cells let a later fix be made in metal and vias alone. They are
inserted at placement, once the scan chains are stitched and the cells are
legal, straight into free sites, so no spare flop enters a chain and no
functional cell moves. Every spare is fixed and dont-touch from then on, and
is named ``spare_<cell>_<n>`` after its kit cell without the ``sg13g2_`` prefix
(``spare_nand2_1_12``). ``make spares`` lists the free ones by type and
place, or by distance from a point.

.. list-table::
   :header-rows: 1

   * - Cell in a cluster
     - Count
     - Inputs each
   * - ``sg13g2_inv_1``
     - 2
     - 1
   * - ``sg13g2_buf_2``, ``sg13g2_buf_4``
     - 1 each
     - 1
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - 2
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - 3
   * - ``sg13g2_mux2_1``
     - 1
     - 3
   * - ``sg13g2_xor2_1``
     - 1
     - 2
   * - ``sg13g2_dfrbpq_1``
     - 1
     - 3
   * - ``sg13g2_antennanp``
     - 2
     - left open
   * - ``sg13g2_tielo``
     - 4
     - serves the 26 inputs above

A cluster takes 203.2 um\ :sup:`2`. Every input is tied low on the
cluster's own tie cells, so a fix never cuts a net that also holds a
functional constant. The flop is held in reset with its clock low. The
diodes stay open until a fix needs one. One more diode stands 15 um in
front of every eighth SRAM output that drives logic (44 in all), because
the routing stage gives a diode to every cell input that an SRAM drives, and
a fix that takes an SRAM output to a new gate needs one too.

The spares take 2% of the standard-cell area: 87 clusters and the 44 diodes
in the trial placement, 17,919 um\ :sup:`2` of 898,211 um\ :sup:`2`. We
chose 2% for these reasons:

- Tie sharing (below) frees about 4,600 tie cells, 33,300 um\ :sup:`2` or
  3.7% of the standard-cell area. The spares take about half of that, so the
  placed utilization stays below release 1.2's at the same outline.
- 87 clusters over the 2.55 mm\ :sup:`2` of core outside the macros put a
  cluster in every 0.03 mm\ :sup:`2`, about 170 um apart, so a fix finds
  one within about 120 um of any cell.
- A cluster holds a flop and twelve gates, which covers a typical fix (a
  missing term, a wrong polarity, a retimed bit) within one cluster.

The clusters follow the logic density. The core is cut into regions of
250 um, and each region gets clusters in proportion to its cell area. A
region's cells are split from west to east into shares of equal area, and a
cluster goes to the cell nearest the middle of each share.

Tie cells
~~~~~~~~~

Synthesis leaves one tie-high and one tie-low net for the chip. At
placement each tie cell serves the tied pins near it:

- At most eight gate inputs a tie. The tie's output transistor is about the
  size of an x1 inverter's, so it keeps the kit's default fanout limit of 8.
- The pins of a tie lie within 30 um of its output. The check allows
  40 um, for the legalisation of later stages. A 40 um branch of 0.2 um
  wire on the smallest gate of the kit (0.0975 um\ :sup:`2`) is an antenna
  ratio of 82, under the kit's 200, before the tie's own diffusion
  protects it. Ties go into free sites after legalisation and are fixed
  there. A pin with no free site within 30 um gets a tie of its own at the
  nearest one (2 SRAM pins in the trial, at most 34.8 um away).
- The pins of an SRAM share a tie only with pins of the same SRAM, and that
  tie stands 12 um in front of them, clear of the halo. Spare inputs have
  the ties of their cluster.
- No tied pin may go to a supply rail or to a functional net. Antenna
  diodes on a tie net do not count as its loads.

The timer does not judge the fanout of a constant pin, so
``flow/check_ties.tcl`` checks these limits after every stage, with the
metal revision pairs.

.. list-table::
   :header-rows: 1

   * - Tie cells at placement
     - Release 1.2
     - Trial of release 1.3
   * - Tie-high cells
     - 4,473
     - 1,189
   * - Tie-low cells
     - 1,539
     - 585
   * - Of these, spare ties and revision pairs
     - none
     - 348 and 8
   * - Tied functional pins
     - 6,012
     - 6,012
   * - Tie area (um\ :sup:`2`)
     - 43,633
     - 12,875

The trial placed the synthesized netlist with the revision register on the
held outline.

Each bit of the METAL revision field is a pair of a tie-high and a tie-low
cell, and one of them drives the bit. Both cells and their nets are
dont-touch from the floorplan on. They are left out of tie sharing and of
the scan stitch's search for a tie-high, and the pair is fixed side by side
in one row near the bit's loads. The check after every stage requires both
named cells of every bit, with exactly one of them driving it.

STATUS DROPPED
~~~~~~~~~~~~~~

Release 1.4.1 added STATUS bit 2, DROPPED, in metal and vias alone on
release 1.4's base layers (``runs/metal_revision_1``). Release 1.5 builds
the same function from its RTL. The register rules are in the Interface
document. The bit is one flop on ``smp_clk`` with the reset of the QDROP
counters, and its next state is

``dropped' = drop0 | drop1 | drop2 | drop3 | (dropped & ~status_read)``

where ``dropN`` is the discard of ring buffer N and ``status_read`` the
register-bus read of STATUS, the local read in its decode cycle with word
0x02. The flop drives bit 2 of the answer whenever a local read selects
STATUS, ahead of the bus read-data register.

Clock tree and skew schedule
----------------------------

The tree is built from the pad with a target insertion of about 2.5 ns at the
slow corner. The limits are 3.5 ns from the pad to the unscheduled sinks of
each clock, and 0.6 ns of skew across the unscheduled sinks of a domain. The
out_clk sinks are balanced to the arrival of the ``smp_clk`` sinks, because
the two domains exchange timed data. The ``rec_clk`` port is a forwarded
clock, so it is judged at its pin.

Offsets are scheduled only where a path needs them. Each is at most 2.0 ns
and must be met within 150 ps of its target. Buffer-built offsets shrink by
about half at the fast corner, so each group has a target per corner.
The target is the arrival from the pad that timing analysis reports. The
table gives it as an offset from the arrival of the ordinary sinks (about
2.5 ns at the slow corner and 1.25 ns at the fast corner). The values are
first estimates.

.. list-table::
   :header-rows: 1

   * - Group
     - Slow corner
     - Fast corner
     - Reason
   * - out_clk divider and its test mux input
     - early, about -1.7 ns
     - early, about -0.85 ns
     - keep out_clk insertion under 3.5 ns and the out_clk sinks level with the ``smp_clk`` sinks
   * - ``dig_*`` capture flops
     - early, about -1.5 ns
     - early, about -0.75 ns
     - hold at the pins, which binds at the slow corner
   * - state and predicts bank clock pins
     - early, up to -2.0 ns
     - early, up to -1.0 ns
     - read access plus the wire to the first register, as far as the routed read paths need it
   * - ``rec_clk`` phase flop
     - late, about +1.0 ns after the propagated falling edge
     - late, about +0.5 ns after the propagated falling edge
     - place the ``rec_clk`` edges inside the DDR window at both corners

The reasons in more detail:

- out_clk divider. Clocked as an ordinary sink at about 2.5 ns, the divider
  adds clock-to-Q, the test mux and the out_clk tree, so the out_clk sinks
  would land at 3.9 to 4.5 ns. Clocking the divider about 1.7 ns early
  brings them level with the ``smp_clk`` sinks.
- Capture flops. The hold derivation under Port timing allows about 1.0 ns
  from the pin before layout. On the routed chip of release 1.0 the group
  sat at 1.03 ns at the slow corner with 0.495 ns of hold slack at the pins
  (the library hold time of the scan flop is negative), so hold allows
  about 1.5 ns there. The unscheduled sinks' mean rose to 3.06 ns after the
  ECO lifted early leaves, which put the group 2.025 ns ahead of them. The
  target of 1.15 ns keeps that offset about 0.1 ns under 2.0 ns, and hold
  above 0.2 ns even at the late end of the 150 ps tolerance.
- Banks. With the read data registered at once, the read path (5.15 ns of
  access, then the wire to the first register in the tracker) has about 3 ns
  of slack at an ordinary clock arrival. The offset is held in reserve for
  read paths that the routed layout shows to be long, and it may stay at
  zero. An early bank clock takes time from the address, mask and write-data
  paths and eases hold on them. With the full 2.0 ns, at most about 5 ns of
  logic may sit between a register and a bank input.
- ``rec_clk`` phase flop. The derivation under Port timing puts the
  ``rec_clk`` edge 6.55 to 7.05 ns after the data change at the pins at the
  slow corner.

A path out of an early group into an ordinary sink needs about 1.1 to 1.5 ns
of hold delay at the slow corner. This applies to the 17 capture bits into
the timebase and to ``div_q`` into the recorder output stage. It is small
against the hold-buffer budget. The capture flops and the ``rec_clk`` phase
flop are registers clocked apart for pin timing, and the sign-off
configuration lists them as such.

The targets as built stand in ``flow/skew_schedule.tcl``. They are
arrivals from the pad, at the slow and fast corners, set from the tree of the
routed chip (runs/final1/record.rst; for the phase flop,
runs/final2/record.rst; for the capture flops, runs/final3/record.rst):

.. list-table::
   :header-rows: 1

   * - Group
     - Slow corner
     - Fast corner
     - How the target was set
   * - divider and test mux input
     - 1.16 ns
     - 0.60 ns
     - what a tap straight from the clock root gives; the out_clk tree behind
       the divider takes 1.7 ns at the slow corner
   * - capture flops
     - 1.15 ns
     - 0.47 ns
     - between the hold bound at the pins and the 2.0 ns offset limit, as
       above
   * - state and predicts banks
     - 2.00 ns
     - 0.92 ns
     - 0.75 ns ahead of the unscheduled sinks at the slow corner
   * - ``rec_clk`` phase flop (falling edge)
     - 3.78 ns
     - 1.69 ns
     - derived from the recorder window at the pins, below

The phase flop sets where the ``rec_clk`` edges fall in the recorder window.
Moving it later by d at the slow corner raises the setup slack of the window
and lowers its hold slack by d there, by about 0.62 d at the typical corner
and by about 0.45 d at the fast one, because the delay in front of the flop
shrinks with the corner. The window is wider at the fast corner than at the
slow one, so no single place centres all three corners. We set the target
that makes the smallest of the six slacks as large as possible. The routed
chip of the earlier targets (2.76 ns and 1.228 ns at the flop) measured:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup slack (ns)
     - Hold slack (ns)
     - Share of a slow-corner move
   * - slow
     - 0.019
     - 1.461
     - 1
   * - typical
     - -0.051
     - 2.000
     - 0.62
   * - fast
     - -0.050
     - 2.360
     - 0.45

The slow hold slack (1.461 - d) and the fast setup slack (-0.050 + 0.45 d)
bind, and they meet at d = 1.04 ns, where both are 0.42 ns and typical has
0.57 ns of setup and 1.36 ns of hold. The slow target is therefore 2.76 +
1.04 = 3.80 ns, taken as 3.78 ns, and the fast target is what the same move
gives there, 1.228 + 0.47 = 1.69 ns. The phase flop then sits about 0.25 ns
after the falling edge at the ordinary sinks, close to the +1.0 ns of the
first estimate less the falling-edge excess of the input pad.

The typical corner has no target. It is judged by the recorder window at the
pins, whose setup and hold slacks sign-off reports at that corner, and the
clock report shows the arrival of the phase flop there for information.

A script of the flow checks each corner of the routed database. It reports the
insertion and skew of the unscheduled sinks in each domain, and for each
offset group its reason, target and achieved arrival.

Power
-----

- The core ring and the straps are on TopMetal1 and TopMetal2. TopMetal2
  carries power only.
- Where a TopMetal2 line wider than 5 um runs beside another for over 50 um,
  the two keep 5 um apart (TM2.bR). This holds for the ring and for strap
  pairs, and we measure it on the layout.
- Metal1 rails follow the standard-cell rows.
- The SRAM supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) run upright on
  Metal4 and are crossed by Metal5 stripes in a macro grid. In the upright
  banks these pins run horizontally, parallel to Metal5, so they are crossed
  by TopMetal1 stripes through a via stack instead.
- Core supplies enter on the ``VDD`` and ``VSS`` pads of all four sides.
- Static IR drop must stay under 3% per rail, which is 36 mV at 1.2 V. The
  chip is flat, so the whole limit belongs to this one level. The drop is
  computed with the activity of the sustained workload run.

Signals may use Metal1 to TopMetal1.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Budget
     - Value
   * - Setup uncertainty
     - 3% of each clock's period, which is 0.30 ns for ``smp_clk``, 0.60 ns for out_clk and ``rec_clk``, and 1.20 ns for sck and for all clocks in shift
   * - Hold uncertainty
     - 50 ps
   * - On-chip variation
     - 5% early and late on cells and nets, at all corners
   * - Placed timing target
     - worst setup slack -0.5 ns or better at the slow corner, with scan flops, clock gates, OCV and uncertainty in
   * - Hold buffers
     - under 8% of standard-cell area, which is 51,000 um\ :sup:`2` to 78,000 um\ :sup:`2` for the two cell areas of the floorplan (3,500 to 5,400 of the smallest delay cells)
   * - Cell ceiling
     - 64,000 placed cells, twice the estimate

A pipeline stage at the slow corner has 10 ns, less 0.30 ns of uncertainty,
about 0.45 ns of clock-to-Q, about 0.35 ns of setup with the scan mux, and
about 0.45 ns of OCV on the data path. That leaves about 8.4 ns for logic,
wire and local skew, and the RTL plans about 7 ns of logic a stage. An SRAM
output is registered before any logic, a 16x16 multiply has its own stage,
and a 64-bit add is split when it sits behind other logic.

Targets
-------

Setup is checked at the slow corner (1.08 V, 125 C) with OCV, and hold at
the slow and fast corners (1.32 V, -40 C), in both modes.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured by
     - Result
   * - Throughput
     - one sample a ``smp_clk`` cycle, no loss while ``rec_ready`` is high
     - testbench ``+test=workload``
     - not yet run
   * - Setup at the slow corner with OCV
     - no negative slack, both modes
     - sign-off timing
     - not yet run
   * - Hold at the slow and fast corners
     - no negative slack, both modes
     - sign-off timing
     - not yet run
   * - Insertion delay
     - at most 3.5 ns from the pad to unscheduled sinks, all clocks
     - insertion and skew script of the flow
     - not yet run
   * - Skew
     - at most 0.6 ns across each domain's unscheduled sinks
     - insertion and skew script of the flow
     - not yet run
   * - Scheduled offsets
     - at most 2.0 ns each, met within 150 ps of target at each corner
     - skew-schedule report
     - not yet run
   * - Hold buffers
     - under 8% of standard-cell area
     - hold-buffer area report
     - not yet run
   * - Static IR drop
     - at most 3% per rail
     - sign-off power grid
     - not yet run
   * - Utilization
     - 56% at RTL freeze
     - floorplan check
     - not yet run
   * - Placed cells
     - at most 64,000
     - sign-off
     - not yet run

Verification
------------

The top-level testbench (``tb/``) drives the pins of ``donegal_rsr`` and
checks the recorder bus against the chip model, with the cases in
``tests/cases/``. Sign-off runs it on the RTL and on both netlists. A run is
chosen by ``+test``. Sign-off takes at most twelve runs, so the sweeps and
the later cases follow a run, named by ``+then``, and start from the state
that run ends in.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``workload``, then ``record_pause``
     - one sample a cycle and no loss with ``rec_ready`` high, blocks and records against the model, then recorder pauses with eight tones at the shortest interval
   * - ``reset_alone``, then ``dropped_resets``
     - each reset alone in mid-traffic with REVISION read after each, the commit registers after the chip and datapath resets, and a write that overlaps ``rst_n``, then DROPPED across every reset
   * - ``reset_random``, seeds 3 and 8
     - resets of every kind at random times from a random start state, after a spell in test mode
   * - ``stall``, then ``dropped``
     - ``rec_ready`` low for 400 us, discards and lost records against the bus, recovery, then DROPPED against single discards and STATUS reads
   * - ``spi``, then ``first_marker``
     - aborted frames, extra ``spi_sck`` edges, the time snapshot, QCFG changes, a write to REVISION that changes no register, then a marker on the first sample after each reset
   * - ``retune``, ``dumps``
     - commits and retunes, the dump schedule with short recorder pauses
   * - ``first_access``, then ``spi_reset_sweep``
     - the first access after each reset, then the chip reset and the SPI clear across the SPI handshake
   * - ``soft_reset``, seed 2, then ``ring_reset_sweep``
     - soft resets at random times in mid-traffic, then across the ring commit
   * - ``early_marker``, then ``short_frame``
     - markers that cut frames short, with drops and records against the model, then a one-sample frame at the start of a block
   * - ``saturation``, then ``tracker_reset_sweep``
     - the FFT and every requantizer past both limits, then 20 ns chip resets with both state banks busy

The sweeps apply each reset at its minimum length: ``rst_n`` low for 20 ns,
``spi_cs_n`` high for 40 ns and the soft resets for their 16 cycles.

- ``spi_reset_sweep`` moves ``rst_n`` in 10 ns steps from 40 ns before a
  write request to 120 ns after it, and from 30 ns before a read request to
  the ready sample 350 ns after it, then in 50 ns steps through the data
  bits of the read up to 1,600 ns after the request (steps that fall on a
  falling ``spi_sck`` edge left out). It raises ``spi_cs_n`` 60 to 410 ns after
  a read request and 20 to 90 ns after the 48th rising edge of a write, and
  lowers ``rst_n`` up to 20 ns either side of ``spi_cs_n`` rising. Every
  frame starts at a random phase of ``smp_clk``. A write that meets a chip
  reset must leave SCRATCH at zero, and a read that meets one must return
  zero, or, once its data bits have started, the bits sent before the reset
  and zeros after them. A write with less than the 40 ns lag may be lost but is never
  changed, and one with the full lag must land. The frame after each of
  these must work.
- ``ring_reset_sweep`` gives 21 framer resets and then, after a first one,
  16 datapath resets, alone and with the framer reset, one cycle apart
  against the commit of the four rings. On the RTL the framer reset falls in
  every cycle from 39 before a commit to 6 after it and leaves in every cycle
  from 14 before to 3 after, and the datapath reset falls in every cycle from
  8 before to 7 after. A block committed while the framer is surely in reset
  must never arrive, one committed surely after its release must arrive, and
  a block whose frame was cut is never sent again. No frame may be cut
  between resets or completed between datapath resets, QDROP stays at zero,
  and the blocks after the sweep match the model.

- ``first_marker`` gives chip resets of 20 and 60 ns and a datapath soft
  reset, each with no marker, with one on the first sample and with one on
  the next sample. A marker on the first sample must make it sample 0 of
  second 1 with ALIGNED set, and one on the next sample must make that
  sample the first of second 1.
- ``short_frame`` puts ring 0 on channel 0 and the first marker after a
  datapath soft reset on the second sample, so channel 0 reaches the writer
  on two consecutive cycles as a block starts. Every block of ring 0 must
  hold its time words and the pairs of its 128 frames in order, as in a
  pass without the cut.
- ``record_pause`` moves the rings to channels that no tone uses and lowers
  ``rec_ready`` for 2,500 cycles, after which no record may be lost, and
  then for 6,000, after which losses must end with the first record frame.
- ``tracker_reset_sweep`` lowers ``rst_n`` for 20 ns at five phases of
  ``smp_clk`` while eight tones keep both state banks busy. No assertion may
  fail.
- ``reset_alone`` arms a commit for time {0xFFFF_FFFF, 0xFFFF_FFFF}, which
  no frame reaches, before the chip reset and again before the datapath
  reset. After each reset COMMIT_SECONDS, COMMIT_SAMPLE and COMMIT_CONTROL
  must read zero, and a commit of tone 0 armed with the time left at zero
  must clear ARMED within ten COMMIT_CONTROL reads and switch tone 0 to
  predicts set 1. The case
  enables no tone, so these commits change no record. ``make
  bench-commit-reset-bad`` (part of ``make ci``) runs the bench on a copy of
  the RTL whose reset leaves COMMIT_SECONDS as it was, and passes only when
  the run fails on COMMIT_SECONDS after ``rst_n``.

``tests/formal/queue_overwrite`` proves on the tracker that a write into a
queue entry without an accepted push never reaches a sample that is still
to be read. It covers the surviving mutant of the entry write enable.

The scan shift check shifts a pattern through every chain of the placed or
final netlist. It and the floorplan check leave the spare cells out by name
and print how many they left out. Every other flop must be a scan flop in a
chain, and ``make scan-bypass-bad`` shows that both checks still fail on a
functional flop taken out of its chain.

DROPPED is judged by two runs of the bench. ``stall`` goes on to
``dropped`` (DROPPED after a discard in each ring buffer alone, cleared by a
read, a STATUS read swept in single cycles across a discard, STATUS reads
cut after their command, writes to STATUS, the framer and datapath resets),
and ``reset_alone`` to ``dropped_resets`` (``rst_n``, both soft resets, and
``rst_n`` during the datapath reset). A saturated QDROP count takes 134
million cycles of discards, so ``tests/unit/dropped`` drives one ring
buffer writer past it and shows that its discard output still fires.

These are not covered:

- the spare flops, which are not scan flops. Their clock and reset are tied
  low, so their faults are not testable until a fix connects them,
- which of two reads reports a discard in the cycle of the first one, since
  the bench sees neither cycle from the pins. It finds a discard that no
  read reports, and a discard reported twice,
- a discard at chip level while its QDROP count is saturated. The unit bench
  covers the writer alone,
- bit 27 and above of ``sample``, which are set only when markers stop for
  1.34 s or more, far beyond a bench run,
- the record buffer in ``ring_reset_sweep``, because ``soft_reset`` ends with
  the tracker reset and no tone running,
- rings 2 and 3 in the cut pass of ``short_frame``, whose blocks the
  recorder's own checks skip while the first block is one frame short,
- record contents in ``record_pause``, which runs past the case's model and
  judges only RECORDS_LOST, QDROP and the blocks missing on the bus. It
  uses the case's sample pattern, because the digitizer's random data also
  sends random markers.

Status
------

RTL freeze is declared at commit 6030c18. Release 1.3 changes ``rtl/``
once after it, to add the read-only REVISION register, and release 1.4
sets its BASE field to 0x02 for the new set of base layers
(runs/revision_register.rst). Release 1.4 also puts 33 more clock gates in
the RTL, on register groups that load rarely or only on a valid pipeline
stage, each proved against release 1.3's RTL (runs/gates_1_4), to bring
the sign-off power from 98.7 mW to at most 93.8 mW and the clock group
from 19.1 mW to at most 17.0 mW. Its release build reads 89.4 and 16.4 mW
(runs/final11). Release 1.5 puts STATUS DROPPED into the RTL, sets BASE to
0x03 and mends four faults found at the pins: the marker of the first
sample after a reset, a data word that met the sample word in a quasar
writer after a one-sample frame, the framer's turn for the record buffer,
and two tracker assertions after a short reset (runs/final13/record.rst).
The routed chip and its sign-off runs called for changes to the
flow scripts only (runs/final1/record.rst). From the freeze on, a change to
``rtl/`` needs a reason from a report, a review finding or a failing test,
and is recorded in ``runs/`` with that reason. The sizes in this document
that are marked as estimates rest on the unit cell estimates, the LEF sizes
and the kit's Liberty views; the run records give the measured values.
