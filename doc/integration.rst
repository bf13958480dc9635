Integration notes
=================

These notes are for the designers of the digitizer board and of the station
software that controls Donegal-RSR. The chip takes the digitizer's sample
clock and data on its west side, sends recorded data to the station recorder
on its east side, and is controlled over SPI on its south side. Word formats,
register addresses and the frame format of the recorder bus are given in the
Interface document and are not repeated here.

Supplies and pads
-----------------

The core runs from 1.2 V (1.08 V to 1.32 V across the corners) and the pad
ring from 3.3 V. The pads are characterized for an I/O supply of 3.0 V to
3.6 V.

.. list-table::
   :header-rows: 1

   * - Side
     - Signals
     - Supplies
   * - west
     - ``smp_clk``, ``dig_i[7:0]``, ``dig_q[7:0]``, ``dig_marker``
     - one ``VDD``, ``VSS``, ``IOVDD``, ``IOVSS``
   * - east
     - ``rec_clk``, ``rec_data[7:0]``, ``rec_frame``, ``rec_ready``
     - one ``VDD`` and ``VSS``, three ``IOVDD`` and ``IOVSS``
   * - south
     - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``rst_n``,
       ``test_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - one ``VDD``, ``VSS``, ``IOVDD``, ``IOVSS``
   * - north
     - none
     - one ``VDD``, ``VSS``, ``IOVDD``, ``IOVSS``

All supply pads must be connected, because the core grid is fed from all
four sides and the on-chip IR-drop budget assumes it. The three I/O supply
pairs on the east serve the ten recorder outputs, which switch 10 pF loads
every 10 ns. They need their own decoupling close to the package.

Clocks
------

- ``smp_clk`` is the digitizer's 100 MHz sample clock. It is the only clock
  the board must supply in operation, and it must run whenever ``rst_n`` is
  released, because the resets are released on a clock.
- The digitizer data is single data rate on the rising edge of ``smp_clk``.
  At the chip pins it must change no earlier than 1.0 ns and settle no later
  than 5.5 ns after the clock edge. Clock and data traces should be matched so
  that this holds at the pins and not only at the digitizer.
- ``rec_clk`` is a 50 MHz clock forwarded with the recorder bus. The chip
  drives it low while in reset and runs it without a break afterwards,
  including between frames. The recorder samples ``rec_data`` and
  ``rec_frame`` on both edges. At the chip pins they are valid from 4.0 ns
  before to 1.5 ns after each edge, into a load of at most 10 pF.
- ``spi_sck`` runs at up to 25 MHz and is asynchronous to ``smp_clk``. It may
  stop between frames.

Reset and power-up
------------------

1. Hold ``rst_n`` low while the supplies ramp. Keep ``test_mode`` and
   ``scan_en`` low, and ``spi_cs_n`` high.
2. Start ``smp_clk`` and keep ``rst_n`` low for at least the minimum length
   given in the Interface document.
3. Release ``rst_n``. Before the first SPI frame, ``spi_cs_n`` must stay
   high for the time given in the Interface document, because the chip
   ignores SPI requests after a reset until it has seen ``spi_cs_n`` high.
4. The first ``dig_marker`` after the reset aligns the frames to the second.
   Until then the time fields count from the reset and ``seconds`` is 0.

A soft reset of the datapath or of the framer alone is issued through the
CTRL register. Each cuts the current recorder frame, which the recorder must
discard because it is shorter than its header says, and flags a gap in the
next frame of each source. The recorder does not receive a word twice.

Programming sequence
--------------------

The software sets up the chip over SPI after reset. Commit times are frame
times, so the tones are best committed once the first marker has aligned the
time (STATUS.ALIGNED).

1. Read ID to check the SPI link.
2. Configure the four quasar channels in QCFG0 to QCFG3 (enable, channel
   number and requantizer shift). A change takes effect at the next block
   boundary of that buffer.
3. For each tone, write the predicts and the per-tone settings (channel, dump
   interval, loop gains) into the idle set, the one that TRACKER_STATUS does
   not name as active. The dump interval is counted in units of 8 frames and
   must be at least 4 units (32 frames). A shorter setting is refused and
   flagged in TRACKER_ERRORS.
4. Write the commit time and then the mask of the tones that it applies to,
   which arms the commit. In the first frame at or after that time the tones
   take no sample, and from the next frame on they run with their new sets.
   Poll COMMIT_CONTROL until ARMED clears before the next commit, because an
   armed commit refuses writes to its own tones.
5. Later updates of the predicts, and retunes of a tone to another channel,
   repeat steps 3 and 4. The frame without samples lets a tone move to any
   channel without any other tone losing a sample.

The datapath soft reset clears both copies of every tracker setting, but
not the predicts bank, so the tones must be set up and committed again after
it. The quasar settings in QCFG0 to QCFG3 survive it.

Tone records carry a flag for a dropped sample, for records lost while the
record buffer was full, and for the first record after a commit. The drop
and discard counters can be read over SPI at any time.

Recorder bus
------------

The chip sends frames of 16-bit words as two bytes on ``rec_data``, and
``rec_frame`` is high for all bytes of a frame. There is at least one idle
word between frames.

- The recorder raises ``rec_ready`` when it can accept data. The pin is
  asynchronous and synchronized on chip.
- A frame starts only while ``rec_ready`` is high, and a frame once started is
  sent whole. The chip sees a change of ``rec_ready`` a few cycles late and
  may start a frame in that time, so the recorder must keep room for the
  number of words that the Interface document gives after it lowers
  ``rec_ready``.
- While ``rec_ready`` is high the chip loses no data. The bus carries quasar
  data at half its capacity and tone records at a quarter of it at most.
- During a stall each ring buffer holds 307.2 us of quasar data in whole
  blocks, and the record buffer holds 64 records, which is 41 us with eight
  tones at the shortest dump interval. Beyond that, whole blocks and whole records are
  discarded and counted. The next frame of that source carries the gap flag
  and a new time stamp.

Test mode and scan
------------------

In operation ``test_mode`` and ``scan_en`` must be tied low. With both high,
the chip is in scan shift. All clocks then come from the ``smp_clk`` pad at
up to 25 MHz, all resets are held inactive, and the four chains run from
``scan_in[3:0]`` to ``scan_out[3:0]``. Outside test mode ``scan_out`` is
held low, so the pins may be left open on a board without a tester.

Verification status
-------------------

RTL freeze is declared at commit 6030c18. The top-level bench shows the full
workload without loss, each reset alone and in mid-traffic, a recorder stall
and SPI access at 25 MHz including the first frame after a reset
(``doc/design_review.rst`` names the run for each finding). Timing at the
pins, the power grid and its static IR drop, and the scan chains are judged
on the routed chip; the README lists what the latest sign-off run passed and
what is still open, with the run that gave each figure.
