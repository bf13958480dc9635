# Donegal-RSR

Donegal-RSR is an open-loop radio-science recorder and DOR tone tracker for a
deep-space station back end, built as one flat chip in IHP SG13G2. It takes
one complex 8-bit sample per cycle from the digitizer at 100 MS/s, splits the
band into sixteen 6.25 MHz channels with a polyphase filter bank and a
16-point FFT, tracks up to eight tones with predicted phase polynomials and
third-order PLLs, records four chosen channels into ring buffers, and streams
frames and tone records to the recorder over a DDR byte bus. It is
programmed over SPI.

![Final layout](runs/final8/layout.png)

The picture is the routed chip of closure run 8, release 1.3 (run record
`runs/final8/record.rst`, flow of commit 45313f7): pad ring, the four ring
buffers in the east, the record buffer between them, the state and
predicts banks upright beside the tracker, the channelizer in the west.
Registers are coloured by unit. `runs/final8/spares.png` shows where the
spare cells stand.

## State

Main's RTL is that of **release 1.4**, which is not laid out yet: it reads
BASE 0x02 in REVISION and is otherwise release 1.3's RTL
(`runs/revision_register.rst`). Release 1.4 will recover power at the same
function, outline, memories, clocks and pads; its groundwork is in
`runs/power_1_3/record.rst` (where release 1.3's power goes) and
`runs/tree_growth_1_3/record.rst` (why its clock tree grew). Every layout
figure below is release 1.3's.

The layout that is **signed off** is **release 1.3** (commit bdecb22, BASE
0x01): closure
run 8 ends in SIGNOFF PASS for `donegal_rsr`, both modes, three corners,
and passes every own check, and its release run (`signoff run --release`
on commit bdecb22, which records it, in the same build) also ends in
SIGNOFF PASS (30 passed, record 20 of 20). A second build of bdecb22, one
uninterrupted `make signoff` from an empty build, also passes every own
check and ends in SIGNOFF PASS, but its layout differs from the release's
from placement on (`runs/rebuild_1_3.rst`). **Release 1.2** (commit c6d17a4, `runs/final7`) is the
release before it; release 1.1 (e6e0a05) and 1.0 (bd28c49) came earlier.

Release 1.3 readies the chip for fixes in metal and vias alone, at the
outline, units, memories, clocks and pads of release 1.2:

- **Revision register.** REVISION at SPI word 0x0007, read-only: the base
  revision of the RTL (0x01 in release 1.3, 0x02 on main) in bits 15:8 and four metal revision bits in
  bits 3:0, each driven by one cell of a tie-high and tie-low pair
  (`rtl/rsr_metal_bit.sv`), so that moving the bit's wire to the other
  cell changes metal and vias only. It was release 1.3's one RTL change after the
  freeze at 6030c18 (d3c9a84; reason in `runs/revision_register.rst`).
- **Spare cells.** 1,697 spares, 17,919 um2 (2% of the standard-cell area at placement, 1.72% of the final layout's): 87 clusters of inverters,
  buffers, NAND2, NOR2, AOI, OAI, MUX2, XOR2, a flop with reset and two
  diodes, spread by logic density, and 44 diodes beside the SRAM outputs.
  They are inserted after the scan stitch, dont-touch through every stage,
  left out of the scan chains, the scan checks and the clock report by
  name, and listed free by type and place by `make spares`.
- **Shared tie cells.** Each tie serves up to eight pins within 30 um (40
  um checked): 1,766 tie cells serve 8,274 pins (the 6,012 functional tied
  pins and the 2,262 spare inputs), against 6,012 ties in release
  1.2. `flow/check_ties.tcl` checks the ties, the spares and the revision
  pairs after every stage.
- **Held outline.** The floorplan holds release 1.2's die and core and
  fails if they move.
- **Metal-only ECO stage.** `flow/eco_metal.tcl` applies a change list to
  the routed final database, routes only the touched nets and fails if any
  cell changed. Its trial on a copy of the release 1.3 database, revision
  bit 0 set, passes sign-off's `frozen` check (base layers, placement,
  outline and pins kept), its fault (one moved cell must fail `frozen`),
  equivalence against the RTL with the same change, LVS and DRC with the
  kit's extra rules (`runs/final8/record.rst`). That copy is not released.

- **Closure run 8** (flow of commit 45313f7, `runs/final8`): the RTL of
  release 1.3 from a fresh checkout of 238e2af with an empty build folder,
  `make signoff RUN=final8 SIGNOFF_FLAGS=--record` on 8 threads. It stopped
  in the setup ECO stage, whose repair took the slow corner from +0.030 to
  -0.072 ns; 45313f7 lets the stage keep its input when the repair makes
  setup worse and the input meets setup and hold everywhere. The same
  command then went on in the same checkout and build: the stages before
  the setup ECO stage were not run again, since their inputs were the same
  by content. Every own check passes; `signoff run --record` passes every
  check, DRC (with the kit's extra rules) and LVS among them: `SIGNOFF PASS donegal_rsr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`.
  Its figures are in `runs/signoff.csv`. Commits after 45313f7 up to the
  one that records the run change only the README, run records and
  documents.
- An earlier record run of 133e68c stopped in the finishing stage, where
  the tie check counted the bond pads of the 20 supply pads as signal pins
  on a supply net; 238e2af leaves them out (`runs/final8/record.rst`).

## Targets and results

Figures are from closure run 8 (`runs/final8`, flow of 45313f7): sign-off
figures from its `signoff run --record` (`runs/signoff.csv`), the others
from its own checks. The margin is the distance to the limit. Release 1.2's
figure is given where release 1.3 moved it.

| Target (specification) | Limit | Measured | Margin | Run, commit |
|---|---|---|---|---|
| Throughput, sustained workload | 1000 samples per kcycle | 1000 | met | `runs/final8` bench, 45313f7 |
| Lost samples with the recorder ready | 0 | 0 | met | `runs/final8` bench, 45313f7 |
| Setup, both modes, three corners | >= 0 | +0.191 ns (worst: `ch_valid` into the clock-gate enable of queue entry 6, slow), `slack` 36 of 36 | 0.191 ns | `runs/final8`, 45313f7 |
| Hold, both modes, three corners | >= 0 | +0.045 ns (fast, a queue write address into ring buffer 2) | 0.045 ns | `runs/final8`, 45313f7 |
| Chip select into the smp_clk synchronizers | bounded, 20 ns from sck | `constrained` 19 of 19 | met | `runs/final8`, 45313f7 |
| Slew, capacitance, fanout | Liberty and SDC limits | met, `electrical` 19 of 19 | met | `runs/final8`, 45313f7 |
| Clock-pin slew at typical | <= 150 ps | met (`clocks` 13 of 13) | met | `runs/final8`, 45313f7 |
| Insertion delay, unscheduled sinks | <= 3.5 ns | 3.240 ns slow (smp_clk; out_clk 3.127 ns), 2.090 ns typical, 1.428 ns fast | 260 ps (slow; 87 ps in release 1.2) | `runs/final8` clock report, 45313f7 |
| Skew per domain | <= 0.6 ns | smp_clk 0.511, 0.355, 0.278 ns; out_clk 0.376, 0.288, 0.231 ns (slow, typical, fast); sck 0.014 ns | 89 ps (smp_clk, slow) | `runs/final8` clock report, 45313f7 |
| Skew of smp_clk and out_clk together | <= 0.6 ns | 0.511, 0.355, 0.279 ns | 89 ps (slow) | `runs/final8` clock report, 45313f7 |
| Scheduled groups | within 150 ps of target, offset <= 2.0 ns | within 115 ps at slow (banks), 66 ps at fast (banks; phase 49 ps early, 108 ps in release 1.2); largest offset 1.691 ns (capture, slow) | 35 ps (banks, slow); 309 ps (offset) | `runs/final8` clock report, 45313f7 |
| Recorder window at the pins (setup, hold) | >= 0 | 1.298 and 0.536 ns slow, 0.724 and 1.456 ns typical, 0.451 and 2.023 ns fast | 0.451 ns | `runs/final8` clock report, 45313f7 |
| Hold buffers | < 8% of standard-cell area | 1.59% (1,039 cells) | 6.41 points | `runs/final8/hold_buffers.txt`, 45313f7 |
| Static IR drop per rail | <= 3% | VDD 0.36% (4.3 mV), VSS 0.16% (2.0 mV), fed at the pad ring | 2.64 points | `runs/final8`, 45313f7 |
| Power, sustained workload | none | 98.7 mW (96.2 mW in release 1.2) | none | `runs/final8`, 45313f7 |
| DRC, LVS | clean | DRC passes (main deck, the kit's extra rules and density; 852 markers inside the pad cells, where a bond pad meets its I/O cell, are not counted by the tool); LVS passes | met | `runs/final8`, 45313f7 |
| Die outline | <= 7,470,000 um2 | 7,463,300 um2 (3,084 x 2,420 um), held at release 1.2's | 6,700 um2 | `runs/final8`, 45313f7 |
| Utilization | 56% at RTL freeze | 57.6% placed (58.2% in release 1.2), 61.3% final with tree, hold buffers and spares | none | `runs/final8`, 45313f7 |
| Standard cells | about 32,000 planned, 64,000 ceiling | 58,284 in the final layout (1,766 of them tie cells and 1,479 spare logic cells), 3,004 antenna diodes and 218 spare diodes; 60,460 in release 1.2 | 5,716 to the ceiling | `runs/final8/area_by_class.txt`, 45313f7 |
| Spare cells | about 2% of the standard-cell area | 1,697 cells (1,479 logic and flops, 218 diodes), 17,919 um2: 2% of the standard cells at placement, 1.72% in the final layout | none | `runs/final8/area_by_class.txt`, 45313f7 |
| Tie cells | shared, at most 8 pins within 40 um each | 1,766 tie cells (12,817 um2), largest fanout 8, farthest pin 34.8 um; 6,012 ties of 43,633 um2 in release 1.2 | met | `runs/final8`, 45313f7 |
| Metal-only trial | `frozen`, its fault, equivalence, LVS, DRC | revision bit 0 set on a copy of the release 1.3 database: `frozen` 4 of 4, `faults` 1 of 1, `equiv` 6 of 6, LVS 26 of 26, DRC 3 of 3 | met | `runs/final8/record.rst`, 45313f7 |
| Metal-only trial with spares | the same, with the bench, timing and the clock report | a spare flop, buffer, inverter and diode used on a copy of the release 1.3 database: `frozen` 4 of 4, `faults` 1 of 1, `equiv` 6 of 6, `gatesim` 24 of 24, `slack` 36 of 36 (+0.191 and +0.045 ns), `clocks` 13 of 13, our clock report met, antennas, LVS 26 of 26, DRC 3 of 3 | met | `runs/metal_trial_spares.rst`, bdecb22 with the tie check and trial configuration of main |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 19 of 20, 2 survivors listed below | 3 and 5 | `runs/final8`, 45313f7 |
| Gate simulation, synthesized and final netlists | every run passes | 24 of 24 items | met | `runs/final8`, 45313f7 |
| Line and branch coverage | 90% | 100% and 100%, three written exclusions | 10 points | `runs/final8`, 45313f7 |

The standard cells are counted on the final database: every instance that
is not a macro, a pad-ring cell, a filler or an antenna diode; the spare
logic cells count, the spare diodes do not.

## Status

Closed:
- Specification, interface, design notes, the skew schedule, the integration notes and the review table (`doc/`), with the register map, the spare-cell plan, the tie-cell plan and the metal-only ECO procedure of release 1.3. RTL freeze is declared at commit 6030c18. Two changes followed, the revision register in release 1.3 (d3c9a84) and BASE 0x02 for release 1.4 (c967ea5), with their reasons in `runs/revision_register.rst`.
- Full-size RTL of every unit, with bit-exact Python models (`model/`) and unit benches (`tests/unit/`).
- Top-level testbench: twelve runs pass on the RTL, and on the synthesized and final netlists, including the reset sweeps across the SPI handshake (through the data bits of a read) and the ring commit, and REVISION read after every reset, written and read back unchanged.
- Synthesis, scan (four chains of 2,096 to 2,106 flops), pad ring, floorplan on the held outline, power grid, placement with shared ties and spare cells, the clock tree with the skew schedule, routing, the ECO rounds, the setup ECO stage, fill, seal ring, bond pads and GDS, all by `make`.
- The chip select: its sck copy is bounded into the three `smp_clk` synchronizer pins at 20 ns from the sck edge (`flow/constraints/func.sdc`), and `signoff run` times it (`constrained` 19 of 19 in closure runs 6, 7 and 8). `signoff/pending` holds no row.
- The ECO rounds see every change that a round made to the netlist and stand only on a round that changed nothing; a round reroutes only the nets of pins that moved. `make signoff` refuses to start without a new `RUN`.
- Own checks, each seen to fail on a bad input and all run by `make signoff`: floorplan and scan targets (spares left out by name and counted), the held outline, the tie, spare and revision-pair check after every stage (lost and moved revision bits, an overloaded tie, a pin out of reach and a tied pin on a rail must fail it), four-state reset simulation, the queue proof, scan shift through every chain of the final netlist, clock report at three corners, hold-buffer budget with the core utilization, TopMetal2 spacing, and the closing check of the setup ECO stage. All pass in closure run 8.
- Second metal-only trial, with spares (review finding T2, `runs/metal_trial_spares.rst`, `make eco-metal-trial-clone`): on a copy of the release 1.3 database a spare flop takes a copy of an FFT register on its `smp_clk` leaf and drives one of its loads through a spare buffer, with a spare inverter holding its reset and a spare diode on the new net. The stage routed 8 nets with no marker and no antenna violation, the tie check found the 4 used spares named by the list, our clock report met every limit at three corners, and the trial configuration's sign-off passed `frozen` with its fault, equivalence, the bench on both netlists, timing in both modes at three corners, antennas, LVS and DRC with the extra rules (15 checks). The configuration gained the release's pad and clock-offset tables for it.
- Metal-only ECO stage with its bad cases (`make eco-metal-bad`: a list that would move or add a cell, and an input whose cells moved, stop it). The tie check fails on a used spare that no change list names (review finding T4; bad case in `make check-ties-bad`, run in CI on the placement of main's RTL) and its trial (`make eco-metal-trial`) on a copy of the release 1.3 database.
- Hand-off views: `make views` writes the netlist, GDS, abstract LEF, SPEF and a Liberty model at each corner, and the SDC of each mode, and checks that the views time as the database does.
- Groundwork for release 1.4. Release 1.3's 98.7 mW by unit, by cell class and by workload activity on the final netlist, with the changes the figures support and their estimated savings (`runs/power_1_3/record.rst`, `make power-breakdown`). The cause of the clock tree's growth in release 1.3 (`runs/tree_growth_1_3/record.rst`, `make tree-growth`). None of the changes is made.
- The setup ECO stage touches its database (84c67b3), so a kept input no longer carries the input's date and make no longer runs the stage again in each sub-make of `make signoff`. On a copy of closure run 8's build, a second `make signoff` in the same build ran no stage (`runs/stage_dates.rst`).
- CI (`.ci/run`, `make ci`) runs in about 10 minutes: 10 min 25 s for `.ci/run` on commit 63eceb3 with an empty HOME and build folder on 4 threads. Later commits change only the README.

Open:
- Main's RTL (release 1.4, BASE 0x02) has run only through CI: bench, coverage and mutants on the RTL, synthesis and placement, and the early sign-off. It is not laid out, and release 1.4's power changes are not made. The savings in `runs/power_1_3/record.rst` are estimates on the one workload, without glitch power and without the tree cells that a new clock gate needs.
- The flow does not repeat from placement on: a second uninterrupted `make signoff` of bdecb22 from an empty build (`runs/rebuild_1_3.rst`) matched closure run 8 byte for byte through the power grid, but `optimize_mirroring` mirrored 18,584 instances against 18,585, and the tree, routes and ECO rounds differed from there. That build passes every own check and ends in SIGNOFF PASS (30 passed, setup +0.376 ns, hold +0.065 ns), so the release commit closes from an empty build, but its database is not the release's. Dropping the mirroring step (2.1% of HPWL here) or an OpenROAD with the upstream fix was not tried.
- In that second build the ECO rounds did not settle: rounds 5 and 6 each lifted the same four leaves by a few picoseconds, and the reroute of round 6 was not checked by another round (sign-off then passed on the final database).
- The clock tree of release 1.3 has 4,031 cells against 2,392 in release 1.2, and 1,608 of the 1,639 more are the ECO's leaf-lift cells (1,030 leaves lifted in round 1 against 93). The cause is the spread of the whole smp_clk tree, set at the tree stage. Its domain levelling aims the smp_clk sinks 0.25 ns under the out_clk mean. In release 1.3 the ungated out_clk sinks came 0.26 ns earlier than in release 1.2 and the out_clk capture gates only 0.13 ns, so the smp_clk bulk followed the mean down while the latest sinks stayed, and 273 leaves were already outside the ECO's window on estimated wires (6 in release 1.2). The detour of `macro_feed22`'s input (1,418 um for a 311 um box, taken at global route where the Metal4 row across the 40 um gap between state bank B and the record buffer is full) explains none of the lifts. The earlier figures of 1,450 and 1,517 um belong to the routed trial of `runs/eco_ready_trial.rst`, not to the release build. Why the ungated out_clk sinks came earlier was not traced, and the recommended tree-stage changes (`runs/tree_growth_1_3/record.rst`) were not tried.
- The setup ECO stage buffers a weak driver for its critical loads only. Behind an `sg13g2_nor2_1` that kept seven other loads, the buffer made the path 0.10 ns worse; the stage now keeps its input in that case, so the final database has +0.030 ns of setup at the slow corner on the ECO's extraction (+0.191 ns at sign-off).
- Review findings still open (`doc/design_review.rst`): the metal-only stage's stop on an antenna violation and its repair by a listed spare diode or a change of layer have not been exercised, since no trial raised a violation (T9); the spare mix has no delay cells or clock gates (T10).
- The cell count is 1.8 times the planned 32,000, mostly in the tracker, whose per-tone state follows from the accumulator widths that the Doppler rates require.
- Two mutant survivors remain. Bit 27 of the frame time stuck at 0 (11, `rsr_pfb`) shows only after 2^27 samples without a marker, 1.34 s at 100 MHz, which would take over 20 minutes of simulation. The specification says what the time does without markers, but nothing presets the counter, so no bench run gets there. The write enable of queue entry 0 stuck at 1 (95, `rsr_tracker_queue`) overwrites only a free entry, or the head on the edge that pops it. `tests/formal/queue_overwrite` proves on the tracker by k-induction (sby, smtbmc with z3) that an entry written without an accepted push is never read while it holds a sample, and the proof fails on a tracker that lets a full queue wait (`make formal-queue`). Sign-off still counts 95 as a survivor.
- The static drop treats the pad ring's rails as ideal: the pads are black boxes to the analysis, so the sources are the 38 VDD and 41 VSS straps that reach the pad ring (`scripts/supply_feeds.tcl`).

## Building

Required tools: the `signoff` sign-off command, Yosys (with `read_slang`),
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, sby with z3 and
Python 3 with numpy, with the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan with pads, power grid, placement (`build/flow/`) |
| `make ci` | the test command: unit benches, placement, floorplan check, four-state check, the queue proof, the outline, tie and scan-bypass checks with their bad cases, the metal-only trial's RTL patch (`make eco-metal-patch`), sign-off bench, coverage and mutants, early sign-off |
| `make cts route eco eco-setup finish` | clock tree with the skew schedule, routing, the ECO rounds on the routed database, the setup ECO stage, fill, seal ring, bond pads and GDS |
| `make views` | hand-off views in `build/flow/views/`: netlist, GDS, LEF, SPEF and Liberty per corner, SDCs |
| `make back-checks` | clock report, hold-buffer report, TopMetal2 spacing, each with its bad case |
| `make formal-queue` | the queue proof and its bad case |
| `make handoff-docs RUN=name` | the as-built skew schedule and pad ring tables in `doc/` and the hold-buffer report in `runs/name/` |
| `make spares` | the free spare cells of the final database by type and place (`NEAR="x y"` sorts them by distance from a point) |
| `make eco-metal ECO_LIST=file` | the metal-only ECO stage: a change list applied to the final database, only touched nets routed, new database and GDS in `build/flow/eco_metal/` (`make eco-metal-cells` lists the spares and revision cells to write a list from; `make eco-metal-bad` runs its bad cases) |
| `make eco-metal-trial` | on a copy of a released final database in a build of its own: revision bit 0 set by the stage, the RTL with the same change synthesized, and the trial configuration's `frozen` (with its fault), equivalence, LVS and DRC |
| `make pictures-final RUN=name`, `make area-by-class RUN=name` | the layout and spare-cell pictures and the standard cells by class of the final database, into `runs/name/` |
| `make power-breakdown POWER_BUILD=dir POWER_SIGNOFF=dir` | a sign-off run's power by unit and class, and the workload run on the final netlist that gives clock-gate, register and SRAM port activity, as tables in `runs/power_1_3/` (`make power-breakdown-bad` runs the bad cases) |
| `make tree-growth TREE_BUILD=dir` | the clock-tree study of `runs/tree_growth_1_3`: the feeds' input nets stage by stage, the gap between bank B and the record buffer, sink arrivals and leaf lifts, tree cells by origin |
| `make signoff RUN=name` | everything to GDS, the views, the own checks, the scan shift on the final netlist, the hand-off reports and the full `signoff run` (`SIGNOFF_FLAGS=--record` records its figures, `SIGNOFF_FLAGS=--release` applies the release bars; the two go in runs of their own) |

`make ci` is what `.ci/run` calls. Stages rerun only when the content of
their inputs changes. `build/` may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `donegal_rsr` is the chip top |
| `tb/` | top-level testbench |
| `model/` | reference model and the generators of coefficient tables and test cases |
| `tests/` | unit benches, generated cases and bad inputs for the own checks |
| `flow/` | Yosys and OpenROAD scripts by stage, constraints by mode |
| `scripts/` | own checks and pictures |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, design notes, review table, integration notes |
| `runs/` | run table, run records, pictures and report excerpts |
