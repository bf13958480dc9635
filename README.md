# Donegal-RSR

Donegal-RSR is an open-loop radio-science recorder and DOR tone tracker for a
deep-space station back end, built as one flat chip in IHP SG13G2. It takes
one complex 8-bit sample per cycle from the digitizer at 100 MS/s, splits the
band into sixteen 6.25 MHz channels with a polyphase filter bank and a
16-point FFT, tracks up to eight tones with predicted phase polynomials and
third-order PLLs, records four chosen channels into ring buffers, and streams
frames and tone records to the recorder over a DDR byte bus. It is
programmed over SPI.

![Final layout](runs/final6/layout.png)

The picture is the routed chip of closure run 6 (run record
`runs/final6/record.rst`, commit 45bc5e1): pad ring, the four ring buffers
in the east, the record buffer between them, the state and predicts banks
upright beside the tracker, the channelizer in the west. Registers are
coloured by unit.

## State

The design is **not signed off**, and release 1.2 is not named. The latest
full run passes `signoff run` (SIGNOFF PASS) but misses two limits of the
own clock report, so `make signoff` failed.

- **Closure run 6** (commit 45bc5e1, `runs/final6`): the frozen RTL of
  6030c18 with the flow of 45bc5e1, from a fresh checkout with an empty
  build folder, `make signoff RUN=final6 SIGNOFF_FLAGS=--record` on 8
  threads. It is the first full run under the locked limit of 20 ns on
  `set_max_delay`, which lets the sck copy of the chip select be bounded
  into its `smp_clk` synchronizers. `signoff run --record` passes every
  check, DRC (with the kit's extra rules) and LVS among them, and
  `constrained` 19 of 19: `SIGNOFF PASS donegal_rsr: 29 passed; not
  applicable: frozen, rebuilt, levels, faults, record`. Its figures are in
  `runs/signoff.csv`. Every own check passes but the clock report at the
  slow corner in func mode: the smp_clk and out_clk sinks together spread
  0.649 ns (limit 0.6 ns; each domain alone 0.506 and 0.432 ns), and the
  phase flop came 0.181 ns after its target (limit 0.150 ns).
- **Fix** (commit 06eb550, `flow/eco.tcl`): the ECO lifts early leaves of
  both clocks against the latest sink of either, and hangs a late
  scheduled group higher on its own branch. One ECO round of it on the
  routed database of closure run 6 brought the clock report within every
  limit at the three corners in both modes (0.510 ns together, phase
  -0.026 ns slow and -0.114 ns fast), and a second round found nothing to
  repair. That database was not finished or signed off; a record run of
  06eb550 from a fresh checkout is the next step.
- **Release 1.1** (commit e6e0a05, `runs/final5`) remains the latest
  release: it passed every check but one item of `constrained` (the sck
  copy of the chip select, which the former 10 ns limit could not bound)
  and met every own check. **Release 1.0** (commit bd28c49, `runs/final3`)
  came before it.

## Targets and results

Figures are from closure run 6 (`runs/final6`, commit 45bc5e1): sign-off
figures from its `signoff run --record` (`runs/signoff.csv`), the others
from its own checks. The margin is the distance to the limit.

| Target (specification) | Limit | Measured | Margin | Run, commit |
|---|---|---|---|---|
| Throughput, sustained workload | 1000 samples per kcycle | 1000 | met | `runs/final6` bench, 45bc5e1 |
| Lost samples with the recorder ready | 0 | 0 | met | `runs/final6` bench, 45bc5e1 |
| Setup, both modes, three corners | >= 0 | +0.324 ns (worst: tracker queue index into the predicts bank, slow), `slack` 36 of 36 | 0.324 ns | `runs/final6`, 45bc5e1 |
| Hold, both modes, three corners | >= 0 | +0.054 ns (shift, fast) | 0.054 ns | `runs/final6`, 45bc5e1 |
| Chip select into the smp_clk synchronizers | bounded, 20 ns from sck | `constrained` 19 of 19 | met | `runs/final6`, 45bc5e1 |
| Slew, capacitance, fanout | Liberty and SDC limits | met, `electrical` 19 of 19 | met | `runs/final6`, 45bc5e1 |
| Clock-pin slew at typical | <= 150 ps | met (`clocks` 13 of 13) | met | `runs/final6`, 45bc5e1 |
| Insertion delay, unscheduled sinks | <= 3.5 ns | 3.419 ns slow (smp_clk; out_clk 3.202 ns), 2.164 ns typical, 1.470 ns fast | 81 ps (slow) | `runs/final6` clock report, 45bc5e1 |
| Skew per domain | <= 0.6 ns | smp_clk 0.506, 0.340, 0.271 ns; out_clk 0.432, 0.271, 0.192 ns (slow, typical, fast); sck 0.014 ns | 94 ps (smp_clk, slow) | `runs/final6` clock report, 45bc5e1 |
| Skew of smp_clk and out_clk together | <= 0.6 ns | **0.649 ns slow (miss)**, 0.368 typical, 0.271 fast | -49 ps | `runs/final6` clock report, 45bc5e1 |
| Scheduled groups | within 150 ps of target, offset <= 2.0 ns | **phase +0.181 ns at slow (miss)**; the other groups within 95 ps at slow and every group within 52 ps at fast; largest offset 1.939 ns (capture, slow) | -31 ps (phase); 61 ps (offset) | `runs/final6` clock report, 45bc5e1 |
| Recorder window at the pins (setup, hold) | >= 0 | 1.192 and 0.649 ns slow, 0.661 and 1.524 ns typical, 0.413 and 2.063 ns fast | 0.413 ns | `runs/final6` clock report, 45bc5e1 |
| Hold buffers | < 8% of standard-cell area | 1.74% (1,131 cells) | 6.26 points | `runs/final6/hold_buffers.txt`, 45bc5e1 |
| Static IR drop per rail | <= 3% | VDD 0.32% (3.8 mV), VSS 0.22% (2.6 mV), fed at the pad ring | 2.68 points | `runs/final6`, 45bc5e1 |
| Power, sustained workload | none | 96.1 mW | none | `runs/final6`, 45bc5e1 |
| DRC, LVS | clean | DRC passes (main deck, the kit's extra rules and density; 852 markers inside the pad cells, where a bond pad meets its I/O cell, are not counted by the tool); LVS passes | met | `runs/final6`, 45bc5e1 |
| Die outline | <= 7,470,000 um2 | 7,463,300 um2 (3,084 x 2,420 um) | 6,700 um2 | `runs/final6`, 45bc5e1 |
| Utilization | 56% at RTL freeze | 58.2% placed, 61.2% final with tree and hold buffers | none | `runs/final6`, 45bc5e1 |
| Standard cells | about 32,000 planned, 64,000 ceiling | 60,436 in the final layout (6,012 of them tie cells), 3,004 antenna diodes | 3,564 to the ceiling | `runs/final6`, 45bc5e1 |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 19 of 20, 2 survivors listed below | 3 and 5 | `runs/final6`, 45bc5e1 |
| Gate simulation, synthesized and final netlists | every run passes | 24 of 24 items | met | `runs/final6`, 45bc5e1 |
| Line and branch coverage | 90% | 100% and 100%, three written exclusions | 10 points | `runs/final6`, 45bc5e1 |

The standard cells are counted on the final database: every instance that
is not a macro, a pad-ring cell, a filler or an antenna diode.

## Status

Closed:
- Specification, interface, design notes, the skew schedule, the integration notes and the review table (`doc/`). RTL freeze is declared at commit 6030c18, and the RTL is unchanged since.
- Full-size RTL of every unit, with bit-exact Python models (`model/`) and unit benches (`tests/unit/`).
- Top-level testbench: twelve runs pass on the RTL, and on the synthesized and final netlists, including the reset sweeps across the SPI handshake (now through the data bits of a read) and the ring commit.
- Synthesis, scan (four chains of 2,096 to 2,106 flops), pad ring, floorplan, power grid, placement, the clock tree with the skew schedule, routing, the ECO rounds, the setup ECO stage, fill, seal ring, bond pads and GDS, all by `make`.
- The chip select: its sck copy is bounded into the three `smp_clk` synchronizer pins at 20 ns from the sck edge (`flow/constraints/func.sdc`), and `signoff run` times it (`constrained` 19 of 19 in closure run 6). `signoff/pending` holds no row. The own chip-select check and its bad case, which stood in while the former limit left the paths unbounded, are gone.
- The ECO rounds see every change that a round made to the netlist (added, removed and resized cells, pins moved to other nets, split clock nets) and stand only on a round that changed nothing; `make signoff` refuses to start without a new `RUN`.
- Own checks, each seen to fail on a bad input and all run by `make signoff`: floorplan and scan targets, four-state reset simulation, the queue proof, scan shift through every chain of the final netlist, clock report at three corners (insertion, skew, schedule, offsets, recorder window), hold-buffer budget with the core utilization, TopMetal2 spacing, and the closing check of the setup ECO stage (`make eco-setup-bad`, which builds its own setup miss). In closure run 6 all pass but the clock report at the slow corner.
- Hand-off views: `make views` writes the netlist, GDS, abstract LEF, SPEF and a Liberty model at each corner, and the SDC of each mode, and checks that the views time as the database does.
- CI (`.ci/run`, `make ci`) runs in about 7 to 8 minutes: 8 min 3 s for `.ci/run` on commit 784a2ca with an empty HOME and build folder on 4 threads, beside an 8-thread flow run (6 min 29 s on 94b4712 alone).

Open:
- The two clock-report misses of closure run 6 above, and with them the
  record run and release run that would name release 1.2. The fix of
  06eb550 was checked on that run's routed database only.
- At the slow corner the latest unscheduled sink is 81 ps under the
  insertion limit (smp_clk, 3.419 ns), and with the fix the phase flop
  sits 114 ps early at the fast corner against 150 ps: the slow and fast
  targets of the phase group cannot both be met closely by delay alone.
- An ECO round reroutes every net of a rewired cell, and every net its
  pins were on before: round 2 of closure run 6 rerouted 1,443 nets for six
  new cells. It costs router time, not timing. Branch `eco-ready` touches
  only the nets of the pins that moved; that change is not on this branch.
- The cell count is 1.9 times the planned 32,000, mostly in the tracker,
  whose per-tone state follows from the accumulator widths that the
  Doppler rates require, and in the tie cells that scan flops without a
  reset need (6,012, one per tied pin).
- Two mutant survivors remain. Bit 27 of the frame time stuck at 0 (11, `rsr_pfb`) shows only after 2^27 samples without a marker, 1.34 s at 100 MHz, which would take over 20 minutes of simulation. The specification says what the time does without markers, but nothing presets the counter, so no bench run gets there. The write enable of queue entry 0 stuck at 1 (95, `rsr_tracker_queue`) overwrites only a free entry, or the head on the edge that pops it. `tests/formal/queue_overwrite` proves on the tracker by k-induction (sby, smtbmc with z3) that an entry written without an accepted push is never read while it holds a sample, and the proof fails on a tracker that lets a full queue wait (`make formal-queue`). Sign-off still counts 95 as a survivor.
- The static drop treats the pad ring's rails as ideal: the pads are black boxes to the analysis, so the sources are the 38 VDD and 41 VSS straps that reach the pad ring (`scripts/supply_feeds.tcl`).
- `tests/unit/infra/lint.sh` fails on this branch: Verilator reports
  SYNCASYNCNET on the two reset nets that the assertions' `disable iff`
  reads. It is not part of `make ci` here. Branch `eco-ready` waives the
  warning with its reason and runs the lint in `make unit`.
- The doc/ tables generated from a run (`doc/skew_schedule_built.inc`,
  `doc/pad_ring.inc`) still describe release 1.1; closure run 6 was not
  released.

Release 1.3 (branch `eco-ready`, not merged, not signed off): a revision
register with four metal-programmable bits, spare cells (1,697, 1.99% of
the standard-cell area), shared tie cells (1,766 serving 8,274 pins), a
held outline and a metal-only ECO stage with its sign-off configuration.
Its flow routes clean, but its first ECO round reads the latest smp_clk
sink at 3.773 ns: a branch fed around the record buffer macro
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
