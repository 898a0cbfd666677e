hold_cells_1.0: where the hold cells of release 1.0 sit and which check needs them
==================================================================================

``make hold-cells`` was run on the final database of the release run of 1.0 (tree of 4e776fa), with the
script of this commit (``scripts/hold_cells``). ``cells.tcl`` follows every cell named ``hold*`` forward to
the register, macro or port pins whose checks it serves and back to the pin ahead of its chain.
``scene.tcl`` then times the worst hold path into each of those pins in each mode at each corner, one
scene a session with the final parasitics, as ``make timing`` does. ``table.py`` names for every cell the
scene in which its endpoints have the least hold slack, and the launching and capturing group and unit of
that path. Every one of the 4,717 cells reached a timed endpoint. Given seven scene files in place of
eight, ``table.py`` stops with an error.

.. code-block:: text

   hold cells 4717, area 76678.4 um2

   master                    cells   area_um2
   sg13g2_dlygate4sd3_1       4671    76275.6
   sg13g2_buf_1                 39      283.0
   sg13g2_buf_4                  5       72.6
   sg13g2_buf_8                  2       47.2

   placement                 cells   area_um2
   ahead of a fan-out          602     9776.0
   one endpoint               4115    66902.4

   binding scene             cells   area_um2
   shift fast                 3838    62324.6
   func fast                   879    14353.7

   launch                   capture                  scene           cells   area_um2
   g1 peak_finder           g2 linker                shift fast       2060    33639.0
   g2 linker                g3 merge_engine          shift fast        552     9013.9
   g0 spi_slave             g1 reg_file              shift fast        214     3494.5
   g2 reg_file              g3 reg_file              shift fast        208     3396.6
   g1 reg_file              g2 reg_file              shift fast        192     3135.3
   g0 pix_if                g1 pix_if                shift fast        162     2645.4
   g3 line_assigner         g0 out_formatter         func fast         149     2433.1
   port port                g0 pix_if                shift fast        163     2313.4
   g2 linker                g0 out_formatter         func fast         114     1861.6
   g2 linker                g2 linker                func fast         110     1796.3
   g3 merge_engine          g3 merge_engine          func fast         100     1633.0
   g2 linker                g3 limit_port            shift fast         88     1437.0
   g0 out_formatter         g0 out_formatter         func fast          69     1126.7
   g3 reg_file              g3 reg_file              func fast          53      865.5
   g3 limit_port            g3 limit                 func fast          38      620.5
   g3 trace_port            g3 trace                 func fast          38      620.5
   port port                g3 limit_port            shift fast         32      522.5

The whole table, 84 rows, is written to ``build/flow/hold_cells/table.txt``. Where the functional and BIST
modes tie, the functional mode is named.

Reading
-------

**Group order.** 2,700 cells (44,090 um2, 57%) sit on the forward crossings of the datapath: the peak list
from the peak finder (G1) into the linker (G2), the link requests into the merge engine (G3) and the
window requests into the limit port (G3). Another 614 (10,026 um2, 13%) sit on the three relay steps of the
SPI write from G0 to G3, and 162 on the pixel input registers' step into G1. A bit that crosses one step
carries about nine ``dlygate4sd3_1`` cells (147 um2), since the step is about 1.45 ns at the fast corner and
the group spread, derates and hold uncertainty come on top.

**Choice of cell.** 99% of the cells are ``dlygate4sd3_1``, which gives the most delay per area of the
kit's buffers and delay cells at the fast corner: about 0.25 ns for 16.3 um2, against about 0.05 ns for
7.3 um2 of ``buf_1``. A different cell would not recover area.

**Where the delay sits.** 87% of the cells serve one endpoint. The forward crossings are copies of wide
words, one register per bit, so a delay shared ahead of a fan-out would save little.

**Functional hold.** 879 cells (14,354 um2, 19%) are needed by the functional modes at the fast corner,
not by shift: register-to-register copies between and within the core-clock trees (line assigner and
linker into the output formatter, within the linker and the merge engine) and macro pins whose own hold
is long. The group order does not change them.

The reassignment of release 1.1 removes the datapath and SPI crossings and adds 36 pixel bit-steps and
about 40 narrow ones, so the shift part should fall to well under half, and the functional part decides
how close the total comes to a third.
