# Donegal-RSR

Donegal-RSR is an open-loop radio-science recorder and DOR tone tracker for a
deep-space station back end, built as one flat chip in IHP SG13G2. It takes
one complex 8-bit sample per cycle from the digitizer at 100 MS/s, splits the
band into sixteen 6.25 MHz channels with a polyphase filter bank and a
16-point FFT, tracks up to eight tones with predicted phase polynomials and
third-order PLLs, records four chosen channels into ring buffers, and streams
frames and tone records to the recorder over a DDR byte bus. It is
programmed over SPI.

![Final layout](runs/final5/layout.png)

The picture is the routed chip of closure run 5 (run record
`runs/final5/record.rst`, commit da914b3): pad ring, the four ring buffers
in the east, the record buffer between them, the state and predicts banks
upright beside the tracker, the channelizer in the west. Registers are
coloured by unit.

## State

The design is **not signed off**: `signoff run` ends in SIGNOFF OPEN, with
one item open as a tool row.

- **Closure run 5** (commit da914b3, figures recorded in e6e0a05): the frozen
  RTL of 6030c18 with the flow of da914b3, built from a fresh checkout.
  Every own check passes, the clock report included (insertion, skew,
  schedule and offsets at three corners). `signoff run --record` passes 28
  checks, DRC and LVS among them, and leaves `constrained` open on the
  tool row below: `SIGNOFF OPEN donegal_rsr (not signed off): 28 passed;
  open: constrained`. Later commits change documents, and the setup
  stage's path when it finds nothing to repair, with its bad case
  (e2a3b93); the repair path that built this layout is unchanged.
  Its release run (`signoff run --release` on e6e0a05, same build) passes
  29 checks, the record among them (20 of 20 figures equal), and fails
  `constrained` on the same tool row, since a release admits no open item.
  This layout is named **release 1.1** (commit e6e0a05).
- **Release 1.0** (commit bd28c49, `runs/final3`), the previous release: the same RTL with the
  flow of 1501d64. Its release run passes 29 checks and fails `constrained`
  on the same tool row; its own clock report missed the capture offset at
  the slow corner (2.025 ns against 2.0 ns).

The listed miss of closure run 5:

- `constrained`, one item (tool): the check asks a bound on the `sck` copy
  of `spi_cs_n` into the three `smp_clk` synchronizer pins, but that copy
  carries the interface's 16 ns input delay, which no bound within the
  10 ns limit on `set_max_delay` can hold. The same paths keep the 10 ns
  bound through the pin's `smp_clk` copy, with 7.6 ns to spare at the slow
  corner, and `make chip-select` checks them in its place. Three SDC forms
  were tried (the pending row lists them); feeding the synchronizers from
  an `sck` flop instead of the pin would let a frame that overlaps a chip
  reset write, which the specification's reset section forbids.

## Targets and results

Every figure is from closure run 5 (`runs/final5`), commit da914b3: the
flow in a fresh checkout, the own checks, and `signoff run --record` on
every check (figures in `runs/signoff.csv`, commit e6e0a05).

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, sustained workload | 1000 samples per kcycle | 1000 | `runs/final5` bench, da914b3 |
| Lost samples with the recorder ready | 0 | 0 | `runs/final5` bench, da914b3 |
| Setup, both modes, slow, typical and fast corners | >= 0 | +0.241 ns (worst: `rec_frame` output at fast; +0.459 ns at slow), `slack` 36 of 36 | `runs/final5`, da914b3 |
| Hold, both modes, three corners | >= 0 | +0.073 ns (fast) | `runs/final5`, da914b3 |
| Slew, capacitance, fanout | Liberty and SDC limits | met, `electrical` 19 of 19 | `runs/final5`, da914b3 |
| Clock-pin slew at typical | <= 150 ps | met (`clocks` 13 of 13) | `runs/final5`, da914b3 |
| Insertion delay, unscheduled sinks | <= 3.5 ns | 3.446 ns slow (out_clk), 2.246 ns typical, 1.566 ns fast | `runs/final5` clock report, da914b3 |
| Skew per domain | <= 0.6 ns | smp_clk 0.508, 0.376, 0.317 ns; out_clk 0.436, 0.313, 0.235 ns (slow, typical, fast); sck 0.019 ns | `runs/final5` clock report, da914b3 |
| Scheduled groups | within 150 ps of target, offset <= 2.0 ns | every group within 91 ps of its target at slow and 42 ps at fast; largest offset 1.951 ns (capture, slow) | `runs/final5` clock report, da914b3 |
| Recorder window at the pins (setup, hold) | >= 0 | 0.743 and 0.594 ns slow, 0.375 and 1.479 ns typical, 0.211 and 2.036 ns fast | `runs/final5` clock report, da914b3 |
| Hold buffers | < 8% of standard-cell area | 2.43% (1,660 cells) | `runs/final5/hold_buffers.txt`, da914b3 |
| Static IR drop per rail | <= 3% | VDD 0.35% (4.2 mV), VSS 0.17% (2.1 mV), fed at the pad ring | `runs/final5`, da914b3 |
| Power, sustained workload | none | 98.1 mW | `runs/final5`, da914b3 |
| DRC, LVS | clean | DRC passes (main deck, the kit's extra rules and density; 852 markers inside the pad cells, where a bond pad meets its I/O cell, are not counted by the tool); LVS passes | `runs/final5`, da914b3 |
| Die outline | <= 7,470,000 um2 | 7,463,300 um2 (3,084 x 2,420 um) | `runs/final5`, da914b3 |
| Utilization | 56% at RTL freeze | 58.1% placed, 61.8% final with tree and hold buffers | `runs/final5`, da914b3 |
| Standard cells | about 32,000 planned, 64,000 ceiling | 61,919 in the final layout (6,012 of them tie cells) and 3,029 antenna diodes | `runs/final5`, da914b3 |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 19 of 20, 2 survivors listed below | `runs/final5`, da914b3 |
| Gate simulation, synthesized and final netlists | every run passes | 24 of 24 items | `runs/final5`, da914b3 |
| Line and branch coverage | 90% | 100% and 100%, three written exclusions | `runs/final5`, da914b3 |

## Status

Closed:
- Specification, interface, design notes, the skew schedule, the integration notes and the review table (`doc/`). RTL freeze is declared at commit 6030c18, and the RTL is unchanged since.
- Full-size RTL of every unit, with bit-exact Python models (`model/`) and unit benches (`tests/unit/`).
- Top-level testbench: twelve runs pass on the RTL, and on the synthesized and final netlists, including the reset sweeps across the SPI handshake (now through the data bits of a read) and the ring commit.
- Synthesis, scan (four chains of 2,101 or 2,102 flops), pad ring, floorplan, power grid, placement, the clock tree with the skew schedule, routing, the ECO rounds, the setup ECO stage, fill, seal ring, bond pads and GDS, all by `make`.
- Own checks, each seen to fail on a bad input and all run by `make signoff`: floorplan and scan targets, four-state reset simulation, the queue proof, the chip-select check, scan shift through every chain of the final netlist, clock report at three corners (insertion, skew, schedule, offsets, recorder window), hold-buffer budget with the core utilization, TopMetal2 spacing, and the closing check of the setup ECO stage (`make eco-setup-bad`). All pass on closure run 5; the setup ECO bad case was added and run after the record run, on that run's ECO database (`runs/final5/record.rst`).
- Hand-off views: `make views` writes the netlist, GDS, abstract LEF, SPEF and a Liberty model at each corner, and the SDC of each mode, and checks that the views time as the database does.
- CI (`.ci/run`, `make ci`) runs in about 7 minutes (6 min 49 s for `.ci/run` on commit 11be15e with an empty HOME and build folder).

Open (each in `signoff/pending` or below):
- The `constrained` item above.
- The ECO rounds stop on a round whose repairs change no new or resized cell, but the test does not see pin swaps: round 5 of closure run 5 stood while its own setup repair had moved its session from -0.050 to +0.054 ns, and that repair was not kept. The setup ECO stage after the rounds (`flow/eco_setup.tcl`) buffers weak drivers on near-critical paths and checks setup and hold at both corners in both modes on fresh extraction; in this run it brought the slow corner to +0.328 ns in its own check.
- The latest unscheduled sink is 54 ps under the 3.5 ns insertion limit at the slow corner (out_clk, 3.446 ns). The routed tree's late side came 0.3 ns after its estimate (0.32 ns in this run, against 0.24 ns in `runs/final3`), and the ECO sizes up late leaves and their branch buffers to hold it.
- The cell count is 1.9 times the planned 32,000, mostly in the tracker, whose per-tone state follows from the accumulator widths that the Doppler rates require, and in the tie cells that scan flops without a reset need.
- Two mutant survivors remain. Bit 27 of the frame time stuck at 0 (11, `rsr_pfb`) shows only after 2^27 samples without a marker, 1.34 s at 100 MHz, which would take over 20 minutes of simulation. The specification says what the time does without markers, but nothing presets the counter, so no bench run gets there. The write enable of queue entry 0 stuck at 1 (95, `rsr_tracker_queue`) overwrites only a free entry, or the head on the edge that pops it. `tests/formal/queue_overwrite` proves on the tracker by k-induction (sby, smtbmc with z3) that an entry written without an accepted push is never read while it holds a sample, and the proof fails on a tracker that lets a full queue wait (`make formal-queue`). Sign-off still counts 95 as a survivor.
- The static drop treats the pad ring's rails as ideal: the pads are black boxes to the analysis, so the sources are the 38 VDD and 41 VSS straps that reach the pad ring (`scripts/supply_feeds.tcl`).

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
| `make formal-queue`, `make chip-select` | the queue proof and the chip-select check, each with its bad case |
| `make handoff-docs RUN=name` | the as-built skew schedule and pad ring tables in `doc/` and the hold-buffer report in `runs/name/` |
| `make signoff` | everything to GDS, the views, the own checks, the scan shift on the final netlist, the hand-off reports and the full `signoff run` (`SIGNOFF_FLAGS=--record` records its figures, `SIGNOFF_FLAGS=--release` applies the release bars; the two go in runs of their own) |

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
