Revision register after the RTL freeze
======================================

Release 1.3 adds one register to ``rsr_regs`` after the RTL freeze at
6030c18. A chip that has been changed in metal only must still be told
apart from the one before it, by software over SPI and by the tester. No
register could do that so far, because every value the core reads back is
either set by the base layers or written at run time.

REVISION sits at word 0x0007, which read zero before. Bits 15:8 hold BASE,
a constant of the RTL (0x01), and bits 3:0 hold METAL. Each METAL bit comes
from an ``rsr_metal_bit`` wrapper with one ``sg13g2_tiehi`` (``u_tie_high``)
and one ``sg13g2_tielo`` (``u_tie_low``). Its ``VALUE`` parameter selects
the cell that drives the bit, and the other cell's output has no load. With
both cells kept through the flow, moving the bit's wire to the other cell
changes metal and vias only. All four bits are 0 in release 1.3.

Change
------

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``rtl/rsr_metal_bit.sv``
     - new wrapper with one tie pair
   * - ``rtl/rsr_regs.sv``
     - ``BASE_REVISION``, ``METAL_REVISION``, ``ADDR_REVISION``, the loop ``g_metal_revision`` of four ``u_metal_bit``, one item of the read mux
   * - ``design.json``
     - lists ``rtl/rsr_metal_bit.sv``
   * - ``flow/synth.tcl``
     - keeps the tie cells of the RTL and fails if one of them is missing from the written netlist

The ports of ``rsr_regs`` are unchanged. The register has no flop, so it
reads the same after ``rst_n`` and after both soft resets, and a write to
0x0007 reaches nothing.

Synthesis
---------

We ran ``flow/synth.tcl`` (Yosys 0.69) on 94b4712 and on the change, each
into a scratch folder. Without the keep attribute, ``opt_clean -purge``
removes the unloaded tie-high of every bit. We ran that once, and the new
check stopped synthesis with::

   ERROR: TCL interpreter returned an error: .../donegal_rsr.synth.v lost the tie cells
   u_core.u_regs.g_metal_revision[3].u_metal_bit.u_tie_high,
   u_core.u_regs.g_metal_revision[2].u_metal_bit.u_tie_high,
   u_core.u_regs.g_metal_revision[1].u_metal_bit.u_tie_high,
   u_core.u_regs.g_metal_revision[0].u_metal_bit.u_tie_high

With the attribute, the log reports ``Metal revision tie cells kept: 8`` and
the netlist holds both cells of every bit.

.. list-table::
   :header-rows: 1

   * - Instance in ``1_synth.v``
     - Cell
     - Output
   * - ``u_core.u_regs.g_metal_revision[0].u_metal_bit.u_tie_high``
     - sg13g2_tiehi
     - no load
   * - ``u_core.u_regs.g_metal_revision[0].u_metal_bit.u_tie_low``
     - sg13g2_tielo
     - METAL bit 0
   * - ``u_core.u_regs.g_metal_revision[1].u_metal_bit.u_tie_high``
     - sg13g2_tiehi
     - no load
   * - ``u_core.u_regs.g_metal_revision[1].u_metal_bit.u_tie_low``
     - sg13g2_tielo
     - METAL bit 1
   * - ``u_core.u_regs.g_metal_revision[2].u_metal_bit.u_tie_high``
     - sg13g2_tiehi
     - no load
   * - ``u_core.u_regs.g_metal_revision[2].u_metal_bit.u_tie_low``
     - sg13g2_tielo
     - METAL bit 2
   * - ``u_core.u_regs.g_metal_revision[3].u_metal_bit.u_tie_high``
     - sg13g2_tiehi
     - no load
   * - ``u_core.u_regs.g_metal_revision[3].u_metal_bit.u_tie_low``
     - sg13g2_tielo
     - METAL bit 3

Each tie-low drives one input of the read mux, and each tie-high output is
a net with no load. The counts below come from ``scripts/count_cells.py``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 94b4712
     - With REVISION
   * - Standard cells
     - 44,005
     - 43,605
   * - Logic
     - 38,782
     - 38,525
   * - Inverters
     - 5,221
     - 5,070
   * - Ties
     - 2
     - 10
   * - Flip-flops
     - 8,405
     - 8,405
   * - Placed estimate
     - 55,083
     - 54,677
   * - Area from ``stat`` (um\ :sup:`2`)
     - 732,509
     - 729,279

The register itself adds eight tie cells and a few read-mux inputs. The
other differences are spread over every cell type and come from ABC mapping
a changed netlist. We did not study them further, and the placed timing of
the new netlist is not known yet.

Verification
------------

The model gives REVISION as ``rsr_model.revision()``, 0x0000_0100. The
``spi`` case of ``model/gen_cases.py`` reads it, writes 0xFFFF_FFFF to it,
reads it again and then reads SCRATCH and QCFG0 to QCFG3, which must hold
the values written before. Regenerating the cases changed
``tests/cases/spi/setup.hex`` and ``program.hex`` only. The ``reset_alone``
run of the testbench reads REVISION after ``rst_n``, after the datapath
soft reset and after the framer soft reset. The unit bench of ``rsr_regs``
(``tests/unit/infra``) reads it after reset, after a write, after both soft
resets and after a minimum chip reset, and checks SCRATCH after the write.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run ... --only lock,design,bench``
     - PASS, bench 16 of 16 items in 14 s
   * - ``signoff run ... --only coverage,mutants``
     - PASS in 1 min 53 s, lines 100%, branches 100%, mutants 29 of 30, control mutants 19 of 20
   * - ``make unit``
     - PASS in 52 s
   * - ``scripts/xprop_check.sh rtl``
     - PASS
   * - ``tests/unit/infra/lint.sh``
     - Yosys read PASS, Verilator FAIL on two SYNCASYNCNET warnings in ``rsr_core.sv``, the same at 94b4712

Each check was seen to fail once on a scratch copy with a wrong RTL.

.. list-table::
   :header-rows: 1

   * - Wrong RTL
     - Testbench
     - Unit bench
   * - ``METAL_REVISION = 4'h4``
     - FAIL, ``reset_alone`` 3 errors and ``spi`` 2 errors (``0x0007 reads 0x00000104, expected 0x00000100``)
     - FAIL, 5 errors
   * - ``BASE_REVISION = 8'h02``
     - FAIL, ``reset_alone`` 3 errors and ``spi`` 2 errors (``0x0007 reads 0x00000200``)
     - not run
   * - SCRATCH clock gate also opened by a write to 0x0007
     - FAIL, ``spi`` (``program entry 28: 0x0003 reads 0xffffffff, expected 0x83ec603f``)
     - FAIL, 2 errors

The mutant draw is the same as at 94b4712, with only the line numbers in
``rsr_regs.sv`` moved, so no drawn mutant lies in the new lines. The two
survivors are those of 94b4712: bit 27 of ``frame_time`` in ``rsr_pfb``,
which the specification lists as not covered, and the queue's ``accept``
stuck at 1, which ``tests/formal/queue_overwrite`` covers. Coverage finds
no point that is not reached.

Open points
-----------

- A METAL bit stuck at the value that its cell already drives cannot be
  seen in simulation. If the mutant draw ever takes one, it will survive.
  Only the per-stage check of the pairs in the flow and the metal-only
  trial cover the pairs.
- Gate-level simulation, equivalence, the structure check and every layout
  check were not run on the new RTL.

Base revision 0x02 for release 1.4
----------------------------------

Release 1.4 recovers power at the function, outline, memories, clocks and
pads of release 1.3, and it is placed and routed again. By the register map
BASE changes with every new set of base layers, so main's RTL reads BASE
0x02 and METAL 0x0 from this change on. The layout that is signed off
stays release 1.3 at bdecb22, with BASE 0x01, until release 1.4 is laid out.

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``rtl/rsr_regs.sv``
     - ``BASE_REVISION`` 8'h01 to 8'h02
   * - ``model/rsr_model.py``
     - ``BASE_REVISION`` 0x01 to 0x02
   * - ``tb/rsr_tb.sv``, ``tests/unit/infra/rsr_infra_tb.sv``
     - expected REVISION 0x0000_0200
   * - ``tests/cases/spi/program.hex``
     - regenerated by ``model/gen_cases.py``, the two reads of 0x0007
   * - ``doc/interface/registers.rst``, ``doc/specification.rst``
     - reset value of REVISION, BASE of each release, the second RTL change after the freeze
   * - ``tests/cases/eco_metal/metal_revision_1.patch``
     - context line of ``BASE_REVISION``

The tie pairs of the METAL field are as they were. The metal-only trial's
RTL patch carried the line of ``BASE_REVISION`` as context, so it was
rewritten for 8'h02. ``make eco-metal-patch``, now part of ``make ci``,
applies it to the checkout's RTL without fuzz and must refuse the patch of
release 1.3 (``tests/cases/eco_metal/bad_base_revision_1.patch``). A trial
on the release 1.3 database runs in a checkout of bdecb22, which holds that
release's patch.

.. list-table::
   :header-rows: 1

   * - Run on main's RTL
     - Result
   * - ``signoff run ... --only lock,design,bench,coverage,mutants``
     - PASS in 1 min 52 s, bench 16 of 16, lines 100%, branches 100%, mutants 29 of 30, control mutants 19 of 20, survivors 11 and 95 as before
   * - ``make unit``
     - PASS in 1 min 17 s
   * - ``make eco-metal-patch``
     - PASS, and FAIL with ``ECO_RTL_PATCH`` set to the release 1.3 patch (``1 out of 1 hunk FAILED``)
   * - bench on a copy with ``BASE_REVISION = 8'h01``
     - FAIL, ``reset_alone`` 3 errors and ``spi`` 2 errors (``0x0007 reads 0x00000100, expected 0x00000200``)

Synthesis and every layout check were not run on this RTL apart from the
flow through placement in CI.
