# Donegal-RSR

Donegal-RSR is an open-loop radio-science recorder and DOR tone tracker for a
deep-space station back end, built as one flat chip in IHP SG13G2. It takes
one complex 8-bit sample per cycle from the digitizer at 100 MS/s, splits the
band into sixteen 6.25 MHz channels with a polyphase filter bank and a
16-point FFT, tracks up to eight tones with predicted phase polynomials and
third-order PLLs, records four chosen channels into ring buffers, and streams
frames and tone records to the recorder over a DDR byte bus. It is
programmed over SPI.

![Final layout](runs/final2/layout.png)

The picture is the routed chip of commit 549a2fe (run record
`runs/final2/record.rst`): pad ring, the four ring buffers in the east, the
record buffer between them, the state and predicts banks upright beside the
tracker, the channelizer in the west. Registers are coloured by unit.

## Targets and results

Sign-off is the `signoff` command. The design is **not signed off**. The
full `signoff run` on the routed chip of commit 549a2fe (RTL of 6030c18)
passed 27 checks and failed `slack` and `drc`; the misses left stand in
`signoff/pending` with their figures. The project's own clock report misses
the smp_clk skew at the slow corner and the phase flop's fast target.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, sustained workload | 1000 samples per kcycle | 1000 | `signoff run` bench, 549a2fe |
| Lost samples with the recorder ready | 0 | 0 | `signoff run` bench, 549a2fe |
| Setup, both modes, slow, typical and fast corners | >= 0 | met on every register path; recorder DDR outputs -0.012 ns (typical) and -0.019 ns (fast) | `runs/final2`, 549a2fe |
| Hold, both modes, three corners | >= 0 | met but one path at the fast corner: -39 fs (`q_waddr[9]` into `u_qbuf0`) | `runs/final2`, 549a2fe |
| Slew, capacitance, fanout | Liberty and SDC limits | met (`electrical` 19 of 19) | `runs/final2`, 549a2fe |
| Clock-pin slew at typical | <= 150 ps | met (`clocks` 13 of 13) | `runs/final2`, 549a2fe |
| Insertion delay, unscheduled sinks | <= 3.5 ns | 3.42 ns slow, 2.23 ns typical, 1.54 ns fast (latest sink) | `runs/final2`, 549a2fe |
| Skew per domain | <= 0.6 ns | smp_clk 0.915 ns slow (**miss**), 0.596 typical, 0.423 fast; out_clk 0.436, 0.297, 0.217 | `runs/final2`, 549a2fe |
| Scheduled offsets | <= 2.0 ns, within 150 ps of target | offsets 0.29 to 1.87 ns; every group within 150 ps but the phase flop at the fast corner, 162 ps early (**miss**) | `runs/final2`, 549a2fe |
| Hold buffers | < 8% of standard-cell area | 1.56% (1,011 cells) | `runs/final2`, 549a2fe |
| Static IR drop per rail | <= 3% | VDD 0.31%, VSS 0.15%, fed at the pad ring | `runs/final2`, 549a2fe |
| DRC, LVS | clean | LVS passes. DRC: the full run had 3,051 width and space markers in the second fill pass; after its fix (feb45d3) only 4,253 fill shapes off the 5 nm grid are left (**miss**) | `runs/final2`, 549a2fe and feb45d3 |
| Utilization | 56% at RTL freeze | 56.0% at floorplan, 58.2% placed, 61.1% final with tree and hold buffers | `runs/place`, `runs/final2` |
| Standard cells | about 32,000 planned, 64,000 ceiling | 60,196 in the final layout (6,012 of them tie cells) and 2,992 antenna diodes | `runs/final2`, 549a2fe |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 19 of 20, 2 survivors listed below | `runs/final2`, 549a2fe |
| Gate simulation, synthesized and final netlists | every run passes | 24 of 24 items | `runs/final2`, 549a2fe |
| Line and branch coverage | 90% | 99.8% and 99.6%, three written exclusions; passes again in the full run | `signoff --only coverage`, 14f27ba (same RTL); `runs/final2`, 549a2fe |

## Status

Closed:
- Specification, interface, design notes and the review table (`doc/`). RTL freeze is declared at commit 6030c18.
- Full-size RTL of every unit, with bit-exact Python models (`model/`) and unit benches (`tests/unit/`).
- Top-level testbench: twelve runs pass on the RTL, and on the synthesized and final netlists from random starts.
- Synthesis, scan (four chains of 2,101 or 2,102 flops), pad ring, floorplan, power grid, placement, the clock tree with the skew schedule, routing, the ECO stage, fill, seal ring, bond pads and GDS, all by `make`.
- In the full sign-off run of the routed chip: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, clocks, electrical, sdc, constrained, exceptions and goals pass (27 checks).
- Own checks, each seen to fail on a bad input and all run by `make signoff`: floorplan and scan targets, four-state reset simulation, scan shift through every chain of the final netlist, clock report at three corners (insertion, skew, schedule), hold-buffer budget with the core utilization, TopMetal2 spacing.
- Hand-off views: `make views` writes the netlist, GDS, abstract LEF, SPEF and a Liberty model at each corner, and the SDCs.
- CI (`.ci/run`, `make ci`) runs in about 8 minutes.

Open (each in `signoff/pending` or below):
- The recorder DDR outputs miss setup by up to 19 ps at the typical and fast corners, and the `rec_clk` phase flop lands 162 ps ahead of its fast-corner target. The window has 1.5 to 2.4 ns of hold slack at every corner, so the phase targets must move later by about 0.2 ns; that reruns the tree.
- smp_clk skew is 0.915 ns at the slow corner against 0.6 ns: one tree branch (`clkbuf_7_72__f_core_smp_clk_regs`) drives 0.38 pF of routed wire, and its 156 sinks arrive 0.55 ns after the mean.
- One hold path at the fast corner misses by 39 fs.
- DRC: 4,253 shapes of the second metal fill pass lie off the 5 nm grid, where it cut around the markers of its own width and space checks (`signoff run --only drc,lvs` on the GDS of feb45d3; every other rule, density included, passes). Cutting with boxes on the grid is the fix; it has not been run.
- The cell count is 1.9 times the planned 32,000, mostly in the tracker, whose per-tone state follows from the accumulator widths that the Doppler rates require, and in the tie cells that scan flops without a reset need.
- Two mutant survivors remain. Bit 27 of the frame time stuck at 0 (11, `rsr_pfb`) shows only after 2^27 samples without a marker, which is 1.34 s at 100 MHz. With a marker every second the sample count stays under 10^8, but the counter is 32 bits and runs on when markers stop. Nothing presets it, so no bench run gets there, and the specification does not say what the time does without markers. The write enable of queue entry 0 stuck at 1 (95, `rsr_tracker_queue`) overwrites only a free entry, or the head on the edge that pops it, because the queue fills only on even cycles and the head is popped on every even cycle. It changes no output but the address pins of the idle state banks. `tests/formal/queue_overwrite` proves this on the tracker by k-induction (sby, smtbmc with z3) and fails on a tracker that lets a full queue wait (`tests/cases/queue_overwrite`).
- `spi_cs_n` is bounded as an asynchronous input (10 ns maximum delay) rather than by the 40% input delay against `spi_sck`, because it also reaches `smp_clk` synchronizers (see `flow/constraints/func.sdc`).
- The static drop treats the pad ring's rails as ideal: the pads are black boxes to the analysis, so the sources are the 38 VDD and 41 VSS straps that reach the pad ring (`scripts/supply_feeds.tcl`).

## Building

Required tools: the `signoff` sign-off command, Yosys (with `read_slang`),
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3 with
numpy, with the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan with pads, power grid, placement (`build/flow/`) |
| `make ci` | the test command: unit benches, placement, floorplan check, four-state check, sign-off bench, coverage and mutants, early sign-off |
| `make cts route eco finish` | clock tree with the skew schedule, routing, the ECO on the routed database, fill, seal ring, bond pads and GDS |
| `make views` | hand-off views in `build/flow/views/`: netlist, GDS, LEF, SPEF and Liberty per corner, SDCs |
| `make back-checks` | clock report, hold-buffer report, TopMetal2 spacing, each with its bad case |
| `make signoff` | everything to GDS, the views, the own checks, the scan shift on the final netlist and the full `signoff run` (`SIGNOFF_FLAGS=--record` to record its figures) |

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
