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
