Closure run of the routed chip, and release 1.0
================================================

This run took the frozen RTL (commit 6030c18) from synthesis to GDS with the
flow of commit 1501d64, in a fresh checkout with an empty build folder:
``make signoff SIGNOFF_FLAGS="--record --release" RUN=final3`` on 8 threads.
Every stage, the views and the own checks ran, but the command refused the
two flags together (``SIGNOFF ERROR: CI and releases compare figures with
the record; write it in a run of your own``). The figures were then recorded
by ``signoff run --record`` on every check but ``drc`` and ``lvs``, which
give no figure, and committed as bd28c49. The release run is ``make signoff
SIGNOFF_FLAGS=--release`` on bd28c49 in the same checkout and build: its flow
inputs equal those of 1501d64 by content, so make rebuilt no stage and
reran the views, the own checks and the whole ``signoff run``. The layout
picture is ``layout.png``.

What changed against ``runs/final2``
------------------------------------

Four classes of miss were left in ``runs/final2``. Each was traced to its
cause and fixed there.

- **Recorder window.** The phase targets were carried over from an older
  tree. They are now derived from the measured window at the pins: moving
  the phase flop by d at the slow corner moves it by about 0.62 d at typical
  and 0.45 d at fast, and slow hold and fast setup meet at 0.42 ns for
  d = 1.04 ns. The targets became 3.78 ns (slow) and 1.69 ns (fast). The
  derivation stands in the specification's clock section.
- **Clock tree.** Three causes. Clock wires whose driver and loads face each
  other across an SRAM were routed around its end, at 2.5 times their
  estimate (``clknet_7_72`` under ``u_tone_rec``: 0.38 pF routed against
  0.14 pF estimated), so the tree was balanced on wires it did not get.
  Such loads now hang on a strong buffer beside the nearer macro end, and
  the estimate follows the route. The late gates' tap had one root with nine
  leaves (0.53 pF), which the ECO then had to copy, making those gates 0.18
  ns early; tap roots now take eight leaves at most. Finally the gated
  branches grew less from estimate to route than the main tree: the ECO now
  lifts, on extracted wires, each leaf whose first sink is more than 0.45 ns
  ahead of the latest ordinary sink.
- **Hold.** The ECO read its hold margin before its last reroute. It now
  runs in rounds, each reading its input's extracted wires at slow and fast
  in func and shift in sessions of their own (``flow/hold_check.tcl``), and
  repairing endpoints under 30 ps.
- **DRC.** The second fill pass cut around its markers along their slanted
  edges. It now cuts grid-aligned boxes and stops if any piece is off the
  5 nm grid.

Besides these, ``spi_cs_n`` is now timed against ``sck`` with the
specification's 40% input delay, so the recovery and removal checks of the
SPI frame logic are the interface's (recovery 1.67 ns slow). Only the paths
into the three ``smp_clk`` synchronizer pins keep the asynchronous 10 ns
bound, through an ``smp_clk`` copy of the pin.

Tree trials at global route
---------------------------

Each trial ran the tree stage on the placed database of 549a2fe and
``scripts/tree_at_global_route.tcl`` on its result (``tree_trials.txt``).
Slow corner, ns:

.. list-table::
   :header-rows: 1

   * - Tree
     - smp_clk skew
     - latest smp_clk sink
     - smp_clk mean
     - phase flop (target)
     - what changed
   * - 549a2fe
     - 0.685
     - 3.369
     - 2.887
     - 2.686 (2.76)
     - the tree of ``runs/final2``
   * - trial 1
     - 0.533
     - 3.430
     - 3.092
     - 4.101 (3.78)
     - feeds around the macros, roots of six leaves; the feeds on the trunk
       made the whole tree later, and a second root cost the capture tap a
       driver stage
   * - trial 2
     - 0.778
     - 3.408
     - 2.825
     - 4.099
     - roots of eight leaves, domains levelled 0.25 ns apart, groups aimed
       early; one register fed around a macro alone came 0.5 ns late
   * - trial 3
     - 0.524
     - 3.154
     - 2.828
     - 3.895
     - lone registers stay on their leaf; the phase flop drifted 0.22 ns
       after it was scheduled, as the leaf levelling moved its leaf
   * - trial 4
     - 0.536
     - 3.169
     - 2.825
     - 3.352
     - the groups are scheduled after the leaf levelling
   * - 1501d64
     - 0.581
     - 3.335
     - 2.973
     - 3.720
     - trial 4 with every group aimed 0.1 ns early, on the placement of the
       new constraints (``6_grt.odb`` of this run)

Stages of this run
------------------

The tree stage, on estimated wires at the slow corner::

   Clock nets across macros: 19 loads groups fed around a macro end
   Levelling: smp_clk sinks at 2.819 ns, out_clk sinks at 3.050 ns
   Schedule divider  target 1.160 ns, arrival 1.221 ns
   Schedule capture  target 1.050 ns, arrival 1.004 ns
   Schedule banks    target 2.000 ns, arrival 1.882 ns
   Schedule phase    target 3.780 ns, arrival 3.749 ns
   Tree smp_clk: 7944 sinks, arrival 2.722 to 3.160 ns, mean 2.882 ns, skew 0.439 ns (estimated wires)
   Tree out_clk: 393 sinks, arrival 2.869 to 3.252 ns, mean 3.070 ns, skew 0.383 ns (estimated wires)
   [INFO RSZ-0032] Inserted 845 hold buffers.

Global route had no overflow (14.24% of the resources) and ended with 0.040
ns of setup and 0.050 ns of hold slack. Detailed routing ended with no
violation and no antenna violation, 3.57 m of wire. The ECO rounds, on
extracted wires::

   round 1  ECO: 20 endpoints under 0.030 ns of hold slack at one corner and mode
            ECO: banks at 1.886 ns, target 2.000 ns
            ECO: smp_clk latest ordinary sink at 3.401 ns, 401 leaves to delay
            ECO: out_clk latest ordinary sink at 3.438 ns, 405 leaves to delay
            worst slack max -0.544    (before repair)
            worst slack max 0.100, worst slack min 0.050    (after)
            ECO: 612 nets rerouted
   round 2  ECO: 1 endpoints under 0.030 ns of hold slack at one corner and mode
            ECO: smp_clk latest ordinary sink at 3.410 ns, 93 leaves to delay
            ECO: 112 nets rerouted
   round 3  ECO: Hold check func fast: 0 endpoints under 0.030 ns, worst hold 0.0508 ns, worst setup 0.2782 ns
            ECO: smp_clk latest ordinary sink at 3.410 ns, 26 leaves to delay
            ECO: 4 nets rerouted
   round 4  the same as round 3, 6 nets rerouted

The rounds did not end with one that left its input unchanged. Two
conditions of the stop test never clear: 15 pins stay over the slew or
capacitance limit on extracted wires, all on nets that the ECO leaves alone
(pad nets and clock nets; sign-off ``electrical`` passes on them), and 26
leaves stay under the lift threshold by less than the smallest delay cell.
Round 4 therefore wrote the database, and its reroute of 6 nets is checked
only by sign-off, not by another round. This is a fault of the stop test,
listed in the README.

Own checks
----------

All ran in ``make signoff``. Clock report, slow corner::

   Domain                  Sinks  Minimum     Mean  Maximum     Skew
   smp_clk rise             7944    2.951    3.060    3.410    0.459
   out_clk rise              393    2.991    3.181    3.426    0.435
   sck rise                   57    1.346    1.356    1.363    0.017
   Group     Edge  Sinks   Target  Minimum  Maximum    Error   Offset
   divider   rise      2    1.160    1.221    1.221   +0.061   -1.839
   capture   rise     17    1.050    1.017    1.042   -0.033   -2.025  FAIL
   banks     rise      3    2.000    1.998    2.021   +0.021   -1.054
   phase     fall      1    3.780    3.769    3.769   -0.011   +0.037
   rec_clk window at the pins: setup slack 0.838 ns, hold slack 0.498 ns

Typical: skew 0.340 (smp_clk) and 0.308 ns (out_clk), latest sink 2.225 ns,
window 0.454 and 1.401 ns, phase flop at 2.435 ns (no target). Fast: skew
0.270 and 0.232 ns, latest sink 1.530 ns, every group within 44 ps of its
target, window 0.278 and 1.969 ns. Every limit is met at typical and fast.

The one miss is the capture group's offset at the slow corner, 2.025 ns
against 2.0 ns. The group itself is 33 ps ahead of its target, but the
ECO's leaf lift raised the mean of the ordinary sinks from about 2.97 to
3.06 ns. A capture target of 1.10 ns, still inside the 1.2 ns hold bound at
the pins, would clear it; it needs the tree stage again and was not run.

The other own checks pass: floorplan and scan targets, the four-state reset
check on the RTL and the synthesized netlist (and its bad case), the queue
proof (and its bad case), the chip-select check at slow and fast (and its
bad case), scan shift through all four chains of the final netlist (and a
swapped chain), hold buffers 988 cells, 1.52% of standard-cell area
(``hold_buffers.txt``), utilization 61.2%, TopMetal2 spacing (and its bad
case).

Sign-off
--------

``signoff run --record`` without ``drc`` and ``lvs`` (signoff 1.6d)::

   PASS  lock, design, size, bench, placement, structure, crossings, antenna,
         equiv, grid, coverage, macros, parasitics, electrical, corners,
         slack (36 of 36), mutants, clocks, sdc, exceptions, routing, power,
         gatesim, rtl, ir, goals
   OPEN  constrained  18 of 19 items passed
         fail crossings/func: sck to smp_clk: no bound on the paths to
         u_core.u_regs.req_sync_reg/RESET_B, u_core.u_regs.u_cs_sync.stage1_reg/D
         and 1 more [open: tool: ...]
   figures: setup_slack_ns=0.30902 hold_slack_ns=0.066942 power_mw=96.364
            wire_length_um=3.5773e+06 cell_area_um2=1.0561e+06 die_area_um2=7.4633e+06

The worst setup and hold path of each mode and corner are in
``worst_paths.txt``.

The release run, ``make signoff SIGNOFF_FLAGS=--release RUN=final3`` on
bd28c49, reran the views and the own checks with the same results and then
the whole ``signoff run --release``::

   PASS  lock, design, size, bench, placement, structure, antenna, grid,
         parasitics, electrical, crossings, corners, slack (36 of 36), equiv,
         coverage, macros, clocks, sdc, exceptions, mutants, gatesim, power,
         routing, ir, rtl, goals
   PASS  drc          3 of 3 items passed, 1104 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: not counted: 852 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  lvs          26 of 26 items passed, 1426 s
   PASS  record       20 of 20 items passed, 0 s
   FAIL  constrained  18 of 19 items passed, 151 s
           fail crossings/func: sck to smp_clk: no bound on the paths to
           u_core.u_regs.req_sync_reg/RESET_B, u_core.u_regs.u_cs_sync.stage1_reg/D
           and 1 more [open: tool: ...]
   SIGNOFF FAIL donegal_rsr (not signed off): 29 passed; failed: constrained;
   not applicable: frozen, rebuilt, levels, faults

The release bars fail the open tool row, so the verdict is FAIL and the
design is not signed off. Every figure of the release run equals the record
(``record`` 20 of 20). The extra rules of the kit, which the release run
leaves out, were run with the same fill pass on the GDS of the database of
549a2fe (``signoff run --only drc,lvs``): 0 violations, with every
``*_filler_Offgrid`` rule clean against 4,253 markers before the fix. They
were not run on the GDS of this run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless stated)
     - ``runs/final2`` (549a2fe)
     - this run (1501d64)
   * - smp_clk skew, slow / typical / fast
     - 0.915 / 0.596 / 0.423 ns
     - 0.459 / 0.340 / 0.270 ns
   * - out_clk skew, slow
     - 0.436 ns
     - 0.435 ns
   * - latest unscheduled sink
     - 3.423 ns
     - 3.426 ns (out_clk)
   * - phase flop, slow / fast (target)
     - 2.760 / 1.228 ns (2.76 / 1.39)
     - 3.769 / 1.656 ns (3.78 / 1.69)
   * - recorder window setup / hold, slow
     - 0.019 / 1.461 ns
     - 0.838 / 0.498 ns
   * - recorder window setup / hold, typical
     - -0.051 / 2.000 ns
     - 0.454 / 1.401 ns
   * - recorder window setup / hold, fast
     - -0.050 / 2.360 ns
     - 0.278 / 1.969 ns
   * - sign-off setup / hold slack, worst corner
     - -0.019 / -0.000039 ns
     - 0.309 / 0.067 ns
   * - fill shapes off the grid
     - 4,253
     - 0 on the database of 549a2fe; the main deck passes on this run
   * - hold buffers
     - 1,011 (1.56%)
     - 988 (1.52%)
   * - standard cells (ties), antenna diodes
     - 60,196 (6,012), 2,992
     - 60,590 (6,012), 2,987
   * - power, workload
     - 95.4 mW
     - 96.4 mW
