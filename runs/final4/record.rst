Closure run 4: capture target, ECO stop test and leaf repair
============================================================

This run took the frozen RTL (commit 6030c18) from synthesis to GDS in a
fresh checkout with an empty build folder, ``make signoff
SIGNOFF_FLAGS=--record RUN=final4`` on 8 threads. Four flows ran in that
checkout, each on a later commit; each restarted at the first stage whose
inputs had changed by content, so the stages up to routing ran once:

- 9807b4e: stopped in its second ECO round, which started from a latest
  sink of 3.595 ns (cause below).
- fe7641d: stopped in its fourth ECO round, which started from 3.509 ns.
- c27df86: ran to GDS, and its clock report met every limit, but its
  netlist named 66 cells like nets: the scan shift check and every sign-off
  check that reads the netlist stopped in their readers. The run was
  stopped.
- 988bbb8: renames those cells in the finishing stage, so only that stage
  and what follows ran again. Its figures are the recorded ones.

The layout picture is ``layout.png``; the hold-buffer report is
``hold_buffers.txt``; the worst setup and hold path of each mode and corner
are in ``worst_paths.txt``.

What changed against ``runs/final3``
------------------------------------

``runs/final3`` left three own misses: the capture group 2.025 ns ahead of
the unscheduled sinks at the slow corner (limit 2.0 ns), ECO rounds that
never ended on a round that stood, and 74 ps of insertion margin.

- **Capture target** (9807b4e). The capture flops had 0.495 ns of hold slack
  at the pins at the slow corner with the group at 1.03 ns, so hold allows
  about 1.5 ns there, while the ECO's lift of early leaves raises the mean
  of the unscheduled sinks that the offset counts from. The target moved
  from 1.05 to 1.15 ns (fast 0.42 to 0.47 ns); the specification's clock
  section gives the reason.
- **ECO stop test** (9807b4e). The test counted pins over the slew or
  capacitance limit on pad and clock nets, which the ECO never repairs, and
  leaves it could not lift by less than the smallest delay cell. It now
  counts only repairable pins, and a round whose repairs change no cell
  writes its input as it stands. On the release-1.0 database the round
  after the last one stood so (below).
- **Early leaves lifted at their register pins** (fe7641d). In the first
  flow of this run a branch buffer that drove registers and a leaf buffer
  was delayed at its input, and the leaf below it was lifted again: its
  sinks came 0.5 ns after the lift's aim and insertion reached 3.595 ns. A
  buffer that drives anything other than the registers being lifted now
  gets the delay in front of those register pins. The lift aims 0.45 ns
  under the latest sink and starts 0.5 ns under it (before: 0.4 and 0.45),
  which keeps 0.1 ns of skew margin and raises the mean less.
- **Late leaves sized up with their branch** (fe7641d, c27df86). A buffer
  with a sink over 3.45 ns at the slow corner goes from sg13g2_buf_8 to
  sg13g2_buf_16, and so does the buffer above it. Sized up alone (second
  flow), six leaves on one branch loaded it and their sibling passed
  3.5 ns.
- **Bench** (65e2afd). The SPI handshake sweep now moves the chip reset
  through the data bits of a read: the bits sent before the reset are the
  register's and the rest are zero, as the interface document now says.
  A design that keeps the read word through the reset fails 12 of its 20
  reads (scratch run; the mutated RTL was not committed).

The tree and route stages
-------------------------

The tree stage is the same in all four flows (it depends only on the
placement and the schedule)::

   Levelling: smp_clk sinks at 2.814 ns, out_clk sinks at 3.050 ns
   [INFO RSZ-0032] Inserted 850 hold buffers.
   Schedule divider  target 1.160 ns, arrival 1.221 ns
   Schedule capture  target 1.150 ns, arrival 1.004 ns
   Schedule banks    target 2.000 ns, arrival 1.882 ns
   Schedule phase    target 3.780 ns, arrival 3.749 ns
   Tree smp_clk: 7944 sinks, arrival 2.722 to 3.160 ns, mean 2.876 ns, skew 0.439 ns (estimated wires)
   Tree out_clk: 393 sinks, arrival 2.869 to 3.241 ns, mean 3.064 ns, skew 0.372 ns (estimated wires)

The capture group is aimed 0.1 ns early, at 1.05 ns, and the ECO trims it
to its target on extracted wires. Global route had no overflow (14.24% of
the resources) and gave 1.772 ns of setup slack at the slow corner;
detailed routing ended with no violation (3.57 m of wire) and no antenna
violation

Routed, before the ECO, the slow corner read on extracted wires
(``6_route.odb``)::

   smp_clk  7944 sinks  2.713 to 3.481 ns, mean 3.023, skew 0.769
            5% at 2.825 ns or earlier, 5% at 3.334 ns or later
            943 leaves with a first sink over 0.45 ns ahead of the latest,
            757 over 0.5 ns
   out_clk   393 sinks  3.003 to 3.469 ns, mean 3.219, skew 0.466

The tree was balanced on estimated wires to 0.439 ns, and routing made its
late side 0.3 ns later (the branch ``clkbuf_7_72__f`` and the gated
branches of the quasar writer of lane 0 hold the latest sinks). In
``runs/final3`` the same stage routed to a latest sink of 3.401 ns.

ECO rounds of the flows
-----------------------------

Figures at the start of each round, read on the extracted wires of the
round before, slow corner:

.. list-table::
   :header-rows: 1

   * - Flow, round
     - latest smp_clk sink (ns)
     - leaves to lift
     - buffers to size up
     - capture group (ns)
     - nets rerouted
   * - 9807b4e, 1
     - 3.481
     - 943
     - (no sizing)
     - 1.014
     - 2,386
   * - 9807b4e, 2
     - 3.595
     - 860
     - (no sizing)
     - 1.142
     - stopped
   * - fe7641d, 1
     - 3.481
     - 757
     - 16
     - 1.014
     - 2,434
   * - fe7641d, 2
     - 3.471
     - 207
     - 2
     - 1.144
     - 466
   * - fe7641d, 3
     - 3.502
     - 129
     - 1
     - 1.144
     - 162
   * - fe7641d, 4
     - 3.509
     - 84
     - 0
     - 1.144
     - 53, stopped before its reroute
   * - c27df86, 1
     - 3.481
     - 757
     - 20
     - 1.014
     - 2,452
   * - c27df86, 2
     - 3.444
     - 162
     - 0
     - 1.144
     - 367
   * - c27df86, 3
     - 3.443
     - 13
     - 0
     - 1.144
     - 20
   * - c27df86, 4
     - 3.443
     - 5
     - 0
     - 1.144
     - 2

The first flow diverged: the 3.595 ns sinks hang on ``clkbuf_leaf_296``,
behind a ``sg13g2_dlygate4sd1_1`` that lifted it, under
``clkbuf_7_47__f``, which had itself been lifted (``sg13g2_dlygate4sd2_1``
and ``sg13g2_buf_2`` in front of it) because it also drove early registers.
The second flow's latest sinks hang on ``clkbuf_leaf_421`` and
``clkbuf_leaf_424``, which were not sized up, on the branch
``clknet_7_72__leaf`` whose six other leaves were; each round then chased
a later latest sink.

The flow of c27df86 (and 988bbb8, which reused its ECO) converged: the latest sink stayed at 3.443 to 3.444 ns from
the second round on, and the leaves to lift fell from 757 to 162, 13 and 5.
Its fourth round is the last one that make runs, so its reroute of two nets
is checked by sign-off alone. Before its repair each round's own session
read 0.461, 0.536, 0.067 and 0.126 ns of negative setup slack at the slow
corner (the last on ``p2_frequency_term[38]``, under a leaf that was sized
up and came earlier), and ``repair_timing`` left +0.112, +0.012, +0.042 and
+0.027 ns.

Names in the netlist
--------------------

The netlist of c27df86 declared 66 nets and cells of the same name (for
example ``eco_leaf_delay21819``): delay cells take numbered names from one
counter and their nets from another, and the ECO's new lifts at register
pins inserted enough of them for the numbers to meet. Sign-off stopped in
Yosys on every check that reads the netlist::

   ERROR rtl  ... final.v:183951: ERROR: Cannot add cell `\eco_leaf_delay21819'
         because a signal with the same name was already created at final.v:60052
   FAIL  parasitics  0 of 3 items passed
         fail slow_1p08V_125C: 60 of 61332 loaded nets have no or partial
         parasitics (unrouted or open?): eco_leaf_delay21819, ...

Every one of those nets was routed (a scan of the database found no
multi-pin net without wire, and 66 nets named like a cell). The finishing
stage of 988bbb8 renames such a cell with the suffix ``_cell`` before it
writes the views (``Unique names: 66 cells renamed``), and the checks above
then pass.

Own checks
----------

All ran in ``make signoff`` on 988bbb8. Clock report, slow corner, func::

   Domain                  Sinks  Minimum     Mean  Maximum     Skew
   smp_clk rise             7944    2.935    3.095    3.443    0.508
   out_clk rise              393    3.010    3.225    3.446    0.436
   sck rise                   57    1.394    1.406    1.413    0.019
   Group     Edge  Sinks   Target  Minimum  Maximum    Error   Offset
   divider   rise      2    1.160    1.235    1.236   +0.076   -1.859
   capture   rise     17    1.150    1.108    1.227   +0.077   -1.951
   banks     rise      3    2.000    1.994    2.091   +0.091   -1.036
   phase     fall      1    3.780    3.768    3.768   -0.012   +0.003
   rec_clk window at the pins: setup slack 0.743 ns, hold slack 0.594 ns
   Clock report: every limit met

Typical: skew 0.376 (smp_clk) and 0.313 ns (out_clk), latest sink 2.246 ns,
window 0.375 and 1.479 ns, phase flop at 2.431 ns (no target). Fast: skew
0.317 and 0.235 ns, latest sink 1.566 ns, every group within 42 ps of its
target, window 0.211 and 2.036 ns. Shift mode meets every limit at the
three corners as well. The bad case
(a capture tap 0.5 ns late) fails as before.

The other own checks pass: floorplan and scan targets (placed utilization
58.1%), the four-state reset check on the RTL and the synthesized netlist
(and its bad case), the queue proof (and its bad case), the chip-select
check at slow and fast (and its bad case), scan shift through all four
chains of the final netlist (and a swapped chain), hold buffers 1,660
cells, 2.43% of standard-cell area, core utilization 61.8%
(``hold_buffers.txt``), TopMetal2 spacing (and its bad case).

Hold buffers rose from 988 to 1,660: the route of this run left 392
endpoints under 30 ps of hold at the fast corner (20 in ``runs/final3``),
and the first ECO round gave each a delay cell.

Sign-off
--------

``signoff run --record`` on 988bbb8, every check (signoff 1.6d)::

   PASS  lock, design, size, bench, placement, structure, antenna, grid,
         parasitics, corners, slack (36 of 36), crossings, equiv, coverage,
         macros, sdc, exceptions, clocks, mutants, gatesim, power, routing,
         ir, rtl, goals
   PASS  lvs          26 of 26 items passed, 1331 s
   PASS  drc          3 of 3 items passed, 2603 s
           note: not counted: 852 markers inside black boxes, where a bond
           pad meets its I/O cell (Pad.fR_M2 ... Pad.fR_TM2)
   FAIL  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 1 pins over; worst
           u_pad_s_scan_en.u_io/p2c 1.208 ns (at most 1.2)
           fail slew/shift/slow_1p08V_125C: the same pin, 1.208 ns
   OPEN  constrained  18 of 19 items passed
           fail crossings/func: sck to smp_clk: no bound on the paths to
           u_core.u_regs.req_sync_reg/RESET_B, u_core.u_regs.u_cs_sync.stage1_reg/D
           and 1 more [open: tool: ...]
   figures: setup_slack_ns=0.11896 hold_slack_ns=0.072827 power_mw=98.086
            wire_length_um=3.6033e+06 cell_area_um2=1.0803e+06 die_area_um2=7.4633e+06
   SIGNOFF FAIL donegal_rsr (not signed off): 27 passed; failed: electrical;
   open: constrained; not applicable: frozen, rebuilt, levels, faults, record

The figures went to ``runs/signoff.csv`` (commit 9686f5d). This run is not
a release run: DRC ran with the kit's extra rules, which a release run of
this size leaves out. Static drop: VDD 4.2 mV (0.35%), VSS 2.1 mV (0.17%).
Standard cells in the final layout: 61,913 (6,012 tie cells) and 3,028
antenna diodes.

The tool row is the one of ``runs/final3``; it was run again here and
fails the same way, since the lock's ``max_delay_ns`` and the interface's
16 ns input delay on ``spi_cs_n`` have not changed. The electrical miss is
the core pin of the ``scan_en`` input pad, which the ECO listed on its
last round (1.217 ns on its own extraction) and left alone, as it leaves
every net that a pad cell drives.

ECO stop test on the release-1.0 database
-----------------------------------------

The ECO of 9807b4e was run by hand, outside make, on the last round's
database of ``runs/final3`` (its round 4), as round 5 and then round 6.
Round 5 trimmed the capture group to its new target (1.036 to 1.131 ns) and
lifted leaves; round 6 found 21 leaves under the lift threshold, changed no
cell, and wrote its input as it stood::

   ECO: 0 pins over the slew or capacitance limit on extracted wires, 15 more on pad or clock nets left alone
   ECO: smp_clk latest ordinary sink at 3.410 ns, 21 leaves to delay
   ECO: the repairs changed no cell, the routed database stands

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless stated)
     - ``runs/final3`` (1501d64)
     - this run (988bbb8)
   * - latest unscheduled sink
     - 3.426 ns
     - 3.446 ns
   * - smp_clk skew, slow, typical, fast
     - 0.459, 0.340, 0.270 ns
     - 0.508, 0.376, 0.317 ns
   * - capture offset
     - 2.025 ns (miss)
     - 1.951 ns
   * - recorder window setup, hold (slow)
     - 0.838, 0.498 ns
     - 0.743, 0.594 ns
   * - sign-off setup, hold
     - +0.309, +0.067 ns
     - +0.119, +0.073 ns
   * - hold buffers
     - 988 (1.52%)
     - 1,660 (2.43%)
   * - sign-off checks failed
     - ``constrained`` (tool row)
     - ``constrained`` (tool row), ``electrical`` (``scan_en`` pad, 8 ps)
   * - sign-off power, wire
     - 96.4 mW, 3.58 m
     - 98.1 mW, 3.60 m
   * - standard cells, diodes
     - 60,590, 2,987
     - 61,913, 3,028

Open after this run: the tool row of ``constrained``; the ``scan_en`` pad
pin, whose fix (let the ECO buffer the core side of an input pad, and skip
only nets on a top-level port) reruns the ECO stage and was not run; the
ECO's last round, which lifted five leaves, so that its reroute is checked
by sign-off alone; and 54 ps of insertion margin. No release run was made
on 988bbb8, so release 1.0 (bd28c49) is still the last release.

