backend_01: first clock trees and global route
=============================================

The clock tree, repair and routing stages were run by hand, with four threads, on a copy of the
detailed placement of flow_03. The trees were built in capture, where every register hangs from the
aligned group roots and the pixel and SPI roots from ``clk_g0``.

The first two attempts stopped in ``clock_tree_synthesis``:

.. code-block:: text

   [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance u_core.u_clock_ctrl.u_stagger.stage\[0\].u_delay
   [ERROR ODB-0370] Attempt to disconnect term CLK of dont_touch instance u_core.u_reg_file.u_snapshot_gate.u_gate

The tree builder follows the netlist, not the timing graph, so it built a tree on the pad net and on
every tap of the delay line. The pad net and the delay line are now skipped (``set_cts_config
-skip_nets``), and only the delay cells and the four group multiplexers are kept. The clock gates
and the pixel and SPI multiplexers must stay free, because their clock inputs become tree leaves.

The stock tree then left each gated branch as deep as its fanout made it. The builder balanced none
of them (``Balancing latency for clock scan_clk``, ``inserted 0 delay buffers``), so the 447 registers
behind the record gate of the output formatter arrived 0.46 ns after the ungated registers of G0 at
the fast corner. That alone broke the 1.0 ns step from G0 to G1. A balancing pass was added that
delays every branch whose registers all arrive early, at the top of the branch.

.. list-table:: Register clock arrival, capture, early at the fast corner and late at the slow one (ns)
   :header-rows: 1

   * - group
     - skew fast, stock tree
     - skew fast, balanced
     - skew slow, stock tree
     - skew slow, balanced
   * - G0
     - 0.457
     - 0.099
     - 1.185
     - 0.272
   * - G1
     - 0.087
     - 0.087
     - 0.181
     - 0.181
   * - G2
     - 0.240
     - 0.240
     - 0.613
     - 0.613
   * - G3
     - 0.283
     - 0.193
     - 0.716
     - 0.474

The first balancing pass chased its own target. Delay cells in front of large tree buffers slowed
their edges and overshot, each round raised the latest arrival by 0.03 to 0.05 ns, and six rounds
ended before G2 was reached. Repair in func then inserted 2,343 hold cells with a 0.1 ns margin, and
the shift pass 3,754, for 41,965 cells and a utilization of 0.643.

Global routing ended in overflow and the stage stopped, as it must:

.. code-block:: text

   [WARNING GRT-0281] Net scan_en_p2c has a large fanout of 7599 terminals.
   Total          2120934        344906           16.26%             5 /  7 / 795
   [ERROR GRT-0116] Global routing finished with congestion.

Case analysis holds ``scan_en`` and ``test_mode`` constant in every mode, so ``repair_design`` had
never buffered them, and synthesis left one tie cell with 456 loads and one with 35. The overflowing
nets that were traced run between the north-west arm and the channel, past row N.

Fixes for backend_02: tie cells split by ``repair_tie_fanout``, buffer trees of fanout 8 for
``scan_en`` and ``test_mode``, a balancing pass with a fixed target and smaller steps, and a hold
margin of 0.05 ns. Detailed routing was not reached.
