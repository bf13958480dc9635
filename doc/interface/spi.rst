SPI
---

The chip is controlled through an SPI slave in mode 0 (``spi_sck`` idle low,
``spi_mosi`` sampled on the rising edge, ``spi_miso`` changed on the falling
edge), most significant bit first, at up to 25 MHz. Every frame carries one
access to one 32-bit register word.

Frames
~~~~~~

A frame begins with a 16-bit command. Its first bit is 1 for a read and 0 for
a write, and the other 15 bits are the word address. A write frame continues
with 32 data bits on ``spi_mosi``. A read frame continues with 8 dummy bits
and then 32 data bits on ``spi_miso``.

.. list-table::
   :header-rows: 1

   * - Bits (0 is sent first)
     - Write frame
     - Read frame
   * - 0
     - 0 on ``spi_mosi``
     - 1 on ``spi_mosi``
   * - 1 to 15
     - address[14:0] on ``spi_mosi``
     - address[14:0] on ``spi_mosi``
   * - 16 to 23
     - data[31:24] on ``spi_mosi``
     - dummy bits, ``spi_mosi`` ignored
   * - 24 to 47
     - data[23:0] on ``spi_mosi``
     - data[31:8] on ``spi_miso``
   * - 48 to 55
     - ignored
     - data[7:0] on ``spi_miso``

A write takes effect after the 48th rising edge of ``spi_sck``. A write
changes a core register, or issues its request to the tracker, at the fourth
rising ``smp_clk`` edge after that ``spi_sck`` edge, or at the fifth when the
request synchronizer needs one more cycle. A read is
issued to the register bus after the 16th rising edge, and its data appear on
``spi_miso`` from the falling edge after the 24th rising edge. ``spi_miso`` is
low while ``spi_cs_n`` is high, during the command and dummy bits, and after
the last data bit. Clock edges beyond the end of a frame are ignored.

Timing
~~~~~~

.. list-table::
   :header-rows: 1

   * - Parameter
     - Minimum
     - Notes
   * - ``spi_sck`` period
     - 40 ns
     - 25 MHz
   * - Lead, ``spi_cs_n`` falling to the first rising ``spi_sck`` edge
     - 40 ns
     -
   * - Lag, last falling ``spi_sck`` edge to ``spi_cs_n`` rising
     - 40 ns
     - lets a write request be taken before the frame logic is cleared
   * - Idle, ``spi_cs_n`` high between frames
     - 40 ns
     -
   * - Chip select setup, ``spi_cs_n`` falling to the next rising ``spi_sck`` edge
     - 4 ns
     - at the pins, 10% of the period
   * - Chip select hold, a falling ``spi_sck`` edge to ``spi_cs_n`` falling
     - 16 ns
     - at the pins, 40% of the period
   * - ``spi_cs_n`` high after ``rst_n`` rises, before the first frame
     - 50 ns
     - see Resets

The input and output windows of ``spi_mosi``, ``spi_cs_n`` and ``spi_miso``
are given in the port table. ``spi_cs_n`` is timed like ``spi_mosi``, as an
input that changes 16 ns (40% of the period) after a falling ``spi_sck``
edge. Its falling edge releases the clear of the frame logic, which is
checked as recovery against the next rising edge and as removal against the
edge before it. This gives the chip select setup and hold above, and
the lead, lag and idle times keep ``spi_cs_n`` much further from ``spi_sck``
in every frame. The rising edge clears the frame logic asynchronously and is
not timed against ``spi_sck``. On ``smp_clk`` the chip select has no timing
relation and passes a synchronizer. The paths from the pin to that
synchronizer and to the clears of the request synchronizer are bounded to
20 ns from the falling ``spi_sck`` edge that launches the chip select, its
16 ns input delay included, so that ``smp_clk`` sees a change no later than
the next rising ``spi_sck`` edge does.

The lag is set by writes. A write request rises at the 48th rising edge and
is copied to ``smp_clk`` within four ``smp_clk`` edges (40 ns), while half a
period and the lag give at least 60 ns before ``spi_cs_n`` clears it. The
idle time lets the ready level of the last frame fall, which takes one
``smp_clk`` cycle, before the next frame can sample it. The testbench runs
every frame at the minimum lead, lag and idle times.

How a frame crosses to smp_clk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``spi_sck`` has no clock while the bus is idle, so the chip reset does not
reach the SPI logic. Instead every flop of the frame logic, the request and
ready synchronizers included, is cleared while ``spi_cs_n`` is high. The
shift register and the command fields are not cleared, because the
``smp_clk`` side reads them after the request rises.

- The SPI side raises a request level after the command of a read or the data
  of a write, and holds address and data until the next frame.
- The request crosses to ``smp_clk`` through a two-flop synchronizer, and the
  ``smp_clk`` side acts on its rising edge once. It copies the fields and
  starts one access on the register bus.
- For a read the answer is registered and a ready level is raised. Ready
  crosses back through a two-flop synchronizer on ``spi_sck`` and is sampled
  once, at the falling edge after the 24th rising edge. If ready has not
  arrived by then the whole data word is sent as zeros.
- The ready level falls when the frame ends, so it never reaches the next
  frame.

Read latency
~~~~~~~~~~~~

Ready must be caught by the first synchronizer stage at the 23rd rising edge,
7 ``spi_sck`` periods (280 ns) after the request rises. We count the worst
case in ``smp_clk`` cycles from the 16th rising edge:

.. list-table::
   :header-rows: 1

   * - Step
     - Core register
     - Tracker register
   * - Request synchronizer, with one cycle for metastability, and the copy
     - 4
     - 4
   * - Address decode
     - 1
     - 1
   * - Tracker answer after the request
     -
     - 16
   * - Ready raised with the answer
     - 0
     - 1
   * - Total
     - 5 (50 ns)
     - 22 (220 ns)
   * - Margin to the 23rd rising edge at 25 MHz
     - 230 ns
     - 60 ns

The tracker answers within 16 cycles by design. The unit testbench measured
70 ns or more from ready to the 23rd rising edge over every tracker latency
from 1 to 16 cycles. A tracker read that would need more than 7 ``spi_sck``
periods reads as zero.

Aborted frames
~~~~~~~~~~~~~~

Raising ``spi_cs_n`` ends a frame at any bit.

- A write frame ended before its 48th rising edge writes nothing.
- A read frame ended after its 16th rising edge still performs the read on
  the register bus. Only reads of TIME_SECONDS and STATUS have a side effect
  in the core registers. Such a STATUS read clears DROPPED without
  delivering it, so software that aborts a STATUS read must read the QDROPn
  counts to learn of discards. The next frame is not affected.
- A frame that overlaps a chip reset writes nothing. A read whose data bits
  had started keeps the bits already sent, and the rest are zero (Resets).
