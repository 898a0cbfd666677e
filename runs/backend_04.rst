backend_04: smaller clock buffers
=================================

In backend_03 the tree builder used ``sg13g2_buf_16`` for all 2,005 tree buffers, which costs clock
power that both IR checks count. The tree stage alone was run again on the same placement of flow_04,
with ``sg13g2_buf_2``, ``sg13g2_buf_4`` and ``sg13g2_buf_8`` in the buffer list and ``sg13g2_buf_16``
as the root buffer only. It took 3 min 25 s on four threads.

.. list-table::
   :header-rows: 1

   * - figure
     - backend_03
     - backend_04
   * - tree buffers
     - 2,008 of 16x
     - 1,471 of 8x, 537 of 16x
   * - dummy loads
     - 472
     - 472
   * - balancing delay cells
     - 215
     - 230
   * - register arrival, fast, all groups (ns)
     - 1.014 to 1.158
     - 1.077 to 1.194
   * - largest group skew, fast (ns)
     - 0.137 (G3)
     - 0.114 (G2)
   * - largest group skew, slow (ns)
     - 0.415 (G3)
     - 0.316 (G2)

The smaller buffers balance as well as the large ones, so ``flow/cts.tcl`` now uses them. Repair,
the shift pass and routing were not run on this tree, and the clock power was not measured.
