Release build of release 1.5, fourth attempt (fails the clock power goal)
=========================================================================

The machine that held the build folders of ``runs/final13`` to
``runs/final15`` was replaced, so the build started again from an empty
build folder, in a fresh checkout of 914f3d9 (the flow of e1a0fbe, whose
``eco-setup-bad`` leaves out the setup ECO's schedule step), on 8
threads::

   make signoff RUN=final16 SIGNOFF_FLAGS=--record THREADS=8

It started at 14:42 and ended at 19:10 with exit status 2: every own
check passed, and sign-off failed ``power``, ``ir`` and ``goals`` on a
fault of its configuration (below). Sign-off was run again on 7764efc,
which mends that fault, in the same checkout and build, with nothing
rebuilt; it fails the clock group's power goal, so release 1.5 is not
signed off.

Stages
------

.. list-table:: Stage times, 8 threads
   :header-rows: 1

   * - Stage
     - Ended
     - Note
   * - Synthesis to placement
     - 14:46
     - worst setup +0.615 ns on smp_clk with ideal clocks, 58% utilization
   * - Tree stage
     - 14:52
     - tree check: latest ordinary sink 3.052 ns, 0 of 1,707 leaves more than 0.5 ns ahead
   * - Global route
     - 14:58
     - no overflow, worst setup +1.802 ns at the slow corner
   * - Detailed route
     - 15:42
     - three rounds of antenna repair (161, 5 and 1 nets), then no router and no antenna violation
   * - ECO rounds 1 to 6
     - 17:14
     - round 6 only swapped pins and stood, -0.068 ns left to the setup ECO
   * - Setup ECO
     - 17:21
     - +0.1211 ns (func, slow) and +0.0385 ns of hold (shift, fast) on its new wires
   * - Finishing, views
     - 17:34
     - GDS written at 17:31, then the views
   * - Own checks, scan shift, hand-off documents
     - 18:15
     - every check passed
   * - Sign-off (record)
     - 19:10
     - SIGNOFF FAIL: power, ir and goals found no workload run

Every stage up to the ECO rounds gave the figures of ``runs/final13``,
which ran the same stage inputs on 8 threads: +0.615 ns at placement,
+1.802 ns at global route, the same antenna repairs, and the same six ECO
rounds::

   round 1: latest 3.426 ns,   815 +  30 leaves, setup -0.991, hold -0.051 ns (shift, fast), 1,694 nets rerouted
   round 2: latest 3.573 ns, 1,197 +  91 leaves, setup -1.447, hold -0.074 ns (func, fast), 2,592 nets rerouted
   round 3: latest 3.475 ns,     3 +   0 leaves, setup -1.240, hold +0.018 ns, 63 nets rerouted
   round 4: latest 3.476 ns,     2 +   0 leaves, setup -0.068, hold +0.039 ns, 8 nets rerouted
   round 5: latest 3.476 ns,     0 +   0 leaves, setup -0.483, hold +0.039 ns, 6 nets rerouted
   round 6: setup -0.068 ns, only pin swaps, the routed database stands

(setup at func slow and the worst hold of the four corner and mode checks,
each on the round's own extraction before its repair; leaves of smp_clk
and out_clk.)

Setup ECO
---------

The stage ran as in ``runs/final15``: the schedule step changed two
buffers, and six drivers were sized up::

   Setup ECO: sched_capture_leaf2 (sg13g2_buf_8) made sg13g2_buf_4: capture at 1.1724 ns, offset -1.9687 ns, error +0.0999 ns
   Setup ECO: sched_banks_leaf12751 (sg13g2_buf_4) made sg13g2_buf_2: banks at 2.0788 ns, offset -1.0624 ns, error +0.1319 ns
   Setup ECO: place8543 sized up from sg13g2_buf_1 to sg13g2_buf_2 (... path to u_core.u_tracker.drop_count[10]_reg/D): endpoints at -0.0029 ns
   ...
   Setup ECO: _45838_ sized up from sg13g2_inv_2 to sg13g2_inv_4 (... path to gate_copy233/GATE): endpoints at 0.1213 ns, design at 0.1213 ns
   Setup ECO: Hold check func slow: 0 endpoints under 0.000 ns, worst hold 0.0555 ns, worst setup 0.1211 ns
   Setup ECO: Hold check shift fast: 0 endpoints under 0.000 ns, worst hold 0.0385 ns, worst setup 3.6734 ns
   Setup ECO: setup and hold met at both corners in both modes on the new wires

The own STA of the ECO rounds and of this stage printed 1,001
``STA-1652`` warnings each (pins such as ``eco_leaf_delay16868:12`` not
found in the SPEF), the last one at the tool's limit for the message. The
ECO names a delay cell and its output net alike, and the SPEF node
``name:index`` of such a net reads as a pin of the cell, so some nodes of
those nets are dropped from the flow's own timing. Finishing renames the
cells, and sign-off reads the views, where the warning does not appear.

Own checks
----------

The clock report met every limit in both modes at three corners. Slow
corner, func (``clock_func_slow.txt``)::

   smp_clk and out_clk      8410    2.979    3.148    3.477    0.498
   capture   rise     17    1.150    1.105    1.242   +0.092   -1.979
   banks     rise      3    2.000    2.036    2.136   +0.136   -1.066
   rec_clk window at the pins: setup slack 0.328 ns, hold slack 1.592 ns

These passed, each bad case failing as it should: ``eco-setup-bad``
(the case put 5 delay cells in front of
``u_core.u_spi.bit_count[2]_reg/RESET_B``; the stage, with its slew limit
out of reach and its schedule step left out, repaired nothing and its
closing check read -1.2435 ns), ``eco-settle-bad`` (the case took out the
three ``sg13g2_buf_2`` in front of ``eco_leaf_delay_driver14581``; one of
one leaves was lifted and the round went on), the hold-buffer budget
(1,459 cells, 2.15% of standard-cell area, ``hold_buffers.txt``) and its
bad case, TopMetal2 spacing, ``tree-check`` and ``tree-check-bad``,
``check-floorplan`` (four chains of 2,120, 2,119, 2,135 and 2,104 flops,
8,478 scan flops), ``xprop`` on the RTL and the synthesized netlist,
``formal-queue``, ``formal-tracker-gates``, ``eco-ready``, the tie check
on the final database and the scan shift (2,271 cycles). ``make signoff``
wrote ``doc/skew_schedule_built.inc``, ``doc/pad_ring.inc`` and
``hold_buffers.txt`` from this layout.

The scan shift bench's log of this build shows a fault of the bench: after
its PASS line it printed ``FAIL 0 chains do not shift`` and a ``$fatal``,
because the run went on after ``$finish``. The check's verdict stood on the
exit status (0) and the PASS line. b18e662 makes the failing branch an
else; on this build's final database the good run then ended on its PASS
line (exit 0) and the swapped-input case still failed (exit 1).

Sign-off of 914f3d9
-------------------

::

   ERROR power        0 of 1 items passed, 69 s
           error run: power.workload is plusargs, or one of the bench's runs: test=workload,then=record_pause, ...
   ERROR ir           0 of 1 items passed, 73 s
   ERROR goals        3 of 5 items passed, 0 s
           error power_mw: this run measured no figure power_mw; ...
   SIGNOFF FAIL donegal_rsr (not signed off): 26 passed; failed: power, ir, goals; not applicable: frozen, rebuilt, levels, faults, record

Since d8d3345 the bench chains ``record_pause`` after the workload, and
``signoff/donegal_rsr.toml`` still named the run ``test=workload``. CI
runs bench, coverage and mutants but not power, so it did not show. The
other 26 checks passed, DRC with the kit's extra rules (3 of 3, 3,120 s)
and LVS (26 of 26, 1,791 s) among them. 7764efc names the run
``test=workload,then=record_pause``; its window (149,888.5 to 395,648.5 ns
of bench time) is the workload's, as before.

Clock power
-----------

A sign-off run of 7764efc with ``--only bench,power,ir,goals`` on the same
build read::

   PASS  power        4 of 4 items passed, 380 s
   FAIL  goals        3 of 5 items passed, 0 s
           fail clock_power_mw: 17.55 (at most 17)
   figures: ... power_mw=90.652

(``die_area_um2`` is measured by checks that this run left out.)
``make power-breakdown``'s first half on that run (``runs/power_1_5/power_by_class.txt``)
puts the difference in the ECO's leaf lifts::

   class          release 1.4 (runs/power_1_4)    release 1.5 (this build)
   clock tree     2,605 cells  13.612 mW          2,647 cells  13.498 mW
   leaf lift      1,222 cells   1.504 mW          2,433 cells   2.802 mW

Round 2 lifted 1,252 leaves, against 218 in release 1.4. On round 1's
database at the slow corner the seven latest sinks (3.528 to 3.573 ns)
each sit behind an ``eco_clock_pin`` buffer, which round 1 puts in front
of a register clock pin over 0.22 ns of slew. Round 2 counted its lifts
from them and sized the buffers above them in the same round, after
which the latest sink was 3.475 ns: the leaves of round 2 were lifted
about 0.1 ns further than the tree needed. 72ff482 leaves the sinks of
leaves that a round sizes up out of the reference that the round's lifts
count from.

The record run
--------------

Sign-off of 7764efc ran in the same checkout, moved to that commit, and
the same build, with nothing rebuilt, from 19:18 to 20:17::

   signoff run signoff/donegal_rsr.toml --record --out build/signoff/donegal_rsr

::

   PASS  lock, design, size, bench (16 of 16), placement, structure, antenna,
         grid, parasitics, electrical (19 of 19), corners, slack (36 of 36),
         crossings, equiv, coverage, macros, clocks (13 of 13), constrained
         (19 of 19), sdc, exceptions, mutants, routing, power, gatesim
         (24 of 24), rtl, ir
   PASS  lvs          26 of 26 items passed, 1964 s
   PASS  drc          3 of 3 items passed, 3518 s
   FAIL  goals        4 of 5 items passed, 0 s
           fail clock_power_mw: 17.55 (at most 17)
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL donegal_rsr (not signed off): 28 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Release 1.4 (``runs/final11``)
     - Goal
     - This build
   * - ``power_mw``
     - 89.43 mW
     - at most 93.8 mW
     - 90.65 mW
   * - ``clock_power_mw``
     - 16.36 mW
     - at most 17.0 mW
     - 17.55 mW, missed
   * - ``setup_slack_ns``, both modes, three corners
     - +0.334 ns
     - at least 0
     - +0.119 ns (func, fast); +0.312 ns at func slow
   * - ``hold_slack_ns``
     - +0.069 ns
     - at least 0
     - +0.066 ns (func and shift, fast)
   * - ``ir_drop_pct``
     - 0.27%
     - at most 3%
     - 0.30% (3.65 mV on VDD)
   * - ``drc_violations``, LVS
     - 0, 26 of 26
     - 0, match
     - 0, 26 of 26
   * - ``cell_area_um2``
     - 1.076 mm2
     -
     - 1.103 mm2
   * - ``wire_length_um``
     - 3.86 m
     -
     - 3.86 m

The mutant draw kept the survivors of the RTL (28 of 30 and 19 of 20),
and coverage held 100% of lines and branches. The worst setup is at the
fast corner, where the scheduled groups' offsets, fixed in ns, weigh more
against the shorter insertion; the setup ECO's own check read +0.1092 ns
there. The figures went to ``runs/signoff.csv``. No release run was made,
since the layout is not signed off.

Next build
----------

``runs/final17`` runs the flow of 72ff482 from this build's routed
database (``6_route.odb`` and the stages before it, copied with their
stamps), on 8 threads::

   make signoff RUN=final17 SIGNOFF_FLAGS=--record THREADS=8

Its round 1 was the same as here. Its round 2 counted from 3.284 ns,
leaving out the seven sinks of the leaves that it sized up, and lifted no
leaf (141 nets rerouted against 2,592). Its round 3 then read the latest
sink at 3.490 ns and lifted 502 smp_clk and 44 out_clk leaves. Its
result is in ``runs/final17/record.rst``.
