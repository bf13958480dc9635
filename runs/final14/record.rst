Release build of release 1.5, second attempt (stopped at the clock report)
==========================================================================

Commit 1dd1561 changes only the setup ECO stage (``flow/eco_setup.tcl``):
a driver on a near-critical path is tried at each larger drive of its
function, and keeps the one that raises the worst slack of those paths
most, judged on the routed wires of the stage's input. The stage no longer
buffers. The build ran in the checkout and build folder of
``runs/final13``, moved to 1dd1561::

   make signoff RUN=final14 SIGNOFF_FLAGS=--record THREADS=8

It started at 01:50. The content stamps of synthesis, floorplan, grid,
placement, tree, route and the ECO rounds matched their inputs, so make
took those databases from ``runs/final13`` and began at the setup ECO
stage. The build was stopped at 03:38, during sign-off, once the two own
checks below had failed and their fixes were tried and committed.

Setup ECO
---------

On round 6's database (-0.068 ns at func slow), the stage found 16
endpoints under 0.150 ns and 50 drivers over 0.25 ns of slew on their
paths, and kept six sizes::

   Setup ECO: place8543 sized up from sg13g2_buf_1 to sg13g2_buf_2 (0.803 ns of slew, path to u_core.u_tracker.drop_count[10]_reg/D): endpoints at -0.0029 ns, design at -0.0029 ns
   Setup ECO: _63344_ sized up from sg13g2_nor2_1 to sg13g2_nor2_2 (0.603 ns of slew, path to u_core.u_tracker.p2_frequency_term[32]_reg/D): endpoints at 0.0067 ns, design at 0.0067 ns
   Setup ECO: _73076_ sized up from sg13g2_nor2_1 to sg13g2_nor2_2 (0.516 ns of slew, path to u_core.u_tracker.drop_count[10]_reg/D): endpoints at 0.0290 ns, design at 0.0290 ns
   Setup ECO: _61288_ sized up from sg13g2_inv_1 to sg13g2_inv_2 (0.437 ns of slew, path to u_core.u_tracker.p2_frequency_term[32]_reg/D): endpoints at 0.0496 ns, design at 0.0496 ns
   Setup ECO: fanout12759 sized up from sg13g2_buf_1 to sg13g2_buf_2 (0.427 ns of slew, path to gate_copy233/GATE): endpoints at 0.1178 ns, design at 0.1178 ns
   Setup ECO: _45838_ sized up from sg13g2_inv_2 to sg13g2_inv_4 (0.358 ns of slew, path to gate_copy233/GATE): endpoints at 0.1213 ns, design at 0.1213 ns
   Setup ECO: 14 nets rerouted
   Setup ECO: Hold check func slow: 0 endpoints under 0.000 ns, worst hold 0.0550 ns, worst setup 0.1211 ns
   Setup ECO: Hold check shift fast: 0 endpoints under 0.000 ns, worst hold 0.0385 ns, worst setup 3.6728 ns
   Setup ECO: setup and hold met at both corners in both modes on the new wires

The worst slack that the stage predicted on its input's wires (+0.1213
ns) is what fresh extraction of the rerouted database read (+0.1211 ns).
In ``runs/final13`` the stage had put an sg13g2_buf_8 behind _46402_ (an
sg13g2_nand2_2), which took over a 0.091 pF route and added 0.17 ns to the
enable of the clock gate ``gate_copy233``, from +0.050 to -0.069 ns.

Own checks
----------

Finishing wrote the GDS at 02:25 and the views at 02:29. Two own checks
failed:

- The clock report at func slow, on the capture group's offset::

     capture   rise     17    1.150    1.111    1.221   +0.071   -2.001  FAIL
     banks     rise      3    2.000    2.033    2.150   +0.150   -1.062
     Reference: unscheduled smp_clk sinks at 3.146 ns (rise) and 3.800 ns (fall)
     Clock report: 1 limits missed

  The group is on its target (mean 1.146 ns), but the ECO rounds' leaf
  lifts raised the mean of the unscheduled sinks to 3.146 ns, 2.001 ns
  after it, against the specification's 2.0 ns. The banks group's latest
  sink, the predicts bank, sat exactly on its 0.150 ns tolerance. Commits
  b892e6a and 24772ea add a schedule step to the setup ECO stage that holds
  each group 20 ps inside both limits by other drives of its own buffers.
- ``eco-settle-bad`` stopped without a bad input: its case took out the
  smallest delay cell in front of a leaf driver, and that leaf then came
  no more than 0.5 ns ahead of the latest sink, so no round would lift it.
  Commit 4ddeca8 takes out the whole delay chain of the leaf with the
  longest one.

These passed: ``eco-setup-bad``, the hold-buffer budget (1,459 cells,
2.15% of standard-cell area) and its bad case, TopMetal2 spacing and its
bad case, the tree check and its bad case, the floorplan check, xprop on
the RTL and the synthesized netlist and its bad case, the queue proof's bad
case, the tie check on the final database and its bad cases, the tracker gate
proof (k-induction) and its trace, and the scan shift (four chains in
2,271 cycles) and its bad cases.

Sign-off had passed lock, design, size, bench, placement, structure,
antenna, grid, parasitics, electrical, slack, corners, crossings, coverage,
equiv, macros, mutants, exceptions, constrained, clocks and sdc when the
build was stopped; the other checks did not run. These figures belong to
the layout of 1dd1561, which the next build replaces.

The fixes, tried on a copy
--------------------------

On a copy of this build's ECO database, the stage of 24772ea changed two
tree buffers before the same six sizes::

   Setup ECO: capture at 1.1458 ns, offset -1.9954 ns from the unscheduled sinks (3.1412 ns), error +0.0715 ns
   Setup ECO: sched_capture_leaf2 (sg13g2_buf_8) made sg13g2_buf_4: capture at 1.1724 ns, offset -1.9687 ns, error +0.0999 ns
   Setup ECO: banks at 2.0847 ns, offset -1.0565 ns from the unscheduled sinks (3.1412 ns), error +0.1495 ns
   Setup ECO: sched_banks_leaf12751 (sg13g2_buf_4) made sg13g2_buf_2: banks at 2.0788 ns, offset -1.0624 ns, error +0.1319 ns
   Setup ECO: banks left 0.0019 ns outside its goals
   Setup ECO: setup and hold met at both corners in both modes on the new wires

The clock report on that trial's database, before finishing, met every
limit: capture at -1.975 ns of offset with +0.092 ns of error, banks
+0.136 ns, latest ordinary sink 3.477 ns. The smaller drive of a leaf
buffer made the predicts bank earlier, because its input loads the buffer
above less; the first try, smaller drives of the buffers in front of
single capture flops, made the group earlier for the same reason, and was
dropped before it was committed. The trial of the new ``eco-settle-bad``
case took the three buffers in front of ``eco_leaf_delay_driver14581``
out of this build's ECO database; the decision-only round wanted +0.183 ns
there, lifted 1 of 1 leaves and went on.
