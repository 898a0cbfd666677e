Scan
====

Every flip-flop of Clownfish-SLP is a scan flip-flop of the kit, and all of them lie on eight chains of
equal length. Chain k shifts in on ``pix_data[k]`` and out on ``out_data[k]`` while ``test_mode`` is high.
The chains are built by the flow and not by the RTL. The flip-flops are replaced by their scan versions
after the macros are placed, and the chains are stitched by location after global placement. Clock gates
take ``scan_en`` on their test enable in the RTL, so every register is clocked while shifting. The test
protocol is given in :doc:`interface`.

Chains
------

.. list-table::
   :header-rows: 1

   * - chain
     - scan input
     - scan output
     - order of the shift groups
   * - k = 0 to 7
     - pad ``u_pad_pix_data_<k>``, port ``pix_data[k]``
     - pin ``A1`` of ``u_core.u_scan_out_<k>.u_mux``, port ``out_data[k]``
     - G3, G2, G1, G0

Each chain visits G3 first and G0 last, so every step between two groups shifts from a later clock to an
earlier one and gains the stagger as hold margin. The chains differ in length by one flip-flop at most.
Which registers a chain holds, and in what order, is decided at placement. The flow prints it in
``scan_chains.rpt`` in its report folder, and the shift simulation takes the order from the netlist by
following each chain from its scan input.

The scan-in branch of each chain is a line of ``sg13g2_dlygate4sd3_1`` cells between the pad's core-side
net and the first register. It has as many cells as the stagger line has ahead of G3 (18), so the branch
delays the data by about the three steps that G3 lags behind G0, and follows them from corner to corner.
Hold repair adds what the clock trees still need. The functional path from the pad is not delayed,
because the line starts at the pad net as a branch of its own.

The last register of each chain is the G0 register nearest to its scan-out multiplexer, so that the
scan-out path, which has an 8 ns output budget, stays short.

Scan flip-flops
---------------

``flow/scan_replace.tcl`` runs after macro placement and before the power grid. It replaces each
flip-flop by the kit's scan version and keeps its instance name, connections, place and orientation.

.. list-table::
   :header-rows: 1

   * - flip-flop
     - scan version
   * - ``sg13g2_dfrbp_1``, ``sg13g2_dfrbp_2``
     - ``sg13g2_sdfrbp_1``, ``sg13g2_sdfrbp_2``
   * - ``sg13g2_dfrbpq_1``, ``sg13g2_dfrbpq_2``
     - ``sg13g2_sdfrbpq_1``, ``sg13g2_sdfrbpq_2``

The scan versions load ``SCD`` when ``SCE`` is high. ``SCE`` is connected to the core side of pad
``u_pad_scan_en``. Until the chains are stitched, ``SCD`` is connected to the flip-flop's own output, so
that no constant net of several thousand pins pulls the global placement together. Any other kind of
flip-flop stops the flow, because the kit has no scan version of it. The script prints the number of
flip-flops replaced.

Stitching
---------

``flow/scan_stitch.tcl`` runs after global placement. It finds the shift group of each flip-flop by
following its clock pin back through buffers and clock gates (``GCLK`` to ``CLK``) to a net that a cell of
``u_core.u_clock_ctrl`` drives. The roots are ranked by the number of delay cells ahead of them, which are
0, 6, 12 and 18 for G0 to G3. ``pix_clk_int`` follows ``clk_g1`` in test mode and belongs to G1, and ``pix_clk_in`` and ``spi_clk_int`` have none and belong to G0.

The registers of each group are cut into eight parts of given sizes by recursive cuts across the longer
side of their placed area. The parts are matched to the chains, nearest first, and each part is ordered
from the chain's previous register by nearest neighbour and shortened by 2-opt over a window of 25
registers. G0 is cut last, into the sizes that make the eight totals equal.

Synchronizers and reset synchronizers keep their stages together. A ``first_stage`` register is always
followed on its chain by the register that it feeds, so its output reaches only the next stage and no
chain ends on it. The tie that held ``A1`` of a scan-out multiplexer is removed once nothing else uses it.

The script stops with an error when a group is missing, a clock comes from anything other than a group
root, a synchronizer's first stage feeds more than one register, or the chains differ by more than 1%.

.. list-table:: Chain report
   :header-rows: 1

   * - column
     - meaning
   * - ``length``
     - registers on the chain
   * - ``groups``
     - registers in each group, in chain order
   * - ``wire_um``
     - Manhattan length from the pad through every register to the scan-out multiplexer
   * - ``tail_um``
     - Manhattan length from the last register to the scan-out multiplexer
   * - ``head``, ``first``, ``last``, ``tail``
     - scan-in pad and its delay cells, first and last register, scan-out multiplexer pin

Floorplan and scan check
------------------------

``scripts/check_floorplan.tcl`` holds a placed database and the flow settings (``flow/settings.tcl``) to the
floorplan and scan targets. It is run from the project root on the database of detailed placement, because
global placement still leaves cells up to about 30 um inside the reserved corner until they are legalized.
It prints one line for each miss and exits with 1 if there is any.

.. code-block:: sh

   openroad -exit -no_init -db build/flow/4_detail.odb scripts/check_floorplan.tcl

W and H are the sides of the core rectangle and the reserved corner is the rectangle from
(x0 + W/2, y0 + 2H/3) to its northeast corner.

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - utilization
     - standard cells and macros over the L-shaped core lie within ``utilization_min`` to
       ``utilization_max`` of the flow settings
   * - reserved corner
     - no row, placed cell, signal wire or supply strap shares area with it
   * - pad edges
     - pixel pads on the west or the north-west end of the north, output pads on the east, SPI, clock,
       reset and test pads on the south, with the edge taken as the die edge nearest to the pad
   * - pad slots
     - no pad whose centre lies beyond the reserved corner's west edge on the north side or beyond its
       south edge on the east side
   * - macros
     - the pins of ``u_limit``, ``u_equiv0`` and ``u_frag0`` face south, those of ``u_trace``, ``u_equiv1``
       and ``u_frag1`` face north, and the channel lies between the two rows
   * - routing layers
     - ``max_routing_layer`` is Metal5 and ``min_routing_layer`` is Metal1 or Metal2, in the settings and in
       the database, and no signal wire lies on another layer
   * - flip-flops
     - every flip-flop is a scan flip-flop
   * - chains
     - eight chains from ``pix_data[k]`` through at least one delay cell to ``out_data[k]``'s scan-out
       multiplexer, holding every scan flip-flop, within 1% of each other in length, in group order G3,
       G2, G1, G0, none ending on a ``first_stage`` register

The check reads each register's group from the clock control multiplexer that roots its clock
(``u_mux_g0`` to ``u_mux_g3``, ``u_mux_pix`` for G1, ``u_mux_pix_in`` and ``u_mux_spi`` for G0), so it does not share the
stitching script's way of ranking the roots.

``tests/cases/floorplan_faults.tcl`` shows that the check fails. It turns ``u_frag1`` so that its pins face
the die edge, exchanges the pads of ``spi_miso`` and ``out_data[0]``, moves the pad of ``out_valid`` into
the last slot of the east side, and cuts twenty registers out of chain 0. It writes the result to
``build/scan/check/floorplan_faults.odb``, on which the check must exit with 1 and name each fault.

.. code-block:: sh

   openroad -exit -no_init -db build/flow/4_detail.odb tests/cases/floorplan_faults.tcl \
     && { openroad -exit -no_init -db build/scan/check/floorplan_faults.odb scripts/check_floorplan.tcl \
          > build/scan/check/floorplan_faults.log; test $? -eq 1; } \
     && grep -q 'miss: pins of u_core.u_frag1.u_macro' build/scan/check/floorplan_faults.log \
     && grep -q 'miss: pad u_pad_spi_miso of port spi_miso is on the east edge' build/scan/check/floorplan_faults.log \
     && grep -q 'miss: pad u_pad_out_data_0 of port out_data\[0\] is on the south edge' build/scan/check/floorplan_faults.log \
     && grep -q 'miss: pad u_pad_out_valid faces the reserved corner' build/scan/check/floorplan_faults.log \
     && grep -q 'miss: chain lengths differ' build/scan/check/floorplan_faults.log \
     && grep -q 'scan flops on the chains' build/scan/check/floorplan_faults.log
