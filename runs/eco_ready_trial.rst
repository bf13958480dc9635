Release 1.3 flow: first routed trial
====================================

A trial of branch ``eco-ready`` (commit 95d5150 and the tree fix of
3c50379), in a checkout of its own with an empty build folder, ``make cts``
then ``make route`` then ``make eco`` on 4 threads. It is not a release
run and no sign-off ran on it. Its purpose was to see whether the netlist
with the revision register, the spares and the shared tie cells closes
with the flow of release 1.2.

Tree stage
----------

At 95d5150 the tree stage read 0.769 ns of out_clk skew on estimated
wires (2.568 to 3.338 ns), against 0.337 ns on the netlist of release 1.2
with the same script. Two sinks made it, the enable registers of two
capture gates in the framer, 0.27 ns after the rest. Their path held two
levelling delays: one in front of ``clkbuf_3_6_0_u_core.out_clk_regs``,
a branch buffer that drives two registers and three leaves, given for its
two early registers, and one in front of the leaf below it, given for the
leaf's own registers. The early-leaf step delayed the branch as if it were
a leaf, and so delayed the leaves below it twice.

3c50379 gives such a mixed buffer delay for its own registers only, on a
net of their own. The stage then read::

   Tree smp_clk: 7944 sinks, arrival 2.530 to 3.065 ns, mean 2.719 ns, skew 0.535 ns (estimated wires)
   Tree out_clk: 393 sinks, arrival 2.575 to 2.955 ns, mean 2.731 ns, skew 0.380 ns (estimated wires)

Routing
-------

Routing ended clean: no violation in ``6_route_drc.rpt``, no antenna
violation after repair, 3.657 m of wire (3.538 m on the release 1.2
netlist, ``runs/final6``), worst setup +1.787 ns at global route. The tie
check after the stage::

   Tie check: 4 metal revision bits (4 pairs placed), 1766 tie cells serve 8274 pins, largest fanout 8, farthest pin 34.8 um, 1697 spares (0 used)

ECO round 1
-----------

The first ECO round read, on the extracted wires of the routed database::

   ECO: Hold check func slow: 7 endpoints under 0.030 ns, worst hold -0.0816 ns, worst setup -0.7900 ns
   ECO: Hold check func fast: 79 endpoints under 0.030 ns, worst hold -0.0587 ns, worst setup 0.4662 ns
   ECO: smp_clk latest ordinary sink at 3.773 ns, 1520 leaves to delay
   ECO: out_clk latest ordinary sink at 3.084 ns, 0 leaves to delay
   ECO: 13 leaf and branch buffers above a sink over 3.45 ns to size up
   ECO: repairs added 3284 cells, removed 0, resized 22 and moved pins of 4386 to other nets; 0 clock nets split

On the release 1.2 netlist the same round read 3.426 ns and 93 leaves
(``runs/final6``). The round was stopped in its reroute: its input already
showed the cause, which no ECO round can mend, and the round held 22 GB
beside a sign-off run.

**Cause.** The latest sinks are the record buffer's write registers and
tracker registers at x 1,580 to 1,740 um, y 1,100 to 1,125 um, just south
of the record buffer macro (``u_tone_rec``, y 1,143 to 1,280 um, 703 um
wide). Their four leaves hang on a branch buffer north of the macro
(``clkbuf_7_72__f_core_smp_clk_regs`` at 1,625, 1,293 um), through a feed
at the macro's west end (``macro_feed17`` at 1,271, 1,217 um): about 700 um
out and back. That branch is itself fed from south of the macro through a
feed at its east end (``macro_feed6`` at 2,006, 1,247 um). The path reads
3.76 ns on extracted wires against 3.06 ns estimated; its trunk and branch
nets carry about twice their estimated capacitance. The tree builder
clusters sinks by place without regard to the macros, and the crossing
step routes each crossing around the macro instead of changing the
parent. This tree has 34 macro feeds, against 16 on the release 1.2
netlist: the spares and shared tie cells moved the placement enough to
put the clusters on other sides.

**Next.** Hang the loads across a macro on a tree buffer on their own side
(the first ancestor south of the macro, ``clkbuf_3_4_0`` at 1,810, 1,126
um here) and delay them to their old arrival, instead of feeding them
around the macro; judge it at global route with
``scripts/tree_at_global_route.tcl`` before a full run.

Loads across a macro hung on their own side
-------------------------------------------

The tree stage now hangs a group of buffers across a macro from its
driver on the nearest tree buffer above that stands on the group's side
and has room for a load, through a new ``sg13g2_buf_8`` beside the group
with delay in front of it up to the group's former arrival
(``flow/cts.tcl``, ``side_parent``); only groups with no such buffer are
fed around the macro's end. Judged at global route with
``scripts/tree_at_global_route.tcl``, slow corner, against the trial
above on the same placement:

.. list-table::
   :header-rows: 1

   * - Tree
     - smp_clk sinks (ns)
     - smp_clk skew (ns)
     - out_clk sinks (ns)
     - out_clk skew (ns)
     - phase flop (ns, target 3.780)
   * - fed around the macro (3c50379)
     - 2.667 to 3.507
     - 0.840
     - 2.558 to 3.194
     - 0.636
     - 3.874
   * - hung on its own side, root and trunk nets left out
     - 2.385 to 2.957
     - 0.572
     - 2.543 to 3.270
     - 0.726
     - 3.849

The first version took the first such buffer at any level, and nine
groups hung on the root and trunk nets: every smp_clk sink came later (mean
2.719 to 2.991 ns on estimated wires, 366 leaves to lift), and it was
stopped at the tree stage. The second leaves out the root buffer, the
register trunk and the first level of the tree, and climbs through
feeds; four groups hung (the four leaves south of the record buffer on
``clknet_1_1_0_core_smp_clk_regs``, south of the macro), and 32 are still
fed around a macro end. The latest smp_clk sink at global route came 0.55
ns earlier. The out_clk tree, which no hang touched, read 76 ps later, and
the phase flop is still late: neither is judged after routing yet.

Routed with the hang, ECO round 1
---------------------------------

The same checkout routed clean with the hang, and its first ECO round
(``flow/eco.tcl`` of 3c50379, without the late-group step and the joint
leaf reference that main has since gained) read, on extracted wires::

   ECO: Hold check func slow: 17 endpoints under 0.030 ns, worst hold -0.1172 ns, worst setup -0.7145 ns
   ECO: Hold check func fast: 31 endpoints under 0.030 ns, worst hold -0.0239 ns, worst setup 0.5301 ns
   ECO: phase at 4.009 ns, target 3.780 ns
   ECO: smp_clk latest ordinary sink at 3.206 ns, 1111 leaves to delay
   ECO: out_clk latest ordinary sink at 3.095 ns, 0 leaves to delay

The latest smp_clk sink is now 0.29 ns inside the insertion limit (3.773
ns before), but 1,111 leaves sit more than 0.5 ns ahead of it, the phase
flop is 0.229 ns late, and setup misses by 0.71 ns at the slow corner.
None of these is judged yet: the next step is the tree stage's levelling
of the smp_clk leaves on this tree, then the ECO with the late-group step.

ECO rounds of the flow of release 1.3
-------------------------------------

The same routed database then went through ``make eco`` with the ECO of
c1207e7 (late scheduled groups hung higher, leaves of both clocks counted
from the latest sink of either), 8 threads. Figures at the start of each
round, func mode (``build/flow/logs/7_eco_N.log``):

.. list-table::
   :header-rows: 1

   * - Round
     - latest sink, smp_clk / out_clk (ns)
     - leaves to lift, smp_clk / out_clk
     - phase flop (ns, target 3.780)
     - setup slow / hold slow / hold fast (ns)
     - cells added / resized / rewired
     - nets rerouted
   * - 1
     - 3.206 / 3.095
     - 1,111 / 25
     - 4.009, hung higher, 3.764 in the session
     - -0.715 / -0.117 / -0.024
     - 1,688 / 9 / 3,147 (1 clock net split)
     - 2,660
   * - 2
     - 3.176 / 3.097
     - 164 / 0
     - 3.823
     - -0.010 / -0.302 / -0.123
     - 240 / 0 / 213
     - 421
   * - 3
     - 3.162 / 3.092
     - 3 / 0
     - 3.808
     - +0.077 / +0.190 / +0.035
     - 5 / 0 / 5
     - 8
   * - 4
     - 3.162 / 3.092
     - 0 / 0
     - 3.808
     - +0.077 / +0.189 / +0.052
     - none
     - none, the round stood

The clock report on the ECO's database (``scripts/clock_report.sh``, not
the finished layout) met every limit at the three corners in both modes.
Slow corner, func: smp_clk 2.663 to 3.162 ns (skew 0.499 ns), out_clk
2.712 to 3.092 ns (0.380 ns), both together 0.499 ns; groups within 120 ps
of their targets (banks), phase +28 ps, largest offset 1.689 ns (divider);
recorder window 1.263 and 0.577 ns. Fast corner: skew 0.302 ns together,
phase -75 ps, every group within 75 ps. The latest sink is 338 ps under
the 3.5 ns limit, against 87 ps in release 1.2.

Round 1 lifted 1,111 smp_clk leaves, against 93 in release 1.2: the bulk
of the sinks sat at 2.4 to 2.9 ns and a tail of about 30 at 3.1 to 3.2 ns,
and every leaf more than 0.5 ns ahead of the latest sink is lifted. The
tail is two groups:

- five registers south of the record buffer (``u_state_b.wdata`` and
  ``theta[11]``, on the gated clock of the tracker's update words) behind
  ``macro_feed22`` at the buffer's west end, at 3.206 ns against 2.773 ns
  at global route. The feed's input net, from a branch buffer north of the
  macro at (1,483, 1,293) um to the feed at (1,271, 1,187) um, was routed
  east around the macro's east end and back west across it on Metal5:
  1,517 um of wire for a bounding box of 318 um. ``macro_feed21`` beside it
  took 1,450 um for 263 um. Both would reach the feed from the north
  through the 40 um gap between the record buffer's west end and the state
  bank B above it; the two other feeds at that end whose drivers sit north
  of it (``macro_feed19`` and ``macro_feed20``) were routed at their
  bounding box. Why the router left the gap for these two was not found.
- the four leaves south of the record buffer that the hang of 8b087b0
  moved onto a tree buffer on their own side, at 3.11 ns against 2.85 ns at
  global route; their path still passes ``macro_feed15`` at the macro's
  east end.

A trial tree stage that does not place a feed at a macro end reached only
through a gap of under 60 um between two macros (it found four such gaps,
and turned nine feeds to the other end of the macro) was routed from the
same placement on 4 threads. Its first ECO round read the latest smp_clk
sink at 3.197 ns with 1,003 leaves to lift, the phase flop at 4.050 ns and
-1.175 ns of setup at the slow corner, against 3.206 ns, 1,111 leaves,
4.009 ns and -0.715 ns without it. It does not remove the tail, and it was
not taken; the run was stopped after that reading. The release 1.3 flow
keeps the tree stage of 8b087b0 and leaves the tail to the ECO's leaf
lift.
