Release build of release 1.5 (stopped in the setup ECO)
=======================================================

The build runs the RTL and flow of 755cbbd: the RTL of release 1.4.1 with
DROPPED built in, REVISION 0x0000_0300, and the four mends of release 1.5.
The checkout it runs in holds the same ``rtl/``, stage scripts,
constraints and own checks as 755cbbd. Its bench, design file and gate
proofs are older (they gained the new cases and the carried-over changes
later), so its sign-off would judge the older bench, and a release run on
the final commit in the same build is needed. It was
started in a fresh checkout with an empty build folder, on 8 threads::

   make signoff RUN=final13 SIGNOFF_FLAGS=--record THREADS=8

It started at 19:12 and stopped at 23:54 with exit status 2 in the setup
ECO stage, so release 1.5 is not signed off. A first start at 19:03 was
stopped in its tree stage, because the framer's ring index then gained a
width fix for lint (same logic, new file content).

Stages so far
-------------

.. list-table:: Stage times, 8 threads
   :header-rows: 1

   * - Stage
     - Ended
     - Note
   * - Synthesis to placement
     - 19:20
     - worst setup +0.615 ns on smp_clk with ideal clocks, 58% utilization
   * - Tree stage
     - 19:32
     -
   * - Global route
     - 19:42
     - worst setup +1.802 ns at the slow corner
   * - Detailed route
     - 20:57
     - three rounds of antenna repair (161, 5 and 1 nets), then no router and no antenna violation
   * - ECO rounds 1 to 4
     - 23:21
     - see below
   * - ECO rounds 5 and 6
     - 23:44
     - round 6 only swapped pins and stood, leaving -0.068 ns to the setup ECO
   * - Setup ECO
     - 23:54
     - failed: func slow -0.069 ns on its new wires

Release 1.4's build took 36 minutes for its four ECO rounds; this one took
50 minutes for round 1 alone, because the reroute of 1,694 nets broke the
antenna rule on 13 nets and went through a second detailed route.

ECO rounds
----------

Each round reads its own extraction, repairs, and reroutes what it
changed. Setup and hold are at func slow before each round's repair, and
setup after it on estimated wires:

::

   round 1: latest 3.426 ns, 815 leaves, setup -0.991 -> -0.192, hold +0.024 ns, 1,694 nets rerouted
   round 2: latest 3.573 ns, 1,197 leaves, setup -1.447 -> +0.041, hold +0.042 ns, 2,592 nets rerouted
   round 3: latest 3.475 ns, 3 leaves, setup -1.240 -> +0.050, hold +0.018 ns, 63 nets rerouted
   round 4: latest 3.476 ns, 2 leaves, setup -0.068 -> +0.003, hold +0.049 ns, 8 nets rerouted
   round 5: latest 3.476 ns, 0 leaves, setup -0.483 -> +0.001, hold +0.055 ns, 6 nets rerouted
   round 6: setup -0.068 ns, only pin swaps, the routed database stands

As in release 1.4, rounds 2 and 3 read more than 1 ns of setup miss on
their own extraction after the round before had repaired to a positive
slack. Rounds 4 and 5 change one or two cells and still read a miss after
their reroute. Round 6 changed nothing but pin swaps and stood with
-0.068 ns at func slow, which the flow leaves to the setup ECO stage. The latest ordinary sink, at
3.476 ns, is under the 3.5 ns limit with 24 ps to spare, against 3.365 ns
in release 1.4.

Setup ECO
---------

The stage found 16 endpoints under 0.150 ns and 8 drivers over 0.8 ns of
slew on their paths. Five of them had no larger size. It sized up three
and buffered the others, and then read its own wires::

   Setup ECO: worst setup -0.068 ns at the slow corner before
   Setup ECO: _63747_/Y at 0.940 ns of slew gets a buffer for 1 of its loads (path to u_core.u_tracker.drop_count[10]_reg/D)
   Setup ECO: Hold check func slow: 0 endpoints under 0.000 ns, worst hold 0.0550 ns, worst setup -0.0693 ns
   Error: eco_setup.tcl, 373 Setup ECO: 1 corner and mode checks have negative slack on the new wires

The paths are in the tracker (``drop_count``, ``p2_frequency_term``,
``p2_phase_term``). Release 1.4's build met setup after its four rounds
(+0.035 ns) and needed only two sizings and two buffers here. We have not
yet read these paths against release 1.4's to find why this layout keeps
them near zero, so no fix is in the flow. The cause is the next work: read
the three paths and the tree's latest leaves on ``round6.odb``, and repair
them by a scripted ECO stage on the routed database.

Not yet run
-----------

Finishing, the views, every own check on the final database, the scan shift, the hand-off documents and sign-off. The bench,
coverage and mutants ran in CI on the same RTL (e3dde73), and the bench's
twelve runs passed on the synthesized netlist (``signoff run --only
gatesim``, whose final-netlist half could not run without a final
database).
