Resets
------

The chip has one reset pin and two soft resets, and the SPI logic has its own
clear. Every reset is asserted asynchronously and released on the clock of its
domain through a two-flop synchronizer. In test mode every reset and the SPI
clear are held inactive.

.. list-table::
   :header-rows: 1

   * - Reset
     - Started by
     - Clears
     - Length
   * - Chip reset
     - ``rst_n`` low
     - core registers, ``out_clk`` divider, recorder output, datapath, framer
     - at least 20 ns
   * - Datapath soft reset
     - CTRL.DP_RESET
     - capture, timebase, channelizer, quasar recorder, tracker, and the framer's read pointers
     - 16 ``smp_clk`` cycles
   * - Framer soft reset
     - CTRL.FRAMER_RESET
     - framer
     - 16 ``smp_clk`` cycles
   * - SPI clear
     - ``spi_cs_n`` high
     - SPI frame logic with its request and ready synchronizers
     - the idle time, at least 40 ns

Each reset alone
~~~~~~~~~~~~~~~~

- The chip reset clears every domain at once. The core registers and the
  datapath leave reset two ``smp_clk`` edges after ``rst_n`` rises. The
  ``out_clk`` divider restarts with the core registers, and the framer leaves
  reset two ``out_clk`` edges later. ``smp_clk`` need not run while ``rst_n``
  is low, but it must run for the release.
- The datapath soft reset holds the datapath in reset for the 16 cycles of
  the pulse and two more for the release. The core registers, QCFG among
  them, keep their values, while QDROP and the time restart from zero. The
  framer sees the reset as a level on ``out_clk`` and needs it for at least 4
  ``smp_clk`` cycles. Everything else in the datapath is cleared
  asynchronously, so 16 cycles give four times the margin the framer needs.
- The framer soft reset holds the framer in reset for the 16 cycles of the
  pulse and two ``out_clk`` cycles more. The datapath keeps running, and no
  block is dropped because of it. It needs at least one ``out_clk`` cycle.
- The SPI clear ends a frame at any bit. ``rst_n`` does not reach the SPI
  logic, because ``spi_sck`` has no clock while the bus is idle. The clear
  acts on the level of ``spi_cs_n``, but an event-driven simulation clears
  the SPI flops only on an edge, so a testbench must raise ``spi_cs_n`` after
  time zero.

Transfers in progress
~~~~~~~~~~~~~~~~~~~~~

- An SPI frame that overlaps a chip reset writes nothing. A read reads as
  zero when ``rst_n`` falls before its first data bit leaves. When it falls
  during the data bits, the bits already sent are the register's and every
  later bit is zero, because the reset clears the read word but not the SPI
  logic. A host discards any frame that overlapped a reset. After the chip
  reset the core takes no SPI request until it has seen ``spi_cs_n`` high, because the SPI logic kept running through the reset. A
  write with ``rst_n`` low from bit 5 to bit 14 would otherwise still take
  effect, since its request rises at bit 48 after the reset has ended. A
  request that is already high when the core leaves reset is ignored as well.
- A register access to the tracker is cut by the chip reset on both sides
  and does not complete.
- A datapath soft reset cannot meet an SPI access. It is started by a CTRL
  write and ends 18 cycles later, long before the next frame can raise its
  request.
- The datapath soft reset discards the digitizer samples in flight, and the
  sample stream restarts at the next sample. The framer cuts the frame in
  progress on the recorder bus, and so does the framer soft reset. The
  Recorder bus section gives how the recorder sees this.

No port accepts a transfer while the logic behind it is in reset:

- SPI requests are ignored while the core registers are in reset, and after
  it until ``spi_cs_n`` has been high.
- Register accesses to the tracker ranges are not passed on while the
  datapath is in reset. Reads return zero and writes are dropped.
- Digitizer samples are not taken while the datapath is in reset.
- The framer starts no frame while the datapath or the framer is in reset.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - An access in the first cycle after release sees
   * - Chip reset
     - reset values in the core registers. The first SPI frame is taken if ``spi_cs_n`` stays high for at least 50 ns after ``rst_n`` rises. A frame whose ``spi_cs_n`` falls before the first rising edge of ``smp_clk`` after ``rst_n`` rises is ignored, and one that starts in between may be taken or ignored, because its fate depends on the synchronizer phase. The first sample, the one on the pins at the second rising ``smp_clk`` edge after ``rst_n`` rises (the third when ``rst_n`` rises just before an edge), has slot 0, ``sample`` 0 and ``seconds`` 0.
   * - Datapath soft reset
     - the first sample with slot 0, ``sample`` 0 and ``seconds`` 0, STATUS.RUNNING rising with it, QDROP at zero, and a tracker that takes register accesses
   * - Framer soft reset
     - a framer that starts its first frame three ``out_clk`` cycles later at the earliest, with the gap flag and sequence number 0
   * - SPI clear
     - a new frame, whose bit 0 is taken at the first rising ``spi_sck`` edge after ``spi_cs_n`` falls

A digitizer marker on the first sample after a reset makes it sample 0 of
second 1.
