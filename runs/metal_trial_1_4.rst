Metal-only trial with an antenna repair on release 1.4
======================================================

Review finding T9 says that a spare input cut from its tie exposes its gate
to antenna charge on the new route. Release 1.3's trial raised no
violation, so the stage's stop on a touched net over the rule and its
repair by a listed spare diode had never run. This trial makes a clone
whose buffered net runs far enough to break the rule, checks that the stage
stops on it, and repairs it with free spare diodes.

It ran on a copy of the final database of a closure build of the current
flow (``build/flow/8_final.odb`` with its ``1_synth.v``), not on the
release build, in a checkout of branch ``metal-antenna`` from c92cfd2. The
copy is not released. The release build of c92cfd2 (``runs/final11``),
which ended after this trial, wrote a final database that is the same file
as this copy (``runs/repeat_1_4/builds_c92cfd2.txt``), so the lists and
results hold for the released database as they stand. ``make eco-metal-cells`` listed 1,504 spares and
revision cells, and the tie check counts 1,496 spares. They are 76
clusters of 13 gates and two diodes, 44 diodes at the SRAM outputs and 312
spare ties, one cluster more than ``runs/spares_1_4.rst`` counted at
placement. We have not traced the difference.

Change lists
------------

.. list-table::
   :header-rows: 1

   * - List
     - Change
   * - ``clone_flop_1_4.eco``
     - release 1.4 form of ``clone_flop.eco``. ``spare_dfrbpq_1_69`` copies
       ``u_core.u_fft.q_d[17]`` (reset tied high, leaf of 3 sinks) and drives
       ``_71062_/A``, 25 um east of the original, through ``spare_buf_2_69``, with
       ``spare_antennanp_137`` on the new net
   * - ``bad_far_load_antenna.eco``
     - ``spare_dfrbpq_1_52`` copies ``u_core.ch_i[11]`` (reset tied high, leaf
       of 7 sinks) and drives ``_51734_/A``, 389 um south of the original, through
       ``spare_buf_4_52``, with no diode
   * - ``clone_far_load_1_4.eco``
     - the same clone with two spare diodes, the trial

All three hold the copy's reset high with a spare inverter of its own
cluster, since the original flops have their resets tied high. The copy of
``u_core.ch_i[11]`` has 4.4 ns of setup slack into D and 3.0 ns from Q at
the slow corner on placement parasitics, and its leaf reaches eight sinks,
the fanout limit.

``make eco-metal ECO_LIST=tests/cases/eco_metal/clone_flop_1_4.eco
ECO_METAL=build/flow/eco_metal_clone_1_4`` passed the stage on its own::

   ECO: 9 nets rerouted
   ECO: 0 router markers, antenna violations on 0 nets before and 0 after

The stop on a violation
-----------------------

``make eco-metal-antenna-bad`` runs the stage on the list without diodes
and passes only if the stage stops naming the buffered net and writes no
database::

   ECO: 0 router markers, antenna violations on 0 nets before and 1 after
   ECO: trial_copy_buffered breaks the antenna rule, connect a free spare diode to it in the list
   PASS eco-metal fails on far_load_antenna

Set to the trial list through ``ECO_ANTENNA_BAD``, the same target fails
with ``FAIL eco-metal passed far_load_antenna``. We chose the load in a
scratch run of the stage in which buffered copies of ``u_core.ch_i[11]``
drove ``_51734_/A`` and ``place11891/A`` at once, and both nets broke the
rule. The stage's antenna report on the list without diodes marks one gate
on one layer::

   Net: trial_copy_buffered
     Pin:   _51734_/A (sg13g2_inv_1)
       Layer: Metal4
         Partial area ratio:  208.98
         Required ratio:    0.00 (Gate area)
         Cumulative area ratio:  227.94
         Required ratio:  200.00 (Cumulative area) (VIOLATED)

The run of the net on Metal3 and Metal4 reaches the buffer's output only
on Metal5, where the required ratio rises to 28,272. Up to Metal4 the
wire counts against the 0.24 um2 gate of the inverter alone, and the kit
allows a cumulative ratio of 200 there.

In the scratch run the stage's report listed only one of the two nets.
Each ``check_antennas -net`` call of the stage rewrote the report file of
the whole-design check before it, so ``antenna.txt`` held only the last
touched net, and was empty when that net was clean. The whole-design check
now runs last (ab3bc54).

The repair
----------

The free diode nearest to ``_51734_`` is ``spare_antennanp_34``, 65 um
away to the north. With that diode on the buffered net the stage stopped again,
now on the original net::

   ECO: u_core.ch_i\[11\] breaks the antenna rule, connect a free spare diode to it in the list

``u_core.ch_i[11]`` lost one load, and the stage reroutes every touched
net whole. Its new branch to ``place11891/A``, 265 um east and 102 um south
of the flop, broke Metal3 with a cumulative ratio of 222.96 against 200,
although the same net passed in the run without diodes. Which nets break
depends on the whole set that is routed together, so a list is judged by
the stage's run on that list and not on an earlier one. We connected
``spare_antennanp_114``, the free diode nearest to ``place11891/A`` at
96 um, to ``u_core.ch_i[11]``, and the stage passed::

   ECO: 8 nets rerouted
   ECO: 0 router markers, antenna violations on 0 nets before and 0 after
   ECO: the 191159 cells stand as in build/flow/8_final.odb after routing
   Tie check: 4 metal revision bits (4 pairs placed), 1740 tie cells serve 7943 pins, largest fanout 8, farthest pin 35.0 um, 1496 spares (5 used)

The worst cumulative area ratio of each gate, from ``check_antennas
-verbose`` on the stage's databases, against the ratio that the layer
requires:

.. list-table::
   :header-rows: 1

   * - Gate
     - Layer
     - No diode
     - ``spare_antennanp_34``
     - Both diodes
   * - ``_51734_/A`` on ``trial_copy_buffered``
     - Metal4
     - 227.94 of 200
     - 235.77 of 40,308
     - 144.63 of 40,308
   * - ``place11891/A`` on ``u_core.ch_i[11]``
     - Metal3
     - 77.05 of 200
     - 222.96 of 200
     - 124.07 of 52,956

With both diodes the other four gates of ``u_core.ch_i[11]``, which the
diode does not reach below Metal5, read at most 136.94 against 200 on
Metal4.

Sign-off of the trial
---------------------

``make eco-metal-trial-antenna THREADS=4 ECO_SIGNOFF_JOBS=2`` applies
``clone_far_load_1_4.eco``, takes the released synthesized netlist as the
reference, runs the clock report and then ``signoff run
signoff/donegal_rsr_metal_trial.toml --only
frozen,faults,equiv,gatesim,timing,antenna,lvs,drc -j 2 --out
build/signoff/eco_metal_antenna``.

The run read ``SIGNOFF PARTIAL donegal_rsr_metal_trial (not signed off):
15 passed`` in 82 minutes, with no check failed::

   figures: period_ns=10 setup_slack_ns=0.33356 hold_slack_ns=0.069264 timed_endpoints=40168 exceptions=13 excepted_endpoints=156 max_delays_ns=30

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``frozen``, and its fault (one moved cell)
     - 4 of 4, and the fault fails it (``faults`` 1 of 1)
   * - ``equiv`` against the released synthesized netlist
     - 6 of 6, compared with ``scan_en`` = 0
   * - ``gatesim``, the bench on the synthesized and the trial netlist
     - 24 of 24
   * - ``slack``, both modes, three corners
     - 36 of 36, setup +0.334 ns and hold +0.069 ns, as in ``runs/final10``
   * - ``clocks``, ``electrical``, ``constrained``, ``sdc``, ``exceptions``, ``corners``, ``parasitics``
     - 13 of 13, 19 of 19, 19 of 19, 23 of 23, 3 of 3, 12 of 12, 3 of 3
   * - ``antenna``
     - 1 of 1
   * - ``lvs``
     - 26 of 26
   * - ``drc`` with the kit's extra rules
     - 3 of 3, in 74 minutes

The report's figures give 8 nets rerouted and no cell added, removed,
resized or moved. The clock report on the trial database met every limit
in both modes at the three corners. At the slow corner in functional mode
smp_clk has 7,947 sinks from 2.853 to 3.365 ns, with a skew of 0.512 ns for
smp_clk and out_clk together. The closure build read the same with 7,946
sinks (``runs/final10/clock_func_slow.txt``).

Not checked
-----------

- The copy is not a scan flop, so ``_51734_`` is fed by a register that
  test cannot load or observe.
- Power, IR drop and the scan shift were not run on the trial.
- ``make eco-metal-trial-clone`` still applies ``clone_flop.eco``, whose
  names and places are those of release 1.3, and was not run on this
  database.
- ``clone_flop_1_4.eco`` went through the stage and the tie check only,
  without sign-off.
