# Donegal-RSR

Donegal-RSR is an open-loop radio-science recorder and DOR tone tracker for a
deep-space station back end, built as one flat chip in IHP SG13G2. It takes
one complex 8-bit sample per cycle from the digitizer at 100 MS/s, splits the
band into sixteen 6.25 MHz channels with a polyphase filter bank and a
16-point FFT, tracks up to eight tones with predicted phase polynomials and
third-order PLLs, records four chosen channels into ring buffers, and streams
frames and tone records to the recorder over a DDR byte bus. It is
programmed over SPI.

![Final layout](runs/final4/layout.png)

The picture is the routed chip of closure run 4 (run record
`runs/final4/record.rst`, commit 988bbb8): pad ring, the four ring buffers
in the east, the record buffer between them, the state and predicts banks
upright beside the tracker, the channelizer in the west. Registers are
coloured by unit.

## State

The design is **not signed off**. Two layouts stand:

- **Closure run 4** (commit 988bbb8, figures recorded in 9686f5d): the frozen RTL of
  6030c18 with the flow of 988bbb8, built from a fresh checkout. Every own
  check passes, the clock report included (insertion, skew, schedule and
  offsets at three corners). `signoff run --record` passes 27 checks,
  DRC and LVS among them, and fails two: `electrical`, where the input pad
  of `scan_en` drives its core net with 1.208 ns of slew at the slow corner
  against 1.2 ns, and `constrained`, open on one tool row. No release run
  was made on it.
- **Release 1.0** (commit bd28c49, `runs/final3`): the same RTL with the
  flow of 1501d64. Its release run passes 29 checks and fails `constrained`
  on the same tool row; its own clock report missed the capture offset at
  the slow corner (2.025 ns against 2.0 ns).

The listed misses of closure run 4:

- `constrained`, one item (tool): the check asks a bound on the `sck` copy
  of `spi_cs_n` into the three `smp_clk` synchronizer pins, but that copy
  carries the interface's 16 ns input delay, which no bound within the
  10 ns limit on `set_max_delay` can hold. The same paths keep the 10 ns
  bound through the pin's `smp_clk` copy, with 7.6 ns to spare at the slow
  corner, and `make chip-select` checks them in its place.
- `electrical`: `u_pad_s_scan_en.u_io/p2c` at 1.208 ns of slew (func and
  shift, slow corner; limit 1.2 ns). The pin went over in the first ECO
  round, and the ECO leaves every net driven by a pad cell alone: the rule
  keeps it off the pads' board side, and catches the core side of the
  input pads too. The fix is to skip only nets on a top-level port, so that
  the core side of an input pad gets its strong buffer like any other net;
  it needs the ECO stage again and was not run.
- The ECO's fourth and last round still lifted five leaves and rerouted two
  nets, so that reroute is checked by sign-off alone.

## Targets and results

Every figure is from closure run 4 (`runs/final4`), commit 988bbb8: the
flow in a fresh checkout, the own checks, and `signoff run --record` on
every check (figures in `runs/signoff.csv`, commit 9686f5d).

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, sustained workload | 1000 samples per kcycle | 1000 | `runs/final4` bench, 988bbb8 |
| Lost samples with the recorder ready | 0 | 0 | `runs/final4` bench, 988bbb8 |
| Setup, both modes, slow, typical and fast corners | >= 0 | +0.119 ns (worst: a tracker path at slow), `slack` 36 of 36 | `runs/final4`, 988bbb8 |
| Hold, both modes, three corners | >= 0 | +0.073 ns (fast) | `runs/final4`, 988bbb8 |
| Slew, capacitance, fanout | Liberty and SDC limits | one pin over (**miss**): `scan_en` pad core pin 1.208 ns against 1.2 ns at slow; `electrical` 17 of 19 | `runs/final4`, 988bbb8 |
| Clock-pin slew at typical | <= 150 ps | met (`clocks` 13 of 13) | `runs/final4`, 988bbb8 |
| Insertion delay, unscheduled sinks | <= 3.5 ns | 3.446 ns slow (out_clk), 2.246 ns typical, 1.566 ns fast | `runs/final4` clock report, 988bbb8 |
| Skew per domain | <= 0.6 ns | smp_clk 0.508, 0.376, 0.317 ns; out_clk 0.436, 0.313, 0.235 ns (slow, typical, fast); sck 0.019 ns | `runs/final4` clock report, 988bbb8 |
| Scheduled groups | within 150 ps of target, offset <= 2.0 ns | every group within 91 ps of its target at slow and 42 ps at fast; largest offset 1.951 ns (capture, slow) | `runs/final4` clock report, 988bbb8 |
| Recorder window at the pins (setup, hold) | >= 0 | 0.743 and 0.594 ns slow, 0.375 and 1.479 ns typical, 0.211 and 2.036 ns fast | `runs/final4` clock report, 988bbb8 |
| Hold buffers | < 8% of standard-cell area | 2.43% (1,660 cells) | `runs/final4/hold_buffers.txt`, 988bbb8 |
| Static IR drop per rail | <= 3% | VDD 0.35% (4.2 mV), VSS 0.17% (2.1 mV), fed at the pad ring | `runs/final4`, 988bbb8 |
| Power, sustained workload | none | 98.1 mW | `runs/final4`, 988bbb8 |
| DRC, LVS | clean | DRC passes (main deck, the kit's extra rules and density; 852 markers inside the pad cells, where a bond pad meets its I/O cell, are not counted by the tool); LVS passes | `runs/final4`, 988bbb8 |
| Die outline | <= 7,470,000 um2 | 7,463,300 um2 (3,084 x 2,420 um) | `runs/final4`, 988bbb8 |
| Utilization | 56% at RTL freeze | 58.1% placed, 61.8% final with tree and hold buffers | `runs/final4`, 988bbb8 |
| Standard cells | about 32,000 planned, 64,000 ceiling | 61,913 in the final layout (6,012 of them tie cells) and 3,028 antenna diodes | `runs/final4`, 988bbb8 |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 19 of 20, 2 survivors listed below | `runs/final4`, 988bbb8 |
| Gate simulation, synthesized and final netlists | every run passes | 24 of 24 items | `runs/final4`, 988bbb8 |
| Line and branch coverage | 90% | 100% and 100%, three written exclusions | `runs/final4`, 988bbb8 |

## Status

Closed:
- Specification, interface, design notes, the skew schedule, the integration notes and the review table (`doc/`). RTL freeze is declared at commit 6030c18, and the RTL is unchanged since.
- Full-size RTL of every unit, with bit-exact Python models (`model/`) and unit benches (`tests/unit/`).
- Top-level testbench: twelve runs pass on the RTL, and on the synthesized and final netlists, including the reset sweeps across the SPI handshake (now through the data bits of a read) and the ring commit.
- Synthesis, scan (four chains of 2,101 or 2,102 flops), pad ring, floorplan, power grid, placement, the clock tree with the skew schedule, routing, the ECO rounds, fill, seal ring, bond pads and GDS, all by `make`.
- Own checks, each seen to fail on a bad input and all run by `make signoff`: floorplan and scan targets, four-state reset simulation, the queue proof, the chip-select check, scan shift through every chain of the final netlist, clock report at three corners (insertion, skew, schedule, offsets, recorder window), hold-buffer budget with the core utilization, TopMetal2 spacing. All pass on closure run 4.
- Hand-off views: `make views` writes the netlist, GDS, abstract LEF, SPEF and a Liberty model at each corner, and the SDC of each mode, and checks that the views time as the database does.
- CI (`.ci/run`, `make ci`) runs in about 7 minutes (6 min 21 s for `.ci/run` on commit c08d8af with an empty HOME and build folder).

Open (each in `signoff/pending` or below):
- The `constrained` item and the `scan_en` pad slew above.
- The ECO rounds of closure run 4 did not reach a round that stands: the fourth lifted five leaves. Each leaf lift is judged on the wires of the round before, with the new nets unextracted, so lifted leaves land up to tens of ps off their aim and a few are lifted again in the next round.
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
| `make cts route eco finish` | clock tree with the skew schedule, routing, the ECO on the routed database, fill, seal ring, bond pads and GDS |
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
