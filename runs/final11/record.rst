Release build of release 1.4 (commit c92cfd2)
==============================================

Commit c92cfd2 holds release 1.4's RTL and flow: the clock gates of the
RTL, the tree stage that splits gates by region (b54708f), the ECO that
hangs a late group only on a strong tree buffer nearby (c023fd4) and
leaves an output port out of its hold repair (bd4c43f), and the fixed case
builder of ``eco-settle-bad``. We built it in a fresh checkout with an
empty build folder, in one uninterrupted run on 8 threads::

   make signoff RUN=final11 SIGNOFF_FLAGS=--record THREADS=8

It started at 17:54 and ended with exit status 0 after 2 hours 47 minutes
(``real 166m53.819s``). The make target ran every own check, the tie
check, the scan shift and the hand-off documents, and then sign-off with
``--record``, which wrote ``runs/signoff.csv``.

Stages
------

.. list-table:: Stage times, 8 threads
   :header-rows: 1

   * - Stage
     - Ended
     - Note
   * - Synthesis to placement
     - 17:57
     - 45,044 cells after synthesis, 76 spare clusters and 44 diodes at the SRAM outputs (1,496 spares, 2.00% of cell area)
   * - Tree stage
     - 18:02
     - latest sink 3.042 ns on estimated wires, tree check 0 of 1,748 leaves
   * - Global and detailed route
     - 18:48
     - no overflow, worst setup +1.918 ns at global route, no router or antenna violation
   * - ECO rounds
     - 19:24
     - four rounds, the fourth changed nothing
   * - Setup ECO and finishing
     - 19:37
     - GDS written
   * - Own checks, scan shift, hand-off documents, sign-off
     - 20:41
     - every check passed

ECO rounds
----------

The rounds ran as in the closure build of c023fd4 (``runs/final10``)::

   round 1: latest 3.373 ns, 929 + 35 leaves, setup -1.035, hold -0.116 ns
   round 2: latest 3.364 ns, 218 + 0 leaves, setup -0.979, hold +0.003 ns
            ECO: phase: no tree buffer above core_rec_clk_reg/CLK is early enough
   round 3: latest 3.365 ns,  32 + 0 leaves, setup -1.256, hold +0.154 ns
   round 4: latest 3.365 ns,  31 + 0 leaves, setup +0.035, hold +0.154 ns
            ECO: the repairs changed nothing in the netlist, the routed database stands
   Setup ECO: 2 drivers sized up, 2 buffered (0 of them sized too)
   Setup ECO: setup and hold met at both corners in both modes on the new wires

No round met a hold endpoint at an output port, so bd4c43f had nothing to
do in this build. Rounds 2 and 3 again read about -1 ns of setup on their
own extraction after the round before had repaired to a positive slack,
through the fanout buffers of the round before and the gate copies on the
gates' tap.

Same databases as the closure build
-----------------------------------

``scripts/compare_builds.py`` compared this build with the closure build
of c023fd4, which had continued from its own routed database of b54708f:

.. include:: ../repeat_1_4/builds_c92cfd2.txt
   :literal:

Every database from synthesis to the final one is the same, byte for
byte, except the global-route database, which differs in its bytes but in
no instance, as in the earlier pairs of ``runs/repeat_1_4``. The two GDS
files differ in their bytes. We did not find which part; they are written
from the same final database by the same script. The final layout is
therefore the one that ``runs/final10`` and ``runs/power_1_4`` describe,
and its pictures are the same files.

Own checks
----------

The clock report met every limit in both modes at the three corners.
Slow corner, func (``clock_func_slow.txt``)::

   Domain                  Sinks  Minimum     Mean  Maximum     Skew
   smp_clk rise             7946    2.853    2.969    3.365    0.512
   out_clk rise              393    2.888    3.018    3.157    0.269
   smp_clk and out_clk      8339    2.853    2.971    3.365    0.512
   Group     Edge  Sinks   Target  Minimum  Maximum    Error   Offset
   divider   rise      2    1.160    1.206    1.206   +0.046   -1.762
   capture   rise     17    1.150    1.135    1.165   +0.015   -1.815
   banks     rise      3    2.000    1.956    2.103   +0.103   -0.949
   phase     fall      1    3.780    3.892    3.892   +0.112   +0.243
   rec_clk window at the pins: setup slack 1.087 ns, hold slack 0.201 ns
   Clock report: every limit met

The other own checks of ``make signoff`` passed, each bad case among them
failing as it should: ``eco-setup-bad``, ``eco-settle-bad`` (the case took
out ``eco_leaf_delay15598``, a ``sg13g2_buf_2``, and the round did not
stand), ``tree-check`` and ``tree-check-bad``, ``check-floorplan``,
``xprop``, ``formal-queue``, ``formal-tracker-gates``, ``eco-ready``, the
tie check on the final database and the scan shift (4 chains, 2,238
cycles). Hold buffers are 2.25% of the cells (``hold_buffers.txt``).

Sign-off
--------

::

   PASS  lock, design, size, bench (16 of 16), placement, structure, antenna,
         grid, parasitics, electrical (19 of 19), corners, slack (36 of 36),
         crossings, equiv, coverage, constrained (19 of 19), clocks (13 of 13),
         sdc, exceptions, macros, mutants, gatesim (24 of 24), power, routing,
         ir, rtl
   PASS  lvs          26 of 26 items passed, 855 s
   PASS  drc          3 of 3 items passed, 2148 s
           note: not counted: 852 markers inside black boxes, where a bond pad
           meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5,
           Pad.fR_TM1, Pad.fR_TM2)
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS donegal_rsr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Release 1.3 (release run)
     - Release 1.4 target
     - Release build of c92cfd2
   * - ``power_mw``
     - 98.74 mW
     - at most 93.8 mW
     - 89.43 mW
   * - ``clock_power_mw``
     - 19.13 mW
     - at most 17.0 mW
     - 16.36 mW
   * - ``sequential_power_mw``
     - 28.83 mW
     -
     - 22.82 mW
   * - ``combinational_power_mw``
     - 12.6 mW
     -
     - 12.03 mW
   * - ``setup_slack_ns``, both modes, three corners
     - +0.191 ns
     - at least +0.19 ns
     - +0.334 ns (func, slow)
   * - ``hold_slack_ns``
     - +0.045 ns
     - at least 0
     - +0.069 ns (shift, fast)
   * - ``ir_drop_pct``
     - 0.36%
     - at most 3%
     - 0.27%
   * - ``drc_violations``, LVS
     - 0, 26 of 26
     - 0, match
     - 0, 26 of 26
   * - ``cell_area_um2``
     - 1.060 mm2
     -
     - 1.076 mm2
   * - ``wire_length_um``
     - 3.69 m
     -
     - 3.86 m

The mutant draw kept the survivors of the RTL (28 of 30 and 19 of 20), and
coverage held 100% of lines and branches. ``make signoff`` wrote
``doc/skew_schedule_built.inc``, ``doc/pad_ring.inc`` and
``hold_buffers.txt`` from this layout.

Release run
-----------

``signoff run --release`` refuses ``--record``, so it ran after the record
run, on commit ad627df, which adds this record's first form, the recorded
figures and the generated tables and changes none of the flow's inputs. It
ran in the same checkout and build, with its own output folder
(``build/signoff/release``) and nothing rebuilt, from 20:44 to 21:00::

   PASS  drc          3 of 3 items passed, 926 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          26 of 26 items passed, 954 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS donegal_rsr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every recorded figure equals the record run's (``record`` 20 of 20). The
record run's DRC ran the kit's extra rules as well, with no marker. This
layout is named release 1.4 (commit ad627df, RTL and flow of c92cfd2).

Other records of this build
---------------------------

The tree's cells by origin (``tree_cells.txt``) and the area by class
(``area_by_class.txt``) were read from this build's databases after the
run. The power breakdown by class was made on the closure build's final
database, which is the same file as this build's (``runs/power_1_4``), and
so was the metal-only trial with the antenna repair
(``runs/metal_trial_1_4.rst``).
