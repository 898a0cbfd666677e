Integration notes
=================

Clownfish-SLP is a complete die, 2,499 um on a side in the layout of the current RTL (2,409 um up to release
1.5), with a ring of 64 pads, a seal ring and fill. It is
placed on a board between the CMOS sensor and the host, and this section lists what the board, the host
and the tester must provide. Figures are kept in tables, so that a later run can replace them. The
static drop and the worst slack of each port budget are those of release 1.5's release run
(``runs/release_1.5.rst``, run release_1.5).

Supplies
--------

.. list-table::
   :header-rows: 1

   * - net
     - use
     - voltage
     - pad cell
     - pads
   * - ``VDD``
     - core logic and SRAMs
     - 1.2 V (1.08 V to 1.32 V)
     - ``sg13g2_IOPadVdd``
     - 5
   * - ``VSS``
     - core ground
     -
     - ``sg13g2_IOPadVss``
     - 5
   * - ``IOVDD``
     - pad drivers and receivers
     - 3.3 V (3.0 V to 3.6 V)
     - ``sg13g2_IOPadIOVdd``
     - 9
   * - ``IOVSS``
     - pad ground
     -
     - ``sg13g2_IOPadIOVss``
     - 8

The voltage ranges are those of the kit's corners that sign-off uses (slow, typical and fast, with the
pads' Liberty at 3.0 V, 3.3 V and 3.6 V). The core grid is fed only through the ten core supply pads, so
every one of them must be bonded. The I/O supply rails of the ring are joined by abutment of the pad cells.

Pads
----

The ring has 21 slots on each side at a pitch of 84.24 um (``build/flow/reports/floorplan.txt``). Slots
are numbered from the west end of the north and south sides and from the south end of the east and west
sides. Each pad has a 70 um bond pad on its outer edge, and a slot's centre lies 320 um + (s + 0.5) x 84.24
um from the die corner where its numbering starts, to within 0.5 um. The pad of port ``p`` is
instance ``u_pad_p``, with the bus index after an underscore (``u_pad_pix_data_3``). The slot grid with
every filler is in :doc:`floorplan`.

.. list-table:: Signal pads
   :header-rows: 1

   * - side
     - slot
     - port
     - direction
     - cell
   * - south
     - 2
     - ``rst_n``
     - in
     - ``sg13g2_IOPadIn``
   * - south
     - 4
     - ``test_mode``
     - in
     - ``sg13g2_IOPadIn``
   * - south
     - 5
     - ``scan_en``
     - in
     - ``sg13g2_IOPadIn``
   * - south
     - 6
     - ``core_clk``
     - in
     - ``sg13g2_IOPadIn``
   * - south
     - 9
     - ``spi_sclk``
     - in
     - ``sg13g2_IOPadIn``
   * - south
     - 11
     - ``spi_cs_n``
     - in
     - ``sg13g2_IOPadIn``
   * - south
     - 12
     - ``spi_mosi``
     - in
     - ``sg13g2_IOPadIn``
   * - south
     - 13
     - ``spi_miso``
     - out
     - ``sg13g2_IOPadOut16mA``
   * - east
     - 0, 1
     - ``out_data[0]``, ``out_data[1]``
     - out
     - ``sg13g2_IOPadOut16mA``
   * - east
     - 3, 4
     - ``out_data[2]``, ``out_data[3]``
     - out
     - ``sg13g2_IOPadOut16mA``
   * - east
     - 5
     - ``out_clk``
     - out
     - ``sg13g2_IOPadOut16mA``
   * - east
     - 6
     - ``out_valid``
     - out
     - ``sg13g2_IOPadOut16mA``
   * - east
     - 7, 8
     - ``out_data[4]``, ``out_data[5]``
     - out
     - ``sg13g2_IOPadOut16mA``
   * - east
     - 10, 11
     - ``out_data[6]``, ``out_data[7]``
     - out
     - ``sg13g2_IOPadOut16mA``
   * - north
     - 0
     - ``pix_clk``
     - in
     - ``sg13g2_IOPadIn``
   * - north
     - 2 to 5
     - ``pix_data[12]`` to ``pix_data[15]``
     - in
     - ``sg13g2_IOPadIn``
   * - north
     - 6
     - ``pix_fval``
     - in
     - ``sg13g2_IOPadIn``
   * - north
     - 7
     - ``pix_lval``
     - in
     - ``sg13g2_IOPadIn``
   * - west
     - 5 to 8
     - ``pix_data[0]`` to ``pix_data[3]``
     - in
     - ``sg13g2_IOPadIn``
   * - west
     - 10 to 13
     - ``pix_data[4]`` to ``pix_data[7]``
     - in
     - ``sg13g2_IOPadIn``
   * - west
     - 17 to 20
     - ``pix_data[8]`` to ``pix_data[11]``
     - in
     - ``sg13g2_IOPadIn``

.. list-table:: Supply pads and empty slots
   :header-rows: 1

   * - net
     - south
     - east
     - north
     - west
   * - ``VDD``
     - 3, 16
     - 9
     - 1
     - 9
   * - ``VSS``
     - 10
     - 2
     - 8
     - 2, 16
   * - ``IOVDD``
     - 0, 7, 14, 19
     - 12
     - 9
     - 0, 3, 14
   * - ``IOVSS``
     - 1, 8, 15, 20
     - 13
     -
     - 1, 4, 15
   * - I/O filler only
     - 17, 18
     - 14 to 20
     - 10 to 20
     -

Reserved corner
---------------

The northeast corner of the core rectangle, half its width and a third of its height, is kept for the laser
driver of the next revision. It starts at x = 1,204.32 um and y = 1,477.98 um on the die
(``build/flow/reports/floorplan.txt``) and reaches out to the pad ring. It holds no row, cell, signal wire,
supply strap or core ring, and in the GDS only the density fill of the rest of the die. The slots that face
it, north 10 to 20 and east 14 to 20, hold I/O filler only, and the floorplan stage fails if a pad is put
into one of them.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source
     - setup and hold uncertainty (ns)
     - modes
   * - ``core_clk``
     - 115 MHz (8.6956 ns)
     - board oscillator on pad ``core_clk``
     - 0.261, 0.05
     - func, bist
   * - ``pix_clk``
     - 100 MHz (10 ns)
     - sensor, forwarded with its data
     - 0.30, 0.05
     - func, bist
   * - ``spi_sclk``
     - 25 MHz (40 ns) at most
     - host
     - 1.2, 0.05
     - func, bist
   * - ``out_clk``
     - 57.5 MHz (17.3912 ns)
     - the chip, core clock divided by two, on pad ``out_clk``
     - 0.522, 0.05
     - func, bist
   * - ``scan_clk``
     - 50 MHz (20 ns) at most
     - tester on pad ``core_clk``
     - 0.6, 0.05
     - shift, capture

The three input clocks are asynchronous to each other. The setup uncertainty is 3% of each period and
must cover the jitter of the clock's source. In test mode ``pix_clk`` and ``spi_sclk`` are not used and
every register is clocked from ``core_clk``, as :doc:`clocking` describes.

Port budgets
------------

Every port budget counts from its clock's edge at the chip's pins (``constraints/ports_func.sdc``,
``constraints/ports_test.sdc`` and the ``timing.port`` entries of ``signoff/clownfish.limits.toml``). An
input budget gives the latest and earliest time after the edge at which the board may change the signal.
An output budget gives the time that the receiver needs before its capturing edge, and the hold it needs
after it.

.. list-table:: Budgets and the board behind them, with the worst slack of run release_1.5 (setup at slow, hold at fast)
   :header-rows: 1

   * - ports
     - modes
     - reference
     - budget (ns)
     - board assumption
     - slack (ns)
   * - ``pix_data[15:0]``, ``pix_fval``, ``pix_lval``
     - func, bist
     - rising ``pix_clk`` at its pin
     - input 0.8 to 4.0
     - The sensor's outputs settle at the pins at most 4.0 ns after the rising edge and change no earlier
       than 0.8 ns after it, its output delay and the board skew between clock and data included.
     - +0.477 (``pix_fval``), +1.976
   * - ``out_data[7:0]``, ``out_valid``
     - func, bist
     - rising ``out_clk`` at its own pin
     - output 0 to 7.0
     - The receiver needs the byte at the chip's pins 7.0 ns before the rising edge of ``out_clk`` there,
       its setup and the board skew between the two included, and no hold after it.
     - +1.288 (``out_valid``), +7.843
   * - ``spi_cs_n``, ``spi_mosi``
     - func, bist
     - rising ``spi_sclk``
     - input 0 to 18.0
     - The host's outputs settle at the pins at most 18 ns after a rising edge and change no earlier than
       the edge.
     - +13.705, +1.015 (removal from ``spi_cs_n``)
   * - ``spi_miso``
     - func, bist
     - rising ``spi_sclk``
     - output 0 to 18.0
     - The host samples on the next rising edge and needs the bit 18 ns before it at the chip's pin, the
       round trip on the board and its setup included, with no hold.
     - +13.572, +2.194
   * - every input but ``core_clk``
     - shift, capture
     - rising ``core_clk``
     - input 0 to 9.0
     - The tester applies inputs from 0 ns to 9 ns after the rising edge.
     - shift +4.194 (the scan-in branch of chain 7), capture +2.549 (recovery from ``rst_n``); hold
       +0.060 in shift, +0.059 in capture
   * - every output
     - shift, capture
     - rising ``core_clk``
     - output 0 to 8.0
     - The tester strobes outputs from 8 ns before the next rising edge until that edge.
     - +0.873 (``out_clk``), +3.302

The slacks were read by ``make port-budgets`` on the final database, one mode and one corner a session
with the parasitics that sign-off extracts, as sign-off times them.
Every input is driven with a 1.0 ns transition at its pad, and every output drives a 10 pF board load.
The outputs use the kit's 16 mA output pad, whose Liberty limits (about 2 pF and 1.2 ns) lie below that
load while its tables reach it, and sign-off holds the pads' outside pins to the 10 pF
(``signoff/clownfish.common.toml``). The output bus is timed against ``out_clk`` at its own pin, so the
delays of the two output pads cancel. The SPI input budget counts from the rising edge. A mode 0 host that
changes ``spi_mosi`` on the falling edge of a 25 MHz ``spi_sclk`` settles more than 20 ns after the rising
edge, which the setup slack above still covers.

``rst_n`` has no input budget in func and bist. It is asserted asynchronously, and its release must reach
every register that it clears directly within 8.6956 ns of the pad (+1.048 ns at the slow corner in run
release_1.5, at the SPI shift register).
``test_mode`` and ``scan_en`` are static in func and bist, and in test mode they follow the protocol of
:doc:`scan`.

Reset and start-up
------------------

``rst_n`` may be asserted at any time, and it clears the chip but the memory contents asynchronously. On release, the core and the
pixel domains leave reset through their own two-stage synchronizers, on the second rising edge of their
clock. The SPI logic is released directly, so ``spi_sclk`` must be idle (low) while ``rst_n`` rises, and the
first SPI transfer may start at once. The pixel input registers are released directly too, so they sample
``pix_fval`` at the synchronizer's release edge. The pixel port takes the first frame that starts after
that edge, including one whose ``pix_fval`` is first sampled high at the next pixel clock edge, and never
takes a frame that was already under way at the release.

#. Hold ``rst_n`` low with ``test_mode`` and ``scan_en`` low, ``spi_cs_n`` high and ``spi_sclk`` low, and
   start ``core_clk``.
#. Release ``rst_n``.
#. Optionally run memory BIST under the core-datapath soft reset, as :doc:`bist` describes.
#. Load the 512 depth-limit words, because they are not initialized by reset and BIST clears them.
#. Write ``THRESHOLD``, ``LINK_WINDOW`` and ``MIN_POINTS``, then clear ``CONTROL``.
#. Start the sensor. Column records follow each frame's columns, and map records follow each frame.

Configuration registers and the depth limits should be changed only between frames, or while the
core-datapath soft reset is held. ``MIN_POINTS`` is read by the line assigner until ``ASSIGNER_BUSY`` clears
after the frame, so change it only while it reads 0.

Output stream
-------------

The receiver samples ``out_data`` and ``out_valid`` on the rising edge of ``out_clk`` and parses records by
their type byte, as :doc:`interface` defines. Map records of a frame may arrive between the column records
of the next frame, and carry their frame number for that reason.

Test
----

Scan test uses eight chains on ``pix_data[7:0]`` and ``out_data[7:0]`` with the tester's clock on
``core_clk``, and ``spi_cs_n`` held high throughout, as :doc:`scan` describes. Memory BIST is started and
read over SPI in functional operation (:doc:`bist`).

IR drop
-------

Sign-off computes the static drop with ideal supplies at the five pin shapes of each core supply net on
the pads, leaving out the pads' own current and the I/O supplies. The limit is 1.6% of the supply at the
measured power, which is 2% at 1.25 times that power.

.. list-table:: Static drop in run release_1.5 (power at typ_1p20V_25C, limit 1.6%)
   :header-rows: 1

   * - workload
     - power
     - drop on VDD
     - drop on VSS
   * - full-rate functional workload (``test=workload``, mode func)
     - 38.85 mW
     - 0.172% (2.06 mV)
     - 0.131% (1.57 mV)
   * - shift workload (``+test=scan_power`` at 20 ns, mode shift)
     - 54.33 mW
     - 0.172% (2.07 mV)
     - 0.209% (2.51 mV)

The functional figures are from the sign-off run of ``signoff/clownfish.toml`` and the shift figures from
the run of ``signoff/clownfish_shift.toml``, both inside ``make signoff`` of release 1.5 on its final
database (release 1.4: 38.42 mW, 0.130% and 54.08 mW, 0.211%). The shift workload shifts random data through every
chain for 4,096 tester cycles of 20 ns.

Rebuilding
----------

The build needs the tools listed in ``README.md``, the kit in ``$PDK_ROOT/ihp-sg13g2`` and the flow
platform under ``$FLOW_HOME``, whose bond pad abstract and extraction rules are read in place. Every
target runs from the project root and writes under ``build/``.

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make gds``
     - synthesis to the routed, repaired design and the GDS with seal ring and fill
       (``build/flow/final.gds``)
   * - ``make signoff``
     - synthesis to GDS from a clean build, then sign-off of every mode and corner and the project's own
       scripts
   * - ``make handoff``
     - the views below, from the final database

.. list-table:: Hand-off views
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the die with seal ring and fill
   * - LEF
     - abstract of the die with its pad pins
   * - Liberty
     - timing model of the die at the slow, typical and fast corners
   * - netlist
     - Verilog of the final design, once with and once without physical cells (fill, decap, corner and
       filler cells)
   * - SPEF
     - extracted parasitics, one file for each corner
   * - SDC
     - constraints of each mode (func, bist, shift, capture)

The design is not signed off. Its open items are listed in ``README.md`` and ``signoff/pending``.
