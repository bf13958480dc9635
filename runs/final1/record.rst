First routed chip to GDS, and its sign-off run
==============================================

This run took a placed database of the RTL of commit 0cdab72 (the one before
the tracker kept four frame times) through the clock tree, routing, three
rounds of ``flow/eco.tcl`` and ``flow/finish.tcl`` of commit 6a90b1b, on 8
threads in a scratch build folder, and ran ``signoff run --only`` with the
timing and layout checks on the result. DRC and LVS were run later on the
same database, after the seal ring fix below. The run decided the changes of
the next run (``runs/final2``); none of its figures is a sign-off figure.

Sign-off, timing and layout checks
----------------------------------

The tool's lines (``signoff 1.6d``; ``lock``, ``design``, ``bench``,
``coverage``, ``mutants``, ``gatesim``, ``equiv``, ``power``, ``ir``,
``drc`` and ``lvs`` were not in this run)::

   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   9 of 19 items passed
           fail slew/func/slow_1p08V_125C: 19 pins over; worst _70515_/B 3.01 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 21 pins over; worst u_core.u_tracker.p8_tone[0]_reg/Q 467.9 fF (at most 300)
           fail slew/func/typ_1p20V_25C: 1 pins over; worst u_core.u_tone_rec.u_macro/A_ADDR[5] 0.5656 ns (at most 0.476)
   PASS  corners      12 of 12 items passed
   PASS  slack        36 of 36 items passed
   FAIL  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 154.12 ps (at most 150), u_core.u_framer.g_capture[4].u_capture_gate.enable_reg/CLK; 1 of 8372 pins over
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  routing      6 of 6 items passed
   figures: setup_slack_ns=0.12013 hold_slack_ns=0.025979 timed_endpoints=38830

Setup and hold were met in both modes at all three corners.

Clock report on the routed database
-----------------------------------

``scripts/clock_report.sh`` at the slow corner, func mode::

   Domain                  Sinks  Minimum     Mean  Maximum     Skew
   smp_clk rise             7799    3.358    3.802    4.185    0.827 FAIL FAIL
   out_clk rise              393    3.607    3.902    4.143    0.536 FAIL
   Group     Edge  Sinks   Target  Minimum  Maximum    Error   Offset
   divider   rise      2    1.320    1.296    1.300   -0.024   -2.504  FAIL
   capture   rise     17    1.050    1.055    1.088   +0.038   -2.727  FAIL
   banks     rise      3    3.050    3.033    3.083   +0.033   -0.746
   phase     fall      1    3.800    3.800    3.800   +0.000   -0.671
   rec_clk window at the pins: setup slack 0.810 ns, hold slack 0.098 ns

At the fast corner every limit was met (smp_clk 1.401 to 1.799 ns, skew
0.398 ns; rec_clk window setup slack 0.093 ns, hold slack 1.988 ns).

Diagnosis
---------

Insertion and offsets. The smp_clk sinks sat at 3.80 ns because they were
delayed to meet the out_clk sinks, which came 2.6 ns after the divider's
clock pin. The path of the latest out_clk sink read::

   sched_divider_leaf2/X (sg13g2_buf_8)            1.296
   u_core.div_q_reg/Q (sg13g2_sdfrbpq_2)    0.103 pF  +0.604   1.900
   u_core.u_clocks.u_out_mux.u_mux/X (mux2_2) 0.161 pF  +0.696   2.596
   ... five tree levels and a levelling delay cell ...   3.935

The placer had put the divider 520 um from the test clock mux, so each of
the two drove a long wire. The smp_clk tree itself had 13 buffer levels
(repeaters every 200 um), and the trunk was delayed by 1.2 ns to meet
out_clk. The divider and capture offsets follow from the same reference.

Skew. The smp_clk sinks in the west arrived at 3.7 ns and those in the east
at 3.9 to 4.2 ns. The tree was tuned on estimated wires with the clock
layers Metal4 and Metal5; the router put 225 of the 373 mm of clock wire on
Metal2 and Metal3. A fit of the extracted capacitance of 27,413 nets to
their routed length per layer (``scripts/fit_layer_rc.py``) gave 0.12,
0.15, 0.16, 0.155 and 0.14 fF/um on Metal2 to TopMetal1, against the kit's
figures of 0.17, 0.18, 0.17 and 0.086 fF/um on Metal2 to Metal5: Metal5,
where the trunks run, was estimated at about half its capacitance. The
clock-pin slew miss sits behind a clock gate whose weak output drove a long
wire to the root of its branch (0.81 ns of slew at that root's input at the
slow corner).

Electrical. The pins over their limits sit on nets routed around the SRAMs:
``place9190/X`` drives one flop 655 um away, and its route ran 1.6 mm
around a ring buffer (0.34 pF extracted). The slew and capacitance repair
of ``flow/eco.tcl`` ran on placement estimates, which do not see the detour.

GDS. LVS of this database reported faults along x = 2385.7 um at the east
pads and ring buffers, a VDD to VSS short and device layers over cells. The
kit's seal ring script lays its width along y: asked for 3,075 x 2,420 um,
it drew 2,420 x 3,075 um, across the east pads, and the front-end fill
filled its inside.

With the seal ring arguments swapped, ``flow/finish.tcl`` was run again on
the same ECO database and ``signoff run --only drc,lvs`` read::

   PASS  lvs          25 of 25 items passed, 1497 s
   FAIL  drc          3 of 15 items passed, 2555 s
           fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.'
           fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
           fail rule/M1Fil.h: 1 of ... coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00
           fail rule/M2Fil.h: 9 of ...   (M3Fil.h 9, M4Fil.h 9, M5Fil.h 10)
           fail rule/Pad.fR_M3: 64 of '6.9. Pad.fR_M3 : Min. recommended M3 exit length is 7.0 um'
           (Pad.fR_M4, _M5, _TM1 64 each, _TM2 94)

No rule of the main or extra decks failed in the core. The density deck's
own table gave GatPoly 13.7% of the die (15% asked), Metal2 33.1% (35%),
and Metal2 at 13.5% in the 800 um window at (400, 800) um: the kit's metal
filler places 5 x 2 um squares on a coarse grid and left the core's gaps
nearly empty (2% of Metal2 fill there). The Pad.fR markers sit at the
bond pads, which the GDS assembly drew from the kit's bond pad script into
the top cell: sign-off holds a bond pad that is not a library cell to the
7 um exit metal that the pad cells' edge does not give.

Changes for the next run
------------------------

- ``flow/cts.tcl``: divider and test clock mux placed side by side at the
  middle of the out_clk sinks and held there; clock gates moved to the
  middle of their registers before the tree; repeaters every 400 um; a tap
  root over two leaves is a ``sg13g2_buf_16``. Supply ports no longer get
  ``set_dont_touch`` (it stopped ``repair_clock_inverters`` at ODB-0372 once
  the supplies had pads).
- ``flow/layers.tcl``: the fitted capacitances, and clock nets routed on
  Metal4 to TopMetal1.
- ``flow/skew_schedule.tcl``: targets set again from the new tree.
- ``flow/route.tcl``: slew and capacitance repair at global route with 20%
  margins.
- ``flow/eco.tcl``: pins over their limits are read from the extracted
  wires, and each such net gets a strong buffer beside its driver.
- ``flow/finish.tcl``: seal ring arguments swapped, and the assembly stops
  unless the ring's outline is the die; a denser front-end fill tile
  (GatPoly bars 4.1 x 3.0 um in place of 4.2 x 1.4 um); a second metal fill
  pass on Metal1 to Metal5 (``flow/metal_fill.py``); the flow platform's
  70 um bond pads placed in the database as cells, joined to their pads'
  nets. The density deck alone on this GDS with the second fill pass left
  only GFil.g (13.7%, before the new front-end tile).

With these, the tree stage on the current RTL read (estimated wires, slow
corner) smp_clk sinks at 2.60 to 2.95 ns (mean 2.75 ns) and out_clk sinks at
2.65 to 3.08 ns (mean 2.86 ns), divider at 1.16 ns, against 3.42 and 3.48
ns before.
