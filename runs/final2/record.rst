Routed chip on the frozen RTL, and the full sign-off run
========================================================

This run took the RTL of commit 6030c18 (RTL freeze) from synthesis to GDS
with the flow of commit 549a2fe: ``make place`` (layer capacitances of
``runs/final1``), ``make cts route eco finish`` on 8 threads, then the full
``signoff run --record`` and the project's own checks (``make views
back-checks check-floorplan xprop`` and ``make scan-shift
SCAN_DB=build/flow/8_final.odb``). The layout picture is ``layout.png``
(``make pictures-final``).

Stages
------

Placement: smp_clk setup WNS +0.109 ns at the slow corner with ideal clocks.
The tree stage, on estimated wires at the slow corner::

   Levelling: smp_clk sinks at 2.306 ns, out_clk sinks at 2.899 ns
   Schedule divider  target 1.160 ns, arrival 1.208 ns
   Schedule capture  target 1.050 ns, arrival 1.008 ns
   Schedule banks    target 2.000 ns, arrival 1.977 ns
   Schedule phase    target 2.760 ns, arrival 2.745 ns
   Tree smp_clk: 7944 sinks, arrival 2.641 to 3.003 ns, mean 2.797 ns, skew 0.362 ns (estimated wires)
   Tree out_clk: 393 sinks, arrival 2.698 to 3.132 ns, mean 2.907 ns, skew 0.434 ns (estimated wires)
   [INFO RSZ-0032] Inserted 821 hold buffers.
   worst slack max 0.054
   worst slack min 0.029

Global route had no overflow (4.72 m of wire, 14% of the resources) and
``Global route: worst setup slack 0.905 ns at the slow corner``. Detailed
routing ended with no violation and no antenna violation. The ECO
(``flow/eco.tcl``), on extracted wires at both corners::

   ECO: 28 pins over the slew or capacitance limit on extracted wires
   ECO: banks at 1.940 ns, target 2.000 ns
   ECO: phase at 2.655 ns, target 2.760 ns
   worst slack max -0.637
   worst slack min -0.169
   ECO: banks brought to 2.007 ns
   ECO: phase brought to 2.751 ns
   ECO: 9 nets over the slew or capacitance limit on extracted wires get a strong buffer
   ECO: 2 register clock pins over 0.22 ns of slew get a buffer
   ECO: 1 clock buffers copied to keep clock nets to 8 loads
   ECO: 320 nets rerouted

Two earlier ECO runs on the same routed database were stopped by their
results, and their fixes are in this one: the first crashed in
``make_instance`` (signal 11) while splitting a clock net; the second split
the late gates' nine-leaf tap behind a ``sg13g2_buf_4`` (598 hold misses,
0.76 ns on eight branches), trimmed the banks and phase groups from the top
of their taps (0.2 and 0.28 ns late after routing), and left the clock root
off the rails (sign-off ``grid``: ``clock_root18843/VDD`` on no net).

Sign-off
--------

``signoff run signoff/donegal_rsr.toml --record`` (signoff 1.6d), in full,
with its own notes shortened::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  bench        16 of 16 items passed, 29 s
   PASS  structure    7 of 7 items passed, 29 s
           note: no Liberty, so the pins' directions and clocks are unknown: bondpad_70x70
   PASS  antenna      1 of 1 items passed, 89 s
           note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of sg13g2_IOPadOut30mA, bondpad_70x70
   PASS  placement    3 of 3 items passed, 92 s
   PASS  crossings    11 of 11 items passed, 106 s
           note: no Liberty, so the pins' directions and clocks are unknown: bondpad_70x70
   PASS  equiv        6 of 6 items passed, 113 s
   PASS  parasitics   3 of 3 items passed, 137 s
   PASS  electrical   19 of 19 items passed, 138 s
           note: 15 listed pad pins face the board: their load is held to their delay tables' range, and their slew is not judged
   FAIL  slack        32 of 36 items passed, 142 s
           fail output_setup/func/typ_1p20V_25C: -0.012189 ns (at least 0), g_pad_e_rec_data[7].u_pad.c2p_reg/Q to rec_data[7]; 3 of 10 endpoints miss, by 0.03555 
           fail output_setup/func/fast_1p32V_m40C: -0.019448 ns (at least 0), g_pad_e_rec_data[5].u_pad.c2p_reg/Q to rec_data[5]; 5 of 10 endpoints miss, by 0.0708
           fail hold/func/fast_1p32V_m40C: -3.9e-05 ns (at least 0), u_core.q_waddr[9]_reg/Q to u_core.u_qbuf0.u_macro/A_ADDR[9]; 1 of 17527 endpoints miss, by 3.9
           fail hold/shift/fast_1p32V_m40C: -1.7e-05 ns (at least 0), u_core.q_waddr[9]_reg/Q to u_core.u_qbuf0.u_macro/A_ADDR[9]; 1 of 17580 endpoints miss, by 1.
   PASS  corners      12 of 12 items passed, 142 s
   PASS  coverage     6 of 6 items passed, 146 s
   PASS  grid         11 of 11 items passed, 177 s
   PASS  constrained  19 of 19 items passed, 220 s
   PASS  clocks       13 of 13 items passed, 220 s
   PASS  exceptions   3 of 3 items passed, 220 s
   PASS  sdc          23 of 23 items passed, 232 s
   PASS  macros       15 of 15 items passed, 306 s
   PASS  routing      6 of 6 items passed, 519 s
   PASS  gatesim      24 of 24 items passed, 603 s
   PASS  power        4 of 4 items passed, 620 s
   PASS  mutants      2 of 2 items passed, 649 s
           note: survivor 11 (all): rtl/rsr_pfb.sv:61: bit 27 of the value after 'frame_time <= in_time;' stuck at 0, in the logic of u_core.u_pfb.frame_time (Yosy
           note: survivor 95 (control): rtl/rsr_tracker_queue.sv:36: u_core.u_tracker.u_queue.accept stuck at 1 in 'accept && write_index == 3'(n)', in the logic o
   PASS  ir           2 of 2 items passed, 732 s
           note: static, with ideal supplies: VDD at the 38 points of power.sources; VSS at the 41 points of power.sources
   PASS  rtl          6 of 6 items passed, 750 s
   PASS  lvs          26 of 26 items passed, 1686 s
   FAIL  drc          3 of 11 items passed, 3221 s
           fail rule/M2Fil.a1: 1685 of 'Min. Metal2:filler width = 1.00' at (2173.44, 1636.11) in donegal_rsr, (2173.44, 1636.11) in donegal_rsr, (2679.25, 1631.75
           fail rule/M2Fil.b: 469 of 'Min. Metal2:filler space = 0.42' at (2476.59, 1291.65) in donegal_rsr, (2054.51, 1319.41) in donegal_rsr, (1851.60, 1303.89) 
           fail rule/M3Fil.a1: 348 of 'Min. Metal3:filler width = 1.00' at (1985.23, 1576.71) in donegal_rsr, (1985.23, 1576.71) in donegal_rsr, (1976.64, 1553.79)
           fail rule/M3Fil.b: 173 of 'Min. Metal3:filler space = 0.42' at (2399.74, 1258.11) in donegal_rsr, (2528.41, 1304.18) in donegal_rsr, (2371.44, 1424.85) 
           fail rule/M4Fil.a1: 140 of 'Min. Metal4:filler width = 1.00' at (1700.39, 1543.81) in donegal_rsr, (1700.39, 1543.81) in donegal_rsr, (1860.66, 1594.11)
           fail rule/M4Fil.b: 86 of 'Min. Metal4:filler space = 0.42' at (849.78, 596.19) in donegal_rsr, (1000.97, 499.54) in donegal_rsr, (710.62, 692.37) in don
           fail rule/M5Fil.a1: 98 of 'Min. Metal5:filler width = 1.00' at (2261.01, 1510.84) in donegal_rsr, (2261.01, 1510.85) in donegal_rsr, (1811.01, 1597.82) 
           fail rule/M5Fil.b: 52 of 'Min. Metal5:filler space = 0.42' at (665.47, 973.42) in donegal_rsr, (665.47, 1051.76) in donegal_rsr, (611.01, 1129.45) in do
           note: not counted: 852 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_T
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... die_area_um2=7.4633e+06 core_area_um2=3.856e+06 cell_area_um2=1.052e+06
      wire_length_um=3.5509e+06 power_mw=95.386 period_ns=10 setup_slack_ns=-0.019448
      hold_slack_ns=-3.9e-05 timed_endpoints=39553
   SIGNOFF FAIL donegal_rsr (not signed off): 27 passed; failed: drc, slack; not applicable: frozen, rebuilt, levels, faults, record

The drc failures are all in the second metal fill pass (``flow/metal_fill.py``):
where two of its pieces met corner to corner, the extra rules read a width
under 1.0 um across the diagonal, or a gap under 0.42 um. The bond pads,
now cells of the database, no longer count against Pad.fR. The fill pass was
changed to cut such places out and drop the pieces that still carry one,
checking itself with the same Euclidean width and space checks, and the
GDS was written again (the database is unchanged, so every other check
stands); ``signoff run --only drc,lvs`` on it, with the flow of commit
feb45d3:

::

   PASS  lvs          26 of 26 items passed, 1701 s
   FAIL  drc          3 of 7 items passed, 3313 s
           fail rule/metal2_filler_Offgrid: 2632 of '3.1 metal2_filler_Offgrid: metal2_filler layer is Offgrid (All features are on a drawing grid of 5 nm)' at (2171.20, 1636.88)
           fail rule/metal3_filler_Offgrid: 816 of '3.1 metal3_filler_Offgrid: metal3_filler layer is Offgrid (All features are on a drawing grid of 5 nm)' at (2229.03, 1579.60) 
           fail rule/metal4_filler_Offgrid: 462 of '3.1 metal4_filler_Offgrid: metal4_filler layer is Offgrid (All features are on a drawing grid of 5 nm)' at (2214.46, 1502.40) 
           fail rule/metal5_filler_Offgrid: 343 of '3.1 metal5_filler_Offgrid: metal5_filler layer is Offgrid (All features are on a drawing grid of 5 nm)' at (2258.60, 1511.09) 
           note: not counted: 852 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   SIGNOFF FAIL donegal_rsr (not signed off): 1 passed; failed: drc; not run: the rest (--only)

The filler width, space and density rules now pass, and so does every rule
of the main deck. The cuts, made with the sized marker polygons, leave
vertices off the 5 nm grid on 4,253 fill shapes. Cutting with boxes on the
grid (the marker's bounding box, sized and snapped) is the fix; it has not
been run.

Own checks
----------

Clock report (``scripts/clock_report.sh``), func mode::

   corner  domain     sinks  minimum  mean   maximum  skew
   slow    smp_clk    7944   2.508    2.874  3.423    0.915 FAIL
   slow    out_clk     393   2.746    2.976  3.181    0.436
   typ     smp_clk    7944   1.635    1.835  2.232    0.596
   typ     out_clk     393   1.757    1.909  2.054    0.297
   fast    smp_clk    7944   1.114    1.228  1.538    0.423
   fast    out_clk     393   1.184    1.292  1.401    0.217

   group    slow target/achieved/offset   fast target/achieved/offset
   divider  1.160 / 1.162 / -1.712        0.600 / 0.544 / -0.684
   capture  1.050 / 0.982..1.008 / -1.872 0.420 / 0.406..0.425 / -0.808
   banks    2.000 / 1.956..2.050 / -0.856 0.920 / 0.855..0.888 / -0.352
   phase    2.760 / 2.760 / -0.772        1.390 / 1.228 / -0.291 FAIL

   rec_clk window at the pins: setup slack 0.019 ns (slow), -0.051 ns (typical),
   -0.050 ns (fast); hold slack 1.461, 2.000 and 2.362 ns

Shift mode met every limit at each corner. At the typical corner no group
has a target; the offsets (at most 1.20 ns) meet the 2.0 ns limit.

- Hold buffers (``scripts/hold_buffers.tcl``): 1,011 cells, 16,428 um2,
  1.56% of 1,051,953 um2 of standard cells (limit 8%). Core utilization
  61.1% of cells and macros over the core.
- TopMetal2 spacing (``scripts/tm2_spacing.py``): clean, closest wide
  parallel run 5.00 um.
- Floorplan and scan check: 0 failures; four chains of 2,102, 2,101, 2,101
  and 2,101 flops.
- Four-state reset check: no unknown output bit from reset to 4,025 ns on
  the RTL and the synthesized netlist.
- Scan shift on the final netlist: 4 chains shift the pattern over their
  listed lengths in 2,237 cycles.
- Each check rejected its bad case (late capture tap, hold buffers over the
  budget, straps 3 um apart, framer state without reset, two scan inputs
  swapped).

Diagnosis of what is left
-------------------------

- The recorder window is now bound by setup at every corner (hold has 1.46
  to 2.36 ns), so the ``rec_clk`` phase flop sits too early: its targets
  (2.76 ns slow, 1.39 ns fast) were carried over from the relation of the
  first routed chip. At the fast corner the flop also lands 0.162 ns ahead
  of its target. Both point to a later phase at both corners, about
  +0.2 ns, which costs nothing in hold.
- The smp_clk skew at the slow corner (0.915 ns) comes from one branch:
  ``clkbuf_7_72__f_core_smp_clk_regs`` drives 0.38 pF of routed wire, and
  the leaf buffers at its far end (around x = 1,450 um, y = 1,300 um, beside
  the record buffer) see 0.27 ns of slew and add 0.56 ns, so 156 sinks sit
  at 3.42 ns against a mean of 2.87 ns. The earliest sinks are registers
  behind clock gates (quasar writers, tracker frame times) at 2.51 ns.
- One hold check at the fast corner misses by 39 fs (``q_waddr[9]`` into
  ``u_qbuf0`` ``A_ADDR[9]``); the ECO's hold margin of 0.05 ns was read on
  the wires before its last reroute.
