Closure run 5: input-pad core nets in the ECO, setup ECO stage
================================================================

This run took the frozen RTL (commit 6030c18) from synthesis to GDS in a
fresh checkout with an empty build folder, ``make signoff
SIGNOFF_FLAGS=--record RUN=final5`` on 8 threads. Four flows ran in that
checkout, each on a later commit; each restarted at the first stage whose
inputs had changed by content, so the stages up to routing ran once:

- 246ee01: its first ECO round was stopped by the kernel at 44 GB (out of
  memory), while a second flow ran beside it (cause below).
- 6c8ef7a: stopped by hand in its fourth ECO round, whose leaf repair had
  gone wrong (below).
- 34a6d89: the ECO rounds ended on a round that stood (round 5), but its
  database read -0.050 ns of setup at the slow corner. Stopped by hand in
  the finishing stage.
- da914b3: adds the setup ECO stage on the routed database; only that
  stage and what follows ran again. Its figures are the recorded ones.

The synthesized netlist and the routed database before the ECO equal
those of ``runs/final4`` (same netlist hash, same wire length on every
layer), so the flow repeats exactly at 8 threads up to routing.

The layout picture is ``layout.png``; the hold-buffer report is
``hold_buffers.txt``; the worst setup and hold path of each mode and corner
are in ``worst_paths.txt``.

What changed against ``runs/final4``
------------------------------------

``runs/final4`` failed ``electrical`` on one pin: the core side of the
``scan_en`` input pad at 1.208 ns of slew against 1.2 ns at the slow
corner. Its fourth and last ECO round still changed cells.

- **Core side of input pads** (246ee01). The ECO left alone every net
  that a pad cell drives, which keeps it off the board side of the output
  pads but also skipped the core side of the input pads. It now leaves
  alone only nets on a top-level port and clock nets. In this run the
  second ECO round found two such pins over the limit and buffered them;
  the third found none::

     ECO: 2 pins over the slew or capacitance limit on extracted wires, 15 more on port or clock nets left alone
     ECO: 2 nets over the slew or capacitance limit on extracted wires get a strong buffer

- **A fifth ECO round** (246ee01). Round 5 of this run changed no cell and
  wrote its input as it stood, so the last reroute (round 4, two nets) was
  read again by the ECO's own checks.
- **Setup ECO stage** (da914b3, ``flow/eco_setup.tcl``). The input of
  round 5 read -0.050 ns at the slow corner on
  ``p2_frequency_term[38]``. Round 5's setup repair brought its own session
  to +0.054 ns without a new or resized cell (the stop test sees masters
  and cells, not pin swaps), so that round stood and its repair was not
  kept. The path held two weak drivers of long routes::

     _54800_/Y (sg13g2_nand2_2)   0.221 pF  slew 1.093 ns  delay 1.167 ns
     _56813_/Y (sg13g2_a22oi_1)   0.135 pF  slew 1.752 ns  delay 1.381 ns

  The new stage reads setup on extracted wires in one corner and mode, as
  sign-off does, gives each driver over 0.8 ns of slew on a path under
  0.15 ns of slack an ``sg13g2_buf_8`` beside it, routes the new nets, and
  reads setup and hold again at both corners in both modes on fresh
  extraction; it fails the flow if either is negative. In this run::

     Setup ECO: worst setup -0.050 ns at the slow corner before
     Setup ECO: 5 endpoints under 0.150 ns of setup slack
     Setup ECO: 5 drivers over 0.800 ns of slew on those paths
     Setup ECO: 10 nets rerouted
     Setup ECO: Hold check func slow: 0 endpoints under 0.000 ns, worst hold 0.1096 ns, worst setup 0.3279 ns
     Setup ECO: Hold check shift slow: 0 endpoints under 0.000 ns, worst hold 0.1859 ns, worst setup 4.5736 ns
     Setup ECO: Hold check func fast: 0 endpoints under 0.000 ns, worst hold 0.0517 ns, worst setup 0.2106 ns
     Setup ECO: Hold check shift fast: 0 endpoints under 0.000 ns, worst hold 0.0517 ns, worst setup 3.6040 ns

The two stopped flows
---------------------

**246ee01, out of memory.** This commit also took out, after each mixed
leaf's lift, the buffer that ``tune_delay`` puts in front of the register
pins when no delay cell followed it, and read both corners' SPEF again
after each removal. That read grew the session by about 1.3 GB a minute;
with a second flow beside it the kernel stopped the first round at 44 GB::

   Out of memory: Killed process 4335 (openroad.bin) total-vm:44472348kB, anon-rss:43945268kB

6c8ef7a read the SPEF once after all removals, and the round stayed at
17 GB. Since then flows run one at a time on this 47 GB machine.

**6c8ef7a, leaf repair.** With the buffers taken out, 80 to 100 leaves
stayed under the lift threshold in every round (187, 88 and 87 leaves to
lift at the start of rounds 2, 3 and 4, against 162, 13 and 5 with the
buffers kept). The buffer in front of the register pins is itself a lift
of about one buffer delay, which is what those leaves needed, so taking
it out undid their lift. The cells that the later rounds of
``runs/final4`` changed came from the setup repair, not from the leaves.
34a6d89 keeps the buffers again.

ECO rounds
----------

Figures at the start of each round, read on the extracted wires of the
round before, slow corner (flow of 34a6d89, reused by da914b3):

.. list-table::
   :header-rows: 1

   * - Round
     - latest smp_clk sink (ns)
     - leaves to lift
     - own setup slack before / after repair (ns)
     - nets rerouted
   * - 1
     - 3.481
     - 757
     - -0.461 / +0.112
     - 2,452
   * - 2
     - 3.444
     - 162
     - -0.536 / +0.012
     - 369
   * - 3
     - 3.443
     - 13
     - -0.028 / +0.072
     - 20
   * - 4
     - 3.443
     - 5
     - -0.044 / +0.084
     - 2
   * - 5
     - 3.443
     - 5
     - -0.050 / +0.054 (not kept)
     - none, the round stood

The stage's closing check was then seen to fail on a bad input: ``make
eco-setup-bad`` (commit of this record) runs the stage with the slew limit
out of reach, so that nothing is repaired, on the ECO's database of this
run::

   Setup ECO: 0 drivers over 100 ns of slew on those paths
   Setup ECO: nothing to repair, the routed database is checked as it stands
   Setup ECO: Hold check func slow: 0 endpoints under 0.000 ns, worst hold 0.1073 ns, worst setup -0.0501 ns
   Error: eco_setup.tcl, 161 Setup ECO: 1 corner and mode checks have negative slack on the new wires
   PASS eco-setup fails on the ECO database with nothing repaired

That commit also makes the stage check its input when it finds nothing to
repair (at da914b3 it then wrote the input unchecked); on this run's
database the repair path is unchanged. ``make signoff`` runs the bad case
with the other own checks.

Own checks
----------

All ran in ``make signoff`` on da914b3. The clock tree is the one of
``runs/final4`` (the same tree stage and ECO lifts), and the clock report
gives the same figures. Slow corner, func::

   Domain                  Sinks  Minimum     Mean  Maximum     Skew
   smp_clk rise             7944    2.935    3.095    3.443    0.508
   out_clk rise              393    3.010    3.225    3.446    0.436
   sck rise                   57    1.394    1.406    1.413    0.019
   Group     Edge  Sinks   Target  Minimum  Maximum    Error   Offset
   divider   rise      2    1.160    1.235    1.236   +0.076   -1.859
   capture   rise     17    1.150    1.108    1.227   +0.077   -1.951
   banks     rise      3    2.000    1.994    2.091   +0.091   -1.037
   phase     fall      1    3.780    3.768    3.768   -0.012   +0.003
   rec_clk window at the pins: setup slack 0.743 ns, hold slack 0.594 ns
   Clock report: every limit met

Typical: skew 0.376 (smp_clk) and 0.313 ns (out_clk), latest sink 2.246 ns,
window 0.375 and 1.479 ns. Fast: skew 0.317 and 0.235 ns, latest sink
1.566 ns, every group within 42 ps of its target, window 0.211 and
2.036 ns. Shift mode meets every limit at the three corners, and the bad
case (a capture tap 0.5 ns late) fails.

The other own checks pass, each with its bad case failing: floorplan and
scan targets, the four-state reset check on the RTL and the synthesized
netlist, the queue proof, the chip-select check at slow and fast, scan
shift through all four chains of the final netlist (2,237 cycles), hold
buffers 1,660 cells, 2.43% of standard-cell area, core utilization 61.8%
(``hold_buffers.txt``), TopMetal2 spacing.

Sign-off
--------

``signoff run --record`` on da914b3, every check (signoff 1.6d)::

   PASS  lock, design, size, bench, placement, structure, antenna, grid,
         parasitics, electrical (19 of 19), corners, slack (36 of 36),
         crossings, equiv, coverage, clocks, exceptions, sdc, macros,
         mutants, gatesim, power, routing, ir, rtl, goals
   PASS  lvs          26 of 26 items passed, 1347 s
   PASS  drc          3 of 3 items passed, 2586 s
           note: not counted: 852 markers inside black boxes, where a bond
           pad meets its I/O cell (Pad.fR_M2 ... Pad.fR_TM2)
   OPEN  constrained  18 of 19 items passed
           fail crossings/func: sck to smp_clk: no bound on the paths to
           u_core.u_regs.req_sync_reg/RESET_B, u_core.u_regs.u_cs_sync.stage1_reg/D
           and 1 more [open: tool: ...]
   figures: setup_slack_ns=0.24146 hold_slack_ns=0.07283 power_mw=98.091
            wire_length_um=3.6026e+06 cell_area_um2=1.0804e+06 die_area_um2=7.4633e+06
   SIGNOFF OPEN donegal_rsr (not signed off): 28 passed; open: constrained;
   not applicable: frozen, rebuilt, levels, faults, record

The figures went to ``runs/signoff.csv`` (commit e6e0a05). DRC ran with
the kit's extra rules. Static drop: VDD 4.23 mV (0.35%), VSS 2.07 mV
(0.17%). Standard cells in the final layout: 61,919 (6,012 tie cells) and
3,029 antenna diodes; five of the cells are the setup stage's buffers.

Worst setup is now the ``rec_frame`` output at the fast corner (+0.241
ns); at the slow corner it is +0.459 ns (``worst_paths.txt``), against
+0.119 ns on ``p2_frequency_term[38]`` in ``runs/final4``. Hold is +0.073 ns
at the fast corner, as before.

The tool row is the one of ``runs/final3`` and ``runs/final4``, run again
here. Its pending row now lists the three SDC forms that were tried and
why the synchronizers keep the pin: a flop on sck in front of them, set
while ``spi_cs_n`` is high, would show the chip select low only at the
first sck edge, so a chip reset released between the fall of
``spi_cs_n`` and that edge would arm the frame, which the specification
forbids ("a frame that overlaps a reset writes nothing").

Release run
-----------

``signoff run --release`` refuses ``--record``, so it ran after the record
run, on commit e6e0a05 (which adds the recorded figures) in the same
checkout and build, with nothing rebuilt::

   PASS  drc          3 of 3 items passed, 1008 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          26 of 26 items passed, 1270 s
   PASS  record       20 of 20 items passed
   FAIL  constrained  18 of 19 items passed
           fail crossings/func: sck to smp_clk: no bound on the paths to ... [open: tool: ...]
   SIGNOFF FAIL donegal_rsr (not signed off): 29 passed; failed: constrained;
   not applicable: frozen, rebuilt, levels, faults

A release admits no open item, so the tool row fails it, as it failed the
release run of ``runs/final3``. Every figure equals the record's (record 20
of 20).
