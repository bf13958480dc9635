Release build of release 1.4.1
==============================

One uninterrupted ``make signoff RUN=final12 SIGNOFF_FLAGS=--record
THREADS=8`` of commit 5c1f0c4, in a fresh checkout with an empty build
folder. It rebuilt release 1.4 from synthesis to GDS, applied metal
revision 1 to it and signed off both configurations side by side. It took
3 hours 52 minutes and ended with exit status 0.

::

   PASS metal1-start: the start matches eco/release_1_4.fingerprint
   PASS metal1-start-bad: a start with one cell moved does not match
   SIGNOFF PASS donegal_rsr_metal1: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS donegal_rsr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures of both went to ``runs/signoff.csv``. The rows of release 1.4
read exactly as those of its own release build, and metal revision 1 gains
its 18 rows.

The rebuilt release 1.4
-----------------------

Every saved database of this build is the same file as in release 1.4's
release build (``runs/final11``): synthesis, floorplan, grid, placement,
tree, route, the ECO rounds, the setup ECO stage and the final database,
netlist and DEF. The global-route database differs in bytes, as it did
between the two builds of release 1.4, and the GDS files differ only in the
dates of their 599 BGNLIB and BGNSTR records (``scripts/gds_record_diff.py``).
So the start of the stage matches the committed fingerprint, and the
metal-only stage's database and netlist are the same files as those of its
run on a copy of the release build (``runs/metal_revision_1/record.rst``).

Own checks
----------

Every own check of both releases passed, and each bad case failed as it
should. For metal revision 1:

- the bench of the patched copy in sign-off (16 of 16) and the unit bench
  of the writer past a saturated count,
- the tie and spare check with the 10 used spares named
  (``spares.txt`` lists what is left free),
- the clock report at three corners with DROPPED inside the unscheduled
  window (3.021, 1.932 and 1.304 ns) and 7,947 sinks, and its bad case,
- the timing through every touched pin and net, as in the stage's run,
- scan shift with chain 2 at 2,103 cycles and a 1 captured by DROPPED read
  out after 528, failing on the release database,
- hold buffers within the limit, TopMetal2 spacing clean,
- the views, with LEF and SDCs equal to release 1.4's.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.4.1
   * - ``power_mw``, ``clock_power_mw``
     - 89.431, 16.357
     - 89.437, 16.358
   * - ``setup_slack_ns``, ``hold_slack_ns``
     - +0.334, +0.069
     - +0.334, +0.069
   * - ``ir_drop_pct``, ``drc_violations``, LVS
     - 0.271, 0, 26 of 26
     - 0.271, 0, 26 of 26
   * - mutants, coverage
     - 28 of 30 and 19 of 20, 100%
     - 28 of 30 and 19 of 20, 100%
   * - frozen
     - not applicable
     - 0 changes to base layers, placement, outline and pins; fault caught

DRC of metal revision 1 ran with the kit's extra rules (53 minutes beside
the other configuration's run).

Release runs
------------

With the figures committed (d8dc4ee, which changes none of the flow's
inputs), both configurations were run with ``--release`` in the same
checkout and build, each with an output folder of its own and side by side:

::

   SIGNOFF PASS donegal_rsr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS donegal_rsr_metal1: 32 passed; not applicable: rebuilt, levels

``record`` passed 20 of 20 in each, in 18 and 21 minutes. **Release 1.4.1
is signed off as commit d8dc4ee** (RTL and flow of 5c1f0c4, BASE 0x02,
METAL 0x1).
