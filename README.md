# Donegal-RSR

Donegal-RSR is an open-loop radio-science recorder and DOR tone tracker for a
deep-space station back end, built as one flat chip in IHP SG13G2. It takes
one complex 8-bit sample per cycle from the digitizer at 100 MS/s, splits the
band into sixteen 6.25 MHz channels with a polyphase filter bank and a
16-point FFT, tracks up to eight tones with predicted phase polynomials and
third-order PLLs, records four chosen channels into ring buffers, and streams
frames and tone records to the recorder over a DDR byte bus. It is
programmed over SPI.

![Final layout](runs/final3/layout.png)

The picture is the routed chip of release 1.0 (run record
`runs/final3/record.rst`): pad ring, the four ring buffers in the east, the
record buffer between them, the state and predicts banks upright beside the
tracker, the channelizer in the west. Registers are coloured by unit.

## Release 1.0

Release 1.0 is commit bd28c49: the frozen RTL of 6030c18 with the flow of
1501d64, and the figures that the run of that flow recorded. It contains
the RTL, the testbench and its cases, the flow from synthesis to GDS, the
constraints of both modes, the sign-off configuration, the hand-off views
(`make views`) and the integration notes (`doc/integration.rst`,
`doc/skew_schedule.rst`). Sign-off is the `signoff` command, and the design
is **not signed off**: the release run (`signoff run --release` on
bd28c49) ends `SIGNOFF FAIL donegal_rsr (not signed off): 29 passed;
failed: constrained`, since the release bars fail an open item. The listed
misses are:

- `constrained`, one item (tool): the check asks a bound on the `sck` copy
  of `spi_cs_n` into the three `smp_clk` synchronizer pins, but that copy
  carries the interface's 16 ns input delay, which no bound within the
  10 ns limit on `set_max_delay` can hold. The same paths keep the 10 ns
  bound through the pin's `smp_clk` copy, with 7.6 ns to spare at the slow
  corner, and `make chip-select` checks them in its place.
- Own clock report: the capture group sits 2.025 ns ahead of the ordinary
  sinks at the slow corner against 2.0 ns, because the ECO's lift of early
  leaves raised the mean of the ordinary sinks by about 0.09 ns. A capture
  target of 1.10 ns (inside the hold bound at the pins) would clear it and
  needs the tree stage again.
- The ECO rounds end without a round that changes nothing (below), so the
  last round's reroute of 6 nets is checked by sign-off alone.

## Targets and results

Every figure is from the closure run of commit 1501d64 in a fresh checkout
(`runs/final3`): the flow, the own checks and `signoff run --record`
(figures committed as bd28c49), then the release run `signoff run
--release` on bd28c49 in the same build.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, sustained workload | 1000 samples per kcycle | 1000 | `runs/final3` bench, 1501d64 |
| Lost samples with the recorder ready | 0 | 0 | `runs/final3` bench, 1501d64 |
| Setup, both modes, slow, typical and fast corners | >= 0 | +0.309 ns (worst: `rec_frame` at fast), `slack` 36 of 36 | `runs/final3`, 1501d64 |
| Hold, both modes, three corners | >= 0 | +0.067 ns (fast) | `runs/final3`, 1501d64 |
| Slew, capacitance, fanout | Liberty and SDC limits | met (`electrical` 19 of 19) | `runs/final3`, 1501d64 |
| Clock-pin slew at typical | <= 150 ps | met (`clocks` 13 of 13) | `runs/final3`, 1501d64 |
| Insertion delay, unscheduled sinks | <= 3.5 ns | 3.426 ns slow (out_clk), 2.225 ns typical, 1.530 ns fast | `runs/final3` clock report, 1501d64 |
| Skew per domain | <= 0.6 ns | smp_clk 0.459, 0.340, 0.270 ns; out_clk 0.435, 0.308, 0.232 ns (slow, typical, fast); sck 0.017 ns | `runs/final3` clock report, 1501d64 |
| Scheduled groups | within 150 ps of target, offset <= 2.0 ns | every group within 61 ps of its target at slow and 44 ps at fast; capture offset 2.025 ns at slow (**miss**) | `runs/final3` clock report, 1501d64 |
| Recorder window at the pins (setup, hold) | >= 0 | 0.838 and 0.498 ns slow, 0.454 and 1.401 ns typical, 0.278 and 1.969 ns fast | `runs/final3` clock report, 1501d64 |
| Hold buffers | < 8% of standard-cell area | 1.52% (988 cells) | `runs/final3/hold_buffers.txt`, 1501d64 |
| Static IR drop per rail | <= 3% | VDD 0.34% (4.1 mV), VSS 0.18%, fed at the pad ring | `runs/final3`, 1501d64 |
| Power, sustained workload | none | 96.4 mW | `runs/final3`, 1501d64 |
| DRC, LVS | clean | DRC passes (main deck and density; the release run leaves the kit's extra rules out at this size, and they passed with this fill pass on the database of 549a2fe); LVS passes | `runs/final3` release run, bd28c49 |
| Die outline | <= 7,470,000 um2 | 7,463,300 um2 (3,084 x 2,420 um) | `runs/final3`, 1501d64 |
| Utilization | 56% at RTL freeze | 58.2% placed, 61.2% final with tree and hold buffers | `runs/final3`, 1501d64 |
| Standard cells | about 32,000 planned, 64,000 ceiling | 60,590 in the final layout (6,012 of them tie cells) and 2,987 antenna diodes | `runs/final3`, 1501d64 |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 19 of 20, 2 survivors listed below | `runs/final3`, 1501d64 |
| Gate simulation, synthesized and final netlists | every run passes | 24 of 24 items | `runs/final3`, 1501d64 |
| Line and branch coverage | 90% | 100% and 100%, three written exclusions | `runs/final3`, 1501d64 |

## Status

Closed:
- Specification, interface, design notes, the skew schedule, the integration notes and the review table (`doc/`). RTL freeze is declared at commit 6030c18, and the RTL is unchanged since.
- Full-size RTL of every unit, with bit-exact Python models (`model/`) and unit benches (`tests/unit/`).
- Top-level testbench: twelve runs pass on the RTL, and on the synthesized and final netlists, including the reset sweeps across the SPI handshake and the ring commit.
- Synthesis, scan (four chains of 2,101 or 2,102 flops), pad ring, floorplan, power grid, placement, the clock tree with the skew schedule, routing, the ECO rounds, fill, seal ring, bond pads and GDS, all by `make`.
- In the sign-off runs of the routed chip every check passes but `constrained`, which is open on one tool row (record run: 26 pass, `drc` and `lvs` left to the release run; release run: 29 pass, `constrained` fails under the release bars).
- Own checks, each seen to fail on a bad input and all run by `make signoff`: floorplan and scan targets, four-state reset simulation, the queue proof, the chip-select check, scan shift through every chain of the final netlist, clock report at three corners (insertion, skew, schedule, recorder window), hold-buffer budget with the core utilization, TopMetal2 spacing. All pass but the capture offset of the clock report.
- Hand-off views: `make views` writes the netlist, GDS, abstract LEF, SPEF and a Liberty model at each corner, and the SDC of each mode, and checks that the views time as the database does.
- CI (`.ci/run`, `make ci`) runs in about 7 minutes (6 min 55 s on commit 27c0095).

Open (each in `signoff/pending` or below):
- The `constrained` item and the capture offset above.
- The ECO rounds do not end on a round that changes nothing: 15 pins on pad and clock nets stay over the slew or capacitance limit on extracted wires (sign-off `electrical` passes on them), and 26 leaves stay under the lift threshold by less than the smallest delay cell. The fourth round's reroute of 6 nets is therefore checked only by sign-off. The stop test should count only what the ECO repairs.
- The latest unscheduled sink is 74 ps under the 3.5 ns insertion limit at the slow corner (out_clk, 3.426 ns).
- The cell count is 1.9 times the planned 32,000, mostly in the tracker, whose per-tone state follows from the accumulator widths that the Doppler rates require, and in the tie cells that scan flops without a reset need.
- Two mutant survivors remain. Bit 27 of the frame time stuck at 0 (11, `rsr_pfb`) shows only after 2^27 samples without a marker, 1.34 s at 100 MHz, which would take over 20 minutes of simulation. The specification now says what the time does without markers, but nothing presets the counter, so no bench run gets there. The write enable of queue entry 0 stuck at 1 (95, `rsr_tracker_queue`) overwrites only a free entry, or the head on the edge that pops it. `tests/formal/queue_overwrite` proves on the tracker by k-induction (sby, smtbmc with z3) that an entry written without an accepted push is never read while it holds a sample, and the proof fails on a tracker that lets a full queue wait (`make formal-queue`). Sign-off still counts 95 as a survivor.
- A chip reset during the data bits of an SPI read: the RTL sends the bits shifted before the reset and zeros after it, while the interface document says that such a frame reads as zero. The reset sweep stops at the ready sample, so this case is untested.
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
