backend_03: clock trees to routing on the placement of flow_04
==============================================================

The stages after detailed placement were run by hand, in order, on a copy of the detailed placement
of flow_04 (``build/backend3``), with the scripts of the working tree. Tree building ran on two
threads and routing on four.

.. list-table:: Run times
   :header-rows: 1

   * - stage
     - script
     - time
   * - trees and balancing (capture)
     - ``flow/cts.tcl``
     - 3 min 48 s
   * - repair at slow and fast (func)
     - ``flow/cts_repair.tcl``
     - 1 min 30 s
   * - shift hold repair
     - ``flow/cts_shift.tcl``
     - 1 min 47 s
   * - global and detailed routing
     - ``flow/route.tcl``
     - stopped after 104 min 42 s

Clock trees
-----------

The placement brought 460 tie cells (``repair_tie_fanout``) and buffer trees for ``scan_en`` (1,170
buffers) and ``test_mode`` (2). The tree builder inserted 2,005 buffers, every one an
``sg13g2_buf_16``, and 472 dummy loads. The balancing pass then added 215 delay cells in ten rounds
against a target of 1.123 ns at the fast corner.

.. list-table:: Register clock arrival in capture, skew in ns (early at fast, late at slow)
   :header-rows: 1

   * - group
     - registers
     - fast, stock tree
     - fast, balanced
     - slow, stock tree
     - slow, balanced
   * - G0
     - 1,154
     - 0.498
     - 0.092
     - 1.281
     - 0.289
   * - G1
     - 969
     - 0.090
     - 0.125
     - 0.186
     - 0.350
   * - G2
     - 1,312
     - 0.312
     - 0.082
     - 0.809
     - 0.271
   * - G3
     - 3,602
     - 0.297
     - 0.137
     - 0.757
     - 0.415
   * - pixel (G0 in test)
     - 385
     - 0.019
     - 0.019
     - 0.035
     - 0.035
   * - SPI (G0 in test)
     - 71
     - 0.006
     - 0.006
     - 0.007
     - 0.007

All registers of the four groups arrive between 1.014 and 1.158 ns at the fast corner, so the
groups are balanced as one in func. In shift the earliest register of each group follows the latest
of the group before by 1.40 ns (G0 to G1), 1.43 ns (G1 to G2) and 1.36 ns (G2 to G3), taken from
the early arrivals at the fast corner alone. The registers of G0 span 1.068 to 1.159 ns and those
of G3 5.559 to 5.697 ns.

Repair
------

Func repair at both corners, with a hold margin of 0.05 ns, found 830 endpoints short of the margin
and inserted 756 delay cells. The shift pass found 664 and inserted 3,562, on the crossings from an
earlier to a later group and on the scan-in branches:

.. code-block:: text

   [INFO RSZ-0046] Found 664 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3562 hold buffers.

.. list-table:: Timing before and after repair, ns
   :header-rows: 1

   * - figure
     - func before
     - func after
     - shift before
     - shift after
   * - setup WNS, slow
     - -3.924
     - -3.866
     - 1.729
     - 1.721
   * - hold WNS, slow
     - -0.388
     - 0.107
     - -4.666
     - 0.156
   * - hold WNS, fast
     - -0.204
     - 0.045
     - -2.000
     - 0.042

The func setup misses are the nine output ports of ``out_clk``. With both corners in one session
the forwarded clock's latency mixes them. A session with the slow corner alone gives out_data[0] a
slack of +0.839 ns after the tree. The stage ends with 41,969 cells (896,733 um2) and a utilization
of 0.640 of the L-shaped core.

Routing
-------

Global routing on Metal2 to Metal5 with adjustments of 0.5, 0.35, 0.1 and 0.05 ended without
overflow in 2 min 22 s (13.2% of the derated capacity used). With its parasitics, timing fell to
-4.818 ns and -456.6 ns TNS at the slow corner, and some nets that cross row N broke the slew limit
of their small drivers. Repair after global routing brought TNS to -71.6 ns on 23 endpoints and
inserted 18 hold cells.

.. list-table:: Timing in func with global-route parasitics, ns
   :header-rows: 1

   * - corner
     - WNS
     - TNS
     - worst hold
   * - slow, before repair
     - -4.818
     - -456.599
     - 0.120
   * - fast, before repair
     - 0.856
     - 0.000
     - -0.043
   * - slow, after repair
     - -4.818
     - -71.604
     - 0.180
   * - fast, after repair
     - 0.853
     - 0.000
     - 0.020

Antenna repair found 89 violations after the incremental route and ended with none (78 jumpers and
123 diodes in three rounds), and ``check_antennas`` agreed. Filler placement put 73,010 cells without
decap. Detailed routing fell from 15,025 markers after its first iteration to 4,407, 3,875 and 188,
and then stayed between 42 and 201 up to the fifty-third iteration, where the later iterations took
two to five minutes each.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 15025.
   [INFO DRT-0199]   Number of violations = 4407.
   [INFO DRT-0199]   Number of violations = 3875.
   [INFO DRT-0199]   Number of violations = 188.
   ...
   [INFO DRT-0195] Start 54th guides tiles iteration.
       Completing 50% with 71 violations.

The run did not converge and was stopped at the fifty-fourth iteration, before it wrote a database
or a marker report, so the places of the markers are not known. ``flow/route.tcl`` now stops detailed
routing at the thirtieth iteration and writes a marker report every five iterations. That version
has not been run.

The final and GDS stages did not run on a routed database. Their scripts were tried on the clock tree
database of this run, which has no wires: ``flow/final.tcl`` wrote the views, the figures and the
picture, and stopped at ``write_spef`` because nothing was extracted. ``flow/gds.py`` streamed the
DEF with the kit's cell layouts, added the kit's seal ring around the 2,409 um die and ran the kit's
metal fill without active fill, in 4 min 54 s. Active and GatPoly fill, density and DRC were not
checked.

What is open
------------

- The scan-in branch to each chain head must carry about 5 ns of extra hold delay at the slow
  corner, which breaks its func bound of 20 ns (``constraints/scan_in_branch.sdc``) by up to 4.8 ns.
- ``u_linker.link_reg``, ``state``, ``closing_reg`` and ``u_merge_engine.frame_labels_held`` take
  logic from the group before. Shift hold puts 3.5 ns of delay cells on those paths, and func setup
  then misses by up to 2.5 ns.
- Sign-off was not run on this database, and the fast corner was not checked in a session of its own.
