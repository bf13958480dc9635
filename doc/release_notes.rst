Release notes
=============

Donegal-RSR has been released in the versions below. Each release's run
record in ``runs/`` holds its figures, and ``runs/signoff.csv`` holds the
figures of each configuration's last recorded sign-off run. The README
gives the current release.

Release 1.5
-----------

Release 1.5 is a new layout with release 1.4.1's function: STATUS DROPPED
is built from the RTL, and REVISION reads 0x0000_0300. It mends four faults
found at the pins of release 1.4.1, each with a case of the top-level bench
that fails on release 1.4.1's RTL and passes on release 1.5's:

- A marker on the first sample after a chip reset or a datapath soft reset
  was lost, because the capture flop of ``dig_marker`` was reset while the
  data flops were not. The flop now has no reset (``first_marker``).
- After a one-sample frame at the first marker, a channel could reach its
  quasar writer on two consecutive cycles as a block started. The sample
  word and the first data word met on the write port, the block was
  committed one word short, and the framer then sent stale frames of that
  ring until the next reset. The data word is now held for one cycle and
  written after the sample word (``short_frame``).
- While the rings drained a backlog, the framer's plain turn of five
  sources served records slower than eight tones at the shortest interval
  produce them, so records were lost with ``rec_ready`` high after a pause
  of 20 us or more. The record buffer now gets a turn after every quasar
  frame (``record_pause``).
- The tracker's ``write_back`` and ``write_origin`` assertions looked back
  7 cycles, past the 3 cycles of datapath reset that a 20 ns ``rst_n``
  gives, and failed after such a reset. They now wait 7 cycles after a
  reset (``tracker_reset_sweep``).

Release 1.5's release build is ``runs/final17``: ``make signoff`` of
8ad75a5, with the flow of 72ff482, from the routed database of
``runs/final16``. Every own check passed, and sign-off passed 29 checks
(SIGNOFF PASS). The whole chip draws 89.65 mW (goal 93.8 mW) and the clock
group 16.56 mW (goal 17.0 mW), setup is +0.166 ns (the ``rec_data[1]``
output at func fast; +0.314 ns for registers at func slow), hold
+0.079 ns, and the static drop 0.31%. The build before it
(``runs/final16``, 914f3d9) missed the clock group's goal with 17.55 mW:
the ECO's leaf lifts drew 2.80 mW in 2,433 cells, because its second round
counted its lifts from seven sinks that it sped up in the same round.
72ff482 counts them from the sinks that a round leaves where they are, and
the lifts are now 1,447 cells drawing 1.63 mW.
The release run of ef00613 passed 30 checks, and release 1.5 is signed
off as ef00613.

The flow changed on the way: the setup ECO stage sizes drivers on the
routed wires, judged by timing, instead of buffering (1dd1561), and holds
each group of the skew schedule inside its limits by other drives of its
own buffers (b892e6a, 24772ea). Earlier builds stopped in the setup ECO at
-0.069 ns (``runs/final13``), at the clock report with the capture group
2.001 ns before the unscheduled sinks (``runs/final14``), with the
session that ran them (``runs/final15``), and at the clock power goal
(``runs/final16``).

Release 1.4.1
-------------

Release 1.4.1 is metal revision 1 of release 1.4: STATUS bit 2, DROPPED, in
metal and vias alone on release 1.4's base layers, with REVISION
0x0000_0201. The stage applies ``eco/metal_revision_1.eco`` to the release
1.4 database that make rebuilds, once its fingerprint matches the release
build's, and ``signoff/donegal_rsr_metal1.toml`` signs it off against the
patched RTL (``runs/metal_revision_1/record.rst``). Ten spare cells of
clusters 4 and 8 are used, 1,486 stay free. Its release build, one
uninterrupted ``make signoff`` of 5c1f0c4 from an empty build, gave SIGNOFF
PASS for both configurations, and the release runs on d8dc4ee passed 30 and
32 checks (``runs/final12/record.rst``). Release 1.4.1 is signed off as
d8dc4ee. Its change list, patch, design file, fingerprint, configuration and
targets (``flow/metal1.mk``) stay in the tree outside the build and CI, and
run at d8dc4ee.

Releases 1.0 to 1.4
-------------------

Release 1.4 recovers power at release 1.3's function, outline, memories,
clocks and pads. Its release
build, one uninterrupted ``make signoff RUN=final11 SIGNOFF_FLAGS=--record
THREADS=8`` of commit c92cfd2 from an empty build folder in a fresh
checkout (``runs/final11/record.rst``), passed every own check and ended in
``SIGNOFF PASS donegal_rsr: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record`` in 2 hours 47 minutes. Its figures are in
``runs/signoff.csv``: 89.43 mW, 16.36 mW of it in the clock group, +0.334 ns
of setup and +0.069 ns of hold. Its release run, ``signoff run --release`` on
commit ad627df (which records the build and changes none of the flow's
inputs) in the same checkout and build, ends in ``SIGNOFF PASS donegal_rsr:
30 passed; not applicable: frozen, rebuilt, levels, faults``, record 20 of
20. **Release 1.4 is signed off as commit ad627df** (RTL and flow of
c92cfd2, BASE 0x02). Every saved database of this build, from
synthesis to the final one, is the same file as that of the closure build
of c023fd4 (``runs/final10/record.rst``), except the global-route database,
which differs in bytes but in no instance. Its final layout is ``runs/final11/layout.png`` (registers by unit).

.. list-table::
   :header-rows: 1

   * - Target of release 1.4
     - Release 1.3
     - Release 1.4
   * - Sign-off ``power_mw``
     - 98.7 mW
     - at most 93.8 mW (goal in ``signoff/donegal_rsr.toml``); **89.43 mW**, ``goals`` pass (release build of c92cfd2); 87.90 mW on the routed database of b54708f before the ECO
   * - Sign-off ``clock_power_mw``
     - 19.1 mW
     - at most 17.0 mW (goal); **16.36 mW**, ``goals`` pass (release build); 14.94 mW before the ECO
   * - Worst setup, both modes, three corners
     - +0.191 ns
     - at least +0.19 ns; **+0.334 ns** (func, slow), ``slack`` 36 of 36 (release build)
   * - Worst hold
     - +0.045 ns
     - at least 0; +0.069 ns (shift, fast) (release build)
   * - Insertion delay, unscheduled sinks
     - 3.240 ns
     - at most 3.5 ns; 3.365 ns slow (smp_clk; out_clk 3.157 ns), skew 0.512 ns, every limit of the clock report met at three corners (release build, ``scripts/clock_report.sh``); ``clocks`` 13 of 13
   * - DRC, LVS, IR drop
     - met
     - DRC 0 markers, LVS 26 of 26, drop 0.27% (release build)
   * - Hold buffers
     - 1.59%
     - under 8%; 2.25% (1,506 cells) (release build, ``runs/final11/hold_buffers.txt``)
   * - Every other target
     - met
     - every other sign-off check passes, and every own check of ``make signoff`` passes, its bad cases failing as they should (release build, ``runs/final11/record.rst``)

What is in place for it, each with its own record:

- **Clock gates in the RTL** (``runs/gates_1_4/core_gates.rst``,
  ``runs/gates_1_4/tracker_gates.rst``). 18 gates outside the tracker on
  register groups that load rarely (frame and output time stamps of the
  filter bank and FFT, the quasar frame sample and commit pointers, the
  framer's read pointers, sequence counts and next address, the bus
  time-out count, the recorder's low byte), and 15 in the tracker and its
  record writer: class A on exact enables (dump counts, drop and lost
  counters, commit mask, sequence state, dropped and first-record flags,
  read data, the writer's words and read pointer) and class B on the
  pipeline stages' valid bits (1,411 flops). The predicts word opens on the
  predicts bank's enable one cycle later (``p1_valid | spi_read_1``), so that
  a bus read in an odd cycle still reads it (review finding P1). All go
  through ``rsr_clock_gate`` with ``cg_test_en``. 144 clock gates in all
  against 111, 8,405 flops.
- **Proofs.** Each changed unit is proved equal to its release 1.3 RTL by
  an sby miter with the gates modelled as in silicon (``make formal-gates``,
  six units, z3, k-induction; ``make formal-tracker-gates``, the tracker by
  k-induction in about half an hour and from reset, and the record
  writer), each with bad cases that must fail. The multipliers of the
  filter bank, FFT and tracker are cut in the miters and not proved.
- **Bench, coverage and mutants on the gated RTL**: bench 16 of 16,
  coverage 1,294 of 1,294 lines and 688 of 688 branches, mutants 28 of 30
  and 19 of 20 (``signoff run --only lock,design,bench,coverage,mutants`` on
  53f385f). The bench and its cases are unchanged (``signoff lock``).
- **Synthesis** maps with the 50k wire-load model held, since the gates took
  the area into the next row of the kit's table (44,694 cells).
- **Tree stage** (``runs/tree_stage_1_4/record.rst``): levels each domain
  against its latest group from the roots down, hangs late gates on their
  tap's root, keeps clock nets through narrow macro gaps to a budget of 5,
  leaves out the tree builder's dummy loads (987 cells, 0.96 mW in release
  1.3), and fails above 20 leaves that the ECO would lift on estimated
  wires (``make tree-check``, ``make tree-check-bad``).
- **Clock gates split by region** (``runs/tree_region_1_4/record.rst``,
  b54708f): a gate's registers are split across a macro gap, behind a
  macro and into squares of 250 um, and each part gets its own copy of the
  gate (238 copies of 79 gates). On one placement the latest sink fell
  from 3.173 to 3.042 ns on estimated wires and from 3.386 to 3.250 ns at
  global route, and setup after the tree rose from +0.192 to +0.282 ns.
  Sign-off's ``equiv``, ``structure`` and ``crossings`` pass on that tree.
- **Repeatable flow** (``runs/repeat_1_4/record.rst``): both stages mirror by
  ``flow/mirror.tcl`` in place of ``optimize_mirroring``. Two builds of
  f4b28a3, and two of b54708f, each pair at 8 threads, were identical
  through the routed database (``scripts/compare_builds.py``). The release
  build of c92cfd2 and the closure build of c023fd4 hold the same files
  from synthesis to the final database
  (``runs/repeat_1_4/builds_c92cfd2.txt``); their global-route databases
  differ in bytes but in no instance, and their GDS files in bytes.
- **ECO rounds settle** (``runs/eco_settle.rst``): a round whose lifts are all
  under the smallest delay cell and whose repair only swaps pins stands.
- **Spares** (``runs/spares_1_4.rst``): each cluster holds two delay cells and
  a clock gate, at 2% of the cell area (76 clusters in the release build).
- **Metal-only trial with an antenna repair** (review finding T9,
  ``runs/metal_trial_1_4.rst``): on a copy of the released final database, a
  spare flop copies ``u_core.ch_i[11]`` and drives a load 389 um away
  through a spare buffer. Without a diode the stage stops on the buffered
  net (Metal4, cumulative ratio 227.94 against 200; ``make
  eco-metal-antenna-bad``). With the nearest free spare diode on that net
  and a second on the original net, whose reroute then broke Metal3, the
  stage passes, and the trial configuration's 15 checks pass (``frozen``
  and its fault, equivalence, the bench on both netlists, timing, antennas,
  LVS, DRC with the extra rules; ``make eco-metal-trial-antenna``). The
  stage's antenna report now keeps every touched net.
- **Setup ECO stage**: sizes a weak driver up before it buffers behind it.
- **Enable timing of every clock gate** with its clock 0.7 ns early at
  placement and propagated after the tree (``scripts/gate_enable_slack.tcl``):
  no gate under 0.2 ns in the trial, nor among the 382 gates and copies of
  b54708f's tree (0.401 ns at least). After routing, ECO round 1 of
  b54708f read its worst setup (-1.035 ns) at the enable of queue entry 1's
  gate, which its repair sized back to +0.031 ns.
- **Unit test for survivor 13**: the update unit bench compares every state
  bit of ``rsr_tracker_update`` with the model over 65,536 starts and fails
  on bit 3 of the frequency operand stuck at 0 (``make unit-survivor13-bad``).

**Release 1.3** (commit bdecb22, BASE 0x01, ``runs/final8``) is the release
before it: closure run 8 and its release run on bdecb22 both end in
SIGNOFF PASS (30 passed, record 20 of 20), and a second build of bdecb22
differs from it from placement on (``runs/rebuild_1_3.rst``). **Release 1.2**
(commit c6d17a4, ``runs/final7``) came before that, and release 1.1 (e6e0a05)
and 1.0 (bd28c49) earlier.

Release 1.3 readies the chip for fixes in metal and vias alone, at the
outline, units, memories, clocks and pads of release 1.2:

- **Revision register.** REVISION at SPI word 0x0007, read-only: the base
  revision of the RTL (0x01 in release 1.3, 0x02 on main) in bits 15:8 and four metal revision bits in
  bits 3:0, each driven by one cell of a tie-high and tie-low pair
  (``rtl/rsr_metal_bit.sv``), so that moving the bit's wire to the other
  cell changes metal and vias only. It was release 1.3's one RTL change after the
  freeze at 6030c18 (d3c9a84; reason in ``runs/revision_register.rst``).
- **Spare cells.** 1,697 spares, 17,919 um2 (2% of the standard-cell area at placement, 1.72% of the final layout's): 87 clusters of inverters,
  buffers, NAND2, NOR2, AOI, OAI, MUX2, XOR2, a flop with reset and two
  diodes, spread by logic density, and 44 diodes beside the SRAM outputs.
  They are inserted after the scan stitch, dont-touch through every stage,
  left out of the scan chains, the scan checks and the clock report by
  name, and listed free by type and place by ``make spares``.
- **Shared tie cells.** Each tie serves up to eight pins within 30 um (40
  um checked): 1,766 tie cells serve 8,274 pins (the 6,012 functional tied
  pins and the 2,262 spare inputs), against 6,012 ties in release
  1.2. ``flow/check_ties.tcl`` checks the ties, the spares and the revision
  pairs after every stage.
- **Held outline.** The floorplan holds release 1.2's die and core and
  fails if they move.
- **Metal-only ECO stage.** ``flow/eco_metal.tcl`` applies a change list to
  the routed final database, routes only the touched nets and fails if any
  cell changed. Its trial on a copy of the release 1.3 database, revision
  bit 0 set, passes sign-off's ``frozen`` check (base layers, placement,
  outline and pins kept), its fault (one moved cell must fail ``frozen``),
  equivalence against the RTL with the same change, LVS and DRC with the
  kit's extra rules (``runs/final8/record.rst``). That copy is not released.

- **Closure run 8** (flow of commit 45313f7, ``runs/final8``): the RTL of
  release 1.3 from a fresh checkout of 238e2af with an empty build folder,
  ``make signoff RUN=final8 SIGNOFF_FLAGS=--record`` on 8 threads. It stopped
  in the setup ECO stage, whose repair took the slow corner from +0.030 to
  -0.072 ns; 45313f7 lets the stage keep its input when the repair makes
  setup worse and the input meets setup and hold everywhere. The same
  command then went on in the same checkout and build: the stages before
  the setup ECO stage were not run again, since their inputs were the same
  by content. Every own check passes; ``signoff run --record`` passes every
  check, DRC (with the kit's extra rules) and LVS among them: ``SIGNOFF PASS donegal_rsr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``.
  Its figures are in ``runs/signoff.csv``. Commits after 45313f7 up to the
  one that records the run change only the README, run records and
  documents.
- An earlier record run of 133e68c stopped in the finishing stage, where
  the tie check counted the bond pads of the 20 supply pads as signal pins
  on a supply net; 238e2af leaves them out (``runs/final8/record.rst``).

Status at release 1.4
---------------------

Closed
~~~~~~

- Release 1.4, signed off as ad627df (``runs/final11/record.rst``): one uninterrupted ``make signoff RUN=final11 SIGNOFF_FLAGS=--record THREADS=8`` of c92cfd2 from an empty build in a fresh checkout passes every own check and ends in SIGNOFF PASS (29 passed), and its release run on ad627df in the same build ends in SIGNOFF PASS (30 passed, record 20 of 20), with ``power_mw`` 89.43 (goal at most 93.8), ``clock_power_mw`` 16.36 (at most 17.0), setup +0.334 ns (at least +0.19) and every other target met. Review findings P1, P2, P4 and P5 are met (``doc/design_review.rst``).
- Metal-only trial with an antenna repair on the released database (review finding T9, ``runs/metal_trial_1_4.rst``): the stage stops on a touched net over the antenna rule and names it (``make eco-metal-antenna-bad``, which fails when given the repaired list), and the repair by two listed spare diodes passes the trial configuration's 15 checks.
- Specification, interface, design notes, the skew schedule, the integration notes and the review table (``doc/``), with the register map, the spare-cell plan, the tie-cell plan and the metal-only ECO procedure of release 1.3. RTL freeze is declared at commit 6030c18. Two changes followed, the revision register in release 1.3 (d3c9a84) and BASE 0x02 for release 1.4 (c967ea5), with their reasons in ``runs/revision_register.rst``.
- Full-size RTL of every unit, with bit-exact Python models (``model/``) and unit benches (``tests/unit/``).
- Top-level testbench: twelve runs pass on the RTL, and on the synthesized and final netlists, including the reset sweeps across the SPI handshake (through the data bits of a read) and the ring commit, and REVISION read after every reset, written and read back unchanged.
- Synthesis, scan (four chains of 2,096 to 2,106 flops), pad ring, floorplan on the held outline, power grid, placement with shared ties and spare cells, the clock tree with the skew schedule, routing, the ECO rounds, the setup ECO stage, fill, seal ring, bond pads and GDS, all by ``make``.
- The chip select: its sck copy is bounded into the three ``smp_clk`` synchronizer pins at 20 ns from the sck edge (``flow/constraints/func.sdc``), and ``signoff run`` times it (``constrained`` 19 of 19 in closure runs 6, 7 and 8 and in the release build of release 1.4). ``signoff/pending`` holds no row.
- The ECO rounds see every change that a round made to the netlist and stand on a round that changed nothing, or whose repair only swapped pins (its leaf lifts all under the smallest delay cell); a round reroutes only the nets of pins that moved (``runs/eco_settle.rst``, ``make eco-settle-bad``). ``make signoff`` refuses to start without a new ``RUN``.
- Own checks, each seen to fail on a bad input and all run by ``make signoff``: floorplan and scan targets (spares left out by name and counted), the held outline, the tie, spare and revision-pair check after every stage (lost and moved revision bits, an overloaded tie, a pin out of reach and a tied pin on a rail must fail it), four-state reset simulation, the queue proof, scan shift through every chain of the final netlist, clock report at three corners, hold-buffer budget with the core utilization, TopMetal2 spacing, and the closing check of the setup ECO stage. All pass in the release build of release 1.4 (``runs/final11``).
- Second metal-only trial, with spares (review finding T2, ``runs/metal_trial_spares.rst``, ``make eco-metal-trial-clone``): on a copy of the release 1.3 database a spare flop takes a copy of an FFT register on its ``smp_clk`` leaf and drives one of its loads through a spare buffer, with a spare inverter holding its reset and a spare diode on the new net. The stage routed 8 nets with no marker and no antenna violation, the tie check found the 4 used spares named by the list, our clock report met every limit at three corners, and the trial configuration's sign-off passed ``frozen`` with its fault, equivalence, the bench on both netlists, timing in both modes at three corners, antennas, LVS and DRC with the extra rules (15 checks). The configuration gained the release's pad and clock-offset tables for it.
- Metal-only ECO stage with its bad cases (``make eco-metal-bad``: a list that would move or add a cell, and an input whose cells moved, stop it). The tie check fails on a used spare that no change list names (review finding T4; bad case in ``make check-ties-bad``, run in CI on the placement of main's RTL) and its trial (``make eco-metal-trial``) on a copy of the release 1.3 database.
- Hand-off views: ``make views`` writes the netlist, GDS, abstract LEF, SPEF and a Liberty model at each corner, and the SDC of each mode, and checks that the views time as the database does.
- Groundwork for release 1.4. Release 1.3's 98.7 mW by unit, by cell class and by workload activity on the final netlist, with the changes the figures support and their estimated savings (``runs/power_1_3/record.rst``, ``make power-breakdown``). The cause of the clock tree's growth in release 1.3 (``runs/tree_growth_1_3/record.rst``, ``make tree-growth``). Release 1.4 made the changes.
- The setup ECO stage touches its database (84c67b3), so a kept input no longer carries the input's date and make no longer runs the stage again in each sub-make of ``make signoff``. On a copy of closure run 8's build, a second ``make signoff`` in the same build ran no stage (``runs/stage_dates.rst``).
- CI (``.ci/run``, ``make ci``) runs in about 15 to 22 minutes: 9 min 35 s for ``.ci/run`` on commit 7f322f6 with an empty HOME and build folder on 4 threads (9 min 44 s on ef2231c beside the release run, 9 min 15 s on 25121ac, 10 min 40 s on bde59cf and 10 min 31 s on af80c47 beside one 8-thread build, 21 min 46 s on 2e6500f beside two); later commits change only run records, documents and the README. It now also proves the gated units against release 1.3 (``make formal-gates``, the record writer's miter) and runs the gate proofs' bad cases.

Open
~~~~

- Review finding P3 is not met. With the gates split by region, two clock
  nets still go round a macro at the 40 um gap between state bank B and
  the record buffer at global route (137 sinks 0.27 ns late), and the
  router let three to seven clock nets through the gap in different trials
  (``runs/tree_region_1_4/record.rst``). The release build meets the
  insertion limit with 135 ps to spare all the same. A trial with a gap
  budget of three on the release's placement (``runs/gap_budget_trial.rst``)
  sent no clock net round a macro, and after routing its ECO lifted 268
  leaves against 1,222 and its clock group drew 15.32 mW against 16.36 mW.
  But its banks group came 181 ps after its target (limit 150 ps), and
  its setup read +0.18996 ns, so main keeps the budget of five. Reserving
  the gap's Metal4 and TopMetal1 tracks for clock nets was not tried.
- ECO rounds 2 and 3 read about -1 ns of setup on their own extraction
  after the round before had repaired to a positive slack. The worst path
  runs through fanout buffers of the round before (a ``sg13g2_buf_1`` of
  1.2 ns) into registers behind a gate copy on the gates' tap whose clock
  comes 0.5 ns before the launch. The rounds converge in four, and the
  setup ECO stage leaves +0.160 ns on the flow's own extraction.
- Setup after the tree stage is thinner than in release 1.3 on the
  tracker queue's cone: the placer spread that cone (9.11 against 6.04 ns
  of arrival on one path at placement), for a reason not found.
- The global-route databases of two builds differ in bytes but not in any
  instance, and so do the GDS files of the release and closure builds,
  which are written from the same final database; we did not find which
  part differs.
- The ECO rule that lets a round stand when its repair only swaps pins
  leaves that swap's setup gain to the setup ECO stage.
- The metal-only trial's antenna margins are thin (the violations were 11
  to 16% over the rule), and which nets break depends on the whole set
  routed together, so a change list is judged only by the stage's run on
  that list. The trial's copy flop is not a scan flop.
- Release 1.3's trial list ``clone_flop.eco`` holds release 1.3's names;
  ``clone_flop_1_4.eco`` went through the stage and the tie check only.
- The cell count is 1.8 times the planned 32,000, mostly in the tracker, whose per-tone state follows from the accumulator widths that the Doppler rates require.
- Three mutant survivors remain in the draw of the gated RTL (53f385f), two of them known from release 1.3 under other numbers. Bit 3 of the tracker update's low frequency operand stuck at 0 (13, ``rsr_tracker_update``) is new and lies in the datapath, not in the gating: it moves the frequency by 8 in 2^64 cycles per sample, far below what the records resolve in any run, so the sign-off bench does not see it. The update unit bench compares every state bit with the model and fails on it (``make unit-survivor13-bad``, part of ``make unit``), but sign-off draws its verdicts from the benches of the top alone and still counts 13 as a survivor. Bit 27 of the frame time stuck at 0 (8, numbered 11 in release 1.3, ``rsr_pfb``) shows only after 2^27 samples without a marker, 1.34 s at 100 MHz, which would take over 20 minutes of simulation. The specification says what the time does without markers, but nothing presets the counter, so no bench run gets there. The write enable of queue entry 0 stuck at 1 (95, ``rsr_tracker_queue``) overwrites only a free entry, or the head on the edge that pops it. ``tests/formal/queue_overwrite`` proves on the tracker by k-induction (sby, smtbmc with z3) that an entry written without an accepted push is never read while it holds a sample, and the proof fails on a tracker that lets a full queue wait (``make formal-queue``). Sign-off still counts 95 as a survivor.
- The static drop treats the pad ring's rails as ideal: the pads are black boxes to the analysis, so the sources are the 38 VDD and 41 VSS straps that reach the pad ring (``scripts/supply_feeds.tcl``).
