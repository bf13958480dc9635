Release build of release 1.5, fifth attempt
===========================================

``runs/final16`` failed only the clock group's power goal, because ECO
round 2 counted its leaf lifts from sinks that it sized up in the same
round. 72ff482 counts them from the sinks that the round leaves where
they are. This build runs the flow of 72ff482 from the routed database
of ``runs/final16``: ``6_route.odb`` and every stage before it were
copied with their content stamps from that build, whose stage inputs are
the same up to the ECO stage. It ran in a fresh checkout of 8ad75a5,
which differs from 72ff482 only in documents and records, on 8 threads.

The first command, at 19:33 on 29 December, was::

   make signoff RUN=final17 SIGNOFF_FLAGS=--record THREADS=8

The session stop ended it at 20:36 in the detailed route of ECO round 3,
with ``round1.odb`` and ``round2.odb`` written. In the next session the
make rule's loop was run again outside make from round 3, with round 2's
database as input and the rule's commands, environment and thread count,
and its last round's database was copied to ``7_eco.odb`` as the rule
does::

   export FLOW_BUILD=build/flow THREADS=8
   input=build/flow/eco/round2.odb
   for round in 3 4 5 6; do
     ECO_IN=$input ECO_OUT=build/flow/eco/round$round.odb \
       openroad -exit -no_init -threads 8 -log build/flow/logs/7_eco_$round.log flow/eco.tcl || exit 1
     input=build/flow/eco/round$round.odb
     if grep -q 'the routed database stands' build/flow/logs/7_eco_$round.log; then break; fi
     if [ $round = 6 ]; then echo "ECO: round 6 still repaired, its reroute is not checked"; fi
   done
   cp $input build/flow/7_eco.odb

Round 3 made the same decisions as in the stopped run (490 of 546 leaves
lifted, 942 nets rerouted). Then, from 22:52, the command above ran
again; every stamp matched its inputs, so it went on from the setup ECO.

Stages
------

.. list-table:: Stage times, 8 threads
   :header-rows: 1

   * - Stage
     - Ended
     - Note
   * - Synthesis to detailed route
     - (``runs/final16``)
     - copied: +0.615 ns at placement, +1.802 ns at global route, antenna repairs 161, 5 and 1 nets
   * - ECO rounds 1 and 2
     - 20:19
     - in the first command
   * - ECO rounds 3 to 6
     - 22:51
     - outside make, from round 2's database; round 6 still repaired one leaf
   * - Setup ECO
     - 22:58
     - +0.0982 ns (func, slow) and +0.0498 ns of hold (fast) on its new wires
   * - Finishing, views
     - 23:10
     - GDS written at 23:08, then the views
   * - Own checks, scan shift, hand-off documents
     - 23:57
     - every check passed
   * - Sign-off (record)
     - 00:57
     - SIGNOFF PASS, 29 passed

The ECO rounds::

   round 1: latest 3.426 ns,   815 +  30 leaves (772 lifted), setup -0.991, hold -0.051 ns (shift, fast), 1,694 nets rerouted
   round 2: lifts from 3.284 ns, 7 sinks of leaves to size up left out (latest 3.573 ns),
            0 + 0 leaves, setup -1.447, hold -0.074 ns (func, fast), 141 nets rerouted
   round 3: latest 3.490 ns,   502 +  44 leaves (490 lifted), setup -1.233, hold +0.041 ns (shift, fast), 942 nets rerouted
   round 4: latest 3.490 ns,    54 +   8 leaves (24 lifted),  setup -1.038, hold +0.042 ns, 68 nets rerouted
   round 5: latest 3.488 ns,    24 +   4 leaves (3 lifted),   setup -0.079, hold +0.051 ns, 13 nets rerouted
   round 6: latest 3.488 ns,    23 +   4 leaves (1 lifted),   setup -0.078, hold +0.051 ns, 4 nets rerouted

(setup at func slow and the worst hold of the four corner and mode checks,
each on the round's own extraction before its repair; leaves of smp_clk
and out_clk.) Round 1 made the repairs of
``runs/final16``'s round 1 (1,111 cells added); round 2 added 69 cells,
against 1,629 there. Round 6 lifted one
leaf and rerouted 4 nets, so the loop ended with "round 6 still repaired,
its reroute is not checked". The ECO's own check did not read those
wires; the setup ECO stage that follows extracted them and checked setup
and hold at both corners in both modes, and sign-off read them again.

Setup ECO
---------

::

   Setup ECO: pass 1, worst setup -0.071 ns at the slow corner before
   Setup ECO: sched_banks_leaf12751 (sg13g2_buf_4) made sg13g2_buf_2: banks at 2.0851 ns, offset -0.9888 ns, error +0.1470 ns
   Setup ECO: banks left 0.0170 ns outside its goals
   Setup ECO: place8543 sized up from sg13g2_buf_1 to sg13g2_buf_2 (... path to u_core.u_tracker.drop_count[10]_reg/D): endpoints at 0.0098 ns
   Setup ECO: fanout16032 sized up from sg13g2_buf_2 to sg13g2_buf_4 (... path to u_core.u_tracker.p2_frequency_term[32]_reg/D): endpoints at 0.0562 ns
   Setup ECO: _46401_ sized up from sg13g2_nor2_1 to sg13g2_nor2_2 (... path to gate_copy233/GATE): endpoints at 0.1038 ns, design at 0.1038 ns
   Setup ECO: Hold check func slow: 0 endpoints under 0.000 ns, worst hold 0.0595 ns, worst setup 0.0982 ns
   Setup ECO: Hold check func fast: 0 endpoints under 0.000 ns, worst hold 0.0498 ns, worst setup 0.1555 ns
   Setup ECO: setup and hold met at both corners in both modes on the new wires

"Outside its goals" is the stage's own aim for the group; the clock
report's limit of 150 ps holds (banks +0.149 ns, below). The own STA of
each ECO round and of this stage printed ``STA-1652`` warnings up to the
tool's limit of 1,001 (196 in round 2), for the cause given in
``runs/final16/record.rst``.

Clock tree
----------

The ECO's leaf lifts are 1,447 cells (15,938 um2), against 2,433 cells
(25,901 um2) in ``runs/final16`` (``tree_cells.txt``). The clock report
met every limit in both modes at three corners. Slow corner, func
(``clock_func_slow.txt``)::

   smp_clk and out_clk      8410    2.980    3.074    3.489    0.510
   capture   rise     17    1.150    1.111    1.222   +0.072   -1.929
   banks     rise      3    2.000    2.037    2.149   +0.149   -0.989
   rec_clk window at the pins: setup slack 0.429 ns, hold slack 1.570 ns

The latest sink (3.489 ns against 3.5 ns), the skew (0.510 ns against
0.6 ns) and the banks group (+0.149 ns against 150 ps) are closer to
their limits than in ``runs/final16`` (3.477 ns, 0.498 ns, +0.136 ns).

Own checks
----------

These passed, each bad case failing as it should: ``eco-setup-bad``,
``eco-settle-bad``, the hold-buffer budget (1,437 cells, 2.13% of
standard-cell area, ``hold_buffers.txt``) and its bad case, TopMetal2
spacing, ``tree-check`` and ``tree-check-bad``, ``check-floorplan``
(four chains of 2,120, 2,119, 2,135 and 2,104 flops, 8,478 scan flops),
``xprop`` on the RTL and the synthesized netlist, ``formal-queue``,
``formal-tracker-gates``, ``eco-ready``, the tie check on the final
database and the scan shift (2,271 cycles; the swapped-input case
failed). ``make signoff`` wrote ``doc/skew_schedule_built.inc``,
``doc/pad_ring.inc`` and ``hold_buffers.txt`` from this layout. The
final database holds 60,849 standard cells, 1,311 of them spare
(``area_by_class.txt``; with the 198 spare antenna cells 1,509 spares).

Sign-off
--------

Sign-off ran in the same checkout and build from 23:57 to 00:57::

   signoff run signoff/donegal_rsr.toml --record --out build/signoff/donegal_rsr

::

   PASS  lock, design, size, bench (16 of 16), placement, structure, antenna,
         grid, parasitics, electrical (19 of 19), corners, slack (36 of 36),
         crossings, equiv, constrained (19 of 19), exceptions, clocks (13 of 13),
         sdc, macros, coverage, mutants, power, routing, gatesim (24 of 24),
         rtl, ir
   PASS  lvs          26 of 26 items passed, 1902 s
   PASS  drc          3 of 3 items passed, 3569 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS donegal_rsr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Release 1.4 (``runs/final11``)
     - Goal
     - ``runs/final16``
     - This build
   * - ``power_mw``
     - 89.43 mW
     - at most 93.8 mW
     - 90.65 mW
     - 89.65 mW
   * - ``clock_power_mw``
     - 16.36 mW
     - at most 17.0 mW
     - 17.55 mW, missed
     - 16.56 mW
   * - ``setup_slack_ns``, both modes, three corners
     - +0.334 ns
     - at least 0
     - +0.119 ns
     - +0.166 ns (output setup to ``rec_data[1]``, func, fast); registers +0.314 ns at func slow
   * - ``hold_slack_ns``
     - +0.069 ns
     - at least 0
     - +0.066 ns
     - +0.079 ns (func and shift, fast, to a ring buffer's address pin)
   * - ``ir_drop_pct``
     - 0.27%
     - at most 3%
     - 0.30%
     - 0.31% (3.68 mV on VDD)
   * - ``drc_violations``, LVS
     - 0, 26 of 26
     - 0, match
     - 0, 26 of 26
     - 0, 26 of 26
   * - ``cell_area_um2``
     - 1.076 mm2
     -
     - 1.103 mm2
     - 1.093 mm2
   * - ``wire_length_um``
     - 3.86 m
     -
     - 3.86 m
     - 3.85 m

The mutant draw kept the survivors of the RTL (8, 13 and 95 noted), and
coverage held 100% of lines and branches. The figures went to
``runs/signoff.csv``. The first half of ``make power-breakdown`` on this
run (``runs/power_1_5/``) puts 1.634 mW in the 1,447 leaf-lift cells,
against 2.802 mW in 2,433 cells in ``runs/final16``, and 13.674 mW in the
clock tree's other 2,647 cells; with the clock gates (1.248 mW) that is
the clock group's 16.56 mW. The workload-activity and SRAM-port halves
were not run.

The worst setup of sign-off, +0.166 ns, is an output path at the fast
corner, and it is under the +0.19 ns goal that release 1.4 set for
itself; that goal is not a locked limit.

Release run
-----------

With the figures committed (ef00613, which changes none of the flow's
inputs), the configuration was run with ``--release`` in the same
checkout, moved to that commit, and the same build, from 01:05 to 01:36::

   signoff run signoff/donegal_rsr.toml --release --out build/signoff/release

::

   PASS  drc          3 of 3 items passed, 1342 s
   PASS  lvs          26 of 26 items passed, 1846 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS donegal_rsr: 30 passed; not applicable: frozen, rebuilt, levels, faults

**Release 1.5 is signed off as commit ef00613** (RTL of release 1.5,
flow of 72ff482, REVISION 0x0000_0300). CI (``.ci/run``) passed on
ef00613 in a fresh clone with an empty HOME on 4 threads, beside the
release run, in 1,292 s.
