Closure run 6: the chip select bounded from sck, ECO rounds that see every change
=================================================================================

This run took the frozen RTL (commit 6030c18) from synthesis to GDS with the
flow of commit 45bc5e1, in a fresh checkout with an empty build folder:
``make signoff SIGNOFF_FLAGS=--record RUN=final6`` on 8 threads, started
10:30 and ended 13:51 (3 h 21 min). Beside it ran, on 4 threads, a trial of
the release 1.3 flow (tree, routing and one ECO round, stopped) and the ECO
checks of the fix below. It is the first full run under the locked limit of
20 ns on ``set_max_delay``. ``make signoff`` ended in an error: the own
clock report missed two limits at the slow corner (below), while ``signoff
run --record`` passed.

The layout picture is ``layout.png``; the hold-buffer report is
``hold_buffers.txt``; the worst setup and hold path of each mode and corner
are in ``worst_paths.txt``.

What changed against ``runs/final5``
------------------------------------

``runs/final5`` passed every check but one item of ``constrained``: the
sck copy of ``spi_cs_n`` into its three ``smp_clk`` synchronizer pins was
cut, since the locked limit of 10 ns on ``set_max_delay`` could not hold
the interface's 16 ns input delay. The lock now allows 20 ns.

1. **Chip select** (94b4712, ``flow/constraints/func.sdc``). The sck copy
   of the chip select is bounded into the three synchronizer pins by
   ``set_max_delay 20.0 -ignore_clock_latency`` with ``set_false_path
   -hold``: launched by the sck falling edge with its 16 ns input delay, it
   must reach the synchronizers by the sck rising edge that samples it in
   the frame logic, half an sck period later. The cut of the sck copy and
   the ``smp_clk`` copy of the input delay are gone; the sck bound leaves
   4 ns from pin to synchronizer, tighter than the 10 ns that the copy gave.
   The ``[[crossing]]`` reasons, the specification's SPI section, the SPI
   interface notes and the integration notes say 20 ns.
2. **No pending rows.** Both ``constrained`` rows are gone from
   ``signoff/pending``. The own chip-select check (``make chip-select``,
   ``scripts/chip_select_check.tcl``) and its bad case only repeated what
   ``constrained`` and ``slack`` now time, and are taken out of ``make
   signoff`` and of the repository.
3. **ECO stop test** (94b4712, ``flow/eco.tcl``). A round keeps each
   instance's master, place and the net on each of its pins, and counts
   every change its repairs made: added, removed and resized cells, cells
   with a pin moved to another net, and split clock nets. A round stands
   only when all are zero, so a round that only swapped pins is rerouted
   and kept (round 5 of ``runs/final5`` stood on such a repair and lost
   -0.050 to +0.054 ns). The rounds may now run to six.
4. **make signoff needs RUN** (94b4712, ``Makefile``). Without ``RUN``,
   or with a ``RUN`` whose folder holds a committed record, ``make
   signoff`` stops before it starts.
5. **out_clk root** (94b4712, ``flow/cts.tcl``). The tree builder hung the
   out_clk trees for macros and registers, and the gates' levelling tap,
   straight on the test clock mux (``sg13g2_mux2_2``, the kit's largest),
   with three root buffers 230 to 310 um away: 0.463 ns of slew at
   ``clkbuf_regs_1_out_clk/A`` at the slow corner in ``runs/final5``. An
   ``sg13g2_buf_16`` (``out_clk_root``) beside the mux now drives those
   wires. On estimated wires after the tree, the out_clk mean came from
   3.064 to 2.916 ns and smp_clk's, levelled 0.25 ns under it, from 2.876
   to 2.771 ns.
6. **Setup ECO stage** (45bc5e1, ``flow/eco_setup.tcl``). It buffers a weak
   driver only for its loads on near-critical paths (``insert_buffer
   -load_pins``), and adds a hold pass, in a session of its own, with delay
   cells at hold misses that have at least 1 ns of setup. The bad case
   (``make eco-setup-bad``) now builds its own setup miss: it adds delay
   cells before the worst register input of the ECO's database until setup
   reads -0.5 ns (``tests/cases/own/eco_setup_slow_path.tcl``), and the
   stage must fail on it with nothing repaired.

The stopped run of 94b4712
--------------------------

The first ``make signoff`` of 94b4712 (fresh checkout, 8 threads) stopped
in the setup ECO stage. Its ECO rounds had left 0.029 ns of setup on
their own check; the stage then read setup on fresh extraction, gave
``capture_record[29]_reg/Q`` an ``sg13g2_buf_8`` for all its loads, and
its closing check read hold at two short loads of that output,
``entry[157]`` and ``entry[29]`` of the tracker's writer, at -0.051 ns at
the fast corner. The stage failed the flow, as it should. 45bc5e1 buffers
only the loads on the near-critical paths, and adds the hold pass. On that
run's ECO database the new setup pass read +0.190 ns of setup at the slow
corner and +0.051 ns of hold at the fast corner, with no hold pass needed;
the hold pass alone, on the failed stage's database, mended both misses
(+0.051 ns). A first record run of 45bc5e1 was then ended by a restart of
the machine in the setup ECO stage, after ECO rounds that gave the same
figures as this run's. Neither is a record; the figures below are this
run's.

ECO rounds
----------

Figures at the start of each round, read on the extracted wires of the
round before, slow corner, func (``build/flow/logs/7_eco_N.log``). The
change columns are the round's own count of what its repairs did to the
netlist, which the stop test now reads:

.. list-table::
   :header-rows: 1

   * - Round
     - latest smp_clk sink (ns)
     - leaves to lift
     - own setup slack before / after repair (ns)
     - cells added / resized / rewired
     - clock nets split
     - nets rerouted
   * - 1
     - 3.426
     - 93
     - -0.456 / +0.029
     - 206 / 2 / 394
     - 1
     - 3,664
   * - 2
     - 3.419
     - 3
     - -0.031 / +0.026
     - 6 / 1 / 6
     - 0
     - 1,443
   * - 3
     - 3.419
     - 1
     - +0.026 (no setup repair)
     - 2 / 0 / 2
     - 0
     - 383
   * - 4
     - 3.419
     - 1 (under the smallest delay cell)
     - +0.026 (no setup repair)
     - 0 / 0 / 0
     - 0
     - none, the round stood

Round 4 changed nothing in the netlist and wrote its input as it stood, so
the reroute of round 3 was read again by the rounds' own checks: worst
hold +0.051 ns (func, fast) and +0.032 ns (shift, fast), setup +0.026 ns
(func, slow). The latest out_clk sink read 3.21 ns in every round, against
3.446 ns in ``runs/final5``; the capture group came from 1.033 to 1.142 ns
and the banks from 1.851 to 2.046 ns in round 1.

The reroute of round 2 touched 1,443 nets for six new cells and seven
changed ones: every net on a rewired cell, and every net that cell's pins
were on before, lost its wires, including nets that only kept their
place on a cell whose other pin moved. That is more than the change
needs; it costs router time, not timing, and is listed as open in the
README.

Setup ECO stage
---------------

The stage (``flow/eco_setup.tcl``, ``build/flow/logs/7_setup.log``) read
the rounds' database on fresh extraction, one corner and mode at a time::

   Setup ECO: worst setup 0.026 ns at the slow corner before
   Setup ECO: 19 endpoints under 0.150 ns of setup slack
   Setup ECO: 1 drivers over 0.8 ns of slew on those paths
   Setup ECO: u_core.u_tracker.capture_record[29]_reg/Q at 1.663 ns of slew gets a buffer for 1 of its loads (path to u_core.u_tracker.amplitude_sum[251]_reg/D)
   Setup ECO: 2 nets rerouted
   Setup ECO: Hold check func slow: 0 endpoints under 0.000 ns, worst hold 0.0906 ns, worst setup 0.1900 ns
   Setup ECO: Hold check shift slow: 0 endpoints under 0.000 ns, worst hold 0.0906 ns, worst setup 4.5295 ns
   Setup ECO: Hold check func fast: 0 endpoints under 0.000 ns, worst hold 0.0511 ns, worst setup 0.4128 ns
   Setup ECO: Hold check shift fast: 0 endpoints under 0.000 ns, worst hold 0.0321 ns, worst setup 3.5503 ns
   Setup ECO: setup and hold met at both corners in both modes on the new wires

This is the same driver that stopped the first run of 94b4712; buffered
for the one load on the near-critical path only, it leaves the two short
loads on the flop's own output, and no hold pass was needed.

Own checks
----------

All ran in ``make signoff`` on 45bc5e1. One failed: the clock report at
the slow corner in func mode (``build/flow/reports/clock/func_slow.txt``)::

   Domain                  Sinks  Minimum     Mean  Maximum     Skew
   smp_clk rise             7944    2.913    3.081    3.419    0.506
   out_clk rise              393    2.770    2.948    3.202    0.432
   sck rise                   57    1.421    1.428    1.435    0.014
   sck fall                    2    2.140    2.140    2.141    0.001
   smp_clk and out_clk      8337    2.770    3.075    3.419    0.649 FAIL
   Limits: insertion 3.5 ns, skew 0.6 ns
   Group     Edge  Sinks   Target  Minimum  Maximum    Error   Offset
   divider   rise      2    1.160    1.219    1.219   +0.059   -1.861
   capture   rise     17    1.150    1.111    1.157   -0.039   -1.939
   banks     rise      3    2.000    1.977    2.095   +0.095   -1.035
   phase     fall      1    3.780    3.961    3.961   +0.181   +0.288 FAIL
   rec_clk window at the pins: setup slack 1.192 ns, hold slack 0.649 ns
   Clock report: 2 limits missed

Typical and fast corners, and shift mode at all three, meet every limit:
at fast, skew 0.271 ns (smp_clk) and 0.192 ns (out_clk), 0.271 ns for the
two together, latest sink 1.470 ns, every group within 52 ps of its
target, window 0.413 and 2.063 ns; at typical, 0.340, 0.271 and 0.368 ns,
latest sink 2.164 ns, window 0.661 and 1.524 ns.

**Cause of the two misses.**

- *smp_clk and out_clk together.* The out_clk root buffer of item 5 did
  what it was for: the latest out_clk sink came from 3.446 ns
  (``runs/final5``) to 3.202 ns, 298 ps under the insertion limit. But the
  tree stage levels the two domains on estimated wires, with smp_clk 0.25
  ns short of out_clk, and from estimate to route the smp_clk sinks grew
  0.31 ns (mean 2.771 to 3.081 ns) while the out_clk sinks grew 0.03 ns
  (2.916 to 2.948 ns). The out_clk sinks thus ended 0.13 ns ahead of the
  smp_clk sinks, and the earliest out_clk sink (2.770 ns) and the latest
  smp_clk sink (3.419 ns) are 0.649 ns apart. Each domain alone meets the
  limit. The ECO lifted early leaves against the latest sink of their own
  clock, so it saw no out_clk leaf to lift.
- *Phase flop.* The tree stage found the phase flop on time on estimated
  wires (3.537 ns against 3.680 ns, its target less the routing allowance)
  and left it on an ordinary leaf behind its inverter. Routed, that leaf's
  branch (two long trunk wires and a macro feed) grew 0.42 ns, where the
  tree stage allows 0.1 ns, and the ECO's schedule trim only adds delay to
  early groups. The window at the pins still holds 1.192 and 0.649 ns at
  the slow corner.

**Fix** (06eb550, ``flow/eco.tcl``). Leaves of both clocks count from the
latest ordinary sink of either, so early out_clk leaves are lifted toward
the smp_clk sinks. A group later than two thirds of its tolerance hangs
higher on its own branch: the input of its own chain moves to the net of
the first tree buffer above whose output comes early enough, and delay
brings it to its target; only nets that a buffer drives are taken. The
first version took a group later than a third of the tolerance, and so
moved the divider (+0.059 ns) onto the smp_clk pad's output, ahead of the
clock root, which would have moved every out_clk sink; it was stopped
before its reroute. One ECO round of the fix on this run's final routed
database (``7_setup.odb``), 4 threads::

   ECO: phase at 3.961 ns, target 3.780 ns
   ECO: leaves of both clocks count from the latest ordinary sink of either, 3.419 ns
   ECO: smp_clk latest ordinary sink at 3.419 ns, 1 leaves to delay
   ECO: out_clk latest ordinary sink at 3.202 ns, 26 leaves to delay
   ECO: phase hung on clknet_5_20_0_core_smp_clk_regs, brought to 3.732 ns
   ECO: repairs added 38 cells, removed 0, resized 0 and moved pins of 71 to other nets; 0 clock nets split
   ECO: 241 nets rerouted

The clock report (``scripts/clock_report.sh``) on that round's rerouted
database meets every limit at the three corners in both modes; slow
corner, func::

   Domain                  Sinks  Minimum     Mean  Maximum     Skew
   smp_clk rise             7944    2.913    3.081    3.419    0.506
   out_clk rise              393    2.909    3.020    3.202    0.293
   smp_clk and out_clk      8337    2.909    3.078    3.419    0.510
   Group     Edge  Sinks   Target  Minimum  Maximum    Error   Offset
   divider   rise      2    1.160    1.219    1.219   +0.059   -1.862
   capture   rise     17    1.150    1.111    1.157   -0.039   -1.939
   banks     rise      3    2.000    1.977    2.095   +0.095   -1.035
   phase     fall      1    3.780    3.754    3.754   -0.026   +0.081
   rec_clk window at the pins: setup slack 1.009 ns, hold slack 0.858 ns
   Clock report: every limit met

At the fast corner the phase flop moved with it, to -0.114 ns of its
target (limit 0.150 ns), and the window reads 0.336 and 2.153 ns; the two
domains together spread 0.271 ns. A second ECO round on that database
found nothing to repair and stood, with worst hold +0.051 ns (func, fast)
and +0.032 ns (shift, fast) and worst setup +0.182 ns (func, slow) in its
own checks. These are checks of the fix on this run's layout, not a
sign-off: the fill, the GDS, the other own checks and ``signoff run`` were
not run on that database.

The other own checks pass, each with its bad case failing: floorplan and
scan targets (utilization 58.2% at placement, four chains of 2,096 to 2,106
flops holding all 8,405 scan flops), the four-state reset check on the RTL
and the synthesized netlist, the queue proof, scan shift through all four
chains of the final netlist (2,242 cycles), hold buffers 1,131 cells,
1.74% of standard-cell area against 8% (``hold_buffers.txt``; core
utilization 61.2%), TopMetal2 spacing, and the setup ECO stage's closing
check (``make eco-setup-bad``), which failed on its own bad input as it
should.

Sign-off
--------

``signoff run --record`` on 45bc5e1, every check (signoff 1.6d)::

   PASS  lock, design, size, bench, structure, placement, antenna, grid,
         parasitics, electrical (19 of 19), crossings, slack (36 of 36),
         corners, equiv, coverage, macros, constrained (19 of 19),
         exceptions, clocks, sdc, mutants, gatesim, power, routing, ir, rtl
   PASS  lvs          26 of 26 items passed, 1310 s
   PASS  drc          3 of 3 items passed, 2997 s
           note: not counted: 852 markers inside black boxes, where a bond
           pad meets its I/O cell (Pad.fR_M2 ... Pad.fR_TM2)
   figures: setup_slack_ns=0.32373 hold_slack_ns=0.053768 power_mw=96.075
            wire_length_um=3.5407e+06 cell_area_um2=1.0567e+06 die_area_um2=7.4633e+06
   SIGNOFF PASS donegal_rsr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``constrained`` now passes 19 of 19: the sck copy of the chip select is
timed into the three synchronizer pins under its 20 ns bound. The figures
went to ``runs/signoff.csv``. DRC ran with the kit's extra rules. Static
drop: VDD 3.8 mV (0.32%), VSS 2.6 mV (0.22%). Standard cells in the final
layout: 60,436 (6,012 of them tie cells) and 3,004 antenna diodes, counted
on ``8_final.odb`` as every instance that is not a macro, a pad-ring cell,
a filler or a diode.

Worst setup is +0.324 ns at the slow corner, from the tracker queue's read
index into the predicts bank; worst hold is +0.054 ns in shift mode at the
fast corner, into the SPI request synchronizer (``worst_paths.txt``).

Release run
-----------

Not run. A release admits no failed own check, so this layout is not
named a release; ``doc/skew_schedule_built.inc`` and ``doc/pad_ring.inc``,
which ``make signoff`` wrote for it, were left at those of release 1.1.
