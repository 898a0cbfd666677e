flow_02: placement with the constraint check as a warning
=========================================================

To judge the placement while ``out_clk`` is still unconstrained (flow_01), the placement and detailed
placement stages were run once from scratch copies in which the failed check only printed its warning.
The committed stage scripts keep the check. Synthesis had run again because the RTL changed in the
working tree (29,795 cells, 567,141 um2 without ABC buffers). The two stages took 4 min 20 s together on
eight threads.

.. image:: flow_04_placement.png

.. list-table::
   :header-rows: 1

   * - figure
     - global placement
     - detailed placement
   * - WNS, slow corner, func
     - -9.637 ns
     - -9.682 ns
   * - TNS
     - -107.627 ns
     - -107.881 ns
   * - worst hold, ideal clocks
     - -0.701 ns
     - -0.699 ns
   * - worst slack of ``core_clk``
     -
     - +0.89 ns
   * - standard cells
     - 33,450
     - 33,450
   * - standard cell area
     - 704,290 um2
     - 704,290 um2
   * - utilization of the L-shaped core
     - 0.555
     - 0.555

Timing-driven global placement ended at an overflow of 0.10 after 435 iterations. Its repair inserted
4,113 buffers in 603 nets, almost all for the fanout limit of 8. ``scripts/check_floorplan.tcl`` passes on
the detailed placement, with chains of 936 to 937 flops.

The negative slack is not in the logic. The worst paths end on ``SCD`` pins: the scan-in branch from
``pix_data[k]`` through its delay cells to the first register of each chain, and chain links between
registers of different functional clocks. In func these are timed as crossings under the 8.6956 ns
``set_max_delay`` bounds and arrive after 17 to 18 ns. The ``out_clk`` group misses by 4.2 ns because
clocks are still ideal, so the pad delay of the forwarded clock does not yet cancel that of the data.
Both need a decision in the constraints before timing at placement means anything.

``signoff run --early`` on this ``3_place.odb`` failed in every judged check with "there is no file
design.json", so the early check has not yet run on the design.
