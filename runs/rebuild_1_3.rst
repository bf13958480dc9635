Second build of release 1.3
===========================

The record of release 1.3 is one flow from an empty build, but it stopped
twice and went on in the same build, so no single ``make signoff`` of the
release commit had run from an empty build. We ran one: a fresh checkout
of bdecb22, an empty build folder and ``make signoff RUN=final9
THREADS=8``, from 00:47 with no stop. Nothing in the checkout was changed.

The flow does not repeat
------------------------

Synthesis, the floorplan and the power grid came out byte for byte as in
the build of closure run 8. The placed database did not. The two placement
logs first differ at the mirroring step that follows detailed placement::

   closure run 8   [INFO DPL-0020] Mirrored 18585 instances
                   [INFO DPL-0022] HPWL after           2589078.8 u
   second build    [INFO DPL-0020] Mirrored 18584 instances
                   [INFO DPL-0022] HPWL after           2589078.5 u

Every line before it, the legalized HPWL among them, is the same.
``optimize_mirroring`` in this OpenROAD is not deterministic; the upstream
change "dpl: make optimize_mirroring deterministic" (OpenROAD pull request
10573) addresses it. One instance mirrored differently was enough to give
a different tree, different routes and a different course of the ECO
rounds:

.. list-table:: ECO rounds, func mode, slow corner on the ECO's extraction
   :header-rows: 1

   * - Round
     - Closure run 8: latest sink (ns), leaves to lift, setup (ns)
     - Second build: latest sink (ns), leaves to lift, setup (ns)
   * - 1
     - 3.216, 1,030, -0.725
     - 3.184, 1,119, -0.554
   * - 2
     - 3.226, 258, -0.049
     - 3.203, 158, -0.553
   * - 3
     - 3.241, 129, +0.028
     - 3.221, 30, -0.091
   * - 4
     - 3.239, 37, +0.030
     - 3.224, 11, -0.113
   * - 5
     - 3.240, 41, +0.030, the round stood
     - 3.224, 4, -0.087
   * - 6
     - none
     - 3.224, 4, -0.075, repaired again

In the second build rounds 5 and 6 each lifted the same four leaves by a
few picoseconds and moved two pins, so the rounds did not settle, and the
reroute of round 6 was not checked by a seventh round. The setup ECO stage
then read -0.087 ns on its input, buffered 11 weak drivers and met setup
and hold at both corners in both modes on the new wires, so it wrote a new
database and did not keep its input.

Result
------

``make signoff`` ended at 04:51 with exit 0, after 4 h 4 min on 8 threads
beside other runs: every own check passed, and ``signoff run`` read::

   SIGNOFF PASS donegal_rsr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The second build closes with more margin than the release, but it is not
the release's database, and none of it is released.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (closure run 8)
     - Second build
   * - Setup, worst of both modes and three corners (ns)
     - +0.191
     - +0.376
   * - Hold (ns)
     - +0.045
     - +0.065
   * - Latest sink, slow (ns)
     - 3.240
     - 3.224
   * - Skew of smp_clk and out_clk, slow (ns)
     - 0.511
     - 0.521
   * - Hold buffers
     - 1.59%
     - 1.61%
   * - Power (mW)
     - 98.7
     - 99.0
   * - Static drop, VDD
     - 0.36%
     - 0.36%
   * - ECO rounds
     - 5, the last stood
     - 6, the last unchecked

The setup ECO stage wrote a new database here, so the stage-date fault of
``runs/stage_dates.rst`` did not arise, and no stage ran twice.

Open
----

- The flow does not repeat from placement on. Either ``optimize_mirroring``
  leaves the place and tree stages (its gain here is 2.1% of HPWL,
  2,645,743 to 2,589,079 um), or an OpenROAD with the upstream change is
  used. Neither was tried.
- The ECO rounds can cycle on a few leaves that each round lifts by less
  than the smallest delay cell. A round that changes only such leaves
  should stand.
