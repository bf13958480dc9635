Metal-only trial with spares on release 1.3
===========================================

The first metal-only trial of release 1.3 flipped a revision bit, which
uses no spare, touches no clock and routes one net. This second trial uses
a spare flop on an ``smp_clk`` leaf, two spare gates and a spare diode, as
a real fix would, and judges the result with timing at three corners in
both modes, the clock report and the bench. It ran on a copy of the release
1.3 database (the build of closure run 8), in a checkout of bdecb22 with
the tie check and ``flow/eco_metal.mk`` of f689a19. The copy is not
released.

Change
------

The spare flop ``spare_dfrbpq_1_55`` takes a copy of
``u_core.u_fft.u_stage_d.feedback_q[0][14]``, 4.7 um away, which has no
reset and two functional loads. The copy shares the original's D net and
clock leaf, and drives one of the two loads (``_57511_``) through the spare
buffer ``spare_buf_2_55``. The spare inverter ``spare_inv_1_109`` holds the
copy's reset high from its own spare tie, and ``spare_antennanp_109`` sits
on the buffered net. The RTL does not change, so the released synthesized
netlist is the reference for equivalence. We chose the flop for its slack
(3.6 ns into D, 6.2 ns from Q, 1.1 ns of hold at the slow corner on the
ECO's extraction) and for its leaf, which had six sinks, since the Liberty
fanout limit of eight binds the tree.

.. list-table::
   :header-rows: 1

   * - Spare
     - Use
   * - ``spare_dfrbpq_1_55``
     - copy of the flop, CLK on ``clknet_leaf_446_core_smp_clk_regs``, D on ``_00710_``
   * - ``spare_inv_1_109``
     - reset held high
   * - ``spare_buf_2_55``
     - drives ``_57511_/A``
   * - ``spare_antennanp_109``
     - diode on the buffered net

The change list is ``tests/cases/eco_metal/clone_flop.eco``, and ``make
eco-metal-trial-clone`` runs the trial.

Results
-------

The stage read::

   ECO: 8 nets rerouted
   ECO: 0 router markers, antenna violations on 0 nets before and 0 after
   ECO: the 190371 cells stand as in build/flow/8_final.odb after routing
   Tie check: 4 metal revision bits (4 pairs placed), 1766 tie cells serve 8270 pins, largest fanout 8, farthest pin 34.8 um, 1697 spares (4 used)

Sign-off of the trial configuration (``signoff run
signoff/donegal_rsr_metal_trial.toml --only
frozen,faults,equiv,gatesim,timing,antenna,lvs,drc``) then read ``SIGNOFF
PARTIAL donegal_rsr_metal_trial (not signed off): 15 passed`` in 61
minutes, with no check failed:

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
     - 36 of 36, setup +0.191 ns and hold +0.045 ns, as in the release
   * - ``clocks``, ``electrical``, ``constrained``, ``sdc``, ``exceptions``, ``corners``, ``parasitics``
     - 13 of 13, 19 of 19, 19 of 19, 23 of 23, 3 of 3, 12 of 12, 3 of 3
   * - ``antenna``
     - 1 of 1
   * - ``lvs``
     - 26 of 26
   * - ``drc`` with the kit's extra rules
     - 3 of 3, in 58 minutes

The timed endpoints rose from 39,544 to 39,554, the copy's own among
them.

The clock report on the trial database met every limit at the three
corners in both modes, with the copy as the 7,945th smp_clk sink. Its
figures are those of the release, since the copy joined a leaf in the bulk
of the tree:

.. list-table::
   :header-rows: 1

   * - Corner
     - smp_clk sinks (ns)
     - Skew, smp_clk and out_clk (ns)
   * - slow
     - 2.729 to 3.240
     - 0.511
   * - typical
     - 1.735 to 2.090
     - 0.355
   * - fast
     - 1.149 to 1.427
     - 0.279

The first sign-off run of the trial failed ``electrical`` and ``clocks``
on the output pads' limits and the scheduled capture group. The trial
configuration lacked the ``[[timing.macro_pin]]`` and ``[[timing.offset]]``
tables of the release configuration, since the first trial ran no timing.
Both tables were added with the release's reasons. The run above is the
second, with the completed configuration.

Not checked
-----------

- The copy is not a scan flop, so the load it drives is fed by a register
  that test cannot load or observe. A real fix of this kind needs new
  patterns, as the specification's test section says of every spare flop.
- Power, IR drop and the scan shift were not run on the trial.
