# Donegal-RSR

Donegal-RSR is an open-loop radio-science recorder and DOR tone tracker for a
deep-space station back end, built as one flat chip in IHP SG13G2. It takes
one complex 8-bit sample per cycle from the digitizer at 100 MS/s, splits the
band into sixteen 6.25 MHz channels with a polyphase filter bank and a
16-point FFT, tracks up to eight tones with predicted phase polynomials and
third-order PLLs, records four chosen channels into ring buffers, and streams
frames and tone records to the recorder over a DDR byte bus. It is
programmed over SPI.

![Final layout](runs/final11/layout.png)

The routed chip of release 1.4 (`runs/final11`, commit c92cfd2): pad ring,
the four ring buffers in the east with the record buffer between them, the
state and predicts banks upright beside the tracker, the channelizer in the
west. Registers are coloured by unit. Release 1.4.1 changes metal and vias
only, so its picture would look the same.

## Releases

| Release | Commit | State |
|---|---|---|
| 1.4.1, metal revision 1 (STATUS DROPPED, REVISION 0x0000_0201) | d8dc4ee (build of 5c1f0c4) | signed off: release build `runs/final12`, SIGNOFF PASS for both configurations, release runs 30 and 32 passed |
| 1.4, power recovery (BASE 0x02) | ad627df (RTL and flow of c92cfd2) | signed off: release build `runs/final11`, SIGNOFF PASS 29 and release run 30 passed |
| 1.3, ECO readiness; 1.2, 1.1, 1.0 | bdecb22; c6d17a4, e6e0a05, bd28c49 | `doc/release_notes.rst` |

Release 1.4.1 adds STATUS bit 2, DROPPED, which tells station software that a
ring buffer discarded a block since STATUS was last read, in metal and vias
alone on release 1.4's base layers. Ten spare cells of two clusters take it
(`eco/metal_revision_1.eco`, feasibility in
`runs/metal_revision_1/feasibility.rst`). The RTL, model, bench and case data
changes are one patch (`eco/metal_revision_1.patch`) that make applies to a
copy, so that main's RTL and flow still rebuild release 1.4 first. The stage
starts only from a database whose fingerprint matches the release build's
(`eco/release_1_4.fingerprint`).

## Targets and results

Figures of release 1.4.1 are from its release build (`runs/final12`,
commit 5c1f0c4), which rebuilt release 1.4, applied the change list and
signed off both configurations; the path figures come from its own checks
(`runs/metal_revision_1/clock_and_paths.txt`). Release 1.4's are from its
own release build (`runs/final11`, commit c92cfd2), whose databases the
rebuild equals. Both configurations hold the same locked limits.

| Target (specification) | Limit | Release 1.4 | Release 1.4.1 |
|---|---|---|---|
| Throughput, lost samples (sustained workload) | 1000 per kcycle, 0 | 1000, 0 | 1000, 0 |
| Setup, both modes, three corners | >= 0, goal +0.19 ns | +0.334 ns | +0.334 ns; +2.024 ns on the new read path |
| Hold, both modes, three corners | >= 0 | +0.069 ns | +0.069 ns; +0.190 ns at DROPPED in shift |
| Insertion, skew of unscheduled sinks | <= 3.5 ns, <= 0.6 ns | 3.365, 0.512 ns (slow) | the same, with DROPPED inside the window at every corner |
| Scheduled groups | within 150 ps | within 112 ps | the same |
| Power, clock group (workload) | <= 93.8 mW, <= 17.0 mW | 89.43, 16.36 mW | 89.44, 16.36 mW |
| Static IR drop | <= 3% | 0.27% | 0.27% |
| DRC (with the kit's extra rules), LVS | clean | 0, 26 of 26 | 0, 26 of 26 |
| Base layers, placement, outline, pins | unchanged (metal only) | | 0 changes each, start matches the fingerprint |
| Hold buffers | < 8% of cell area | 2.25% | 2.25% |
| Die | <= 7,470,000 um2 | 3,084 x 2,420 um | the same |
| Bench, gate simulation | every run | 16 of 16, 24 of 24 | 16 of 16, 24 of 24 (patched bench) |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 100%; 28 and 19 | 100%; 28 and 19 |
| Scan | every flop in a chain | 4 chains, 2,101 to 2,102 cycles | chain 2 one cycle longer, DROPPED read out |

The standard cells number 59,107 (1.8 times the planned 32,000), with
1,496 spare cells, 10 of them used by release 1.4.1.

## Status

Closed:
- Release 1.4, signed off as ad627df (`runs/final11/record.rst`).
- Release 1.4.1, signed off as d8dc4ee. One uninterrupted `make signoff
  RUN=final12 SIGNOFF_FLAGS=--record THREADS=8` of 5c1f0c4 from an empty
  build in a fresh checkout (3 h 52 min, `runs/final12/record.rst`) passed
  every own check and gave SIGNOFF PASS for release 1.4 (29 passed) and
  release 1.4.1 (31 passed). The rebuilt release 1.4 equals its release
  build database for database, and the stage's start matched
  `eco/release_1_4.fingerprint`. The release runs on d8dc4ee in the same
  build give SIGNOFF PASS donegal_rsr: 30 passed and SIGNOFF PASS
  donegal_rsr_metal1: 32 passed, record 20 of 20 each. Review findings M1
  to M5 each have their test or run (`doc/design_review.rst`).
- The cause of the GDS byte difference between builds: only the BGNLIB and
  BGNSTR dates differ (`scripts/gds_record_diff.py`).
- Specification, interface, integration notes and release notes in `doc/`.
  `signoff/pending` holds no row, and no limit is eased. CI (`.ci/run`)
  passed on 38eba91 in 9 min 29 s with an empty HOME on 4 threads; later
  commits change only records, documents and this file.

Open:
- The bench cannot tell which of two reads reports a discard in the cycle
  of the first, and reaches a saturated QDROP count only in the writer's unit
  bench. Equivalence with the patched RTL covers both at gate level.
- Review finding P3 is not met (two macro feeds round bank B's gap), though
  insertion keeps 135 ps. ECO rounds 2 and 3 read about -1 ns after a
  positive repair and converge in four. Survivors 8, 13 and 95 are counted
  by sign-off (13 has a unit test, 95 a proof). The static drop holds the
  pad ring's rails ideal. `doc/release_notes.rst` gives each in full.
- The global-route databases of two builds still differ in bytes (no
  instance differs), for a cause not found. Sign-off's frozen check reads
  `cells_removed` 1 on release 1.4.1 although both netlists hold the same
  instances; the report does not name the cell.

## Building

Required tools: the `signoff` sign-off command, Yosys (with `read_slang`),
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, sby with z3 and
Python 3 with numpy, with the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command of `.ci/run`: unit benches, placement and its checks, the proofs, the own checks' bad cases, sign-off's bench, coverage, mutants and early run of release 1.4, and the bench of metal revision 1 on the patched copy |
| `make place`, `make cts route eco eco-setup finish` | release 1.4 from synthesis to GDS in `build/flow/` |
| `make metal1` | the start check against the release fingerprint, the metal-only stage with `eco/metal_revision_1.eco` and the tie check, into `build/flow/metal1/` |
| `make metal1-checks`, `make metal1-views` | metal revision 1's clock report, path timing, hold-buffer, TopMetal2 and scan checks, and its views |
| `make views` | netlist, GDS, LEF, SPEF and Liberty per corner and the SDCs of both releases |
| `make spares SPARE_DB=file` | the free spare cells of a final database by type and place |
| `make signoff RUN=name` | everything above from an empty build, every own check, and `signoff run` of `signoff/donegal_rsr.toml` and then `signoff/donegal_rsr_metal1.toml` (`SIGNOFF_FLAGS=--record` records the figures) |

Stages rerun only when the content of their inputs changes, and `build/` may
be a link to a cache folder. `doc/integration.rst` lists the other targets,
and `doc/release_notes.rst` holds the history of releases 1.0 to 1.4.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of release 1.4, one module per file; `donegal_rsr` is the chip top |
| `tb/` | top-level testbench |
| `model/` | reference model and the generators of coefficient tables and test cases |
| `tests/` | unit benches, generated cases and bad inputs for the own checks |
| `flow/` | Yosys and OpenROAD scripts by stage, constraints by mode |
| `eco/` | metal revision 1: change list, patch, design file and the release fingerprint |
| `scripts/` | own checks and pictures |
| `signoff/` | sign-off configurations and locked limits |
| `doc/` | specification, interface, design notes, review table, integration notes, release notes |
| `runs/` | run table, run records, pictures and report excerpts |
