Integration notes
=================

Clownfish-SLP is a complete die. It is placed on a board between the CMOS sensor and the host, and this
section lists what the board and the host must provide.

Supplies and pads
-----------------

The core runs from VDD at 1.2 V nominal (1.08 V to 1.32 V). The ring has five VDD and five VSS core pads
and 17 I/O supply pads (IOVDD, IOVSS). Every core supply pad must be bonded, because the core grid is fed
only through them. The slot table is in :doc:`floorplan`. The pads facing the reserved northeast corner
hold I/O filler only and are kept free for the laser driver of the next revision.

Clocks and reset
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
   * - ``core_clk``
     - 115 MHz, or 50 MHz from the tester in test mode
     - board oscillator
   * - ``pix_clk``
     - 100 MHz
     - forwarded by the sensor with its data
   * - ``spi_sclk``
     - up to 25 MHz
     - host

The three clocks are asynchronous to each other. ``rst_n`` may be asserted at any time. After it is
released, the first SPI transfer may start at once, and the pixel port takes the first frame that starts
after its reset synchronizer has released it.

Start-up sequence
-----------------

#. Release ``rst_n`` with ``test_mode`` and ``scan_en`` low.
#. Optionally set ``CONTROL`` bit 1, write ``BIST_START`` and wait for ``BIST_DONE``, then read
   ``BIST_PASS`` and ``BIST_FAIL``.
#. Load the 512 depth-limit words, because BIST clears them and they are not initialized by reset.
#. Write ``THRESHOLD``, ``LINK_WINDOW`` and ``MIN_POINTS``, then clear ``CONTROL``.
#. Start the sensor. Column records follow each frame's columns, and map records follow each frame.

Configuration registers and the depth limits should be changed only between frames, or while the
core-datapath soft reset is held.

Output stream
-------------

The receiver samples ``out_data`` and ``out_valid`` on the rising edge of ``out_clk`` and parses records by
their type byte, as :doc:`interface` defines. Map records of a frame may arrive between the column records
of the next frame, and carry their frame number for that reason.

Test
----

Scan test uses eight chains on ``pix_data[7:0]`` and ``out_data[7:0]``, as :doc:`scan` describes, and the
protocol of :doc:`interface` (``scan_en`` changes only with ``core_clk`` held low for one period on each
side).
