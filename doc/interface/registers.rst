Core registers
--------------

Register addresses are 15-bit word addresses, and every register is 32 bits
wide. SPI is the only master. The core registers answer at 0x0000 to 0x00FF,
the tone tracker at 0x0100 to 0x01FF and 0x1000 to 0x10FF. Every other word,
and every unused word in the core range, reads as zero and ignores writes.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset value
     - Cleared by
   * - 0x0000
     - ID
     - read only
     - 0x5253_5201
     - constant
   * - 0x0001
     - CTRL
     - write 1 to pulse
     - 0
     - ``rst_n``
   * - 0x0002
     - STATUS
     - read only
     - 0
     - follows the datapath, DROPPED as QDROPn and by a read
   * - 0x0003
     - SCRATCH
     - read and write
     - 0
     - ``rst_n``
   * - 0x0004
     - TIME_SECONDS
     - read only
     - 0
     - ``rst_n``, datapath soft reset
   * - 0x0005
     - TIME_SAMPLE
     - read only
     - 0
     - ``rst_n``
   * - 0x0006
     - BUS_TIMEOUTS
     - read only
     - 0
     - ``rst_n``
   * - 0x0007
     - REVISION
     - read only
     - 0x0000_0300
     - constant
   * - 0x0008 to 0x000B
     - QCFG0 to QCFG3
     - read and write
     - 0
     - ``rst_n``
   * - 0x000C to 0x000F
     - QDROP0 to QDROP3
     - read only
     - 0
     - ``rst_n``, datapath soft reset

Fields
~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Field
     - Meaning
   * - CTRL
     - 0
     - DP_RESET
     - writing 1 holds the datapath soft reset for 16 ``smp_clk`` cycles, and the bit reads 1 while it is held
   * - CTRL
     - 1
     - FRAMER_RESET
     - writing 1 holds the framer soft reset for 16 ``smp_clk`` cycles, and the bit reads 1 while it is held
   * - STATUS
     - 0
     - RUNNING
     - the sample stream is running, low during the datapath reset
   * - STATUS
     - 1
     - ALIGNED
     - a ``dig_marker`` has arrived since the datapath reset, so ``seconds`` is not zero
   * - STATUS
     - 2
     - DROPPED
     - a ring buffer has discarded a block since STATUS was last read
   * - TIME_SECONDS
     - 31:0
     - SECONDS
     - ``seconds`` of the current sample
   * - TIME_SAMPLE
     - 31:0
     - SAMPLE
     - ``sample`` of the current sample when TIME_SECONDS was last read
   * - BUS_TIMEOUTS
     - 15:0
     - COUNT
     - tracker accesses that got no answer within 32 cycles, saturating
   * - REVISION
     - 3:0
     - METAL
     - metal revision, 0x0 on each new set of base layers (0x1 in release 1.4.1)
   * - REVISION
     - 15:8
     - BASE
     - base-layer revision, 0x01 in release 1.3, 0x02 in release 1.4 and 0x03 in release 1.5
   * - QCFGn
     - 0
     - ENABLE
     - ring buffer n records
   * - QCFGn
     - 11:8
     - CHANNEL
     - channel recorded into ring buffer n
   * - QCFGn
     - 19:16
     - SHIFT
     - requantizer shift of ring buffer n, values above 8 act as 8
   * - QDROPn
     - 15:0
     - COUNT
     - blocks of ring buffer n discarded because they did not fit, saturating

The other bits read as zero and ignore writes.

Notes
~~~~~

- A read of TIME_SECONDS latches ``sample`` of the same cycle into
  TIME_SAMPLE, so reading TIME_SECONDS and then TIME_SAMPLE gives one
  consistent time.
- CTRL writes with both bits set start both soft resets together. A write
  while a pulse is held starts its 16 cycles again.
- The quasar recorder takes a new QCFG value at the next block boundary of
  that buffer, so no block mixes settings. The first block whose ENABLE,
  CHANNEL or SHIFT (values above 8 taken as 8) differs from what the lane
  held before carries the gap flag, so rewriting a value sets no gap.
- A tracker access that is not answered within 32 ``smp_clk`` cycles is
  answered with zero and counted in BUS_TIMEOUTS. A write is then lost. An
  answer that comes later is ignored.
- While the datapath reset is held, accesses to the tracker ranges are not
  passed to the tracker. Reads return zero and writes are dropped.
- DROPPED is set in every ``smp_clk`` cycle in which a ring buffer discards
  a block, which QDROPn counts. A discard sets it also when its QDROP count
  is saturated. The register-bus read of STATUS clears it, as do ``rst_n``
  and the datapath soft reset. A discard in the cycle of that read is not
  returned by it and sets the bit afterwards, so the next read reports it.
  Writes to STATUS are ignored. Silicon that reads REVISION 0x0000_0200
  has no DROPPED and reads the bit as 0.
- REVISION holds no state. It reads the same after every reset, and writes
  to it are ignored. Software and the tester read it to tell silicon
  revisions apart. BASE changes with a new set of base layers. Each METAL
  bit is wired to one of a tie-high and tie-low pair that both stay in the
  layout, so a revision in metal and vias alone can change METAL.
