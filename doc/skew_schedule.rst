Clock skew schedule
===================

The ``smp_clk`` tree is built to one insertion delay at all of its ordinary
sinks, and out_clk is levelled to it. Four small groups of sinks are clocked
apart from the rest, each because one path at the pins or at a macro needs
it. Everywhere else the chip relies on zero skew and on hold repair.

The groups, their sink queries and their targets stand in
``flow/skew_schedule.tcl``. A target is the clock arrival at the group's
sinks in ns from the edge at the ``smp_clk`` pin, as timing analysis reports
it, one for the slow corner and one for the fast corner. The specification
limits the offset from the unscheduled sinks to 2.0 ns and requires each
arrival within 150 ps of its target. The typical corner has no target, so
only its offset is judged there.

The tree stage builds each group on its own tap and tunes it with delay
cells on estimated wires. After routing, the ECO puts delay in front of each
sink of a group that arrives early on the extracted wires. The clock report
(``scripts/clock_report.sh``) then judges every group at the three corners.

Groups
------

- **divider**. The out_clk divider flop and the ``smp_clk`` input of the test
  clock mux behind it. out_clk passes the divider's clock-to-output, the test
  mux and a tree of its own, so a divider clocked like an ordinary sink
  would put the out_clk sinks about 1.7 ns behind the ``smp_clk`` sinks and
  over the 3.5 ns insertion limit. Both domains exchange timed data, so
  the divider sits on a tap straight from the clock root.
- **capture**. The 17 flops that take ``dig_i``, ``dig_q`` and
  ``dig_marker``. The digitizer may change its data 1.0 ns after the clock
  edge at the pins, so hold binds at these flops, and their clock must
  arrive within about 1.0 ns of the pin. They sit next to the ``smp_clk``
  pad on a tap of their own.
- **banks**. The clock pins of the two state banks and the predicts bank.
  An early bank clock gives the read access and the wire to the first
  register more time, and takes that time from the address and data paths
  into the banks.
- **phase**. The falling-edge flop that drives ``rec_clk``. Its place sets
  where the ``rec_clk`` edges fall in the recorder's window at the pins,
  against the data bytes launched on ``smp_clk``. The clock report judges
  that window at each corner.

Hold cost
---------

A group that arrives ahead of the ordinary sinks launches early into them,
so each path out of it must carry the offset as data delay, and hold repair
adds it where the logic does not. The capture flops feed the timebase
directly, and the divider feeds the recorder output stage, so both groups
need hold buffers. The banks need none, because the access time of the
SRAMs exceeds their offset. For a group that arrives after the ordinary
sinks the paths into it carry the cost instead.

.. include:: skew_schedule_built.inc
