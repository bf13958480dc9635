Release build of release 1.5, third attempt (ended with the session)
====================================================================

The build ran the flow of 4ddeca8: the setup ECO stage of 1dd1561 with the
schedule step of b892e6a and 24772ea, and the new case of
``eco-settle-bad``. It ran in a fresh checkout of 4ddeca8, with a copy of
the build folder of ``runs/final14`` up to the ECO rounds' database
(``7_eco.odb``)::

   make signoff RUN=final15 SIGNOFF_FLAGS=--record THREADS=8

It started at 03:56. The content stamps of every stage before the setup
ECO matched, and so did that of the setup ECO stage, whose database came
from a start at 24772ea that was stopped after the stage (its script is
the same at 4ddeca8). The session ended during sign-off, about 05:00,
and the machine was then replaced: the build folder and its logs are
lost, and sign-off gave no verdict. The figures below are the lines that
were read from the log while the build ran.

Setup ECO
---------

The schedule step changed two buffers and kept them, then the stage sized
the same six drivers as in ``runs/final14``::

   sched_capture_leaf2      sg13g2_buf_8 to sg13g2_buf_4   (capture group)
   sched_banks_leaf12751    sg13g2_buf_4 to sg13g2_buf_2   (banks group)

Its closing checks on the rerouted wires read +0.1211 ns of setup at func
slow and +0.0385 ns of hold at shift fast.

Own checks
----------

The clock report on the final database met every limit: the capture
group 1.979 ns before the unscheduled sinks' mean, with an error of
+0.092 ns, the banks group's latest sink +0.136 ns from its target, and
the latest unscheduled sink at about 3.477 ns. ``eco-settle-bad`` failed
as it should on its new case.

``eco-setup-bad`` failed for the wrong reason. The schedule step, which
the case's raised slew limit does not hold back, changed two buffers in
the bad database too, so the stage rerouted, and the router stopped on
the case's delay cells, which are placed on their pin and not legalized::

   [ERROR DRT-0073] No access point for bad_delay17094/A.

and the target reported ``FAIL eco-setup-bad stopped for another reason``.
Commit e1a0fbe leaves the schedule step out of the bad case
(``SETUP_ECO_SCHEDULE=0``), so that nothing is repaired, nothing is
rerouted and the closing check fails on the case's setup miss, as it did in
``runs/final14``.

The other own checks that had run passed. Their figures, and sign-off's,
are not kept.
