Stage dates of the setup ECO stage
==================================

Each stage of the flow has a content stamp, a file of hashes of its inputs
that is rewritten only when a hash changes, and make compares the stage's
database with that stamp by date. The setup ECO stage keeps its input when
its repair would make setup worse (45313f7). It then writes
``7_setup.odb`` with Tcl's ``file copy``, which keeps the date of
``7_eco.odb``. The database was older than its stamp, so in closure run 8
make ran the stage again in each of the four sub-makes of ``make signoff``,
about 7 minutes each, with the same result.

Fix
---

84c67b3 touches ``7_setup.odb`` at the end of the stage's recipe
(``flow/back.mk``). No other stage copies its input into its database.
The ECO rounds copy theirs into ``eco/roundN.odb``, but ``7_eco.odb`` is
written by ``cp``, which gives it the current date.

Second make
-----------

We checked the fix on release 1.3 itself, in a checkout of bdecb22 with
the Makefile change of 84c67b3 applied, and a copy of the build folder of
closure run 8 (dates kept). Both runs were ``make signoff
SIGNOFF_FLAGS="--only lock" THREADS=4``, so that sign-off ran only its lock
check. Every other part of ``make signoff`` ran in full: the views, the
back-end checks with their bad cases, the floorplan check, the four-state
check, the queue proof, the outline check, the tie check, the scan shift
and the hand-off documents.

.. list-table::
   :header-rows: 1

   * - Run
     - Stages that ran
     - Result
   * - first ``make signoff`` (RUN=dates1)
     - the setup ECO stage once, before the sub-makes, since the copied ``7_setup.odb`` still had the old date; none in the four sub-makes
     - exit 0 in about 26 minutes
   * - second ``make signoff`` in the same build (RUN=dates2)
     - none
     - exit 0 in about 14 minutes

In the first run the stage kept its input again and ended with::

   Setup ECO: the repair missed setup where its input met it, so the input stands and the repair is dropped
   Setup ECO: setup and hold met at both corners in both modes on the input's wires
   touch build/flow/7_setup.odb

The finishing stage did not run after it, because its stamp's hashes,
``7_setup.odb`` among them, were unchanged. The first run took about 7
minutes for the setup ECO stage and ran beside two other studies on the
machine. We did not look further into the difference in run time. We counted the stages that ran
from the commands that make printed (``yosys`` for synthesis and ``openroad
... -log build/flow/logs/N_*.log`` for the others).
