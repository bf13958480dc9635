Metal revision 1: the stage on the release 1.4 database
=======================================================

Metal revision 1 sets STATUS bit 2, DROPPED, on every ring-buffer discard
and clears it on the register-bus read of STATUS, in metal and vias alone
(``eco/metal_revision_1.eco``, ``eco/metal_revision_1.patch``). The nets and
spares were chosen first (``feasibility.rst``). These runs took the stage
to sign-off on a copy of the release 1.4 release build (commit ad627df,
build of c92cfd2), whose final database matches
``eco/release_1_4.fingerprint``.

Runs
----

- The stage, ``make eco-metal`` with the list on 72f87fa's tree, then
  ``make metal1 metal1-checks metal1-views metal1-start-bad`` on 72f87fa in a
  checkout of its own with a second copy of the release build (22 minutes on
  8 threads). The two final databases and netlists are the same files.
- ``signoff run signoff/donegal_rsr_metal1.toml`` with ``--only`` in two parts
  on the first database: the layout, timing, power and fault checks
  (38 minutes, DRC with the kit's extra rules 36 of them) and the bench,
  coverage, mutants, gate simulation, equivalence and RTL checks
  (7 minutes). Together they are every check but ``record``, and ``goals``
  failed only for the bench figures, which the first part does not measure.
  The release build runs them as one.

The stage
---------

The list makes 49 changes on 30 nets: 10 new nets, 14 base nets and the
6 spare tie nets that the moved inputs leave. The tie-high net of METAL
bit 0 is left without pins and removed.

::

   ECO: the 191159 cells stand as in build/flow/8_final.odb after the edits
   ECO: net u_core.u_regs.g_metal_revision\[0\].u_metal_bit.high has no pins left and is removed
   ECO: 30 nets rerouted
   [INFO DRT-0199]   Number of violations = 0.
   ECO: 0 router markers, antenna violations on 0 nets before and 0 after
   ECO: the 191159 cells stand as in build/flow/8_final.odb after routing
   Tie check: ... 1496 spares (10 used)

Detailed routing took 2 minutes 6 seconds and ended with no marker. No net broke the antenna rule, so no diode was needed. Sign-off's
frozen check keeps base layers, placement, outline and pins with 0 changes
each, and reads 36 nets rerouted, because the router also moved the wires
of six neighbours. Its ``cells_removed`` figure reads 1 although both
netlists hold the same 191,160 instances. We take it to be the tie-low
cell of METAL bit 0, which now drives no net, but the report does not name
it.

Timing at the new flop and on the touched nets
----------------------------------------------

Worst slack through each pin or net, from ``make metal1-clock`` on our own
extraction (``clock_and_paths.txt``), against the same query on the release
database (ns):

.. list-table::
   :header-rows: 1

   * - Through
     - Setup, func, slow
     - Hold, func, fast
     - Hold, shift, fast
   * - DROPPED D
     - +2.970
     - +0.430
     - +0.190
   * - DROPPED Q
     - +7.774
     - +0.256
     - +0.256
   * - ``spi_rdata[2]`` D
     - +2.793 before, +2.024 after
     - +0.264 before, +0.328 after
     - +0.264 before, +0.328 after
   * - ``state[2]`` scan input
     - +8.963 before, +8.591 after
     - +0.184 before, +0.256 after
     - +0.184 before, +0.256 after
   * - ``net8479``, inverted discard of ring 3
     - +2.408 before, +2.295 after
     - +0.587 before, +0.615 after
     - +0.587 before, +0.615 after
   * - ``_17370_``, local read hit
     - +5.319 before, +3.530 after
     - +0.342 before, +0.417 after
     - +0.342 before, +0.417 after

The worst new path is the read-data mux into ``spi_rdata[2]``, 0.77 ns worse
than the old answer bit. Hold in shift at the
fast corner is least at the flop's own D, +0.190 ns from ``wait_count[2]``
through the scan mux, so no delay cell was needed. Sign-off's figures on the
whole chip stay at release 1.4's: setup +0.334 ns (func, slow, the queue's
read index into the predicts bank), hold +0.069 ns, 36 of 36 slack items.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Release 1.4 (release build)
     - Metal revision 1 (stage on its database)
   * - ``power_mw``
     - 89.431
     - 89.437
   * - ``clock_power_mw``
     - 16.357
     - 16.358
   * - ``setup_slack_ns``
     - +0.334
     - +0.334
   * - ``hold_slack_ns``
     - +0.069
     - +0.069
   * - ``ir_drop_pct``
     - 0.271
     - 0.271
   * - ``drc_violations``, LVS
     - 0, 26 of 26
     - 0, 26 of 26
   * - ``wire_length_um``, ``vias``
     - 3,862,785 and 445,331
     - 3,864,658 and 445,421

The clock report counts 7,947 unscheduled ``smp_clk`` sinks against 7,946,
and DROPPED arrives at 3.021, 1.932 and 1.304 ns at the slow, typical and
fast corners, inside the window of the other sinks at each (2.853 to 3.365,
1.832 to 2.182 and 1.223 to 1.519 ns). Insertion, skew and the scheduled
groups read as in release 1.4.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - start against the fingerprint, and with one cell moved
     - matches; the moved copy differs in the instance hash and stops
   * - bench of the patched copy (12 runs), coverage, mutants
     - 16 of 16; lines and branches 100%; 28 of 30 and 19 of 20, survivors 8, 13 and 95 as in release 1.4, the new logic's mutant 12 caught
   * - gate simulation, equivalence, RTL
     - 24 of 24; 6 of 6 (fails against the release RTL); 6 of 6
   * - layout, timing, power, DRC, LVS, IR, fault
     - every item passes; the fault that moves one cell fails ``frozen``
   * - clock report with DROPPED named, and its bad case
     - every limit met at three corners; a capture flop named instead fails
   * - scan shift, chain 2 one longer, DROPPED captured
     - chain 2 shifts 2,103 cycles, a 1 captured by DROPPED is read out after 528; the release database fails both
   * - tie and spare check, hold buffers, TopMetal2
     - 10 spares used, all named by the list; within the limit; clean
   * - views
     - written; LEF and both SDCs equal release 1.4's
   * - unit bench of the writer past a saturated count
     - 65,559 discards, 24 of them after saturation, each signalled

Not checked
-----------

- Which of two STATUS reads reports a discard in the cycle of the first.
  The bench sees neither cycle from the pins, so it shows only that no
  discard is lost or reported twice. Equivalence with the RTL covers the
  rule itself.
- A discard at chip level while its QDROP count is saturated. The unit bench
  covers the writer, and equivalence the path from its output to DROPPED.
- The bench reads release 1.4's case files. Their REVISION reads are judged
  against the bench's own 0x0000_0201, while the patch also carries the
  spi case that the model regenerates with METAL 1.
- ``record`` was not run on these databases. The release build records
  metal revision 1's figures.
