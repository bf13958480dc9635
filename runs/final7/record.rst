Closure run 7: late groups and both clocks' leaves in the ECO
=============================================================

This run took the frozen RTL (commit 6030c18) from synthesis to GDS with the
flow of commit 06eb550, in a fresh checkout with an empty build folder:
``make signoff SIGNOFF_FLAGS=--record RUN=final7`` on 8 threads, started
13:16 and ended 16:25 (3 h 9 min), every own check passing and sign-off
ending in SIGNOFF PASS. Beside it ran, on 4 threads, CI and a trial of the
release 1.3 tree stage and routing.

Commits after 06eb550 up to the one that records this run change only the README, run records and
documents, none of the flow's inputs. The layout picture is ``layout.png``;
the hold-buffer report is ``hold_buffers.txt``; the worst setup and hold
path of each mode and corner are in ``worst_paths.txt``.

What changed against ``runs/final6``
------------------------------------

``runs/final6`` passed ``signoff run`` but missed two limits of the own
clock report at the slow corner: the smp_clk and out_clk sinks together
spread 0.649 ns (limit 0.6 ns), and the phase flop came 0.181 ns after its
target (limit 0.150 ns). Its record gives the cause. 06eb550 changes only
``flow/eco.tcl``:

- leaves of smp_clk and out_clk count from the latest ordinary sink of
  either clock, so early out_clk leaves are lifted toward the smp_clk
  sinks;
- a scheduled group later than two thirds of its tolerance hangs higher on
  its own branch, on the net of the first tree buffer above whose output
  comes early enough, with delay to its target.

The stages up to routing have the same inputs as in ``runs/final6`` and
gave the same results (the first ECO round read the same figures before
its repairs).

ECO rounds
----------

Figures at the start of each round, slow corner, func
(``build/flow/logs/7_eco_N.log``):

.. list-table::
   :header-rows: 1

   * - Round
     - latest sink, smp_clk / out_clk (ns)
     - leaves to lift, smp_clk / out_clk
     - phase flop (ns, target 3.780)
     - own setup before / after repair (ns)
     - cells added / resized / rewired
     - nets rerouted
   * - 1
     - 3.426 / 3.210
     - 93 / 27
     - 3.961, hung higher, 3.732 in the session
     - -0.456 / +0.029
     - 232 / 2 / 449 (1 clock net split)
     - 3,866
   * - 2
     - 3.419 / 3.208
     - 3 / 1
     - 3.760
     - -0.048 / +0.009
     - 3 / 1 / 3
     - 756
   * - 3
     - 3.413 / 3.216
     - 0 / 1
     - 3.759
     - +0.015 (no setup repair)
     - 1 / 0 / 1
     - 3
   * - 4
     - 3.413 / 3.216
     - 0 / 1
     - 3.759
     - +0.015 (no setup repair)
     - 2 / 0 / 2
     - 383
   * - 5
     - 3.413 / 3.207
     - 0 / 1 (under the smallest delay cell)
     - 3.759
     - +0.014 (no setup repair)
     - 0 / 0 / 0
     - none, the round stood

The setup ECO stage then buffered the same weak driver as in
``runs/final6`` for its one near-critical load::

   Setup ECO: worst setup 0.014 ns at the slow corner before
   Setup ECO: u_core.u_tracker.capture_record[29]_reg/Q at 1.669 ns of slew gets a buffer for 1 of its loads (path to u_core.u_tracker.amplitude_sum[251]_reg/D)
   Setup ECO: Hold check func slow: 0 endpoints under 0.000 ns, worst hold 0.0843 ns, worst setup 0.1721 ns
   Setup ECO: Hold check shift slow: 0 endpoints under 0.000 ns, worst hold 0.0843 ns, worst setup 4.5279 ns
   Setup ECO: Hold check func fast: 0 endpoints under 0.000 ns, worst hold 0.0530 ns, worst setup 0.3386 ns
   Setup ECO: Hold check shift fast: 0 endpoints under 0.000 ns, worst hold 0.0313 ns, worst setup 3.5495 ns
   Setup ECO: setup and hold met at both corners in both modes on the new wires

Own checks
----------

The clock report (``build/flow/reports/clock/``) meets every limit at the
three corners in both modes. Slow corner, func::

   Domain                  Sinks  Minimum     Mean  Maximum     Skew
   smp_clk rise             7944    2.913    3.081    3.413    0.500
   out_clk rise              393    2.912    3.021    3.201    0.290
   sck rise                   57    1.421    1.428    1.435    0.014
   sck fall                    2    2.140    2.140    2.141    0.001
   smp_clk and out_clk      8337    2.912    3.078    3.413    0.501
   Limits: insertion 3.5 ns, skew 0.6 ns
   Group     Edge  Sinks   Target  Minimum  Maximum    Error   Offset
   divider   rise      2    1.160    1.219    1.219   +0.059   -1.861
   capture   rise     17    1.150    1.111    1.157   -0.039   -1.939
   banks     rise      3    2.000    1.977    2.095   +0.095   -1.036
   phase     fall      1    3.780    3.759    3.759   -0.021   +0.086
   rec_clk window at the pins: setup slack 1.007 ns, hold slack 0.861 ns
   Clock report: every limit met

Typical: skew 0.336 ns (smp_clk), 0.186 ns (out_clk), 0.336 ns together,
latest sink 2.161 ns, window 0.547 and 1.655 ns. Fast: skew 0.266, 0.145
and 0.266 ns, latest sink 1.466 ns, every group within 52 ps of its target
but the phase flop, 108 ps early (limit 150 ps), window 0.339 and
2.149 ns.

The other own checks pass, each with its bad case failing: floorplan and
scan targets (utilization 58.2% at placement, four chains of 2,096 to 2,106
flops holding all 8,405 scan flops), the four-state reset check on the RTL
and the synthesized netlist, the queue proof, scan shift through all four
chains of the final netlist (2,242 cycles), hold buffers 1,122 cells,
1.73% of standard-cell area against 8% (``hold_buffers.txt``; core
utilization 61.2%), TopMetal2 spacing, the clock report's bad case (a
capture tap 0.5 ns late), and the setup ECO stage's closing check on its
own bad input (``make eco-setup-bad``).

Sign-off
--------

``signoff run --record``, every check (signoff 1.6d)::

   PASS  lock, design, size, bench, placement, structure, antenna,
         parasitics, electrical (19 of 19), crossings, slack (36 of 36),
         corners, grid, equiv, coverage, constrained (19 of 19), clocks,
         exceptions, sdc, macros, mutants, gatesim, power, routing, ir, rtl
   PASS  lvs          26 of 26 items passed, 1126 s
   PASS  drc          3 of 3 items passed, 2623 s
           note: not counted: 852 markers inside black boxes, where a bond
           pad meets its I/O cell (Pad.fR_M2 ... Pad.fR_TM2)
   figures: setup_slack_ns=0.32378 hold_slack_ns=0.052904 power_mw=96.153
            wire_length_um=3.5415e+06 cell_area_um2=1.057e+06 die_area_um2=7.4633e+06
   SIGNOFF PASS donegal_rsr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures went to ``runs/signoff.csv``, and ``make signoff`` wrote
``doc/skew_schedule_built.inc``, ``doc/pad_ring.inc`` and
``hold_buffers.txt`` from this layout. DRC ran with the kit's extra rules.
Static drop: VDD 3.8 mV (0.32%), VSS 2.6 mV (0.22%). Standard cells in the
final layout: 60,460 (6,012 of them tie cells) and 3,002 antenna diodes,
counted on ``8_final.odb`` as every instance that is not a macro, a
pad-ring cell, a filler or a diode.

Worst setup is +0.324 ns at the slow corner, from the tracker queue's read
index into the predicts bank; worst hold is +0.053 ns in shift mode at the
fast corner, into the SPI request synchronizer (``worst_paths.txt``).

Release run
-----------

``signoff run --release`` refuses ``--record``, so it ran after the record
run, on commit c6d17a4 (which adds this record, the recorded figures and
the generated tables, and changes none of the flow's inputs), in the same
checkout and build, with nothing rebuilt and its own output folder
(``build/signoff/release``)::

   PASS  drc          3 of 3 items passed, 1198 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          26 of 26 items passed, 1270 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS donegal_rsr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every recorded figure equals the record run's (record 20 of 20). This
layout is named release 1.2 (commit c6d17a4).
