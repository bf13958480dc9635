# Donegal-RSR

Donegal-RSR is an open-loop radio-science recorder and DOR tone tracker for a
deep-space station back end, built as one flat chip in IHP SG13G2. It takes
one complex 8-bit sample per cycle from the digitizer at 100 MS/s, splits the
band into sixteen 6.25 MHz channels with a polyphase filter bank and a
16-point FFT, tracks up to eight tones with predicted phase polynomials and
third-order PLLs, records four chosen channels into ring buffers, and streams
frames and tone records to the recorder over a DDR byte bus. It is
programmed over SPI.

![Final layout](runs/final7/layout.png)

The picture is the routed chip of closure run 7 (run record
`runs/final7/record.rst`, flow of commit 06eb550): pad ring, the four ring
buffers in the east, the record buffer between them, the state and
predicts banks upright beside the tracker, the channelizer in the west.
Registers are coloured by unit.

## State

The design is **signed off**: closure run 7 ends in SIGNOFF PASS for
`donegal_rsr`, both modes, three corners, and passes every own check.
Its release run (`signoff run --release` on commit c6d17a4, which records
it, in the same build) also ends in SIGNOFF PASS (30 passed, record 20 of
20). This layout is named **release 1.2** (commit c6d17a4).

- **Closure run 7** (flow of commit 06eb550, `runs/final7`): the frozen RTL
  of 6030c18, from a fresh checkout with an empty build folder, `make
  signoff RUN=final7 SIGNOFF_FLAGS=--record` on 8 threads. Every own check
  passes, the clock report at three corners in both modes among them.
  `signoff run --record` passes every check, DRC (with the kit's extra
  rules) and LVS among them, and `constrained` 19 of 19: `SIGNOFF PASS
  donegal_rsr: 29 passed; not applicable: frozen, rebuilt, levels, faults,
  record`. Its figures are in `runs/signoff.csv`. Commits after 06eb550 up
  to the one that records the run change only the README, run records and
  documents.
- **Closure run 6** (commit 45bc5e1, `runs/final6`) passed `signoff run`
  but missed two limits of the own clock report at the slow corner (smp_clk
  and out_clk together 0.649 ns against 0.6 ns, phase flop 0.181 ns late
  against 0.150 ns); 06eb550 is its fix in the ECO.
- **Release 1.1** (commit e6e0a05, `runs/final5`) and **release 1.0**
  (commit bd28c49, `runs/final3`) came before; each left the sck copy of
  the chip select unbounded under the former 10 ns limit.

## Targets and results

Figures are from closure run 7 (`runs/final7`, flow of 06eb550): sign-off
figures from its `signoff run --record` (`runs/signoff.csv`), the others
from its own checks. The margin is the distance to the limit.

| Target (specification) | Limit | Measured | Margin | Run, commit |
|---|---|---|---|---|
| Throughput, sustained workload | 1000 samples per kcycle | 1000 | met | `runs/final7` bench, 06eb550 |
| Lost samples with the recorder ready | 0 | 0 | met | `runs/final7` bench, 06eb550 |
| Setup, both modes, three corners | >= 0 | +0.324 ns (worst: tracker queue index into the predicts bank, slow), `slack` 36 of 36 | 0.324 ns | `runs/final7`, 06eb550 |
| Hold, both modes, three corners | >= 0 | +0.053 ns (shift, fast, into the SPI request synchronizer) | 0.053 ns | `runs/final7`, 06eb550 |
| Chip select into the smp_clk synchronizers | bounded, 20 ns from sck | `constrained` 19 of 19 | met | `runs/final7`, 06eb550 |
| Slew, capacitance, fanout | Liberty and SDC limits | met, `electrical` 19 of 19 | met | `runs/final7`, 06eb550 |
| Clock-pin slew at typical | <= 150 ps | met (`clocks` 13 of 13) | met | `runs/final7`, 06eb550 |
| Insertion delay, unscheduled sinks | <= 3.5 ns | 3.413 ns slow (smp_clk; out_clk 3.201 ns), 2.161 ns typical, 1.466 ns fast | 87 ps (slow) | `runs/final7` clock report, 06eb550 |
| Skew per domain | <= 0.6 ns | smp_clk 0.500, 0.336, 0.266 ns; out_clk 0.290, 0.186, 0.145 ns (slow, typical, fast); sck 0.014 ns | 100 ps (smp_clk, slow) | `runs/final7` clock report, 06eb550 |
| Skew of smp_clk and out_clk together | <= 0.6 ns | 0.501, 0.336, 0.266 ns | 99 ps (slow) | `runs/final7` clock report, 06eb550 |
| Scheduled groups | within 150 ps of target, offset <= 2.0 ns | within 95 ps at slow (banks), 108 ps at fast (phase); largest offset 1.939 ns (capture, slow) | 42 ps (phase, fast); 61 ps (offset) | `runs/final7` clock report, 06eb550 |
| Recorder window at the pins (setup, hold) | >= 0 | 1.007 and 0.861 ns slow, 0.547 and 1.655 ns typical, 0.339 and 2.149 ns fast | 0.339 ns | `runs/final7` clock report, 06eb550 |
| Hold buffers | < 8% of standard-cell area | 1.73% (1,122 cells) | 6.27 points | `runs/final7/hold_buffers.txt`, 06eb550 |
| Static IR drop per rail | <= 3% | VDD 0.32% (3.8 mV), VSS 0.22% (2.6 mV), fed at the pad ring | 2.68 points | `runs/final7`, 06eb550 |
| Power, sustained workload | none | 96.2 mW | none | `runs/final7`, 06eb550 |
| DRC, LVS | clean | DRC passes (main deck, the kit's extra rules and density; 852 markers inside the pad cells, where a bond pad meets its I/O cell, are not counted by the tool); LVS passes | met | `runs/final7`, 06eb550 |
| Die outline | <= 7,470,000 um2 | 7,463,300 um2 (3,084 x 2,420 um) | 6,700 um2 | `runs/final7`, 06eb550 |
| Utilization | 56% at RTL freeze | 58.2% placed, 61.2% final with tree and hold buffers | none | `runs/final7`, 06eb550 |
| Standard cells | about 32,000 planned, 64,000 ceiling | 60,460 in the final layout (6,012 of them tie cells), 3,002 antenna diodes | 3,540 to the ceiling | `runs/final7`, 06eb550 |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 19 of 20, 2 survivors listed below | 3 and 5 | `runs/final7`, 06eb550 |
| Gate simulation, synthesized and final netlists | every run passes | 24 of 24 items | met | `runs/final7`, 06eb550 |
| Line and branch coverage | 90% | 100% and 100%, three written exclusions | 10 points | `runs/final7`, 06eb550 |

The standard cells are counted on the final database: every instance that
is not a macro, a pad-ring cell, a filler or an antenna diode.

## Status

Closed:
- Specification, interface, design notes, the skew schedule, the integration notes and the review table (`doc/`). RTL freeze is declared at commit 6030c18, and the RTL is unchanged since.
- Full-size RTL of every unit, with bit-exact Python models (`model/`) and unit benches (`tests/unit/`).
- Top-level testbench: twelve runs pass on the RTL, and on the synthesized and final netlists, including the reset sweeps across the SPI handshake (now through the data bits of a read) and the ring commit.
- Synthesis, scan (four chains of 2,096 to 2,106 flops), pad ring, floorplan, power grid, placement, the clock tree with the skew schedule, routing, the ECO rounds, the setup ECO stage, fill, seal ring, bond pads and GDS, all by `make`.
- The chip select: its sck copy is bounded into the three `smp_clk` synchronizer pins at 20 ns from the sck edge (`flow/constraints/func.sdc`), and `signoff run` times it (`constrained` 19 of 19 in closure runs 6 and 7). `signoff/pending` holds no row. The own chip-select check and its bad case, which stood in while the former limit left the paths unbounded, are gone.
- The ECO rounds see every change that a round made to the netlist (added, removed and resized cells, pins moved to other nets, split clock nets) and stand only on a round that changed nothing; `make signoff` refuses to start without a new `RUN`.
- Own checks, each seen to fail on a bad input and all run by `make signoff`: floorplan and scan targets, four-state reset simulation, the queue proof, scan shift through every chain of the final netlist, clock report at three corners (insertion, skew, schedule, offsets, recorder window), hold-buffer budget with the core utilization, TopMetal2 spacing, and the closing check of the setup ECO stage (`make eco-setup-bad`, which builds its own setup miss). All pass in closure run 7; in closure run 6 all passed but the clock report at the slow corner.
- Hand-off views: `make views` writes the netlist, GDS, abstract LEF, SPEF and a Liberty model at each corner, and the SDC of each mode, and checks that the views time as the database does.
- CI (`.ci/run`, `make ci`) runs in about 7 to 8 minutes: 8 min 3 s for `.ci/run` on commit 784a2ca with an empty HOME and build folder on 4 threads, beside an 8-thread flow run (6 min 29 s on 94b4712 alone).

Open:
- At the slow corner the latest unscheduled sink is 87 ps under the
  insertion limit (smp_clk, 3.413 ns), and the phase flop sits 108 ps
  early at the fast corner against 150 ps: the slow and fast targets of
  the phase group cannot both be met closely by delay alone.
- An ECO round on release 1.2 rerouted every net of a rewired cell, and
  every net its pins were on before: round 2 of closure run 6 rerouted 1,443
  nets for six new cells, and round 4 of closure run 7 383 nets for two. It
  cost router time, not timing. On this branch a round touches only the
  nets of the pins that moved.
- The cell count is 1.9 times the planned 32,000, mostly in the tracker,
  whose per-tone state follows from the accumulator widths that the
  Doppler rates require, and in the tie cells that scan flops without a
  reset need (6,012, one per tied pin).
- Two mutant survivors remain. Bit 27 of the frame time stuck at 0 (11, `rsr_pfb`) shows only after 2^27 samples without a marker, 1.34 s at 100 MHz, which would take over 20 minutes of simulation. The specification says what the time does without markers, but nothing presets the counter, so no bench run gets there. The write enable of queue entry 0 stuck at 1 (95, `rsr_tracker_queue`) overwrites only a free entry, or the head on the edge that pops it. `tests/formal/queue_overwrite` proves on the tracker by k-induction (sby, smtbmc with z3) that an entry written without an accepted push is never read while it holds a sample, and the proof fails on a tracker that lets a full queue wait (`make formal-queue`). Sign-off still counts 95 as a survivor.
- The static drop treats the pad ring's rails as ideal: the pads are black boxes to the analysis, so the sources are the 38 VDD and 41 VSS straps that reach the pad ring (`scripts/supply_feeds.tcl`).
- `tests/unit/infra/lint.sh` failed on release 1.2: Verilator reports
  SYNCASYNCNET on the two reset nets that the assertions' `disable iff`
  reads. This branch waives the warning with its reason and runs the lint
  in `make unit`.

Release 1.3 (branch `eco-ready`, not merged, not signed off): a revision
register with four metal-programmable bits, spare cells (1,697, 1.99% of
the standard-cell area), shared tie cells (1,766 serving 8,274 pins), a
held outline and a metal-only ECO stage with its sign-off configuration.
Its flow routes clean. Its first trial read the latest smp_clk sink at
3.773 ns in the first ECO round, from a branch fed around the record
buffer macro; with loads across a macro hung on a tree buffer on their own
side, that figure is 3.206 ns, but 1,111 early leaves, a late phase flop
and -0.71 ns of setup at the slow corner remain open
(`runs/eco_ready_trial.rst` on that branch).

## Building

Required tools: the `signoff` sign-off command, Yosys (with `read_slang`),
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, sby with z3 and
Python 3 with numpy, with the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan with pads, power grid, placement (`build/flow/`) |
| `make ci` | the test command: unit benches, placement, floorplan check, four-state check, sign-off bench, coverage and mutants, early sign-off |
| `make cts route eco eco-setup finish` | clock tree with the skew schedule, routing, the ECO rounds on the routed database, the setup ECO stage, fill, seal ring, bond pads and GDS |
| `make views` | hand-off views in `build/flow/views/`: netlist, GDS, LEF, SPEF and Liberty per corner, SDCs |
| `make back-checks` | clock report, hold-buffer report, TopMetal2 spacing, each with its bad case |
| `make formal-queue` | the queue proof and its bad case |
| `make handoff-docs RUN=name` | the as-built skew schedule and pad ring tables in `doc/` and the hold-buffer report in `runs/name/` |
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
