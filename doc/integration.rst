Integration notes
=================

These notes are for the designers of the digitizer board and of the station
software that controls Donegal-RSR. The chip takes the digitizer's sample
clock and data on its west side, sends recorded data to the station recorder
on its east side, and is controlled over SPI on its south side. Word formats,
register addresses and the frame format of the recorder bus are given in the
Interface document and are not repeated here.

Supplies
--------

The core runs from 1.2 V (1.08 V to 1.32 V across the corners) and the pad
ring from 3.3 V. The pads are characterized for an I/O supply of 3.0 V to
3.6 V.

.. list-table::
   :header-rows: 1

   * - Supply
     - Nominal
     - Pad cell
     - Pads
   * - ``VDD``
     - 1.2 V
     - sg13g2_IOPadVdd
     - 4, one on each side
   * - ``VSS``
     - 0 V
     - sg13g2_IOPadVss
     - 4, one on each side
   * - ``IOVDD``
     - 3.3 V
     - sg13g2_IOPadIOVdd
     - 6, one on the west, south and north sides and three on the east
   * - ``IOVSS``
     - 0 V
     - sg13g2_IOPadIOVss
     - 6, placed as ``IOVDD``

The supply pads feed the rails of the pad ring. The core ring takes ``VDD``
and ``VSS`` from those rails over TopMetal2 straps that run under the west
and east pad rows, 38 for ``VDD`` and 41 for ``VSS``. All supply pads must be
connected, because the rails carry the core current around the ring to these
straps. The three I/O supply pairs on the east serve the ten recorder
outputs, which switch 10 pF loads every 10 ns. They need their own
decoupling close to the package.

Pad ring
--------

The ring holds 44 signal pads and 20 supply pads in sg13g2 I/O cells, with a
70 um bond pad outside each cell. Inputs use sg13g2_IOPadIn and outputs
sg13g2_IOPadOut30mA, which drive the 10 pF board load.

.. include:: pad_ring.inc

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Relation
   * - ``smp_clk``
     - pad ``smp_clk``
     - 100 MHz, 25 MHz in scan shift
     - the reference of every other clock
   * - out_clk
     - divide-by-2 flop on ``smp_clk``, defined at the output of the test clock mux behind it
     - 50 MHz
     - synchronous, rises with every second rising edge of ``smp_clk``, and its crossings are timed
   * - ``rec_clk``
     - falling-edge flop that samples the inverted divider, forwarded on pad ``rec_clk``
     - 50 MHz
     - a phase of out_clk, rising on the falling edge of ``smp_clk`` 15 ns after out_clk rises
   * - sck
     - pad ``spi_sck``
     - up to 25 MHz
     - asynchronous, its crossings pass two-flop synchronizers

- ``smp_clk`` is the digitizer's 100 MHz sample clock. It is the only clock
  the board must supply in operation, and it must run whenever ``rst_n`` is
  released, because the resets are released on a clock.
- The digitizer data is single data rate on the rising edge of ``smp_clk``.
  Clock and data traces should be matched so that the window below holds at
  the pins and not only at the digitizer.
- ``rec_clk`` is driven low while in reset and runs without a break
  afterwards, including between frames. The recorder samples ``rec_data``
  and ``rec_frame`` on both of its edges.
- ``spi_sck`` may stop between frames. In test mode out_clk and sck are taken
  from ``smp_clk`` by the test clock muxes.

Port timing
-----------

The SDCs of the two modes state every port's budget at the pins, and the
hand-off views carry them unchanged. Delays are in ns. Every input is driven
by an sg13g2_buf_4 and every output sees 10 pF. Setup uncertainty is 3% of
each clock's period (0.30 ns for ``smp_clk``, 0.60 ns for out_clk and
``rec_clk``, 1.20 ns for sck), hold uncertainty 50 ps, and on-chip variation
5% early and late.

Functional mode
~~~~~~~~~~~~~~~

.. list-table:: ``flow/constraints/func.sdc``
   :header-rows: 1

   * - Interface
     - Ports
     - Reference
     - Minimum
     - Maximum
   * - digitizer
     - ``dig_i[7:0]``, ``dig_q[7:0]``, ``dig_marker``
     - input delay, ``smp_clk`` rising
     - 1.0
     - 5.5
   * - recorder
     - ``rec_data[7:0]``, ``rec_frame``
     - output delay, both edges of ``rec_clk``
     - -1.5
     - 4.0
   * - forwarded clock
     - ``rec_clk``
     - output delay, ``smp_clk`` falling
     - 0.0
     - 0.0
   * - SPI data in
     - ``spi_mosi``
     - input delay, sck falling
     - 16.0
     - 16.0
   * - SPI data out
     - ``spi_miso``
     - output delay, sck rising
     - 0.0
     - 2.0
   * - asynchronous inputs
     - ``rst_n``, ``rec_ready``
     - maximum delay to the synchronizers, clock latency ignored, no hold check
     -
     - 10.0
   * - scan
     - ``scan_in[3:0]``
     - input delay, ``smp_clk`` rising
     - 1.0
     - 4.0
   * - scan
     - ``scan_out[3:0]``
     - output delay, ``smp_clk`` rising
     - 0.0
     - 4.0

At the pins, the digitizer data must change no earlier than 1.0 ns and
settle no later than 5.5 ns after the ``smp_clk`` edge, and the recorder data
are valid from 4.0 ns before to 1.5 ns after each ``rec_clk`` edge. The output
delay on ``rec_clk`` checks nothing, because the timer takes that path as the
source of the forwarded clock. The recorder window is judged at the pins
against ``rec_clk`` by the clock report.

Chip select
~~~~~~~~~~~

``spi_cs_n`` is timed against sck like ``spi_mosi``, with an input delay of
16.0 ns (40% of the period) after a falling sck edge as both minimum and
maximum. The release of the frame logic's clear is checked for recovery and
removal against sck. The chip select also reaches three pins on
``smp_clk``, the input of the chip select synchronizer and the clears of the
request synchronizer. Into these it carries a maximum delay of 20.0 ns from
the launching sck falling edge, its 16 ns input delay included and clock
latency ignored, with no hold check: it reaches the ``smp_clk`` side by the
sck rising edge that samples it in the frame logic, half an sck period after
it changes. That holds the pin-to-synchronizer delay to 4 ns. No ``smp_clk``
copy of the input delay is kept. The Interface document
gives the resulting chip select setup and hold at the pins.

Scan shift
~~~~~~~~~~

``smp_clk`` has a period of 40 ns in scan shift, with 1.20 ns of setup
uncertainty.

.. list-table:: ``flow/constraints/shift.sdc``
   :header-rows: 1

   * - Ports
     - Reference
     - Minimum
     - Maximum
   * - ``scan_in[3:0]``, ``dig_*``, ``spi_mosi``, ``spi_cs_n``
     - input delay, ``smp_clk`` rising
     - 4.0
     - 16.0
   * - ``scan_out[3:0]``, ``rec_data[7:0]``, ``rec_frame``
     - output delay, ``smp_clk`` rising
     - 0.0
     - 16.0
   * - ``rec_clk``, ``spi_miso``
     - output delay, ``smp_clk`` falling
     - 0.0
     - 16.0
   * - ``rst_n``, ``rec_ready``
     - as in functional mode
     -
     - 10.0

Reset and power-up
------------------

1. Hold ``rst_n`` low while the supplies ramp. Keep ``test_mode`` and
   ``scan_en`` low, and ``spi_cs_n`` high.
2. Start ``smp_clk`` and keep ``rst_n`` low for at least 20 ns. The reset is
   asserted asynchronously, so ``smp_clk`` need not run while it is low.
3. Release ``rst_n`` with ``smp_clk`` running. The core registers and the
   datapath leave reset two ``smp_clk`` edges later, and the framer two
   out_clk edges after that. Keep ``spi_cs_n`` high for at least 50 ns after
   ``rst_n`` rises, because the chip ignores SPI requests after a reset until
   it has seen ``spi_cs_n`` high.
4. The first ``dig_marker`` after the reset aligns the frames to the second.
   Until then the time fields count from the reset and ``seconds`` is 0.

A soft reset of the datapath or of the framer alone is issued through the
CTRL register and lasts 16 ``smp_clk`` cycles. Each cuts the current recorder
frame, which the recorder must discard because it is shorter than its header
says, and flags a gap in the next frame of each source. The recorder does not
receive a word twice.

SPI
---

The SPI slave runs in mode 0, most significant bit first, with one 32-bit
register access a frame. The host changes ``spi_mosi`` and ``spi_cs_n`` on
the falling edge of ``spi_sck`` and samples ``spi_miso`` on the rising edge.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
   * - ``spi_sck`` period
     - at least 40 ns (25 MHz)
   * - ``spi_mosi`` and ``spi_cs_n`` change
     - 16 ns (40% of the period) after a falling ``spi_sck`` edge
   * - ``spi_miso`` valid
     - at most 18 ns (45% of the period) after a falling ``spi_sck`` edge
   * - Lead, lag and idle
     - at least 40 ns each
   * - Chip select setup and hold to ``spi_sck``
     - at least 4 ns and 16 ns at the pins
   * - ``spi_cs_n`` high after ``rst_n`` rises
     - at least 50 ns
   * - Read data on ``spi_miso``
     - from the falling edge after the 24th rising edge, 60 ns of margin for a tracker register at 25 MHz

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

REVISION tells the software which silicon it runs on. From release 1.4.1
(REVISION 0x0000_0201) on, a poll of STATUS is enough to learn of
discards: DROPPED is set when any ring buffer has discarded a block since
the last STATUS read, and the software then reads QDROP0 to QDROP3 to find
which. Every STATUS read clears the bit, so a driver keeps one place that
reads STATUS. A STATUS read aborted by ``spi_cs_n`` after its command clears
DROPPED without delivering it, and after such a frame the software reads the
QDROPn counts. On METAL 0 silicon the bit reads 0, and the counts must be
polled.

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
  tones at the shortest dump interval. Beyond that, whole blocks and whole
  records are discarded and counted. The next frame of that source carries
  the gap flag and a new time stamp.

Test mode and scan
------------------

In operation ``test_mode`` and ``scan_en`` must be tied low. With both high,
the chip is in scan shift. All clocks then come from the ``smp_clk`` pad at
up to 25 MHz, all resets are held inactive, and chain *k* runs from
``scan_in[k]`` to ``scan_out[k]``. Outside test mode ``scan_out`` is held
low, so the pins may be left open on a board without a tester.

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan flops
     - Lockup latches
     - Shift cycles
   * - 0
     - 2,120
     - 66
     - 2,119
   * - 1
     - 2,119
     - 41
     - 2,119
   * - 2
     - 2,135
     - 17
     - 2,135
   * - 3
     - 2,104
     - 27
     - 2,104

A falling-edge flop and the rising-edge flop after it pass a bit on within
one cycle, so chain 0 shifts over 2,119 cycles although it holds 2,120
flops. A full load takes 2,135 cycles, which is 85.4 us at 25 MHz. DROPPED
(``u_core.u_regs.dropped_reg``) is a flop of chain 2 like any other. The
chains and their lengths are those of the stitch listing of the final
layout, and the scan shift check of the final netlist shifts a pattern
through each of them.

Power and static IR drop
------------------------

The power comes from the sign-off run of the routed chip (release 1.4,
``runs/final11``, ``runs/signoff.csv``) at the typical corner, with the
activity of the sustained workload bench (``test=workload``) between
149,888 ns and 395,648 ns of bench time. The static drop uses the same
activity.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Power (sign-off ``power_mw``)
     - 89.4 mW
   * - Clock group (sign-off ``clock_power_mw``)
     - 16.4 mW
   * - Pads, SRAMs
     - 29.2 mW, 9.0 mW
   * - Worst static drop on ``VDD``
     - 3.25 mV (0.27%)
   * - Worst static drop on ``VSS``
     - 2.99 mV (0.25%)
   * - Limit per rail
     - 3% (36 mV)

Release 1.4 gates 33 more register groups (144 clock gates in all, each
through ``rsr_clock_gate`` with ``cg_test_en``), against 98.7 mW and
19.1 mW in the clock group for release 1.3 at the same settings. The tree
stage copies a gate for each region of its registers, so the layout holds
382 gate cells (``runs/final11/area_by_class.txt``), and every copy has
the gate's clock, enable and test enable. The tracker's stage gates are open in
50% of the workload's cycles (``runs/power_1_4/record.rst``), so the figure
holds for this workload, and a workload whose stages are valid in more
cycles opens them more often.

The sources of the drop analysis are the [power] entries of
``signoff/donegal_rsr.toml``, written by ``scripts/supply_feeds.tcl``. There
is one point on each TopMetal2 strap where it leaves the core ring for the
pad ring, 38 for ``VDD`` and 41 for ``VSS``. The pad cells are black boxes to the
analysis, so their rails count as ideal. The drop along the pad ring, in the
pads and in the package comes on top of these figures.

Hand-off views
--------------

``make views`` runs ``flow/views.sh`` on ``build/flow/8_final.odb`` and
writes the views into ``build/flow/views/``. Before it ends, it reads a copy
of the netlist, the slow SPEF and each SDC in a folder of their own and
checks that they time exactly as the database (worst setup and hold slack at
the slow corner, both modes), and it reads each timing model back.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Models
   * - netlist
     - ``donegal_rsr.v``
     - the routed chip with its clock tree, hold buffers, tie cells, antenna diodes and pad cells. Fill, I/O fillers, corner cells and bond pads have no function and are left out.
   * - layout
     - ``donegal_rsr.gds``
     - the whole die with metal fill, seal ring and bond pads, as ``flow/finish.tcl`` wrote it
   * - abstract
     - ``donegal_rsr.lef``
     - the die outline, every port as a TopMetal2 pin on its bond pad, and the die obstructed on every routing layer
   * - parasitics
     - ``donegal_rsr_nominal.spef``, ``donegal_rsr_slow.spef``, ``donegal_rsr_typ.spef``, ``donegal_rsr_fast.spef``
     - OpenRCX extraction with the kit's nominal rules. The slow and fast files scale every capacitance by 1.12 and 0.88 and keep the resistance.
   * - timing models
     - ``donegal_rsr_slow.lib``, ``donegal_rsr_typ.lib``, ``donegal_rsr_fast.lib``
     - functional mode at each corner: setup and hold at the inputs, clock-to-output at the outputs, the clock-tree delay of ``smp_clk`` and ``spi_sck``, and ``rec_clk`` as an output of the falling ``smp_clk`` edge. Supplies are pg_pins at the corner's voltages.
   * - constraints
     - ``donegal_rsr_func.sdc``, ``donegal_rsr_shift.sdc``
     - the SDC of each mode with the common part written in and the clocks propagated, so that each file stands alone

Some figures of the views are estimates:

- The slow and fast SPEF files and every delay in the slow and fast timing
  models rest on the scaled nominal extraction, not on corner rules.
- Paths through the SRAMs rest on the kit's Liberty abstracts of the macros.
  At the fast corner the macro view is characterized at -55 C against -40 C
  for the standard cells and pads.
- The LEF is an abstract. It blocks the whole die, so it serves placement in
  a package or a board view, not routing over the chip.

Metal-only ECO
--------------

From release 1.3 the layout holds spare cells and the four metal revision
bits, so that a later fix can be made in metal and vias alone. The stage
``flow/eco_metal.tcl`` applies a change list to the routed final database,
routes only the nets that the list touches and writes a new database and GDS
into a folder of its own. It never adds, removes or moves a cell and never
removes fill. It stops if any cell differs from the released database in
master, place or orientation, or if the router leaves a marker or a touched
net breaks the antenna rule.

We make a metal revision in four steps:

1. ``make eco-metal-cells`` lists the spares and the revision cells of
   ``build/flow/8_final.odb`` with their masters, places and output nets in
   ``build/flow/eco_metal/cells.txt``.
2. We write the change list and the RTL change that matches it. For a
   revision bit the RTL change is the new ``METAL_REVISION`` in
   ``rtl/rsr_regs.sv``.
3. ``make eco-metal ECO_LIST=FILE`` runs the stage and the tie check on its
   result, and writes ``8_final.odb``, ``8_final.v`` and ``8_final.gds`` into
   ``build/flow/eco_metal/``. The tie check fails on a used spare that no
   ``cell`` line names, in this list or in the lists of earlier metal
   revisions given by ``ECO_LISTS_BEFORE``. ``make eco-metal-bad`` shows that the stage
   refuses a list that would move or add a cell and an input whose cells
   moved.
4. ``make eco-metal-rtl`` synthesizes the RTL with the patch named by
   ``ECO_RTL_PATCH``, and ``signoff run signoff/donegal_rsr_metal_trial.toml
   --only frozen,faults,equiv,lvs,drc`` judges the new layout. Its frozen check
   starts from the released database and keeps base layers, placement,
   outline and pins. Its fault moves one cell and must fail frozen.

A change list holds one change a line, and ``#`` starts a comment. Names are
written as in the database, brackets with their backslash
(``g_metal_revision\[0\]``), and places in um as ``cells.txt`` gives them.

.. list-table::
   :header-rows: 1

   * - Line
     - Change
   * - ``cell NAME MASTER X Y``
     - none. It names a cell whose pins the list changes, with the master
       and place that the list was written for.
   * - ``net NAME``
     - a new net without pins
   * - ``connect CELL/PIN NET``
     - a pin that is on no net joins ``NET``
   * - ``disconnect CELL/PIN NET``
     - the pin leaves ``NET``
   * - ``move CELL/PIN FROM TO``
     - the pin leaves net ``FROM`` and joins net ``TO``

- Every cell in a ``connect``, ``disconnect`` or ``move`` line needs its
  ``cell`` line. A cell that is missing, of another master or in another
  place stops the stage, because the change would need a new or moved
  instance.
- Every touched net must end with exactly one driver. A net left with no pin
  is removed.
- A spare's input is moved from its spare tie net to the new net, and its
  output is connected.
- The stage inserts no antenna diode. A touched net that breaks the antenna
  rule stops it, and the list then connects a free spare diode
  (sg13g2_antennanp, pin ``A``) to that net.

Flipping revision bit 0 from 0 to 1 moves the bit's net from the tie-low
cell to the tie-high cell of its pair. ``X``, ``Y`` and the nets come from
``cells.txt``. If the tie-high output is on a net of its own, the last line
is a ``move`` from that net instead, and the empty net is removed.

::

   cell u_core.u_regs.g_metal_revision\[0\].u_metal_bit.u_tie_low sg13g2_tielo X Y
   cell u_core.u_regs.g_metal_revision\[0\].u_metal_bit.u_tie_high sg13g2_tiehi X Y
   disconnect u_core.u_regs.g_metal_revision\[0\].u_metal_bit.u_tie_low/L_LO NET
   connect u_core.u_regs.g_metal_revision\[0\].u_metal_bit.u_tie_high/L_HI NET

The assembly of the GDS repeats the one in ``flow/finish.tcl``, front-end fill
included. That fill is on the base layers but exists only in the GDS, not in
the databases that the frozen check compares, so a metal revision is built
from the commit of the release it changes.

Metal revision 1
~~~~~~~~~~~~~~~~

Release 1.4.1 added DROPPED through this stage on release 1.4's database.
Release 1.5 has DROPPED in its RTL, so the files of that revision are no
longer part of the build or of CI:

- the change list ``eco/metal_revision_1.eco``,
- the patch of its RTL, model, bench and case data,
  ``eco/metal_revision_1.patch``, and its design file
  ``eco/metal_revision_1.json``,
- the fingerprint of its start, ``eco/release_1_4.fingerprint``,
- its configuration ``signoff/donegal_rsr_metal1.toml`` and its targets in
  ``flow/metal1.mk``.

They run at commit d8dc4ee, whose RTL is release 1.4's and whose ``make
signoff`` rebuilds release 1.4 and then builds and signs off release 1.4.1
(``runs/final12``).

Masks drawn on a rebuild that differs from the released base in one cell
would miss that cell on the base wafers, while the frozen check, LVS and the
bench all pass against the rebuild. A metal revision therefore starts only
from a database whose fingerprint matches the release build's.
``scripts/base_fingerprint.sh`` hashes every instance's name, master, place,
orientation and status, and the shapes of every GDS layer that is not a
metal or via layer, cell by cell and sorted, so neither the order of records
nor their dates count. Two GDS files streamed from one database differ only
in the dates of their BGNLIB and BGNSTR records, which
``scripts/gds_record_diff.py`` shows.

Verification status
-------------------

RTL freeze is declared at commit 6030c18. The top-level bench shows the full
workload without loss, each reset alone and in mid-traffic, a recorder stall
and SPI access at 25 MHz including the first frame after a reset
(``doc/design_review.rst`` names the run for each finding). Timing at the
pins, the power grid and its static IR drop, and the scan chains are judged
on the routed chip. The README lists what the latest sign-off run passed,
with the run that gave each figure. The chip is signed off
(``runs/final7``), and these items concern integration:

- The phase flop, which places the rec_clk edges, sits 21 ps early at the
  slow corner and 108 ps early at the fast corner, against a tolerance of
  150 ps; the recorder window at the pins holds at least 0.339 ns of
  setup or hold at every corner.
- The latest unscheduled sink is 87 ps inside the 3.5 ns insertion limit
  at the slow corner.
- The static drop above holds the pad ring's rails ideal.
