Power of release 1.3 by unit, class and workload activity
=========================================================

Donegal-RSR draws 98.7 mW in the release run of release 1.3 (commit
bdecb22). Sign-off's power check measured it at the typical corner
(1.20 V, 25 C) in the func mode, on the activity of the bench's
``+test=workload`` run on the final netlist, counted from 149888.5 to
395648.5 ns (24,576 smp_clk cycles). This record splits that figure by
unit and by cell class, measures which registers and memory ports do
useful work in the same window, and lists the changes the figures
support. None of them is made here.

We read sign-off's figures, its per-instance power table and the final
database of that run, and ran the workload on the final netlist and on the
RTL with our own harnesses. The tables in this folder are written by
``make power-breakdown`` (``flow/power.mk``).

Sign-off's figures
------------------

The figures come from ``report.json`` of the release run, under
``checks.power.figures`` (the same values stand in its top-level
``figures``). ``power.log`` holds no figures, only the annotated pin count
and the end of the script. The check's items and notes in ``report.json``
are, in short::

   annotated  pass  100 % (at least 95), of 197594 pins
   total      pass  98.74 mW on the run test=workload, mode func, corner typ_1p20V_25C
   note: activity comes from a run without cell delays, so glitch power is left out
   note: activity is counted from 149888 to 395648 ns of the run's 461755

.. include:: signoff_figures.txt
   :literal:

The five groups add up to the total. The per-instance table
(``power/instances.tsv``, 190,371 instances) adds up to the same 98.737 mW,
and to the same internal, switching and leakage figures.

By class
--------

The classes are those of ``scripts/area_by_class.tcl``, taken in the same
order by ``scripts/instance_classes.tcl`` on ``8_final.odb``. The ECO's
leaf-lift cells (``eco_leaf_delay*``, named by ``tune_delay`` in
``flow/skew_schedule.tcl`` as ``flow/eco.tcl`` calls it) are taken out of
the clock tree line. Hold buffers are ``hold*`` from hold repair and
``eco_hold*`` from the ECO.

.. include:: power_by_class.txt
   :literal:

The classes meet sign-off's groups. Its clock group (19.126 mW) is the
clock tree, the leaf lifts, the clock gates, the tree's 987 dummy loads
(``clkload*``, 0.955 mW in the logic class) and the out_clk mux. Its
sequential group (28.834 mW) is the flops and lockup latches, its macro
group the eight SRAMs, its pad group the pad ring, and its combinational
group the rest. The sums agree to the microwatt.

By unit
-------

An instance takes its unit from its name where the name carries it. The
core instances of ``rtl/rsr_core.sv`` give the prefixes (``u_core.u_fft.``
and so on). Synthesis names a register that drives a port after the net
it drives one level up, so ``u_core.ch_i[0]_reg`` is an FFT output
register. The script reads these nets from the port lists of the RTL, and
``core_spi_miso_reg`` and the recorder registers at the top level by name.
The ring buffers count with the quasar recorder and the record buffer with
the tracker, whose units fill them.

Cells without a unit in their name (the numbered synthesis cells, repair
buffers, hold buffers, ties) take the unit that most of their loads have,
round after round back from the named registers, and then the unit of
most of their drivers. Clock tree cells stand apart as the clock tree,
since one buffer serves sinks of several units. The pads unit also holds
15 logic cells and 39 antenna diodes on the core side of the pads.

.. include:: power_by_unit.txt
   :literal:

The SPI unit draws nothing in the window, since spi_sck does not toggle
inside it. The bench's 83 SPI frames all fall before or after it.

.. include:: largest_instances.txt
   :literal:

The pads (29.2 mW) and the tracker (28.2 mW) take more than half of the
total. The rec_clk pad alone draws 7.9 mW, the eight rec_data pads 21 mW,
and the two tracker state banks 7.8 mW.

Workload activity on the final netlist
--------------------------------------

``scripts/workload_activity.py`` runs the project's bench (``tb/*.sv``,
``+test=workload``) on ``8_final.v`` in Verilator on 4 threads. As in the
scan shift check, cell functions come from the Liberty views through
Yosys. The scan flops, lockup latches and the clock gate are our own
models (``scripts/workload_activity_cells.sv``), and the SRAMs are the
kit's Verilog models. Each flop notes, in a bitset per instance
(``scripts/workload_activity.cpp``), every 10 ns bin of the window in which
it takes a new value. Each clock gate notes the bins in which its latched
enable is high at the rising edge. Probes on smp_clk and on the two clock
muxes count the clock cycles. A flop's clock gate and clock are found by
walking its clock pin back through the tree.

The run passes the bench with the same figures as sign-off's run::

   FIGURE window_start_ns 149888.5
   FIGURE window_end_ns 395648.5
   workload: 23083 words, frames 22 22 22 21 150, 0 cut, 87 blocks and 472 records compared, 83 SPI frames
   BENCH PASS

The build takes about 3 minutes and the run about 20 s. Once, outside the
make target, we compared the run with sign-off's activity file. For all
8,405 flops, the count of bins with a change matches the transitions that
sign-off annotated on the Q pin, to the six digits of that file. For all
111 clock gates, twice the count of open cycles matches the transitions on
GCLK.

Of the 8,405 functional flops, 3,968 sit behind the 111 clock gates and
4,437 are ungated. For a gate, "open" is the share of its clock's cycles
(smp_clk or out_clk) with the gate enabled, and "loaded" the share with at
least one of its flops changing. For an ungated group (a register name
without its bit index), "loaded" is the share of cycles with at least one
bit changing.

.. include:: clock_gates.txt
   :literal:

Every gate that opens loads new values each time it opens, except the
eight ``u_rate_gate``, which open in 6.25 % of cycles while their flops
never change in this workload.

.. include:: ungated_groups.txt
   :literal:

1,191 ungated flops on smp_clk and 20 on out_clk never change in the
window. They draw 4.38 uW and 2.25 uW each on average, the cost of the
clock at their clock pins. The channelizer's delay lines and
butterflies load every cycle, as expected. The time stamps that travel
with the frames (``branch_time``, ``ch_time`` and the frame times of the
filter bank and FFT), the tracker's per-tone dump counts and several
tracker pipeline stages do not.

SRAM ports
----------

The eight macros are instantiated through ``rtl/rsr_sram_*.sv``. The ring
and record buffers write on port A (``A_MEN`` = ``A_WEN`` = ``wen``) and
read on port B on out_clk (``B_MEN`` = ``B_REN`` = ``ren``). The tracker
banks are single-port, enabled by ``start | p7_valid`` (state banks) or
``start | spi_access`` (predicts), with the write enable on ``p7_valid`` or
a bus write.

The enabled share is measured on the netlist, by probes bound to the kit
models' ports. Whether the data is used cannot be read from the flat
netlist, so ``scripts/sram_use.py`` runs the same workload on the RTL with
monitors bound into the wrappers, the framer and the tracker
(``scripts/sram_use_monitor.sv``). The RTL run counts the same enabled
cycles as the netlist run, port by port, and the script fails if they
differ. We count an access as used as follows.

- A write is used when its word is read before it is written again, at
  any time up to the end of the run.
- A ring or record buffer read is used when the captured word reaches a
  data word on the recorder bus, or for a quasar block the gap flag of a
  header, before the next capture from that source.
- A state bank read is used when the word enters the update (p2_valid) of
  a sample that is not the first after a commit. The first sample takes
  its state from the predicts word instead.
- A predicts read is used when the word enters the update or answers a
  bus read.

.. include:: sram_ports.txt
   :literal:

Every enabled cycle of every port is an access whose data is used. The
state banks are enabled in every cycle. Each start reads them on an even
cycle, and its write-back writes them on an odd one. In this workload the
predicts words read are all the same (``predicts_q`` never changes), but
each is consumed.

Changes the figures support
---------------------------

Savings are at the typical corner on this workload, from the figures
above. None of these changes is made.

.. include:: gating_candidates.txt
   :literal:

- **Clock gates on the groups that rarely load.** The 32 groups in the
  table that load in at most 10 % of cycles hold 962 flops and would save
  about 3.5 mW. The four frame time stamps of the channelizer (64 bits
  each, loaded once in 16 cycles) give 1.0 mW of it and the dump counts
  0.37 mW. The error and loss counters, ``predicts_q`` and the commit
  registers load rarely because this workload has no drops, losses, bus
  time-outs or commits, and the predicts words it reads are all equal.
  Other workloads may load them more. The cost is an RTL change after the
  freeze, with new enables and clock gates in the filter bank, FFT, core
  and tracker, a new synthesis, and equivalence, coverage and the mutants
  again. The new gates take ``cg_test_en`` like
  the present ones, so scan is unchanged. Each new gate starts a short
  branch of the clock tree, and the gated branches are the leaves that
  the ECO lifts in release 1.3, so part of the saving goes back into leaf
  lifts (1.9 uW per lift cell) and the skew schedule must be met again.
- **Clock gates on the tracker pipeline stages.** The 22 groups that load
  in 37 to 50 % of cycles, nearly all tracker stages that run only on the
  even cycles of a start, hold 748 flops and would save about 1.6 mW,
  gated on their stage's valid bit. The cost is as above, with setup to
  meet on the new enable paths into the gates.
- **Fewer leaf-lift cells.** The 1,733 leaf-lift cells draw 3.22 mW
  (3.3 %), and the ECO lifted 1,030 leaves in round 1 of release 1.3
  against 93 in release 1.2 (``runs/final8/record.rst``). Building the
  gated branches to the main tree's latency at clock tree synthesis
  instead of lifting them after routing would save up to that figure,
  less whatever the balancing itself adds, which these figures do not
  give. The cost is the clock tree, the skew schedule and its ECO trim,
  hold at both corners in both modes, and rerouting.
- **Fewer hold buffers.** The 1,039 hold buffers draw 0.19 mW. It is not
  worth moving the hold margins for that.
- **Gating the SRAM enables.** This saves nothing in this workload, since
  every enabled cycle of every port is a used access. The state banks (7.8 mW) are
  accessed in every cycle by design, so a saving there needs fewer
  accesses per sample, an architectural change to the tracker.
- **A rec_clk that stops between frames.** rec_frame is high in 77 % of
  the window (sign-off's activity), so the rec_clk pad would save at most
  23 % of 7.9 mW, 1.8 mW. This changes the recorder interface, which the
  recorder side must accept, and the rec_clk timing window at the pins.

What was not measured
---------------------

- Glitch power is out, in sign-off's figures and in our counts, since
  both runs are without cell delays.
- The estimates leave out the leaf buffers of the clock tree that a new
  gate would take off the root, and the wires between them, so they are
  on the low side for the gating changes and make no allowance for the
  leaf lifts that new branches would need.
- The SPI flops were not judged, since spi_sck does not run in the
  window.
- The cross-check against sign-off's activity file ran once by hand and
  is not part of the make target.

Regenerating
------------

``make power-breakdown POWER_BUILD=... POWER_SIGNOFF=...`` names the build
folder of a run and its sign-off run folder, and writes the tables to
``runs/$(POWER_RUN)`` (``power_1_3`` unless given). It takes about five
minutes on 4 threads. ``make power-breakdown-bad`` then feeds each check
doctored inputs and fails if any check passes one. The breakdown gets a
macro drawing 10 % more than sign-off measured and a cell of no unit, on
the release run's tables and on the small case under
``tests/cases/power/small``. The activity analysis gets a run with one
flop missing, and the SRAM table a netlist port count that the RTL run
does not match. Each of them failed as it should on the release run's
build.
