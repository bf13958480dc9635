# Donegal-RSR

Donegal-RSR is an open-loop radio-science recorder and DOR tone tracker for a
deep-space station back end, built as one flat chip in IHP SG13G2. It takes
one complex 8-bit sample per cycle from the digitizer at 100 MS/s, splits the
band into sixteen 6.25 MHz channels with a polyphase filter bank and a
16-point FFT, tracks up to eight tones with predicted phase polynomials and
third-order PLLs, records four chosen channels into ring buffers, and streams
frames and tone records to the recorder over a DDR byte bus. It is
programmed over SPI.

![Final layout](runs/final17/layout.png)

The routed chip of release 1.5's release build (`runs/final17`, commit
8ad75a5): pad ring, the four ring buffers in the east with the record
buffer between them, the state and predicts banks upright beside the
tracker, the channelizer in the west. Registers are coloured by unit.

## Releases

| Release | Commit | State |
|---|---|---|
| 1.5, four faults mended, DROPPED in the RTL (REVISION 0x0000_0300) | ef00613 (build of 8ad75a5, flow of 72ff482) | signed off: release build `runs/final17` |
| 1.4.1, metal revision 1 (STATUS DROPPED, REVISION 0x0000_0201) | d8dc4ee (build of 5c1f0c4) | signed off: release build `runs/final12` |
| 1.4, power recovery (BASE 0x02) | ad627df (RTL and flow of c92cfd2) | signed off: release build `runs/final11` |
| 1.3, ECO readiness; 1.2, 1.1, 1.0 | bdecb22; c6d17a4, e6e0a05, bd28c49 | `doc/release_notes.rst` |

Release 1.5 is a new layout with the function of release 1.4.1. DROPPED
is built from the RTL, and four faults found at the pins are mended: a
marker on the first sample after a reset was lost, a one-sample frame at a
block start corrupted a ring buffer, records were lost with `rec_ready`
high after a short recorder pause, and two tracker assertions failed after
a 20 ns reset. Each has a case of the top-level bench that fails on release
1.4.1's RTL and passes now (`doc/release_notes.rst`,
`runs/final13/record.rst`).

The files of metal revision 1 (`eco/`, `signoff/donegal_rsr_metal1.toml`,
`flow/metal1.mk`) stay in the tree outside the build and CI, and run at
commit d8dc4ee. The metal-only trials of `flow/eco_metal.mk` were written
for earlier release databases and run at the commits that built them:
`eco-metal-trial` at bdecb22, `eco-metal-trial-clone` at 29c3c03 (both on
release 1.3's database) and `eco-metal-trial-antenna` at ad627df (release
1.4). The stage itself (`make eco-metal`) stays in the build for later
metal revisions.

## Targets and results

Figures of release 1.4.1 are from its release build (`runs/final12`,
commit 5c1f0c4). Those of release 1.5 are from its release build
(`runs/final17`, commit 8ad75a5, flow of 72ff482): its sign-off record
run, its own checks, the release run of ef00613, and CI on ef00613. Both
releases hold the same locked limits.

| Target (specification) | Limit | Release 1.4.1 | Release 1.5 |
|---|---|---|---|
| Throughput, lost samples (sustained workload) | 1000 per kcycle, 0 | 1000, 0 | 1000, 0 |
| Setup, both modes, three corners | >= 0 (release 1.4's goal +0.19 ns) | +0.334 ns | +0.166 ns (output `rec_data[1]`, func, fast; registers +0.314 ns at slow) |
| Hold, both modes, three corners | >= 0 | +0.069 ns | +0.079 ns (both modes, fast) |
| Insertion, skew of unscheduled sinks | <= 3.5 ns, <= 0.6 ns | 3.365, 0.512 ns (slow) | 3.489, 0.510 ns (slow) |
| Scheduled groups | within 150 ps | within 112 ps | within 149 ps |
| Power, clock group (workload) | <= 93.8 mW, <= 17.0 mW | 89.44, 16.36 mW | 89.65, 16.56 mW |
| Static IR drop | <= 3% | 0.27% | 0.31% |
| DRC (with the kit's extra rules), LVS | clean | 0, 26 of 26 | 0, 26 of 26 |
| Hold buffers | < 8% of cell area | 2.25% | 2.13% |
| Die | <= 7,470,000 um2 | 3,084 x 2,420 um | 3,084 x 2,420 um |
| Bench, gate simulation | every run | 16 of 16, 24 of 24 | 16 of 16, 24 of 24 |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 100%; 28 and 19 | 100%; 28 and 19 |
| Scan | every flop in a chain | 4 chains, chain 2 at 2,103 cycles | 4 chains, chain 2 at 2,135 cycles |

The standard cells of release 1.4.1 number 59,107 (1.8 times the planned
32,000), with 1,496 spare cells; release 1.5 has 60,849, with 1,509
spare cells (`runs/final17/area_by_class.txt`).

## Status

Closed:
- Release 1.5, signed off as ef00613 (`runs/final17/record.rst`): the
  release run passed 30 checks, `record` 20 of 20. Release 1.4, signed
  off as ad627df (`runs/final11/record.rst`), and release 1.4.1, signed
  off as d8dc4ee (`runs/final12/record.rst`).
- The four faults of release 1.4.1 in the RTL of release 1.5, each with a
  case of the top-level bench that fails on release 1.4.1's RTL (587a55d)
  and passes now: `first_marker`, `short_frame`, `record_pause` and
  `tracker_reset_sweep`. The gate proofs carry the changed units, and the
  recorder unit bench and model take the framer's new turn.
- The bench's `reset_alone` run arms a commit for a time that no frame
  reaches, then reads COMMIT_SECONDS, COMMIT_SAMPLE and COMMIT_CONTROL as
  zero after the chip reset and after the datapath soft reset, and arms a
  commit at the time left at zero that must take effect. `make
  bench-commit-reset-bad` (in `make ci`) shows that the run fails on the RTL
  with the reset of COMMIT_SECONDS taken out.
- The documents give ten rules that a reader at the pins needed, and state
  the repaired behaviour (`doc/`).
- Release 1.5's layout (`runs/final17`, `make signoff` of 8ad75a5 with
  the flow of 72ff482, from the routed database of `runs/final16`): every
  own check passed, and the sign-off record run gave SIGNOFF PASS, 29
  checks, with the clock group at 16.56 mW against the 17.0 mW goal. The
  ECO now counts its leaf lifts from the sinks that a round leaves where
  they are (72ff482); the lifts are 1,447 cells against 2,433 in
  `runs/final16`, whose 17.55 mW missed the goal. The setup ECO stage
  sizes drivers on the routed wires and holds the skew schedule (1dd1561,
  b892e6a, 24772ea); `eco-setup-bad` and `eco-settle-bad` fail as they
  should on their cases.
- `signoff/pending` holds no row, and no limit is eased. CI (`.ci/run`)
  passed on ef00613 in 21 min 32 s with an empty HOME on 4 threads, beside
  the release run, and on c124cfd (the `reset_alone` commit checks) in
  27 min 25 s alone, of which `make bench-commit-reset-bad` took 76 s; the
  later commit changes only this file.

Open:
- The sign-off bench, coverage and mutant checks ran with the new
  `reset_alone` checks on the RTL only. The gate simulation on the
  synthesised and final netlists, and the release run of ef00613, used the
  bench before them; no netlist of release 1.5 has run the new checks.
- `runs/final17` was not one uninterrupted command: a session stop ended
  it in ECO round 3, and the make rule's loop was run again outside make
  from round 2's database with the rule's commands before `make signoff`
  went on (`runs/final17/record.rst`). No uninterrupted `make` of these
  inputs has been run since. Its last ECO round (6) still lifted one
  leaf, so the ECO's own check did not read that round's 4 rerouted nets;
  the setup ECO stage and sign-off did.
- Release 1.5's worst setup, +0.166 ns on the `rec_data[1]` output at func
  fast, is under release 1.4's own goal of +0.19 ns (not a locked limit).
  The latest unscheduled sink (3.489 of 3.5 ns), the skew (0.510 of
  0.6 ns) and the banks group (+0.149 ns of 150 ps) are close to their
  limits.
- The flow's own STA in the ECO rounds and the setup ECO stage drops some
  SPEF nodes of the ECO's delay nets (over 1,000 `STA-1652` warnings per
  round), because a delay cell and its net share a name until finishing
  renames the cells. Sign-off reads the renamed views.
- The bench cannot tell which of two reads reports a discard in the cycle
  of the first, and reaches a saturated QDROP count only in the writer's
  unit bench. `short_frame` leaves rings 2 and 3 unchecked in its cut pass,
  and `record_pause` judges record counts, not record contents.
- Carried from release 1.4: review finding P3 is not met (two macro feeds
  round bank B's gap), ECO rounds 2 and 3 read about -1 ns after a positive
  repair, survivors 8, 13 and 95 are counted by sign-off (13 has a unit
  test, 95 a proof), and the static drop holds the pad ring's rails ideal.
  The global-route databases of two release 1.4 builds differ in bytes for
  a cause not found, and sign-off's frozen check read `cells_removed` 1 on
  release 1.4.1. `doc/release_notes.rst` gives each in full.

## Building

Required tools: the `signoff` sign-off command, Yosys (with `read_slang`),
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, sby with z3 and
Python 3 with numpy, with the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command of `.ci/run`: unit benches, placement and its checks, the proofs, the own checks' bad cases, sign-off's bench, coverage, mutants and early run |
| `make place`, `make cts route eco eco-setup finish` | the chip from synthesis to GDS in `build/flow/` |
| `make views` | netlist, GDS, LEF, SPEF and Liberty per corner and the SDCs |
| `make spares SPARE_DB=file` | the free spare cells of a final database by type and place |
| `make signoff RUN=name` | everything above from an empty build, every own check, and `signoff run` of `signoff/donegal_rsr.toml` (`SIGNOFF_FLAGS=--record` records the figures) |

Stages rerun only when the content of their inputs changes, and `build/` may
be a link to a cache folder. `doc/integration.rst` lists the other targets,
and `doc/release_notes.rst` holds the history of releases 1.0 to 1.5.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of release 1.5, one module per file; `donegal_rsr` is the chip top |
| `tb/` | top-level testbench |
| `model/` | reference model and the generators of coefficient tables and test cases |
| `tests/` | unit benches, generated cases and bad inputs for the own checks |
| `flow/` | Yosys and OpenROAD scripts by stage, constraints by mode |
| `eco/` | metal revision 1 of release 1.4 (runs at d8dc4ee): change list, patch, design file and the release 1.4 fingerprint |
| `scripts/` | own checks and pictures |
| `signoff/` | sign-off configurations and locked limits |
| `doc/` | specification, interface, design notes, review table, integration notes, release notes |
| `runs/` | run table, run records, pictures and report excerpts |
