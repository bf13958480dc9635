Gap budget of three clock nets (review finding P3)
==================================================

In release 1.4 (``runs/final11``) two macro feeds still go round a macro
at the 40 um gap between state bank B and the record buffer at global
route. The tree stage lets five clock nets cross the gap, and the router
took five through it: the two leaves of ``gate_copy81``, one of
``gate_copy44`` and two macro feeds. ``macro_feed22`` (137 sinks) and
``macro_feed4`` then went round, 1,562 and 1,462 um of guides for boxes of
540 and 398 um, and their sinks set the latest arrival. In earlier trials
the router let three to seven clock nets through the gap
(``runs/tree_region_1_4/record.rst``).

We set the budget to three, the fewest the router has let through, and ran
the tree stage on the release build's placement (the same ``4_place.odb``),
8 threads, then ``make tree-at-global-route`` on both trees.

The stage found 13 clock nets across the gap, as in the release, and moved
the loads of ten to tree nets on their own side, ``macro_feed22`` and
``macro_feed4`` among them::

   Gap: 1 loads of macro_feed413578 moved to clknet_6_45_0_core_smp_clk_regs, 80 um away
   Gap: 3 loads of macro_feed2213673 moved to clknet_1_1_0_core_smp_clk_regs, 220 um away
   Gap x 1252.86 to 1292.86, y 1256.72 to 1279.97: 13 clock nets across, budget 3, 3 left

.. list-table:: Tree at global route, slow corner
   :header-rows: 1

   * - Figure
     - Release 1.4 (budget 5)
     - Budget 3
   * - Latest sink, tree stage (estimated wires)
     - 3.042 ns
     - 3.043 ns
   * - Setup after the tree stage's repair
     - +0.282 ns
     - +0.039 ns
   * - Clock nets at the gap: want, cross, round a macro
     - 5, 5, 2
     - 3, 5, 0
   * - Latest smp_clk sink at global route
     - 3.250 ns
     - 3.144 ns
   * - smp_clk skew at global route
     - 0.616 ns
     - 0.509 ns
   * - Leaves more than 0.4 / 0.5 ns ahead at global route
     - 860 / 181
     - 156 / 4
   * - Phase group at global route (target 3.780 ns)
     - 3.734 ns
     - 3.680 ns

No clock net goes round a macro at any gap, and the estimate of the latest
sink now holds within 0.10 ns at global route. The router still took five
clock nets through the gap, two of them ``gate_copy81``'s leaves, which by
the stage's test do not need it.

Setup after the tree fell to +0.039 ns at ``drop_count[5]`` from the queue's
read index. The path is the same cells as in the release, whose tree stage
repair had sized ``_46493_`` up to ``sg13g2_a21oi_2`` while chasing other
endpoints, and here the repair stopped once the worst path reached zero
with ``_46493_`` at ``sg13g2_a21oi_1`` (1.010 against 0.543 ns). The
launch clock came 0.09 ns earlier, so the loss lies in the sizing and not
in the tree.

Routed build
------------

The trial went on from this tree with ``make finish THREADS=8`` in its own
build folder (route, ECO rounds, setup ECO stage, fill), and we ran
``signoff run --only bench,power,timing,goals`` on its final database with
an output folder of its own, and our clock report. Neither the GDS nor
DRC, LVS or the other checks were run. ECO rounds::

   round 1: latest 3.293 ns, 146 + 31 leaves, setup -0.770, hold -0.057 ns
   round 2: latest 3.328 ns, 130 +  0 leaves, setup -0.226, hold -0.038 ns
   round 3: latest 3.331 ns,  18 +  0 leaves, setup +0.004, hold +0.104 ns
   round 4: the repairs changed nothing in the netlist, the routed database stands
   Setup ECO: worst setup 0.004 ns at the slow corner before
   Setup ECO: setup and hold met at both corners in both modes on the input's wires

The setup ECO stage's repair read -0.233 ns, so the stage kept its input.

.. list-table:: Routed and final, slow corner
   :header-rows: 1

   * - Figure
     - Release 1.4 (``runs/final11``)
     - Budget 3
   * - ECO round 1: latest sink, leaves to lift
     - 3.373 ns, 964
     - 3.293 ns, 177
   * - ECO round 1: worst setup and hold
     - -1.035 and -0.116 ns
     - -0.770 and -0.057 ns
   * - Worst setup read by round 2
     - -0.979 ns
     - -0.226 ns
   * - ECO leaf lifts in the final database (``scripts/tree_cells.tcl``)
     - 1,222
     - 268
   * - Sign-off ``power_mw``
     - 89.43 mW
     - 88.29 mW
   * - Sign-off ``clock_power_mw``
     - 16.36 mW
     - 15.32 mW
   * - Sign-off setup, both modes, three corners
     - +0.334 ns
     - +0.190 ns (0.18996), ``slack`` 36 of 36
   * - Sign-off hold
     - +0.069 ns
     - +0.070 ns
   * - Latest sink, skew (our clock report)
     - 3.365 ns, 0.512 ns
     - 3.331 ns, 0.512 ns
   * - Scheduled groups (our clock report)
     - every group within 150 ps
     - banks +0.181 ns, a miss

The budget takes the macro feeds out of the detour, and with them most of
the ECO's work: a fifth of the lifts, 1.0 mW less in the clock group, and
rounds that no longer read -1 ns. It is not taken as it stands. The banks
group (the three SRAM read clocks) came 0.181 ns after its target, against
+0.103 ns in the release, and setup lies at +0.18996 ns, a hair under
release 1.4's target of +0.19 ns, on the same path as the release's worst
(the queue's read index into the predicts bank's enable). The tree stage's
own repair left that cone less sized than in the release, as above.

``goals`` failed in this run because it judges ``die_area_um2``, which
only the design check measures, and that check was not run.

Next
----

For the next release the budget of three needs the banks group levelled
on the new tree, and the tree stage's setup repair held to a margin, so
that the cone of the queue's read index keeps the sizing that the
release's repair gave it. Main keeps the release's budget of five. The trial ran on commit d4b7197 with
``set gap_budget 3`` in ``flow/cts.tcl``, from the release build's
placement.
