Metal revision 1: feasibility on the release 1.4 netlist
========================================================

We wrote the change list for STATUS DROPPED (``eco/metal_revision_1.eco``)
from release 1.4's final database as its release build left it (commit
ad627df, RTL and flow of c92cfd2), before the stage ran. Nets were traced
from the final database by driver and load, and the spares were taken from
``make eco-metal-cells``.

Nets in the release netlist
---------------------------

Every term of the new logic exists as a net, so no compare had to be built
from spares. Reading STATUS had no side effect, and synthesis merged its
decode into the read-data mux, as review finding M3 expected, but the
terms that the mux needs are separate nets.

.. list-table::
   :header-rows: 1

   * - Function
     - Net
     - Driver and place (um)
     - Loads before, after
   * - inverted discard, ring buffer 0
     - ``net8477``
     - ``place8477`` ``sg13g2_buf_1`` (1843.2, 948.8), from the NAND3 of
       ``fits`` and the block start
     - 3, 4
   * - inverted discard, ring buffer 1
     - ``net8588``
     - ``place8588`` ``sg13g2_buf_2`` (2084.6, 948.8)
     - 2, 3
   * - inverted discard, ring buffer 2
     - ``net8478``
     - ``place8478`` ``sg13g2_buf_1`` (1881.6, 808.9)
     - 1, 2
   * - inverted discard, ring buffer 3
     - ``net8479``
     - ``place8479`` ``sg13g2_buf_1`` (2075.5, 831.6)
     - 2, 3
   * - local read hit (``local_hit & ~bus_write``)
     - ``_17370_``
     - ``_51382_`` ``sg13g2_nor2_1`` (1140.0, 653.9)
     - 3, 4
   * - local read hit outside the tracker wait
     - ``_17372_``
     - ``_51384_`` ``sg13g2_nor2_1`` (1151.0, 657.7)
     - 2, 3
   * - STATUS word select (word 0x02)
     - ``_17618_``
     - ``_51659_`` ``sg13g2_nor3_1`` (1180.8, 774.9), which also selects
       RUNNING and ALIGNED
     - 2, 4
   * - inverted decode state (``~state[2]``)
     - ``_31680_``
     - ``_67068_`` ``sg13g2_inv_1`` (1177.4, 483.8)
     - 6, 7
   * - answer bit 2
     - ``u_core.u_regs.answer[2]``
     - ``_51655_`` ``sg13g2_o21ai_1`` (1193.3, 631.3)
     - 1, 1

Each inverted discard is the B1 input of the ``sg13g2_a21oi_1`` that makes
the QDROP clock-gate enable, ``drop & (count != 0xFFFF)``, so it does not
depend on the count and still falls when the count is saturated. The state
machine is one-hot after synthesis, ``state[2]`` being DECODE and
``state[1]`` the tracker wait. Bit 2 of the answer is 0 whenever a local read
selects STATUS, so a mux on the STATUS select gives DROPPED there and the
old answer elsewhere. Equivalence with the patched RTL (``signoff``
``equiv``, 6 of 6) confirms each of these readings, and fails against the
release RTL on ``spi_rdata[0]`` (METAL bit 0) and ``spi_rdata[2]``.

Spares
------

Ten spares of two clusters, the nearest to the register block: cluster 4
sits between the bus address registers and the QDROP counters, and
cluster 8 beside the read-data mux. The distance is the Manhattan distance
from the spare to the nearest base pin of an input net, or to the farthest
load of its output net.

.. list-table::
   :header-rows: 1

   * - Spare
     - Place (um)
     - Function
     - Pins and distance (um)
   * - ``spare_dfrbpq_1_4``
     - (1181.3, 551.9)
     - DROPPED
     - CLK on leaf 360 (76), RESET_B on ``net11080`` (16), Q to 3 loads (235)
   * - ``spare_mux2_1_4``
     - (1178.4, 559.4)
     - scan mux, S on the scan enable
     - A1 ``wait_count[2]`` (97), S ``scan_en_fanout_1_2812359`` (47)
   * - ``spare_a21oi_1_4``
     - (1196.2, 559.4)
     - NAND of the discards of rings 0 and 1, B1 left on its tie
     - ``net8477`` (111), ``net8588`` (82)
   * - ``spare_nand2_1_4``
     - (1191.4, 555.7)
     - NAND of the discards of rings 2 and 3
     - ``net8478`` (75), ``net8479`` (53)
   * - ``spare_nor2_1_4``
     - (1194.2, 559.4)
     - no discard
     - 2 and 7
   * - ``spare_o21ai_1_4``
     - (1198.6, 559.4)
     - next state, A1 and A2 on one net
     - 4, 225 from ``dropped_keep_n``
   * - ``spare_nand2_1_8``
     - (1177.9, 767.3)
     - STATUS read select without the state
     - ``_17370_`` (140), ``_17618_`` (9)
   * - ``spare_o21ai_1_8``
     - (1185.1, 771.1)
     - hold term, high unless DROPPED is held
     - ``_31680_`` (117), DROPPED (19)
   * - ``spare_a21oi_1_8``
     - (1182.7, 771.1)
     - STATUS answer select, B1 left on its tie
     - ``_17372_`` (118), ``_17618_`` (6)
   * - ``spare_mux2_1_8``
     - (1169.8, 774.9)
     - answer bit 2
     - ``answer[2]`` (167), out to ``spi_rdata[2]_reg/D`` (171)

The register block's share of about 3.5 clusters (review finding M3) was
enough, because no compare had to be built. Both clusters keep their
inverters, buffers, delay cells and clock gate, and cluster 8 also its flop
and ``sg13g2_nor2_1``. No new net is longer than about 240 um, so we planned no
diode, and the stage would stop on any touched net over the antenna rule.

Clock leaf (M2)
---------------

The flop hangs on ``clknet_leaf_360_core_smp_clk_regs``, driven by
``clkbuf_leaf_360_core_smp_clk_regs`` (``sg13g2_buf_8``) from the
``smp_clk`` pad through buffers alone. Its six sinks are the bus
sequencer's ``state[0]``, ``state[2]`` and ``wait_count[1:4]``, none of them
in a scheduled group and none a clock gate, so the leaf grows to seven
sinks under the fanout limit of eight. Leaves 358 and 359 nearby were left,
because 359 holds eight sinks and 358 the datapath reset synchronizer.

Scan position (M5)
------------------

Chain 2 runs ``wait_count[1] -> wait_count[2] -> state[2] -> wait_count[4]``,
all rising-edge flops on leaf 360, and ``state[2]_reg/SCD`` is on
``wait_count[2]`` directly. The list moves that pin to DROPPED and feeds
``wait_count[2]`` to the scan mux, so DROPPED sits between two rising-edge
flops of its own leaf and chain 2 grows by exactly one cycle.
