backend_02: balanced trees, scan enable tree, global route settings
===================================================================

The same flow_03 placement was run again through the clock tree stage with the fixes of backend_01.
The tie cells were split (456 ``sg13g2_tiehi`` and 35 ``sg13g2_tielo``), and ``scan_en`` got a
tree of 1,170 buffers in four levels and ``test_mode`` one of two. The balancing pass kept the target
of its first round (1.136 ns at the fast corner) and took at most two thirds of what a branch lacked
in each step. It converged in ten rounds with 193 delay cells.

.. list-table:: Register clock arrival, capture (ns)
   :header-rows: 1

   * - group
     - fast, first
     - fast, last
     - skew fast
     - skew slow
   * - G0
     - 1.091
     - 1.171
     - 0.079
     - 0.282
   * - G1
     - 1.021
     - 1.147
     - 0.126
     - 0.346
   * - G2
     - 1.034
     - 1.168
     - 0.133
     - 0.379
   * - G3
     - 1.074
     - 1.162
     - 0.088
     - 0.261
   * - pixel
     - 1.111
     - 1.158
     - 0.047
     - 0.133
   * - SPI
     - 1.137
     - 1.139
     - 0.002
     - 0.003

Only 106 endpoints had negative hold slack in func before repair, but 2,153 had less than 0.1 ns, so
the hold margin was lowered to 0.05 ns. Func repair then inserted 730 hold cells in place of 1,897.
The shift pass still inserted 3,667, almost all on the one-step crossings from an earlier to a later
group (the peak batch from G1 to G2 is 240 bits wide and the merge queue from G2 to G3 204 bits),
each of which needs about 3.5 ns at the slow corner, and on the scan-in branches (up to 5 ns).

Two settings of global routing were compared on this database with 30 congestion iterations:

.. list-table::
   :header-rows: 1

   * - layer adjustment, Metal2 / Metal3 / Metal4 / Metal5
     - result
   * - 0.65 / 0.5 / 0.15 / 0.15
     - overflow, 78 congested places
   * - 0.5 / 0.35 / 0.1 / 0.05
     - no overflow

The second setting went into the route stage. This database was not routed, because the placement
of flow_04 had replaced flow_03 by then (backend_03).
