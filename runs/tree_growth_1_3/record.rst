Clock tree growth in release 1.3
================================

Release 1.3 ends with 4,031 clock tree cells against 2,392 in release 1.2,
and its first ECO round lifted 1,030 smp_clk leaves against 93. We read
the saved databases of the release 1.3 build (commit bdecb22) and of the
release 1.2 build (commit c6d17a4) to find where the growth comes from.
Every figure below comes from one of those two builds, or from a scratch
session on one of their databases, as named. No flow file was changed and
no stage of the flow was run again.

In short, the two feeds at the west end of the record buffer do not explain
the lifts. In the release 1.3 build only ``macro_feed22`` is routed around
the macro, and its five sinks are not the latest. The lifts come from the
spread of the whole tree. The smp_clk bulk sits about 0.4 ns earlier than
in release 1.2, while the latest sinks of either clock are nearly where
they were. Almost all of the cell growth is ECO leaf-lift cells.

The two feeds, step by step
---------------------------

``scripts/net_route_steps.tcl`` follows the input net of each feed through
every saved database. The driver of both nets is a leaf buffer of the
gated clock ``u_words_gate.gated_clk``, just north of the record buffer.
The feeds stand at its west end. Both ``6_grt.odb`` and ``6_route.odb``
hold global-route guides, so the guides were read as saved
(``net_route_steps.txt``).

.. list-table:: Input nets of the feeds, release 1.3 build (commit bdecb22)
   :header-rows: 1

   * - Step (database)
     - ``macro_feed21``: length (um)
     - past its box (um)
     - ``macro_feed22``: length (um)
     - past its box (um)
   * - Tree stage (``5_cts.odb``), pins' half-perimeter
     - 254
     - none
     - 311
     - none
   * - Global route (``6_grt.odb``), guides
     - 252
     - 3
     - 1,433
     - 547
   * - Detailed route (``6_route.odb``), wire
     - 255 (Metal4 60, Metal5 195)
     - 0
     - 1,418 (Metal4 126, Metal5 1,291)
     - 544
   * - ECO rounds 1 to 5, ``7_eco``, ``7_setup``, ``8_final``
     - 255, unchanged
     - 0
     - 1,418, unchanged
     - 544

``macro_feed22``'s input leaves its bounding box at global route. The
guides run east over the record buffer on Metal5, up past its east end,
and back west along its north edge. The detailed router follows them, and
no ECO round reroutes the net. ``macro_feed21``'s input takes the gap at
its bounding box in this build. The figures of 1,450 and 1,517 um in
``runs/eco_ready_trial.rst`` belong to the routed trial that record
describes, not to the release build, and we did not read that trial's
databases.

``gap_routes.png`` shows ``6_route.odb`` around the gap. The route that
crosses the macro and turns round its east end is ``macro_feed22``'s
input. The one that runs down the gap is ``macro_feed21``'s. The short
pieces at the foot of bank B belong to ``macro_feed6``'s input.

.. image:: gap_routes.png

The gap at global route
-----------------------

The gap runs from x 1,252.86 to 1,292.86 um (40 um), where state bank B
(``RM_IHPSG13_1P_64x64_c2_bm_bist``) and the record buffer
(``RM_IHPSG13_2P_256x32_c2_bm_bist``) overlap from y 1,256.72 to 1,279.97
um. ``scripts/gap_capacity.tcl`` reads the router's gcells (7.2 um) and
counts the nets across a cut at y 1,267.2 um inside the gap
(``gap_capacity.txt``). The router's usage counts the tracks taken by
its layer adjustments and by macro shapes as well as by wires.

.. list-table:: Across the gap at y 1,267.2 um, release 1.3 ``6_grt.odb``
   :header-rows: 1

   * - Layer
     - Tracks in the gap
     - Under a strap or macro shape
     - Gcell row 1,267.2 to 1,274.4 um, usage/capacity
     - Nets across (guides), signal / clock
   * - Metal2 (signals only)
     - 83
     - 0
     - 14/15, 15/15, 15/15, 14/15, 14/15, 15/15
     - 22 / 1
   * - Metal4
     - 83
     - 0
     - 14/15, then 15/15 in the five other columns
     - 51 / 8
   * - TopMetal1
     - 12
     - 0
     - 2/2, 2/2, 2/3, 2/2, 1/2, 2/2
     - 3 / 1

These are the settings and shapes that bear on the gap:

- Clock nets are kept to Metal4 to TopMetal1 (``flow/layers.tcl``), so
  Metal4 and TopMetal1 are their only vertical layers. Signals may use
  Metal2 to TopMetal1.
- Global route takes 65% off Metal2, 50% off Metal3 and 15% off Metal4 to
  TopMetal1 (``flow/route.tcl``).
- The tree is built with ``-apply_ndr none`` (``flow/cts.tcl``). The block
  holds no non-default rule.
- Both SRAMs obstruct Metal1 to Metal4 up to their edges (0.00 um from the
  edge that faces the gap) and nothing above Metal4.
- No supply shape crosses the cut inside the gap. The TopMetal1 VDD strap
  at x 1,250.16 to 1,260.16 um stops at y 1,255.1 um. The Metal5 macro
  straps and the TopMetal2 straps run east to west.
- The gap holds only a soft placement blockage, exactly the gap. Neither
  macro has a halo, and the block has no routing obstruction.

Cause. At global route the Metal4 row across the gap is full in every
column, and TopMetal1 has about two tracks per gcell. Metal2 keeps about a
third of its tracks after the adjustment, so 51 signal nets take Metal4
through the gap. Nine clock nets got through on Metal4 and TopMetal1. The
others that want the gap go around a macro. The record buffer runs 703 um
to the east, and bank B blocks Metal1 to Metal4 for 785 um to the north.
``macro_feed22``'s input took 1,433 um for a 311 um box. ``clknet_3_7_0``,
which feeds ``macro_feed6`` at the foot of bank B, took 1,346 um for a
704 um box.

Which clock nets lose is a matter of routing order, not of anything fixed
in the layout. We built the guides again from ``6_grt.odb`` in a scratch
session with the flow's layers, adjustments and ``-congestion_iterations
100``, on 4 threads. The gap row was again 15/15. It also passed
``-allow_congestion``, and it ended without overflow. This time
``macro_feed22``'s input went through the gap at 310 um, and so did
``clknet_3_7_0``. The nets that ``macro_feed1`` and ``macro_feed2`` drive
crossed the gap in the release, and were now routed around instead. Their
boxes of 491 and 538 um took 1,260 and 1,562 um of guides. Release 1.2's
``6_grt.odb`` has the same full row, with 51 signal and 7 clock nets
across.

The block has more detoured clock nets than release 1.2. In the guides of
release 1.3's ``6_route.odb``, 44 clock nets run more than 200 um over the
half-perimeter of their pins. Release 1.2's ``6_grt.odb`` has 21 such
nets, and the scratch session gave 48.

Ruled out, by reading the databases:

- routing obstructions
- halos
- non-default rules
- macro obstructions reaching into the gap
- supply straps across the gap
- the detailed router, which followed the guides
- an ECO reroute, since the net is unchanged from ``6_route.odb`` to
  ``8_final.odb``

The leaf lifts of ECO round 1
-----------------------------

``scripts/leaf_lifts.tcl`` extracts ``6_route.odb`` as ``flow/eco.tcl``
does (nominal rules, 1.12 and 0.88 times the capacitance), reads both
corners and applies the ECO's selection of sinks and leaves. On release
1.3 it gives the round's own figures: latest ordinary sink 3.216 ns,
1,030 smp_clk and 25 out_clk leaves. On release 1.2 it gives 3.426 ns, 93
and 27. ``scripts/lift_table.py`` then moves groups of sinks to the latest
arrival of the rest and counts the lifts again (``leaf_lifts.txt``).

.. list-table:: Leaves to lift, release 1.3 ``6_route.odb``, extracted, slow corner
   :header-rows: 1

   * - Sinks moved to the latest arrival of the rest
     - Latest sink (ns)
     - smp_clk leaves
     - out_clk leaves
   * - none, as routed
     - 3.216
     - 1,030
     - 25
   * - the 10 behind ``macro_feed21`` and ``macro_feed22``
     - 3.216
     - 1,030
     - 25
   * - and those behind the side-parent hang
     - 3.211
     - 1,020
     - 22
   * - all behind any macro feed or hang
     - 3.137
     - 746
     - 0
   * - and the framer capture gates (out_clk)
     - 3.041
     - 203
     - 0
   * - every sink over 3.00 ns
     - 3.000
     - 98
     - 0
   * - release 1.2, as routed
     - 3.426
     - 93
     - 27

The tail explains none of the 1,030 lifts. The five sinks behind
``macro_feed22`` come at 3.212 ns, while the five behind ``macro_feed21``
on the same gated branch come at 2.891 ns. The detour costs them about
0.32 ns. But the latest sink, at 3.216 ns, is a register south of the
record buffer behind ``macro_hang1`` and then ``macro_feed14`` at the
buffer's east end. Another 255 sinks sit at 3.10 to 3.21 ns behind
``macro_feed3`` and ``macro_feed6``. Moving every sink behind a macro feed
or hang still leaves 746 lifts against the out_clk framer capture gates at
3.137 ns.

What explains the rest is the spread of the bulk. After routing, the
smp_clk sinks of release 1.3 run from 2.425 to 3.216 ns (median 2.641).
In release 1.2 they ran from 2.873 to 3.426 ns (median 3.058). The first
sink of 1,017 release 1.3 leaves comes before 2.7 ns, and no release 1.2
leaf's does. Of the 1,030 lifted leaves, 659 sit behind smp_clk clock
gates (of 874 gated leaves). In release 1.2 only 12 of 872 gated leaves
were lifted.

The spread was already set at the tree stage. On the tree stage's
estimated wires (``5_cts.odb``), the same rule would have lifted 273
release 1.3 leaves against 6 in release 1.2. The domain levelling puts
the smp_clk sinks 0.25 ns under the mean of the out_clk sinks::

   release 1.3  Levelling: smp_clk sinks at 2.400 ns, out_clk sinks at 2.784 ns
                Levelling: smp_clk sinks at 2.508 ns, out_clk sinks at 2.784 ns
   release 1.2  Levelling: smp_clk sinks at 2.492 ns, out_clk sinks at 2.938 ns
                Levelling: smp_clk sinks at 2.707 ns, out_clk sinks at 2.938 ns

In release 1.3 the ungated out_clk sinks came 0.26 ns earlier on
estimated wires than in release 1.2 (2.610 against 2.872 ns). The out_clk
capture gates came only 0.13 ns earlier (2.853 against 2.981 ns), so they
stand 0.24 ns after the ungated out_clk sinks. The smp_clk bulk followed
the out_clk mean down. From estimated wires to routing, the branches behind the hang
and the two feeds then grew 0.29 and 0.39 ns, against about 0.2 ns for the
bulk:

.. list-table:: Mean arrival, estimated (``5_cts.odb``) and extracted (``6_route.odb``), slow corner (ns)
   :header-rows: 1

   * - Sinks
     - Release 1.2 estimated
     - Release 1.2 routed
     - Release 1.3 estimated
     - Release 1.3 routed
   * - smp_clk, ungated, no macro feed
     - 2.730
     - 2.994
     - 2.430
     - 2.627
   * - smp_clk, gated branches
     - 2.725
     - 3.035
     - 2.490
     - 2.671
   * - smp_clk, behind macro feeds
     - 2.833
     - 3.153
     - 2.609
     - 2.808
   * - smp_clk, behind the side-parent hang
     - none
     - none
     - 2.540
     - 2.830
   * - smp_clk, behind ``macro_feed21`` and ``macro_feed22``
     - none
     - none
     - 2.661
     - 3.052
   * - out_clk, ungated
     - 2.872
     - 2.891
     - 2.610
     - 2.712
   * - out_clk, framer capture gates
     - 2.981
     - 3.042
     - 2.853
     - 3.031

Clock tree cells by origin
--------------------------

``scripts/tree_cells.tcl`` counts clock tree cells as
``scripts/area_by_class.tcl`` does, then sorts them by the name each step
gives its cells (``tree_cells.txt``). On ``8_final.odb`` its totals equal
the release records, 2,392 and 4,031.

.. list-table:: Clock tree cells
   :header-rows: 1

   * - Origin
     - Release 1.2, ``5_cts``
     - Release 1.2, ``8_final``
     - Release 1.3, ``5_cts``
     - Release 1.3, ``8_final``
   * - tree builder (``clkbuf_*``)
     - 2,042
     - 2,042
     - 2,028
     - 2,028
   * - macro feeds
     - 16
     - 16
     - 33
     - 33
   * - side-parent hangs and their delay
     - none
     - none
     - 9
     - 9
   * - gate levelling taps and delays
     - 97
     - 97
     - 101
     - 101
   * - early-leaf and SRAM levelling, domain levelling
     - 44
     - 44
     - 47
     - 47
   * - schedule, roots, net splits, other
     - 45
     - 45
     - 43
     - 43
   * - tree stage in all
     - 2,244
     - 2,244
     - 2,261
     - 2,261
   * - ECO leaf lifts (``eco_leaf_delay*``)
     - none
     - 125
     - none
     - 1,733
   * - ECO schedule trims, clock pin buffers, copies
     - none
     - 23
     - none
     - 37
   * - total
     - 2,244
     - 2,392
     - 2,261
     - 4,031

The tree stage made 17 cells more than in release 1.2. It added 17 macro
feeds and 9 hang cells but 14 fewer tree-builder buffers. The ECO's leaf
lifts added 1,608 cells more than in release 1.2, and its other cells 14
more. Together these are the 1,639 cells of the growth.

What the tree stage should do
-----------------------------

We recommend the following, and none of it has been tried.

- Level against the latest group, not the mean. The domain levelling
  aims the smp_clk sinks at the out_clk mean less 0.25 ns. The early-leaf
  step aims each leaf at 0.15 ns under its domain's mean. The ECO then
  lifts every leaf more than 0.5 ns ahead of the latest sink of either
  clock. In release 1.3 the out_clk capture gates stand 0.24 ns after
  the ungated out_clk sinks, so the tree stage leaves 273 leaves outside
  that window even on its own wires. A check at the end of the tree stage that counts the
  ECO's leaves on estimated wires would have shown 273 against 6.
- Judge the tree at global route, where crossings show. Branches behind
  macro feeds and the side-parent hang grew 0.2 to 0.4 ns from estimate to
  route, and ``macro_feed22``'s branch grew 0.55 ns.
  ``scripts/tree_at_global_route.tcl`` already gives the arrivals there.
- Count the clock nets sent through a narrow gap against its clock-layer
  tracks. The gap between bank B and the record buffer is full on Metal4
  in both releases and in our scratch global route. Twelve clock nets cross
  it in the release's guides or in ours. Among them are the inputs of
  ``macro_feed6``, ``macro_feed21`` and ``macro_feed22``, and the nets that
  ``macro_feed1`` and ``macro_feed2`` drive. Whichever nets the router leaves out then detour 600 to
  1,100 um. A gap that cannot take them all should get no more than it
  can. The rest can hang on their own side or be fed from the far end.
  The earlier trial that turned feeds away from gaps under 60 um
  (``runs/eco_ready_trial.rst``) was judged on the lift count, which this
  does not change. It should be judged on the arrival of the crossing
  branches.
- Look at the side-parent hang after the hang. The latest sink of release
  1.3 passes ``macro_hang1`` and still crosses back through
  ``macro_feed14`` at the record buffer's east end. The hang's delay also
  aims at the group's arrival before the hang, which was the fed-around
  one.

Rerunning the study
-------------------

``scripts/tree_growth.sh BUILD OUTPUT`` runs all of the above on the flow
folder of a build, with 4 threads per session, one session at a time:

- the step table
- the gap at global route, after routing, and with guides built again
- the extraction and the sink arrivals, routed and estimated
- the lift table
- the cell counts

``make tree-growth TREE_BUILD=...`` calls it once ``flow/tree_growth.mk``
is included. The feed names default to release 1.3's. On release 1.2 we ran
the lift, cell and gap scripts one by one, with ``FEEDS=""`` for the gap.

Not checked
-----------

- Our scratch global route ran on ``6_grt.odb``, after the route stage's
  repairs, diodes and incremental routes. The flow's first global route ran
  on ``5_cts.odb`` with the diodes added. The two may differ in more than
  order.
- We did not route any change to the tree, the layers or the adjustments.
  So it is unchecked whether a reserved gap, or levelling against the
  latest group, would cut the lifts.
- Why the ungated out_clk sinks came 0.26 ns earlier at the tree stage than
  in release 1.2 was not traced. The divider and out_clk mux moved from
  (2,144.3, 1,013.1) to (2,119.2, 1,043.4) um, and placement changed
  around them.
- The trial databases behind ``runs/eco_ready_trial.rst`` were not read.
- ``6_grt.odb`` holds the final incremental global route of the route
  stage. We did not check whether ``macro_feed22``'s guide came from its
  first global route or from an incremental one.
- ``make tree-growth`` ran end to end on the release 1.3 build in 8 min
  49 s on 4 threads, and the release 1.3 parts of the excerpts match its
  logs, apart from long lines that the excerpts cut short. The release 1.2
  parts were run script by script, some with earlier revisions of a script
  that differ only in labels.
- The picture could not hide the standard cells, since this OpenROAD
  offers no display control under the names we tried.
