Closure run 8: release 1.3, ready for metal-only fixes
======================================================

This run took the RTL of release 1.3 (the RTL of 6030c18 with the revision
register of d3c9a84, ``runs/revision_register.rst``) from synthesis to GDS
with the flow of commit 45313f7: ``make signoff SIGNOFF_FLAGS=--record
RUN=final8`` on 8 threads, from a fresh checkout of 238e2af with an empty
build folder, started 19:27. It stopped at 21:19 in the setup ECO stage
(below). 45313f7 changes only that stage's script, and the same command
then ran again in the same checkout, brought to 45313f7, and the same build
at 21:21: the stages before the setup ECO stage had the same inputs by
content and were not run again, and the setup ECO stage and everything
after it ran. It ended at 23:02, every own check passing and sign-off
ending in SIGNOFF PASS. So this record is one flow from an empty build, but
not one uninterrupted ``make signoff`` of the final commit.

Commits after 45313f7 up to the one that records this run change the
README, run records and documents, and none of the flow's inputs or of the
targets that ``make signoff`` runs. The layout picture is ``layout.png``,
the picture of the spare cells ``spares.png``; the hold-buffer report is
``hold_buffers.txt``; the worst setup and hold path of each mode and corner
are in ``worst_paths.txt``; the standard cells by class are in
``area_by_class.txt`` (this layout) and ``area_release_1_2.txt`` (release
1.2, ``runs/final7``), both written by ``scripts/area_by_class.tcl``.

The first record run and what stopped it
----------------------------------------

A first ``make signoff RUN=final8`` of commit 133e68c, from a fresh
checkout at 17:11, stopped in the finishing stage at 19:20: the tie check,
which since release 1.3 runs at the end of every stage, counted 20 signal
pins on a supply net. They were the pins of the bond pads (LEF class
``COVER``) that the finishing stage joins to the nets of the 20 supply
pads. Its stages up to routing did not give the same databases as this
run's (global route and routing differ from the same inputs), and its ECO
rounds ended on round 6 with -0.075 ns of setup that its setup ECO stage
then repaired (+0.152 ns and +0.053 ns of hold on the new wires).

238e2af leaves cells of class ``COVER`` out of the rail count, and the
tie check's bad case (``make check-ties-bad``) now also puts one tied pin
on VSS and must see it. Since the tie check is an input of every stage, the
record run started again from an empty build. Beside it, the stages after
the setup ECO stage ran once on a copy of the first run's build with
238e2af (finishing stage, GDS, views, every own check, and ``signoff run``
without ``--record``): every own check passed, and ``signoff run`` passed
29 checks and failed only ``record``, which compares a run that is not
recorded with the figures of release 1.2. That copy is not released.

What changed against release 1.2
--------------------------------

- RTL: the read-only register REVISION at word 0x0007 (base revision 0x01,
  four metal revision bits, each from a tie-high and tie-low pair whose
  wire a metal change moves). The pairs are kept through synthesis,
  dont-touch from the floorplan on, out of tie repair, tie sharing and the
  stitch's tie search, and placed side by side.
- Outline: the floorplan holds release 1.2's die and core and fails if
  they move (``make floorplan-outline-bad``).
- Tie cells: each tie serves up to eight pins within 30 um
  (``flow/ties.tcl``), checked by ``flow/check_ties.tcl`` after every
  stage with a bad case.
- Spare cells: 87 clusters and 44 diodes beside the SRAM outputs, inserted
  after the scan stitch (``flow/spares.tcl``), dont-touch through every
  stage and left out of the scan chains, the scan checks and the clock
  report by name.
- Clock tree: a branch buffer that also drives leaves gets levelling delay
  for its own registers only (3c50379), and a group of buffers across a
  macro hangs on a tree buffer on its own side (8b087b0)
  (``runs/eco_ready_trial.rst``).
- ECO rounds reroute only the nets of pins that moved.

ECO rounds
----------

Figures at the start of each round, slow corner, func, unless named
(``build/flow/logs/7_eco_N.log``):

.. list-table::
   :header-rows: 1

   * - Round
     - latest sink, smp_clk / out_clk (ns)
     - leaves to lift, smp_clk / out_clk
     - phase flop (ns, target 3.780)
     - setup / hold slow / hold fast (ns)
     - cells added / resized / rewired
     - nets rerouted
   * - 1
     - 3.216 / 3.137
     - 1,030 / 25
     - 4.062, hung higher, 3.819 in the session
     - -0.725 / -0.063 / -0.012
     - 1,551 / 9 / 2,916 (1 clock net split)
     - 2,482
   * - 2
     - 3.226 / 3.134
     - 258 / 0
     - 3.833
     - -0.049 / -0.305 / -0.159
     - 275 / 0 / 339 (1 clock net split)
     - 497
   * - 3
     - 3.241 / 3.126
     - 129 / 0
     - 3.845
     - +0.028 / +0.161 / +0.027
     - 78 / 0 / 107
     - 153
   * - 4
     - 3.239 / 3.127
     - 37 / 0
     - 3.843
     - +0.030 / +0.085 / +0.053
     - 4 / 0 / 12
     - 8
   * - 5
     - 3.240 / 3.127
     - 41 / 0 (each under the smallest delay cell)
     - 3.843
     - +0.030 / +0.085 / +0.053
     - none
     - none, the round stood

Round 1 lifted 1,030 leaves against 93 in release 1.2. The sinks of this
tree sit at 2.4 to 2.9 ns after routing, with a tail of about 30 at 3.1 to
3.2 ns behind two feeds around the record buffer macro, and every leaf more
than 0.5 ns ahead of the latest sink is lifted (``runs/eco_ready_trial.rst``
gives the cause of the tail). The lift costs cells and clock power, not a
limit: the latest sink stays 260 ps under the insertion limit.

A later study of this build's databases (``runs/tree_growth_1_3``)
corrects the paragraph above. Only ``macro_feed22`` is routed around the
record buffer in this build, and its sinks are not the latest. The lifts
come from the spread of the whole smp_clk tree, which the tree stage
already set, and the figures of ``runs/eco_ready_trial.rst`` belong to
the routed trial.

Setup ECO stage
---------------

The stage read +0.030 ns at the slow corner on its input and buffered ten
drivers over 0.8 ns of slew on paths under 0.15 ns. On the new wires the
func check at the slow corner read -0.072 ns, into
``u_core.u_tracker.amplitude_sum[159]_reg``: the buffer behind
``_44115_`` (an ``sg13g2_nor2_1`` at 1.11 ns of slew that kept its seven
other loads) added 0.41 ns to the path. The stage failed and stopped the
run. Since 45313f7 a repaired database that misses setup makes the stage
check its input on the input's own wires, and the input stands if it
meets setup and hold at both corners in both modes. In this run::

   Setup ECO: Hold check func slow: 0 endpoints under 0.000 ns, worst hold 0.0850 ns, worst setup -0.0719 ns
   Setup ECO: input: Hold check func slow: 0 endpoints under 0.000 ns, worst hold 0.0850 ns, worst setup 0.0296 ns
   Setup ECO: input: Hold check shift slow: 0 endpoints under 0.000 ns, worst hold 0.1665 ns, worst setup 4.2125 ns
   Setup ECO: input: Hold check func fast: 0 endpoints under 0.000 ns, worst hold 0.0525 ns, worst setup 0.4510 ns
   Setup ECO: input: Hold check shift fast: 0 endpoints under 0.000 ns, worst hold 0.0525 ns, worst setup 3.4411 ns
   Setup ECO: the repair missed setup where its input met it, so the input stands and the repair is dropped

The final database is therefore the ECO rounds' result, with +0.030 ns of
setup at the slow corner on the ECO's extraction.


Own checks
----------

The clock report (``build/flow/reports/clock/``) meets every limit at the
three corners in both modes. Slow corner, func::

   Domain                  Sinks  Minimum     Mean  Maximum     Skew
   smp_clk rise             7944    2.729    2.843    3.240    0.511
   out_clk rise              393    2.751    2.884    3.127    0.376
   sck rise                   57    1.341    1.347    1.355    0.014
   sck fall                    2    2.065    2.067    2.068    0.003
   smp_clk and out_clk      8337    2.729    2.845    3.240    0.511
   Limits: insertion 3.5 ns, skew 0.6 ns
   Group     Edge  Sinks   Target  Minimum  Maximum    Error   Offset
   divider   rise      2    1.160    1.179    1.179   +0.019   -1.664
   capture   rise     17    1.150    1.123    1.217   +0.067   -1.691
   banks     rise      3    2.000    1.982    2.115   +0.115   -0.774
   phase     fall      1    3.780    3.843    3.843   +0.063   +0.369
   rec_clk window at the pins: setup slack 1.298 ns, hold slack 0.536 ns
   Clock report: every limit met

Typical: skew 0.355 ns (smp_clk), 0.288 ns (out_clk), 0.355 ns together,
latest sink 2.090 ns, window 0.724 and 1.456 ns. Fast: skew 0.278, 0.231
and 0.279 ns, latest sink 1.428 ns, every group within 66 ps of its target
(phase -49 ps), window 0.451 and 2.023 ns.

The other own checks pass, each with its bad case failing: floorplan and
scan targets (utilization 57.6% at placement, 58.2% in release 1.2; four
chains of 2,095 to 2,107 flops holding all 8,405 scan flops, with the
1,697 spares, 87 of them flops, left out by name, and a functional flop
left out of its chain failing it), the held outline (a die 1 um wider
fails the floorplan), the tie, spare and revision-pair check after every
stage (``Tie check: 4 metal revision bits (4 pairs placed), 1766 tie cells
serve 8274 pins, largest fanout 8, farthest pin 34.8 um, 1697 spares (0
used)``; lost and moved revision bits, an overloaded tie, a pin out of
reach and a tied pin on VSS fail it), the four-state reset check on the
RTL and the synthesized netlist, the queue proof, scan shift through all
four chains of the final netlist (2,243 cycles), hold buffers 1,039 cells,
1.59% of standard-cell area against 8% (``hold_buffers.txt``, which counts
the diodes in the standard-cell area; core utilization 61.3%), TopMetal2
spacing, the clock report's bad case (a capture tap 0.5 ns late), and the
setup ECO stage's closing check on its own bad input.

Margins of the own checks
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Worst figure
     - Margin
   * - Insertion, unscheduled sinks
     - 3.5 ns
     - 3.240 ns (smp_clk, slow)
     - 260 ps (87 ps in release 1.2)
   * - Skew per domain, and smp_clk and out_clk together
     - 0.6 ns
     - 0.511 ns (slow)
     - 89 ps
   * - Scheduled groups
     - 150 ps of target
     - 115 ps (banks, slow)
     - 35 ps
   * - Offsets of the groups
     - 2.0 ns
     - 1.691 ns (capture, slow)
     - 309 ps
   * - Recorder window
     - 0 ns
     - 0.451 ns (setup, fast)
     - 0.451 ns
   * - Hold buffers
     - 8% of standard-cell area
     - 1.59% (1,039 cells)
     - 6.41 points


Spare cells as built
--------------------

The spare cells as built (``area_by_class.txt``, ``spares.png``): 87
clusters and 44 diodes beside SRAM outputs, 1,697 cells in all, 17,919
um\ :sup:`2`. The plan's figure of 2% counts them against the standard
cells at placement (17,919 of 898,211 um\ :sup:`2` in the specification's
trial); against the final layout, with the tree and the hold buffers, the
spare logic is 1.60% of the standard-cell area and the spares with their
diodes 1.72%.

.. list-table::
   :header-rows: 1

   * - Spare
     - Cells
     - Area (um2)
   * - ``sg13g2_inv_1``
     - 174
     - 947
   * - ``sg13g2_buf_2``, ``sg13g2_buf_4``
     - 87 and 87
     - 789 and 1,263
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 174 and 174
     - 1,263 and 1,263
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 87 and 87
     - 789 and 789
   * - ``sg13g2_mux2_1``, ``sg13g2_xor2_1``
     - 87 and 87
     - 1,579 and 1,263
   * - ``sg13g2_dfrbpq_1``
     - 87
     - 4,262
   * - ``sg13g2_tielo`` (the clusters' own ties)
     - 348
     - 2,526
   * - ``sg13g2_antennanp``
     - 218 (174 in clusters, 44 beside SRAM outputs)
     - 1,187

Every spare was free at the end of the run (tie check: ``1697 spares (0
used)``), and the scan checks left out the 1,697 spares, 87 of them flops,
by name. The picture ``spares.png`` draws each spare as a 12 um square at
its place: the clusters follow the rows of logic between the macros, the
diodes stand in front of the SRAM outputs.

Tie cells and cell area by class
--------------------------------

Standard cells by class, on the final database of each release
(``scripts/area_by_class.tcl``; ``area_release_1_2.txt`` and
``area_by_class.txt``). The standard-cell total leaves out the antenna
diodes, spare diodes among them.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.2, cells
     - Release 1.2, um2
     - Release 1.3, cells
     - Release 1.3, um2
   * - logic
     - 42,304
     - 384,480
     - 41,679
     - 379,817
   * - flops
     - 8,405
     - 533,782
     - 8,405
     - 533,793
   * - latches and clock gates
     - 225
     - 6,733
     - 225
     - 6,733
   * - clock tree
     - 2,392
     - 53,746
     - 4,031
     - 78,308
   * - hold buffers
     - 1,122
     - 18,286
     - 1,039
     - 16,843
   * - tie cells
     - 6,012
     - 43,633
     - 1,418
     - 10,291
   * - revision pairs
     - none
     - none
     - 8
     - 58
   * - spare logic (with the clusters' 348 ties)
     - none
     - none
     - 1,479
     - 16,732
   * - standard cells
     - 60,460
     - 1,040,660
     - 58,284
     - 1,042,576
   * - antenna diodes, apart
     - 3,002
     - 16,340
     - 3,004 and 218 spare
     - 16,351 and 1,187

The tie cells fell from 6,012 to 1,766 (1,418 for the functional pins,
348 for the spares), 43,633 to 12,817 um\ :sup:`2`, with the revision
pairs apart. The clock tree grew by 1,639 cells and 24,562 um\ :sup:`2`,
most of them the ECO's leaf lifts (1,030 leaves in round 1). Standard-cell
area is 0.2% above release 1.2's at the same outline.

Sign-off
--------

``signoff run --record``, every check (DRC with the kit's extra rules)::

   PASS  lock, design, size, bench, placement, structure, antenna, grid,
         parasitics, electrical (19 of 19), slack (36 of 36), crossings,
         corners, equiv, coverage, macros, constrained (19 of 19),
         exceptions, clocks, sdc, mutants, gatesim, power, routing, rtl, ir
   PASS  lvs          26 of 26 items passed, 1237 s
   PASS  drc          3 of 3 items passed, 2673 s
           note: not counted: 852 markers inside black boxes, where a bond
           pad meets its I/O cell (Pad.fR_M2 ... Pad.fR_TM2)
   PASS  goals        3 of 3 items passed, 0 s
   figures: setup_slack_ns=0.19078 hold_slack_ns=0.044502 power_mw=98.737
            wire_length_um=3.6949e+06 cell_area_um2=1.0601e+06 die_area_um2=7.4633e+06
   SIGNOFF PASS donegal_rsr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures went to ``runs/signoff.csv``, and ``make signoff`` wrote
``doc/skew_schedule_built.inc``, ``doc/pad_ring.inc`` and
``hold_buffers.txt`` from this layout. Static drop: VDD 4.3 mV (0.36%),
VSS 2.0 mV (0.16%). Power 98.7 mW (96.2 mW in release 1.2), with 1,639
more clock-tree cells and 4% more wire (3.69 against 3.54 m); how the
increase splits between them was not measured. The
mutant draw caught 29 of 30 and 19 of 20 with the two survivors of
release 1.2, and coverage left out the same three written exclusions.

Worst setup is +0.191 ns at the slow corner, from ``ch_valid`` into the
clock-gate enable of queue entry 6; the path into ``amplitude_sum[159]``
that the setup ECO stage made worse reads better at sign-off than on the
ECO's extraction (+0.030 ns there). Worst hold is +0.045 ns at the fast
corner, from a queue write address into ring buffer 2
(``worst_paths.txt``).

Metal-only trial
----------------

``make eco-metal-trial`` ran in a checkout of 45313f7 and a build of its
own, on a byte-identical copy of this run's ``8_final.odb``, on 4 threads
(65 min). It listed the spares and revision cells, wrote the change list
for revision bit 0 with ``scripts/revision_flip.py``::

   cell u_core.u_regs.g_metal_revision\[0\].u_metal_bit.u_tie_low sg13g2_tielo 1153.920 790.020
   cell u_core.u_regs.g_metal_revision\[0\].u_metal_bit.u_tie_high sg13g2_tiehi 1155.840 790.020
   disconnect u_core.u_regs.g_metal_revision\[0\].u_metal_bit.u_tie_low/L_LO u_core.u_regs.g_metal_revision\[0\].u_metal_bit.low
   move u_core.u_regs.g_metal_revision\[0\].u_metal_bit.u_tie_high/L_HI u_core.u_regs.g_metal_revision\[0\].u_metal_bit.high u_core.u_regs.g_metal_revision\[0\].u_metal_bit.low

and applied it with ``flow/eco_metal.tcl``::

   ECO: the 190371 cells stand as in build/flow/8_final.odb after the edits
   ECO: net u_core.u_regs.g_metal_revision\[0\].u_metal_bit.high has no pins left and is removed
   ECO: 1 nets rerouted
   ECO: 0 router markers, antenna violations on 0 nets before and 0 after
   ECO: the 190371 cells stand as in build/flow/8_final.odb after routing

The tie check on the result still found four pairs and every spare free.
The RTL with ``METAL_REVISION = 4'h1`` (``tests/cases/eco_metal/
metal_revision_1.patch``) was synthesized apart, and the trial
configuration (``signoff/donegal_rsr_metal_trial.toml``) judged the new
layout::

   PASS  equiv        6 of 6 items passed, 68 s
           note: compared only with scan_en = 0
   PASS  frozen       4 of 4 items passed, 125 s
   PASS  lvs          26 of 26 items passed, 1241 s
   PASS  drc          3 of 3 items passed, 2705 s
           note: not counted: 852 markers inside black boxes, where a bond
           pad meets its I/O cell (Pad.fR_M2 ... Pad.fR_TM2)
   PASS  faults       1 of 1 items passed, 57 s
   SIGNOFF PARTIAL donegal_rsr_metal_trial (not signed off): 5 passed; not run: lock, design, ...

``frozen`` starts from this run's ``8_final.odb`` and keeps base layers,
placement, outline and pins; its fault moves one cell and must fail it
(``faults`` 1 of 1). DRC ran with the kit's extra rules. The other checks
were not run on the trial, whose timing, bench and power were not judged:
the change drives a constant onto a read-only register bit. The copy is not
released. A first run of the same target on the copy of the first record
run's build (above) passed the same five checks.

Release run
-----------

``signoff run --release`` refuses ``--record``, so it ran after the record
run, on the commit that records it, in the same checkout and build, with
its own output folder (``build/signoff/release``). It ran on commit
bdecb22 (which adds this record, the recorded figures and the generated
tables, and changes none of the flow's inputs), with nothing rebuilt::

   PASS  lvs          26 of 26 items passed, 1363 s
   PASS  drc          3 of 3 items passed, 1396 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS donegal_rsr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every recorded figure equals the record run's (record 20 of 20). This
layout is named release 1.3 (commit bdecb22).
