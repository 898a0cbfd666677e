Floorplan
=========

Clownfish-SLP is a square die with a ring of 21 pad slots on each side around a flat core. The core is
an L. Its northeast corner, half the width and a third of the height of the core rectangle, is kept
empty for the laser driver of the next revision, together with the pad slots that face it. The six
SRAM macros stand in two rows along the top of the body and along the south edge, with their pins
facing the channel between the rows, where the linker, the merge engine and the line assigner are
placed.

The floorplan is built by the stage scripts ``flow/floorplan.tcl`` (die, core, rows, pad ring and
tracks), ``flow/macros.tcl`` (macro rows) and ``flow/pdn.tcl`` (power grid). Their settings are in
``flow/settings.tcl``. Every object is found by query, and every coordinate is derived from the core
outline and the sizes of the cells.

Core and die size
-----------------

The core rectangle is W wide and H high. The core area is the rectangle less the reserved corner, so it
is 5/6 of W by H. W and H are derived from the synthesized netlist after the buffers that ABC inserted
have been removed. The standard cells and the macros must fill 53.4% of the L-shaped core:

.. math::

   W = H = \sqrt{\frac{A_{cells} + A_{macros}}{0.534 \cdot 5/6}}

Row N must also hold ``u_limit``, the 170 um gap, ``u_equiv0``, at least 40 um of spacing and
``u_frag0``, so W is never less than 1,647.92 um. W is rounded up to the 0.48 um site and H to the
3.78 um row.

The die adds, on each side, 60 um for the core ring and the links to the supply pads, the 180 um pad
row, the 70 um bond pads and 70 um for the seal ring. The pad pitch is the length of one side less the
two corner cells and the ring depth, divided by 21. It must be at least 80 um, or the die grows until it
is.

.. list-table:: Size at the current netlist (floorplan report of run layout_union, RTL of 5f55209)
   :header-rows: 1

   * - quantity
     - value
   * - standard cell area after synthesis, without ABC buffers
     - 793,893 um2 (48,990 cells)
   * - macro area
     - 550,263 um2
   * - W from 53.4% utilization
     - 1,738.0 um
   * - least W for row N
     - 1,647.92 um
   * - core rectangle W by H
     - 1,738.08 um by 1,738.80 um
   * - L-shaped core area
     - 2,516,148 um2
   * - utilization at synthesis
     - 53.4%
   * - die side
     - 2,499 um
   * - pad pitch
     - 88.52 um

At the netlist of the RTL freeze the macro row set the width (1,648.32 um by 1,648.08 um, a die of 2,409 um,
utilization 49.4% at synthesis). The netlist of 64388b1 filled 52% of a core that gave a die of 2,499 um,
larger than the outline of the freeze, which the limits hold at 5,803,281 um2; ``signoff/pending`` lists
that miss. The union logic of 5f55209 adds about 39,600 um2 of cells, which at 52% would have grown the
die to 2,522 um. The target is 53.4% instead, which holds the die at 2,499 um. Scan
replacement, repair and the clock tree add area in later stages. A placed design is accepted when its
standard cells and macros fill between ``utilization_min`` and ``utilization_max`` of the L-shaped core
(``flow/settings.tcl``), which is 50% to 65%.

The reserved corner starts at the last site and row boundary west of x0 + W/2 and south of y0 + 2H/3,
so it is never smaller than W/2 by H/3. No row is created in it, because the core is initialized as an L-shaped polygon. A hard placement blockage and routing
obstructions on Metal1 to TopMetal2 cover it and reach out to the pad ring, so that the power grid, the
core ring and every wire stay out of it.

Pad ring
--------

The pads of the RTL top are placed by instance name into slots of the pitch above, centred in their
slots. The corners are ``sg13g2_Corner``, the gaps are filled with I/O filler, the supply rails of the
ring are joined by abutment and every pad gets a 70 um bond pad on its outer edge. The kit has no bond
pad view, so the bond pad abstract of the flow's IHP SG13G2 platform is read. A slot faces the reserved
corner when its centre lies beyond the west edge of the corner (north side) or beyond its south edge
(east side). The floorplan stage fails if such a slot holds a pad. At the current size these are
north slots 10 to 20 and east slots 14 to 20.

Slots are numbered from the west end of the north and south sides and from the south end of the east
and west sides. A dash is a slot that holds I/O filler only.

.. list-table:: Pad slots
   :header-rows: 1

   * - slot
     - south
     - east
     - north
     - west
   * - 0
     - ``iovdd_0``
     - ``out_data_0``
     - ``pix_clk``
     - ``iovdd_8``
   * - 1
     - ``iovss_0``
     - ``out_data_1``
     - ``vdd_3``
     - ``iovss_7``
   * - 2
     - ``rst_n``
     - ``vss_1``
     - ``pix_data_12``
     - ``vss_4``
   * - 3
     - ``vdd_0``
     - ``out_data_2``
     - ``pix_data_13``
     - ``iovdd_7``
   * - 4
     - ``test_mode``
     - ``out_data_3``
     - ``pix_data_14``
     - ``iovss_6``
   * - 5
     - ``scan_en``
     - ``out_clk``
     - ``pix_data_15``
     - ``pix_data_0``
   * - 6
     - ``core_clk``
     - ``out_valid``
     - ``pix_fval``
     - ``pix_data_1``
   * - 7
     - ``iovdd_1``
     - ``out_data_4``
     - ``pix_lval``
     - ``pix_data_2``
   * - 8
     - ``iovss_1``
     - ``out_data_5``
     - ``vss_2``
     - ``pix_data_3``
   * - 9
     - ``spi_sclk``
     - ``vdd_2``
     - ``iovdd_5``
     - ``vdd_4``
   * - 10
     - ``vss_0``
     - ``out_data_6``
     - \-
     - ``pix_data_4``
   * - 11
     - ``spi_cs_n``
     - ``out_data_7``
     - \-
     - ``pix_data_5``
   * - 12
     - ``spi_mosi``
     - ``iovdd_4``
     - \-
     - ``pix_data_6``
   * - 13
     - ``spi_miso``
     - ``iovss_4``
     - \-
     - ``pix_data_7``
   * - 14
     - ``iovdd_2``
     - \-
     - \-
     - ``iovdd_6``
   * - 15
     - ``iovss_2``
     - \-
     - \-
     - ``iovss_5``
   * - 16
     - ``vdd_1``
     - \-
     - \-
     - ``vss_3``
   * - 17
     - \-
     - \-
     - \-
     - ``pix_data_8``
   * - 18
     - \-
     - \-
     - \-
     - ``pix_data_9``
   * - 19
     - ``iovdd_3``
     - \-
     - \-
     - ``pix_data_10``
   * - 20
     - ``iovss_3``
     - \-
     - \-
     - ``pix_data_11``

Instance names are ``u_pad_`` followed by the name in the table. The 66 usable slots hold 64 pads and
two fillers (south slots 17 and 18). Going round the usable ring, the ten core supply pads stand about
6.6 slots apart and alternate between VDD and VSS. The pixel bus occupies the upper west side and the
west end of the north side, next to the north-west arm where the pixel interface is placed, with
``pix_clk`` at the corner between its two halves. The output bus fills the usable part of the east side,
with I/O supply pairs at both of its ends (east slots 12 and 13, south slots 19 and 20). The SPI, clock,
reset and test pads are on the south side, with ``core_clk`` in slot 6, opposite the gap between
``u_trace`` and ``u_equiv1`` that holds the clock control and the stagger lines.

Macros
------

The macros are found by instance name and master, and their positions are computed from the core
rectangle, the notch and the masters' sizes. They are placed FIRM. The stage fails if a macro leaves the
L-shaped core, overlaps another or comes closer than 40 um to it, or lies off the 5 nm grid.

.. list-table:: Macro rows
   :header-rows: 1

   * - row
     - instances, west to east
     - position
     - orientation
   * - N
     - ``u_limit``, ``u_equiv0``, ``u_frag0``
     - top edge on the notch line y0 + 2H/3
     - R0, pins facing south
   * - S
     - ``u_trace``, ``u_equiv1``, ``u_frag1``
     - bottom edge on the core's south edge
     - MX, pins facing north

In each row the west macro is at the core's west edge, the equivalence table follows after a 170 um gap
and the fragment table is flush with the core's east edge. The two equivalence tables therefore stand
above one another, with the merge engine between their pin edges. Rows are cut under each macro with a
10 um halo.

Power grid
----------

.. list-table:: Grid
   :header-rows: 1

   * - layer
     - use
     - width
     - pitch
   * - Metal1
     - rails along the rows
     - 0.44 um
     - 3.78 um
   * - Metal5
     - straps across the Metal4 supply pins of each SRAM
     - 3 um
     - 20 um
   * - TopMetal1
     - vertical straps and the vertical sides of the core ring
     - 6 um (ring 10 um)
     - 60 um
   * - TopMetal2
     - horizontal straps and the horizontal sides of the core ring
     - 6 um (ring 10 um)
     - 60 um

The grid, the straps and the core ring follow the L-shaped outline, so none of them enters the
reserved corner. The VDD ring lies outside the VSS ring. Each of the ten core supply pads is linked to its
ring across a 60 um span, split into fingers of 28 um at most, because wider TopMetal needs slits, with
5.0 um between two fingers. The two rings stand 5.0 um apart. Both spaces are those that TM2.bR asks
beside a line wider than 5.0 um over a run of more than 50.0 um, which the rings and fingers are; ``make
check-wide-space`` reads that rule on the streamed die. The fingers keep 2.5 um from
every strap that runs out to the rings under the links, of either net, so that no
gap or notch below the TopMetal spacing rule is left between a finger and a strap, and their TopVia2 cuts
keep clear of the grid's own vias. A VDD pad is linked on TopMetal2 from its TopMetal2 supply band. A VSS pad
has its band on TopMetal1 only: on the north and south sides it is linked on TopMetal1 under the VDD
ring, and on the east and west sides it steps up to TopMetal2 between the pad and the rings. No other
pad is connected to the core grid, so the core is fed only through the ten supply pads. The stage fails
unless ``check_power_grid`` finds every shape and every macro supply pin of VDD and VSS connected.
