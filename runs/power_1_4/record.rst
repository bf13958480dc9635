Power of release 1.4 by unit, class and workload activity
=========================================================

The closure build of c023fd4 (``runs/final10/record.rst``) draws 89.43 mW
in sign-off's power check, against 98.74 mW for release 1.3
(``runs/power_1_3/record.rst``), at the same settings: typical corner,
func mode, the activity of the bench's ``+test=workload`` run on the final
netlist from 149888.5 to 395648.5 ns. The tables in this folder come from
``make power-breakdown`` on that build's final database and the sign-off
run that we started on it with an output folder of its own. That build is
not a release run, but the release build of c92cfd2 (``runs/final11``)
wrote the same final database. ``make power-breakdown
POWER_RUN=power_1_4``, with ``POWER_BUILD`` naming the release build's
folder and so its record run, wrote every table again unchanged, and added the SRAM port
table (``sram_ports.txt``), which equals release 1.3's.

.. list-table:: By class (``power_by_class.txt``)
   :header-rows: 1

   * - Class
     - Release 1.3 cells, mW
     - Release 1.4 cells, mW
   * - Flops
     - 8,405, 28.790
     - 8,407, 22.745
   * - Logic
     - 41,679, 13.335
     - 42,102, 11.716
   * - Clock tree
     - 2,298, 14.723
     - 2,605, 13.612
   * - ECO leaf lifts
     - 1,733, 3.220
     - 1,222, 1.504
   * - Clock gates
     - 111, 0.225
     - 382, 1.239
   * - Hold buffers
     - 1,039, 0.192
     - 1,506, 0.317
   * - SRAMs
     - 8, 8.977
     - 8, 8.979
   * - Pads
     - 230, 29.230
     - 230, 29.242
   * - All
     - 98.737
     - 89.431

The gates took 6.0 mW off the flops and 1.6 mW off the logic, whose
registers' enables now gate clocks instead of recirculating data. The
tree, its lifts and the gates together fell from 18.2 to 16.4 mW. The
382 gate cells (144 gates of the RTL and 238 copies of the tree stage) draw
1.24 mW, and the tree stage's levelling against the latest group left 1,222
ECO lifts against 1,733.

.. list-table:: By unit (``power_by_unit.txt``)
   :header-rows: 1

   * - Unit
     - Release 1.3 mW
     - Release 1.4 mW
   * - Tracker
     - 28.191
     - 24.138
   * - FFT
     - 10.486
     - 10.213
   * - Filter bank
     - 7.975
     - 7.529
   * - Quasar recorder
     - 2.327
     - 1.799
   * - Clock tree
     - 18.898
     - 15.116
   * - Pads
     - 29.265
     - 29.272

Of 8,407 functional flops, 6,116 now sit behind a gate (``clock_gates.txt``).
The tracker's stage gates and their copies are open in 50% of cycles in
this workload. ``gating_candidates.txt`` lists three ungated
groups that would still save 0.12 mW in all.

``scripts/workload_activity.py`` first stopped on this build at the spare
clock gates, whose clock pins are tied low, and then on the SPI's sck, which
does not run in the window. It now leaves spare gates out by name, as it
does spare flops, and marks a group on an idle clock as idle. After that
change ``make power-breakdown-bad`` on the same build still failed every
doctored input (a macro drawing 10% more, a cell of no unit, a flop the run
did not note, a port count off by one)::

   PASS power-breakdown, workload-activity and sram-use fail on their doctored inputs
