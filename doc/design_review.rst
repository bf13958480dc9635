Design review
=============

The plan of Donegal-RSR was reviewed twice before design work. Each finding
below is a concrete case that was worked through the plan and failed. The
specification carries all the fixes. Findings R1 to R11 come from the first
review, which covered ordinary operation, limits and mode changes, and the
budgets. Findings S1 to S6 come from a second review of the revised plan and
were found by reading, without a run. Findings T1 to T12 come from a third
review, of the plan for release 1.3 (revision register, spare cells, shared
tie cells and a metal-only ECO stage), by two reviewers who got only the
specification and that plan. Their status is given for branch
``eco-ready``, where that work stands; release 1.3 has not been built.

The table records what covers each finding and whether it has run. The
testbench runs are named by their ``+test`` argument. The status column is
updated as runs land.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 19 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - The out_clk divider clocked as an ordinary ``smp_clk`` sink (about
       2.5 ns) puts the out_clk sinks 3.9 to 4.5 ns from the pad. This is
       over the 3.5 ns insertion limit and 1.5 to 2 ns after the ``smp_clk``
       sinks that they exchange data with.
     - high
     - The divider and its test mux input form an early scheduled group. The
       out_clk sinks are balanced to the ``smp_clk`` arrival.
     - Clock report on the routed database at each corner
       (``runs/final5``): out_clk sinks 3.23 ns mean against 3.10 ns for
       smp_clk at the slow corner, latest sink 3.45 ns, divider offset
       -1.86 ns. Sign-off hold on the ``smp_clk`` to out_clk paths at all
       three corners.
     - run and passed (``runs/final5``, commit da914b3): insertion, skew and
       the divider group met at every corner, hold met. Missed in
       ``runs/final6`` (commit 45bc5e1): with the out_clk root buffered, the
       out_clk sinks ended 0.13 ns ahead of the smp_clk sinks and the two
       together spread 0.649 ns at the slow corner (limit 0.6 ns); the ECO of
       06eb550 brought them to 0.510 ns on that layout. Run and passed again in
       ``runs/final7`` (flow of 06eb550): 0.501 ns together at the slow
       corner, every clock limit met at three corners
   * - R2
     - A two-flop ``rst_n`` synchronizer on sck releases only after two sck
       edges, which fall inside the first frame. The first command after
       each reset loses two bits.
     - high
     - ``rst_n`` does not reach the sck domain. The SPI frame logic is
       cleared while ``spi_cs_n`` is high, and requests are levels. A request
       that is high when ``smp_clk`` leaves reset is ignored.
     - ``+test=first_access``, ``+test=reset_alone``, and
       ``+then=spi_reset_sweep``, which moves ``rst_n`` and the SPI clear
       across every cycle of the request and ready handshake
     - run and passed (bench, commit 2e867af), and the sweep on
       the RTL of 6030c18; since 65e2afd the sweep also moves ``rst_n``
       through the data bits of a read
   * - R3
     - With eight tones, one tone retuned in mid-frame gives nine arrivals
       for eight start slots. All slots are used, so the extra wait never
       drains, and after a few retunes the write-back passes 16 cycles and
       the queue overflows.
     - high
     - A sample that cannot start within 8 cycles of its arrival is dropped,
       counted and flagged in the next record of that tone.
     - ``+test=retune``, with the tracker assertions on wait, write-back and
       queue depth
     - run and passed (bench, commit 2e867af)
   * - R4
     - The recorder output pads are rated 2.6 pF at the slow corner against
       the 10 pF board load, so the capacitance and slew checks fail on ten
       pins, although the pad tables reach 30 pF.
     - high
     - The output pad pins are listed as macro pins held to the limits of
       the SDC, which come from the range of the pad tables. The DDR budget
       uses the 10 pF delays.
     - Sign-off electrical checks and port budgets at three corners
       (``runs/final5``)
     - run and passed (``runs/final5``, commit da914b3): the output pad
       pins pass, recorder outputs met with at least 0.24 ns at every
       corner, ``electrical`` passes (19 of 19)
   * - R5
     - The digitizer figures read either as a stable window or as output
       delays. Under both readings the early capture clock had been set for
       the fast corner, while hold binds at the slow one.
     - high
     - The figures are input delays of 1.0 ns (min) and 5.5 ns (max),
       captured on the next edge. The capture group has a target per corner.
     - Sign-off port budgets and hold at three corners, skew-schedule report
       on the routed database (``runs/final5``)
     - run and passed (``runs/final5``, commit da914b3): capture group within
       77 ps of its target at slow and 42 ps at fast, offset from the
       ordinary sinks 1.951 ns at slow, digitizer port paths met
   * - R6
     - Eight tones that dump in the same frame need 32 record words in 16
       cycles against one write a cycle, so 16 words are lost.
     - medium
     - Dump intervals are multiples of 8 frames and tone *i* dumps only in
       frames congruent to *i* modulo 8.
     - ``+test=dumps``
     - run and passed (bench, commit 2e867af)
   * - R7
     - On a read whose data follows the address at once, the request
       synchronizer, the register or predicts read and the ready
       synchronizer take two to three sck cycles, so the first data bits
       are stale.
     - medium
     - A read frame carries 8 dummy bits between command and data.
     - ``+test=spi``
     - run and passed (bench, commit 2e867af)
   * - R8
     - A soft reset of one side moves only that side's ring-buffer pointer,
       so the framer sends hundreds of words again or sends them twice.
     - medium
     - Either soft reset realigns the read pointer to the commit pointer
       over the timed path, and the framer closes its frame with a gap flag.
     - ``+test=soft_reset``, and ``+then=ring_reset_sweep``, which moves
       both soft resets across the commit of every ring one cycle at a time
     - run and passed (bench, commit 2e867af), and the sweep on
       the RTL of 6030c18; since 65e2afd the sweep also moves ``rst_n``
       through the data bits of a read
   * - R9
     - Rewriting the eight predicts words of a running tone over SPI takes
       about 23 us (144 samples), during which samples use a mix of old and
       new coefficients.
     - medium
     - Two sets of four words a tone. SPI writes the idle set, and a commit
       at a programmed sample time switches the tone at one sample.
     - ``+test=retune``
     - run and passed (bench, commit 2e867af)
   * - R10
     - The ``rec_clk`` phase flop runs on the falling edge, which the input
       pad delays 0.55 to 1.05 ns more than the rising edge. Buffer-built
       offsets also halve at the fast corner, so fixed targets miss the
       150 ps tolerance.
     - medium
     - Offsets are derived from propagated arrivals with the input
       transition of ``smp_clk`` in the SDC. Targets are stated and checked
       per corner.
     - Skew-schedule report at each corner and the recorder port budget
       (``runs/final5``); the targets are derived from the measured window
       in the specification's clock section
     - run and passed (``runs/final5``, commit da914b3): phase flop 12 ps
       from its slow target and 39 ps from its fast one, window slack at
       least 0.211 ns at every corner. Missed in ``runs/final6`` (commit
       45bc5e1): phase flop 181 ps after its slow target, window slack at
       least 0.413 ns; the ECO of 06eb550 brought it to 26 ps early at slow
       and 114 ps early at fast on that layout. Run and passed again in
       ``runs/final7`` (flow of 06eb550): 21 ps early at slow and 108 ps
       early at fast, window slack at least 0.339 ns at every corner
   * - R11
     - Two 1024x32 buffers side by side (1,411 um) do not fit the east half
       of the core, the north row with the record buffer needs 2,154 um, and
       stacked state banks put about 265 signals across two macros.
     - medium
     - The ring buffers form a 2x2 block on the east edge with the framer,
       record buffer and output stage between the pairs. The state and
       predicts banks stand upright beside the tracker with their pins
       facing it. The core width follows from the macro blocks and 56%
       utilization.
     - Floorplan and placement run (``runs/place``) with its picture and
       congestion map
     - run and passed (placement, commit 0cdab72)
   * - S1
     - A 64-bit state word cannot hold the NCO polynomial or the third-order
       loop at a useful resolution. Earth rotation gives about 1 Hz/s of
       X-band Doppler rate, which is 2\ :sup:`-45` cycle per frame per frame
       and rounds to zero in a 32/32 split. Three loop values of about
       21 bits move in steps of 18.6 MHz/s.
     - high
     - Widths are derived from the smallest Doppler rate and the loop
       bandwidth. The low-order bits of phase, frequency and integrators
       stay in per-tone registers, and the banks hold the high parts.
     - Width derivation in the tracker notes, ``+test=retune`` and
       ``+test=workload`` against the model. Because the model uses the
       widths of the RTL, the resolution check of the model in the tracker
       unit test covers them too.
     - run and passed (bench, commit 2e867af)
   * - S2
     - Retuning one tone drops a sample of another. A tone moved from slot
       15 to slot 0 makes an untouched tone in slot 1 wait 9 cycles.
     - high
     - A retuned tone takes no sample for one whole frame before its first
       sample in the new channel.
     - ``+test=retune`` (no drops) and the tracker assertion on the wait
     - run and passed (bench, commit 2e867af)
   * - S3
     - The allowed dump intervals exceed the recorder bandwidth. Eight tones
       dumping every 8 frames and four quasar channels need 24 bytes a frame
       against 16.
     - high
     - The minimum dump interval is 32 frames. Shorter settings are
       rejected.
     - ``+test=dumps``, ``+test=workload`` (no loss with ``rec_ready`` high)
     - run and passed (bench, commit 2e867af)
   * - S4
     - A recorder stall longer than a ring buffer holds had no defined
       result.
     - medium
     - A full buffer discards whole blocks, or whole records for tones, and
       counts them. The first block accepted afterwards starts a new
       timestamped frame with the gap flag.
     - ``+test=stall``
     - run and passed (bench, commit 2e867af)
   * - S5
     - Two tone records can need the write port of the record buffer at the
       same time, for example tone 0 in slot 15 and tone 1 in slot 0 dumping
       in consecutive frames.
     - medium
     - A queue for two whole records sits ahead of the write port.
     - ``+test=dumps``
     - run and passed (bench, commit 2e867af)
   * - S6
     - An SPI write that overlaps a short reset still takes effect, because
       its request rises after the reset has ended.
     - medium
     - After reset the ``smp_clk`` side ignores SPI requests until it has
       seen a synchronized ``spi_cs_n`` high.
     - ``+test=first_access``, ``+test=reset_alone``, and
       ``+then=spi_reset_sweep`` with ``rst_n`` from 40 ns before to 120 ns
       after a write request
     - run and passed (bench, commit 2e867af), and the sweep on
       the RTL of 6030c18; since 65e2afd the sweep also moves ``rst_n``
       through the data bits of a read
   * - T1
     - The closure targets of release 1.3 list only physical checks, while
       the RTL changes after freeze and tie sharing moves every tied pin,
       the SRAM control pins included. Without the bench on both netlists and
       an equivalence result at release, a later metal fix has no baseline.
     - high
     - The release 1.3 sign-off runs the whole bench on the RTL and on the
       synthesized and final netlists (``gatesim``) and the equivalence of
       the netlists (``equiv``). The tie check fails a tie net that mixes
       SRAM, spare and other loads.
     - ``make signoff`` of release 1.3; ``make check-ties-bad``
     - run and passed: closure run 8 (``runs/final8``), ``gatesim`` 24 of
       24 and ``equiv`` 6 of 6 on release 1.3; the tie check's bad cases
       fail as they should
   * - T2
     - The metal-only trial flips one revision bit, which uses no spare, cuts
       no shared tie net and touches no timed path. The first real fix would
       be the first use of the stage on spares, clocks and antennas.
     - high
     - A second trial uses spare gates, a spare flop on ``smp_clk`` and a
       spare diode, and passes timing at three corners, the clock report and
       the bench.
     - second trial on the release 1.3 database (``make
       eco-metal-trial-clone``, ``runs/metal_trial_spares.rst``)
     - run and passed on a copy of the release 1.3 database: a spare flop
       on an ``smp_clk`` leaf, a spare buffer, a spare inverter and a spare
       diode; ``frozen``, its fault, equivalence, the bench on both
       netlists, timing in both modes at three corners, the clock report,
       antennas, LVS and DRC with the extra rules
   * - T3
     - A database compare may miss a change in base layers that keeps every
       placement, such as fill on Activ or GatPoly written again or a master
       swapped in place.
     - high
     - The metal-only stage writes no fill below Metal1 and changes no
       master. Sign-off's ``frozen`` check judges the layers with a
       ``[[fault]]`` that moves one cell.
     - ``frozen`` with its fault in the trial configuration
     - run and passed on a copy of the release 1.3 database
       (``runs/final8``): ``frozen`` 4 of 4, and its fault fails it
   * - T4
     - Spares left out of checks by name stay left out once a fix has used
       them, so a used spare flop escapes the clock report and the scan
       check.
     - high
     - The tie check calls a spare free by its connections (inputs on spare
       ties, outputs open). A used spare must be named by a ``cell`` line of
       the fix's change list (``SPARES_LISTED``, which ``make eco-metal``
       sets), or the check fails.
     - ``make check-ties`` after each stage, ``make check-ties-bad``
       (``tests/cases/own/spare_used.tcl``: a spare diode joined to a flop's
       D net)
     - the bad case fails the check with ``spare spare_antennanp_1 is used,
       and no change list names it`` and passes with its list, on the
       placement of the release 1.4 RTL; the scan checks still leave spares
       out by name and print their count
   * - T5
     - Spare flops are not scan flops. A fix that uses one adds state that
       test cannot load or observe, and its clock needs a leaf of the tree.
     - medium
     - Spare flops have their clock and reset tied low, so that they hold
       0. The specification's test section lists their faults as not
       testable. A fix that uses one needs new patterns.
     - ``scripts/check_floorplan.tcl`` and the scan shift, which count the
       spares they leave out
     - run on a trial placement (1,697 spares, 87 flops left out)
   * - T6
     - Spare inputs on the tie nets of functional pins: a wrong cut in a
       fix floats a functional pin.
     - medium
     - Spare inputs go to tie cells of their own cluster, and SRAM control
       pins share a tie only with pins of the same SRAM.
     - ``make check-ties-bad``
     - run on a trial placement, passed; the bad cases fail
   * - T7
     - A revision bit is swapped at the tie cell pins on Metal1, so every
       revision change needs new Metal1 and Via1 masks.
     - medium
     - Accepted: a fix that changes the revision touches Metal1 and Via1.
       The pair is placed side by side so the swap is one short route.
     - the trial's ``frozen`` run
     - run: the trial's swap of revision bit 0 on the release 1.3 database
       passes ``frozen`` (``runs/final8``)
   * - T8
     - Every revision bit reads 0 at release 1.3, so a bit with no driver
       or folded to a constant also reads 0 in the bench.
     - medium
     - The tie check fails a bit that is not driven by exactly one cell of
       its pair. The trial flips a bit and checks equivalence against an
       RTL with the same change.
     - ``make check-ties-bad`` (bit moved); the trial's equivalence run
     - run: the bad case fails as it should, and the trial's equivalence
       against the RTL with bit 0 set passes on the release 1.3 database
       (``runs/final8``)
   * - T9
     - Cutting a spare input from its tie exposes its gate to antenna
       charge on the new route.
     - medium
     - Spare diodes are left unconnected and placed in every cluster and
       beside the SRAM outputs. The metal-only stage repairs antennas with
       them or by a change of layer.
     - antenna check of the second trial (T2); ``make
       eco-metal-antenna-bad`` and ``make eco-metal-trial-antenna``
     - run: the trial's new net carries a spare diode, and the stage and
       sign-off found no antenna violation. On release 1.4's released
       database a clone whose buffered net runs 389 um stops the stage on
       that net (Metal4, 227.94 against 200, ``make eco-metal-antenna-bad``),
       and two listed spare diodes repair it and the rerouted original net;
       the trial's 15 sign-off checks pass (``runs/metal_trial_1_4.rst``).
       A repair by a change of layer was not exercised
   * - T10
     - The spare mix has no delay cells and no clock gates, and a spread by
       logic density puts most spares where routing is tightest.
     - medium
     - Release 1.4: each cluster holds the two delay cells of the hold
       repair (``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd3_1``) and a
       clock gate (``sg13g2_slgcp_1``) in place of the XOR2 and one NAND2
       and NOR2, at the same 2% of cell area (75 clusters). The spread is
       unchanged.
     - ``make check-ties-bad`` (a spare clock gate and delay cells off their
       ties, an unlisted used delay cell and clock gate); ``make spares``;
       ``runs/spares_1_4.rst``
     - run at placement of release 1.4's flow; the metal-only stage with
       the new types was not run on a routed database
   * - T11
     - The area balance of the held outline was not given.
     - low
     - Ties fell from 43,633 to 12,875 um2 and spares take 17,919 um2
       (1.99%) in a trial placement, at 57.6% utilization against 58.1%.
       In the final layout of release 1.3: ties 12,817 um2 (1,766 cells),
       spares 17,919 um2 (1.72% of the standard-cell area), standard cells
       1,042,576 um2 against 1,040,660 um2 in release 1.2, 57.6% placed
       and 61.3% final utilization.
     - trial placement on the release 1.2 flow; closure run 8
       (``runs/final8/area_by_class.txt``)
     - run
   * - T12
     - A read of the new register at an aliased address, or a bench that
       holds the expected revision as a literal, can pass for the wrong
       reason.
     - low
     - The ``spi`` run reads REVISION, writes it and reads it back, and
       reads the other registers unchanged.
     - ``+test=spi``, ``+test=reset_alone``
     - run and passed on the RTL of branch ``eco-ready``; aliases not read

Power recovery (release 1.4)
----------------------------

Findings P1 to P5 come from a review, by reading, of the plan for release
1.4, which recovers power at release 1.3's function, outline and targets.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 19 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - P1
     - The predicts word loads every cycle, and a bus read of predicts
       word 0x1038 takes it in an odd cycle with no start valid. Gated as a
       rarely loading group or by the stage valid, the read returns the
       last start's word. Five low-order p2 groups read 0% only because the
       workload's predicts and low-order state are constant.
     - high
     - The predicts word opens on ``p1_valid | spi_read_1``, the bank's read
       enable a cycle later. It and the low-order groups are valid-gated
       (class B), with savings counted at a 50% valid share.
     - the bench's ``spi`` run; ``make formal-tracker-gates`` (tracker miter
       against release 1.3, and the run from reset); the tracker unit
       bench's ``predicts_word`` assertion; ``make formal-tracker-gates-bad``
       (predicts word on the stage valid must fail)
     - run and passed on the RTL (``runs/gates_1_4/tracker_gates.rst``);
       in the release build of release 1.4 (``runs/final11``) the bench
       passes on the final netlist (``gatesim`` 24 of 24); the stage gates
       are open in 50% of the workload's cycles on the same final database
       (``runs/power_1_4``)
   * - P2
     - New gates' enables judged at placement with ideal clocks read 0.7
       to 1.0 ns better than after the tree, since a gated branch sits up
       to 0.7 ns early. The dump count's exact enable comes from the queue's
       push cone, which holds release 1.3's worst setup path.
     - medium
     - Each gate's enable is timed with its clock pin 0.7 ns early at
       placement and with propagated clocks after the tree
       (``scripts/gate_enable_slack.tcl``), and taken only with 0.2 ns of
       slack. The dump count opens on stage-1 flops, and the drop gates on
       ``queue_full``, outside the push cone.
     - ``scripts/gate_enable_slack.tcl`` on the placed and tree databases;
       the release run's slack
     - run on the first trial (``runs/trial_1_4``): no gate under 0.2 ns at
       placement or after the tree, the new gates from 1.35 ns; on the tree
       of b54708f, whose gates are split by region, none of 382 gates and
       copies under 0.2 ns (0.401 ns, queue entry 2); the release build's
       tree stage is the same database, and its sign-off reads +0.334 ns of
       setup (``runs/final11``)
   * - P3
     - A cap on clock nets through the 40 um gap at its clock-layer tracks
       never binds, since signals fill the Metal4 row and only about nine
       clock nets got through in either release.
     - medium
     - The tree stage keeps at most 5 clock nets across any gap under
       60 um between macros, moves further loads to a tree net on their own
       side, and splits each clock gate's registers by region, so that no
       gated tree spans a gap.
     - ``make tree-at-global-route`` (``scripts/gap_detours.tcl`` fails on a
       clock net routed round a macro)
     - open: on the RTL before the gates, 7 nets through the gap and none
       round a macro (``runs/tree_stage_1_4``); with the gates, 13 through
       and 4 round, and with gate copies 6 through and 2 round
       (``runs/trial_1_4``); with gates split by region (b54708f), 5
       through and 2 round, the latest sink 3.250 ns at global route and
       3.373 ns routed (``runs/tree_region_1_4``); the release build has
       the same tree and meets the insertion limit at 3.365 ns
       (``runs/final11``); a budget of three on its placement sent none
       round and cut the ECO's lifts from 1,222 to 268, but missed the banks
       group by 31 ps and read setup at +0.18996 ns, and is not taken
       (``runs/gap_budget_trial.rst``)
   * - P4
     - A target of 200 ECO leaf-lift cells is out of reach by the named
       means and does not count the tree stage's own levelling cells.
     - medium
     - The target is sign-off's clock group power (17.0 mW at most), and
       the tree's cells are reported by origin with every levelling delay
       cell of the tree stage and the ECO.
     - ``clock_power_mw`` in the release run; ``make tree-cells``
     - met in the release build of release 1.4: ``clock_power_mw``
       16.36 mW and ``goals`` pass (``runs/final11``); 178 levelling cells
       of the tree stage and 1,222 ECO leaf lifts (1,733 in release 1.3),
       3,827 tree cells in all against 4,031
       (``runs/final11/tree_cells.txt``); the lifts draw 1.50 mW
       (``runs/power_1_4``)
   * - P5
     - One instance mirrored differently moved a second build of release
       1.3 by 0.3 mW, 89 round-1 lifts, 0.19 ns of setup and one ECO round.
     - medium
     - Both stages mirror by ``flow/mirror.tcl``, which visits cells in
       database order and takes only a strict gain, in place of
       ``optimize_mirroring``.
     - two builds of one commit compared by ``scripts/compare_builds.py``
     - run: two builds of f4b28a3 and two of b54708f, each pair at 8
       threads, identical through the routed database
       (``runs/repeat_1_4``); the release build of c92cfd2 and the closure
       build of c023fd4 hold the same databases from synthesis to the final
       one, the global route apart (bytes only), after ECO rounds run in
       two checkouts (``runs/repeat_1_4/builds_c92cfd2.txt``)

Metal revision 1 (release 1.4.1)
--------------------------------

Findings M1 to M5 come from a review, by reading, of the plan for STATUS
DROPPED as a metal-only change on release 1.4's base layers. The runs named
below are those of the stage on a copy of the release build's final
database (``runs/metal_revision_1``), and each was repeated with the same
result in the release build of release 1.4.1 (``runs/final12``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 19 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - M1
     - A rebuild of release 1.4 that differs from the released base in one
       cell's place or orientation gives masks that miss that cell on the
       base wafers, while frozen, LVS and the bench all pass against the
       rebuild. Two GDS files of release 1.4 differed in bytes for a cause
       not found.
     - high
     - ``eco/release_1_4.fingerprint`` from the release build (instances
       by name, master, place and orientation, and every non-metal GDS
       layer by content). ``make metal1`` stops unless its start matches.
       The GDS bytes differ only in the BGNLIB and BGNSTR dates.
     - ``make metal1-start``, ``make metal1-start-bad`` (one cell moved
       4.8 um), ``scripts/gds_record_diff.py``
     - run: the release build and the closure build of release 1.4 give the
       same fingerprint; 599 dated records are the only difference
   * - M2
     - A scheduled leaf (banks, divider, capture, phase) puts the new flop
       up to 1 ns early: hold about -0.75 ns into the read-data register.
     - medium
     - The flop hangs on ``clknet_leaf_360_core_smp_clk_regs``, the leaf of
       the bus sequencer's state register, with no scheduled sink and no
       gate. The clock report names it as an added sink and checks its
       leaf, its root and its arrival against the window of the other
       unscheduled sinks.
     - ``make metal1-clock`` at three corners, its bad case on a capture
       flop (``make metal1-clock-bad``), and the paths through the flop
     - run: arrival 3.021 ns in 2.853 to 3.365 ns at the slow corner; hold
       at the flop's D 0.430 ns (func, fast) and 0.190 ns (shift, fast)
   * - M3
     - The STATUS read strobe and the word select may not exist as nets, and
       a full compare takes about 15 gates.
     - medium
     - Found by name and driver in the release netlist: the inverted
       discards, the local read hit, the STATUS word select and the
       inverted decode state. The change takes ten spares of two clusters.
     - the feasibility record; equivalence with the patched RTL
     - run: equiv 6 of 6, and it fails against the release RTL
   * - M4
     - A STATUS read aborted after its command clears DROPPED without
       delivering it.
     - medium
     - The Interface document states it, and the integration notes tell
       software to read the QDROPn counts after an aborted frame.
     - bench: ``dropped`` cuts STATUS reads after 16, 20, 24, 40 and 53
       edges and checks the bit cleared and the counts
     - run: passes on the patched RTL, fails on the release RTL
   * - M5
     - Between two falling-edge flops the new flop is passed through in one
       cycle, the chain does not grow and DROPPED is never shifted out.
     - medium
     - The flop joins chain 2 between ``wait_count[2]`` and ``state[2]``,
       two rising-edge flops on its own leaf, through a spare ``mux2`` on
       the scan enable.
     - ``make metal1-scan``: chain 2 must shift one cycle longer than the
       release listing, and a 1 captured by DROPPED must shift out; the
       release database must fail both
     - run: chain 2 shifts 2,103 cycles, DROPPED read out after 528

The first review also recomputed several budgets of the plan and found them
sound: the queue schedule for every fixed set of eight tones in sixteen slots
(worst wait 8 cycles, write-back 15 cycles after arrival, no clash on a bank
or with SPI), the ring-buffer depth of 327.7 us, the quasar share of the
recorder bandwidth (50%), the pad counts per side and the hold-buffer area
budget. The second review later found that the tone records could exceed the
remaining bandwidth (S3).
