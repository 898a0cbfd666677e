flow_05: crossings to later shift groups, and the pocket under the reserved corner
================================================================================

This record covers the RTL and floorplan changes between the clock-tree database of backend_03
(6b7415b) and the run of 794210f, and the timing that decided each. Every figure below is the slow
corner in func with placement parasitics, taken after the shift hold pass (``5_cts.odb``) by a
``find_timing_paths`` listing of all endpoints under 0.3 ns of slack. The flow ran on eight threads.

Diagnosis
---------

In shift the groups are clocked about 1.4 ns apart at the fast corner, so every path from an earlier to
a later group gets hold delay cells, which are about 2.4 times slower at the slow corner. Where such a
path runs through logic, the cells sit on functional paths too. In backend_03 the func misses other than
the output bus were these.

.. list-table::
   :header-rows: 1

   * - path
     - slack (ns)
     - cause
   * - ``pix_data[7]`` to ``path_intervals[258]/SCD`` and seven other scan-in branches
     - -4.596 to -3.472
     - bound of 20 ns with clock latency ignored, while the branch carries three stagger steps
   * - ``peak_finder.item_valid`` to ``linker.link``, ``state``, ``closing``, ``handoff``
     - -2.769 to -0.156
     - the linker's state logic read the G1 item registers
   * - ``linker.request_valid`` to ``merge_engine.frame_labels_held``
     - -0.935
     - load enable from the G2 request registers
   * - ``pix_fifo.read_binary`` to ``read_word`` (20 endpoints)
     - -0.932 to -0.002
     - ten delay cells inside the read multiplexer, for the storage (G0) to read side (G1) crossing

Changes and results
-------------------

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - result after the shift hold pass
   * - eeb833c
     - linker decodes the peak list from its own copies; scan-in bound 30 ns (shift period and three
       steps at slow)
     - linker and scan-in paths met; left: ``read_word`` -1.714, merge engine frame figures -1.230
   * - f39d0c2
     - pixel domain on G1 in test mode; merge engine takes the frame figures from plain copies when the
       frame end leaves its queue
     - FIFO and merge engine met; new: pixel input registers -3.781 (``pix_data[6]``), since the pads
       ahead of them now needed a step more of hold delay
   * - 794210f
     - pixel input registers on their own multiplexer, G0 in test mode
     - no endpoint under 0.3 ns except the output bus (``out_data``, ``out_valid``, -3.88 ns with both
       corners loaded, see backend_03)

The bench passed after each change with ``column_cycles`` 138. The shift hold pass put 4,255 delay cells
in at eeb833c, 4,076 at f39d0c2 and 3,929 at 794210f.

Detailed routing
----------------

A detailed route of the backend_03 database with reports every two iterations (stopped after the sixth)
left 58 markers, all but four between x 1,150 and 1,205 um and y 1,471 and 1,478 um: the north-east corner
of ``u_equiv0``, where the notch of the reserved corner begins. They were Metal4 and Metal5 shorts and
spacing between nets that drop from the north-west arm into the 41 um gap between ``u_equiv0`` and
``u_frag0``, which lies under the reserved corner and is open only to the south. Commit 53f56a5 puts a
hard placement blockage over that gap. The four others are Metal4 shorts against the supply pins of
``u_equiv1`` at y 569.8 um.
