Runs
====

Each row is one run of the flow or of sign-off that decided something. The
record beside it gives the tool's own lines, the cause and the fix. Timing is
at the slow corner (1.08 V, 125 C) in func mode with 5% OCV and the
specification's uncertainty. Before the clock tree the clocks are ideal.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS smp_clk (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Core area (mm2)
     - Standard cells
     - Record
   * - synthesis, TAPS 3 to 6
     - ca58144
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - none
     - 44,290 to 47,683
     - ``synthesis.rst``
   * - first placement
     - 9b7739c
     - placement
     - +0.712
     - 0 (rec_clk -39.96)
     - not run
     - 0 (trial global route)
     - not run
     - 3.83
     - 54,007
     - ``place/record.rst``
   * - placement after the framer fix
     - 0cdab72
     - placement
     - +1.273
     - 0 (rec_clk -39.94)
     - not run
     - not run
     - not run
     - 3.83
     - 54,520
     - ``place/record.rst``
   * - placement with four frame times in the tracker
     - 6030c18
     - placement
     - +0.143
     - 0 (rec_clk -39.95)
     - not run
     - not run
     - not run
     - 3.83
     - 54,550
     - ``place/record.rst``
   * - first clock tree and routing
     - 934f21d (RTL of 0cdab72)
     - detailed route
     - +0.943 at global route
     - 0
     - +0.041 after the tree
     - 0
     - 0 router, 0 antenna
     - 3.83
     - about 61,600 with tree and hold buffers
     - ``route/record.rst``
   * - first routed chip to GDS and sign-off (three ECO rounds)
     - 6a90b1b (RTL of 0cdab72)
     - GDS, sign-off timing, DRC, LVS
     - +0.120 at sign-off (all modes and corners)
     - 0
     - +0.026 at sign-off
     - 0
     - density and Pad.fR only; LVS passes after the seal ring fix
     - 3.84
     - about 60,000
     - ``final1/record.rst``
   * - routed chip on the frozen RTL, full sign-off
     - 549a2fe (RTL of 6030c18)
     - GDS, full ``signoff run``
     - met (recorder outputs -0.019 at fast)
     - 0 on register paths
     - -0.000039 at fast, one path
     - 0
     - 4,253 off-grid fill shapes after the fill fix; LVS passes
     - 3.86
     - 60,196 and 2,992 diodes
     - ``final2/record.rst``
   * - tree trials at global route (four)
     - on the placement of 549a2fe
     - global route
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - 3.86
     - not counted
     - ``final3/record.rst``, ``final3/tree_trials.txt``
   * - closure run from a fresh checkout, record and release runs
     - 1501d64 (RTL of 6030c18), figures in bd28c49
     - GDS, full ``signoff run --release``
     - +0.309 at sign-off (all modes and corners)
     - 0
     - +0.067 at sign-off
     - 0
     - DRC and LVS pass (extra rules not run at release)
     - 3.86
     - 60,590 and 2,987 diodes
     - ``final3/record.rst``
   * - closure run 4, ECO of 9807b4e and of fe7641d (stopped)
     - 9807b4e, fe7641d (RTL of 6030c18)
     - ECO rounds 2 and 4
     - -0.461 before the first round's repair
     - not timed
     - not timed
     - 0 at global route
     - not run
     - 3.86
     - not counted
     - ``final4/record.rst``
   * - closure run 4 from a fresh checkout, record run
     - 988bbb8 (RTL of 6030c18)
     - GDS, full ``signoff run --record``
     - +0.119 at sign-off (all modes and corners)
     - 0
     - +0.073 at sign-off
     - 0
     - DRC (with the extra rules) and LVS pass
     - 3.86
     - 61,913 and 3,028 diodes
     - ``final4/record.rst``
   * - closure run 5, ECO of 246ee01 (out of memory) and 6c8ef7a (stopped)
     - 246ee01, 6c8ef7a (RTL of 6030c18)
     - ECO rounds 1 and 4
     - -0.461 before the first round's repair
     - not timed
     - not timed
     - 0 at global route
     - not run
     - 3.86
     - not counted
     - ``final5/record.rst``
   * - closure run 5, ECO of 34a6d89 (stopped in finishing)
     - 34a6d89 (RTL of 6030c18)
     - ECO round 5 (stood)
     - -0.050 on the ECO's database
     - -0.050
     - +0.052 (ECO check, fast)
     - 0
     - not run
     - 3.86
     - not counted
     - ``final5/record.rst``
   * - closure run 5 from a fresh checkout, record run
     - da914b3 (RTL of 6030c18)
     - GDS, full ``signoff run --record``
     - +0.241 at sign-off (all modes and corners; +0.459 at slow)
     - 0
     - +0.073 at sign-off
     - 0
     - DRC (with the extra rules) and LVS pass
     - 3.86
     - 61,919 and 3,029 diodes
     - ``final5/record.rst``
   * - closure run 5, release run
     - e6e0a05 (build of da914b3)
     - full ``signoff run --release``
     - +0.241 at sign-off
     - 0
     - +0.073 at sign-off
     - 0
     - DRC (without the extra rules, left out at release) and LVS pass
     - 3.86
     - 61,919 and 3,029 diodes
     - ``final5/record.rst``
   * - closure run 6, first run (stopped)
     - 94b4712 (RTL of 6030c18)
     - setup ECO stage, failed on hold
     - not recorded
     - 0
     - -0.051 (setup ECO check, fast)
     - 0
     - not run
     - 3.86
     - not counted
     - ``final6/record.rst``
   * - closure run 6 from a fresh checkout, record run
     - 45bc5e1 (RTL of 6030c18)
     - GDS, full ``signoff run --record`` (SIGNOFF PASS); own clock report missed at slow
     - +0.324 at sign-off (all modes and corners)
     - 0
     - +0.054 at sign-off
     - 0
     - DRC (with the extra rules) and LVS pass
     - 3.86
     - 60,436 and 3,004 diodes
     - ``final6/record.rst``
   * - ECO fix on the routed database of closure run 6, two rounds
     - 06eb550
     - ECO rounds and clock report only
     - +0.182 (ECO check, func slow)
     - 0
     - +0.032 (ECO check, shift fast)
     - 0
     - not run
     - 3.86
     - not counted
     - ``final6/record.rst``
   * - closure run 7 from a fresh checkout, record run
     - 06eb550 (RTL of 6030c18)
     - GDS, full ``signoff run --record`` (SIGNOFF PASS), every own check passes
     - +0.324 at sign-off (all modes and corners)
     - 0
     - +0.053 at sign-off
     - 0
     - DRC (with the extra rules) and LVS pass
     - 3.86
     - 60,460 and 3,002 diodes
     - ``final7/record.rst``
   * - closure run 7, release run
     - c6d17a4 (build of 06eb550)
     - full ``signoff run --release`` (SIGNOFF PASS, record 20 of 20)
     - +0.324 at sign-off
     - 0
     - +0.053 at sign-off
     - 0
     - DRC (without the extra rules, left out at release) and LVS pass
     - 3.86
     - 60,460 and 3,002 diodes
     - ``final7/record.rst``
   * - release 1.3 netlist, first routed trial
     - 95d5150 and the tree fix of 3c50379 (RTL of d3c9a84)
     - ECO round 1 read, then stopped
     - -0.790 (ECO check)
     - not read
     - -0.082 (ECO check)
     - 0
     - routing clean
     - 3.86
     - not counted
     - ``eco_ready_trial.rst``
   * - release 1.3 trial, loads across a macro hung on their own side
     - 8b087b0, ECO of c1207e7
     - ECO rounds (4, the last stood), clock report on the ECO's database
     - +0.077 (ECO check)
     - 0
     - +0.052 (ECO check, fast)
     - 0
     - routing clean
     - 3.86
     - not counted
     - ``eco_ready_trial.rst``
   * - release 1.3 trial, no feed through a gap between macros
     - tree stage of 8b087b0 with the gap rule (not kept)
     - ECO round 1 read, then stopped
     - -1.175 (ECO check)
     - not read
     - -0.171 (ECO check)
     - 0
     - routing clean
     - 3.86
     - not counted
     - ``eco_ready_trial.rst``
   * - closure run 8, first record run
     - 133e68c (RTL of d3c9a84)
     - finishing stage, stopped by the tie check (bond pads on supply nets)
     - +0.152 (setup ECO check)
     - 0
     - +0.053 (setup ECO check)
     - 0
     - routing clean
     - 3.86
     - not counted
     - ``final8/record.rst``
   * - closure run 8, copy of the first run's build with 238e2af
     - 238e2af
     - GDS, own checks, ``signoff run`` without ``--record`` (29 passed, ``record`` compared with release 1.2)
     - +0.376 at sign-off
     - 0
     - +0.065 at sign-off
     - 0
     - DRC (with the extra rules) and LVS pass
     - 3.86
     - not counted
     - ``final8/record.rst``
   * - closure run 8 from a fresh checkout, record run
     - 45313f7 (RTL of d3c9a84)
     - GDS, full ``signoff run --record`` (SIGNOFF PASS), every own check passes
     - +0.191 at sign-off (all modes and corners)
     - 0
     - +0.045 at sign-off
     - 0
     - DRC (with the extra rules) and LVS pass
     - 3.86
     - 58,284 and 3,222 diodes (218 of them spares)
     - ``final8/record.rst``
   * - closure run 8, release run
     - bdecb22 (build of 45313f7)
     - full ``signoff run --release`` (SIGNOFF PASS, record 20 of 20)
     - +0.191 at sign-off
     - 0
     - +0.045 at sign-off
     - 0
     - DRC (without the extra rules, left out at release) and LVS pass
     - 3.86
     - 58,284 and 3,222 diodes
     - ``final8/record.rst``
   * - metal-only trial on a copy of the release 1.3 database
     - 45313f7
     - revision bit 0 set, ``signoff run --only frozen,faults,equiv,lvs,drc`` of the trial configuration
     - not timed
     - not timed
     - not timed
     - 0
     - DRC (with the extra rules) and LVS pass
     - 3.86
     - 58,284
     - ``final8/record.rst``
   * - second build of release 1.3, one ``make signoff`` from an empty build
     - bdecb22
     - full ``signoff run`` (SIGNOFF PASS, 30 passed), every own check passes; differs from closure run 8 from placement on
     - +0.376 at sign-off
     - 0
     - +0.065 at sign-off
     - 0
     - DRC (with the extra rules) and LVS pass
     - 3.86
     - not counted
     - ``rebuild_1_3.rst``
   * - metal-only trial with spares on a copy of the release 1.3 database
     - bdecb22 with the tie check and trial configuration of 29c3c03
     - spare flop, buffer, inverter and diode used, 8 nets rerouted, ``signoff run --only frozen,faults,equiv,gatesim,timing,antenna,lvs,drc`` of the trial configuration (15 passed)
     - +0.191 at sign-off
     - 0
     - +0.045 at sign-off
     - 0
     - DRC (with the extra rules) and LVS pass
     - 3.86
     - 58,284
     - ``metal_trial_spares.rst``
   * - stage dates, first ``make signoff`` on a copy of closure run 8's build
     - bdecb22 with the Makefile change of 84c67b3
     - setup ECO stage once (input kept), then every own check, sign-off's lock check only
     - +0.030 on the ECO's extraction
     - 0
     - +0.085 on the ECO's extraction
     - 0
     - not run
     - 3.86
     - 58,284
     - ``stage_dates.rst``
   * - stage dates, second ``make signoff`` in the same build
     - bdecb22 with the Makefile change of 84c67b3
     - no stage, every own check, sign-off's lock check only
     - as above
     - 0
     - as above
     - 0
     - not run
     - 3.86
     - 58,284
     - ``stage_dates.rst``
   * - placement and tree stage with the spare mix of release 1.4
     - 1476701 (RTL of c967ea5)
     - tree stage, early sign-off (4 passed), ``check-ties-bad``
     - +0.686 at placement
     - 0 (rec_clk -39.91)
     - not run
     - not run
     - not run
     - 3.86
     - not counted
     - ``spares_1_4.rst``
   * - ECO rounds 5 and 6 of the second build of release 1.3, replayed
     - b524f2a on copies of the round databases of bdecb22's second build
     - both rounds stand, ``eco-settle-bad`` up to its decision
     - -0.087 and -0.075 (ECO check)
     - not read
     - +0.053 (ECO check, fast)
     - not run
     - not run
     - 3.86
     - not counted
     - ``eco_settle.rst``
   * - setup ECO stage with sizing, on a copy of the second build's ECO database
     - 1db4a57
     - setup ECO stage, ``eco-setup-bad``
     - +0.192 (setup ECO check)
     - 0
     - +0.053 (setup ECO check, fast)
     - not read
     - routing clean
     - 3.86
     - not counted
     - ``eco_settle.rst``
   * - first trial of release 1.4, builds A and B
     - f4b28a3
     - ECO round 1's decision (both stopped)
     - +0.217 at placement, +0.072 after the tree, -0.873 (ECO round 1)
     - 0 after the tree
     - +0.030 after the tree, -0.053 (ECO round 1)
     - 0 (global route)
     - not run
     - 3.86
     - not counted
     - ``trial_1_4/record.rst``, ``repeat_1_4/record.rst``
   * - tree stage with gate copies, on build A's placement
     - 4d2016d
     - tree stage and its first global route
     - +0.192 after the tree
     - 0 after the tree
     - +0.024 after the tree
     - not read
     - not run
     - 3.86
     - not counted
     - ``trial_1_4/record.rst``
   * - tree stage with gates split by region, seven trials on build A's placement
     - b54708f and trials before it
     - tree stage and its first global route
     - +0.015 to +0.282 after the tree (+0.282 for b54708f)
     - 0 after the tree
     - +0.023 to +0.038 after the tree
     - 0 (global route)
     - not run
     - 3.86
     - not counted
     - ``tree_region_1_4/record.rst``
   * - release build of release 1.4 (``final10``)
     - b54708f
     - ECO round 3 (stopped on RSZ-3017)
     - +0.282 after the tree, -1.035 (ECO round 1), -1.297 (round 3)
     - 0 after the tree
     - +0.024 after the tree, -0.116 (round 1), -0.257 (round 3)
     - 0 (global route)
     - routing clean
     - 3.86
     - not counted
     - ``final10/record.rst``
   * - release build of release 1.4 (``final11``), signed off as ad627df
     - c92cfd2
     - sign-off and release run, SIGNOFF PASS
     - +0.334 (sign-off)
     - 0
     - +0.069 (sign-off, shift, fast)
     - 0 (global route)
     - 0 markers
     - 3.86
     - 59,107
     - ``final11/record.rst``
   * - gap budget of three on the release's placement
     - d4b7197 with ``set gap_budget 3``
     - final database, sign-off's bench, power and timing
     - +0.039 after the tree, -0.770 (ECO round 1), +0.190 (sign-off)
     - 0
     - +0.070 (sign-off)
     - 0 (global route)
     - not run
     - 3.86
     - not counted
     - ``gap_budget_trial.rst``
   * - metal revision 1 (STATUS DROPPED) on a copy of the release 1.4 build
     - 72f87fa
     - metal-only stage, own checks, every sign-off check but record
     - +0.334 (sign-off)
     - 0
     - +0.069 (sign-off, shift, fast)
     - none (incremental route)
     - 0 markers
     - 3.86
     - 59,107, 10 spares used
     - ``metal_revision_1/record.rst``
   * - release build of release 1.4.1 (``final12``)
     - 5c1f0c4
     - release 1.4 rebuilt, metal revision 1 applied, both signed off, SIGNOFF PASS
     - +0.334 (sign-off, both)
     - 0
     - +0.069 (sign-off, shift, fast)
     - 0 (global route)
     - 0 markers
     - 3.86
     - 59,107, 10 spares used
     - ``final12/record.rst``
   * - release build of release 1.5 (``final13``), stopped
     - RTL and flow of 755cbbd
     - setup ECO, failed on -0.069 ns; not signed off
     - -0.069 (setup ECO's own wires, tracker)
     - not measured
     - +0.055 (func, slow, setup ECO)
     - 0 (global route)
     - 0 router and 0 antenna violations after detailed route
     - 3.86
     - not counted yet
     - ``final13/record.rst``
   * - release build of release 1.5 (``final14``), stopped
     - 1dd1561, stages before the setup ECO from ``final13``
     - final database and own checks; stopped in sign-off; not signed off
     - +0.121 (setup ECO's own wires)
     - not measured
     - +0.039 (shift, fast, setup ECO)
     - 0 (global route)
     - not run
     - 3.86
     - not counted
     - ``final14/record.rst``
   * - release build of release 1.5 (``final15``), ended with the session
     - 4ddeca8, stages before the setup ECO from ``final14``
     - sign-off, no verdict; build and logs lost
     - +0.121 (setup ECO's own wires)
     - not measured
     - +0.039 (shift, fast, setup ECO)
     - 0 (global route)
     - not kept
     - 3.86
     - not kept
     - ``final15/record.rst``
   * - release build of release 1.5 (``final16``), fails the clock power goal
     - 914f3d9, sign-off of 7764efc
     - GDS, own checks, full ``signoff run``; not signed off
     - +0.119 (sign-off, func fast); +0.312 at slow
     - 0
     - +0.066 (sign-off, fast)
     - 0 (global route)
     - 0 markers, LVS 26 of 26
     - 3.86
     - 61,857
     - ``final16/record.rst``
   * - release build of release 1.5 (``final17``), SIGNOFF PASS
     - 8ad75a5 (flow of 72ff482), stages before the ECO from ``final16``
     - GDS, own checks, full ``signoff run``; signed off, release run of ef00613
     - +0.166 (sign-off, output at func fast); +0.314 for registers at slow
     - 0
     - +0.079 (sign-off, fast)
     - 0 (global route)
     - 0 markers, LVS 26 of 26
     - 3.86
     - 60,849
     - ``final17/record.rst``

The rec_clk figures are the nine DDR recorder outputs, which cannot be judged
before the clock tree: with ideal clocks the forwarded clock has no latency,
so the output pad delay falls on the data side alone. The placements of
commit 6030c18 and before had a core of 2,307 x 1,659 um in a die of
3,068 x 2,420 um; the first routed chip's die was 3,075 x 2,420 um, and the
chip of ``final2`` has a core of 2,323.7 x 1,659.4 um in a die of 3,084 x
2,420 um, as its floorplan stage wrote them.
