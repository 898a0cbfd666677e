Interface
=========

This section defines what is seen at the chip's ports and registers. A testbench can be written from it
alone, together with the algorithms in :doc:`specification`.

Ports
-----

Every port is on a pad. Outputs drive a 10 pF board load.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Function
     - Test modes
   * - ``core_clk``
     - in
     -
     - core clock, 115 MHz
     - scan clock, 50 MHz
   * - ``rst_n``
     - in
     - asynchronous
     - chip reset, active low
     - reset, taken directly
   * - ``test_mode``
     - in
     - static
     - selects the test modes
     - high
   * - ``scan_en``
     - in
     - static
     - scan shift enable
     - high in shift
   * - ``pix_clk``
     - in
     -
     - pixel clock forwarded by the sensor, 100 MHz
     - unused
   * - ``pix_fval``
     - in
     - ``pix_clk``
     - frame valid
     - unused
   * - ``pix_lval``
     - in
     - ``pix_clk``
     - line valid
     - unused
   * - ``pix_data[15:0]``
     - in
     - ``pix_clk``
     - two 8-bit pixels, even pixel in bits 7:0
     - bit k is the scan input of chain k (k = 0 to 7)
   * - ``out_clk``
     - out
     -
     - forwarded output clock, core clock divided by two
     - the divider register is on a scan chain, so the pin carries chain data in shift
   * - ``out_valid``
     - out
     - ``out_clk``
     - a byte is on ``out_data``
     - low
   * - ``out_data[7:0]``
     - out
     - ``out_clk``
     - output byte
     - bit k is the scan output of chain k
   * - ``spi_sclk``
     - in
     -
     - SPI clock, up to 25 MHz
     - unused
   * - ``spi_cs_n``
     - in
     - ``spi_sclk``
     - SPI chip select, active low
     - held high
   * - ``spi_mosi``
     - in
     - ``spi_sclk``
     - SPI data in
     - unused
   * - ``spi_miso``
     - out
     - ``spi_sclk``
     - SPI data out, low when no read data is sent
     - low

Pixel port timing
-----------------

Inputs are sampled on the rising edge of ``pix_clk`` with 0.8 ns to 4.0 ns of input delay at the pins.
A frame, its lines and the pixel order are defined in :doc:`specification`. The sensor keeps
``pix_lval`` low for at least two pixel clocks between lines and raises it only while ``pix_fval`` is high.

Output port timing
------------------

``out_clk`` is low while ``rst_n`` is low. The core leaves reset through a two-stage synchronizer, so
``out_clk`` stays low through the first two rising edges of ``core_clk`` after ``rst_n`` rises and rises
at the third, or at the fourth when ``rst_n`` rises within the setup time of an edge. From then on it
toggles at every rising edge of ``core_clk``, also while a soft reset is held.

``out_valid`` and ``out_data`` change only at the rising edge of ``core_clk`` at which ``out_clk`` falls,
apart from the asynchronous clear by ``rst_n``, and the receiver samples them on the rising edge of
``out_clk``. Each byte is therefore valid for two core cycles, and the output delay budget is 7.0 ns
before the rising edge of ``out_clk`` at its pin, with 0 ns of hold. ``out_valid`` is high for every byte
of a record and low at all other times. While ``out_valid`` is low, the value of ``out_data`` is not
defined, except that it is 0 while ``rst_n`` is low.

The interface fixes the order of the bytes but not their timing. The bytes of one record are sent in
consecutive ``out_clk`` periods. Bytes of different records may follow each other without a gap, or with
a gap of any length. The time from a line to its column record and from
a frame's end to its map records depends on the work of the linker, merge engine and line assigner, whose
cycle counts :doc:`specification` bounds but does not fix.

Records
-------

Each record starts with a type byte. Multi-byte fields are sent most significant byte first. Bits that a
table does not name are 0.

.. list-table:: Column record, 5 + 4n bytes
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - 0x01
   * - 1
     - frame number, bits 7:0
   * - 2
     - column number, bits 9:8, in bits 1:0
   * - 3
     - column number, bits 7:0
   * - 4
     - point count n, 0 to ``PEAKS``
   * - 5 + 4p
     - bit 7 no-fragment flag, bits 6:0 depth bits 14:8, for point p
   * - 6 + 4p
     - depth bits 7:0
   * - 7 + 4p
     - label bit 8 in bit 0
   * - 8 + 4p
     - label bits 7:0

Points are in increasing depth order. The label is 0 when the no-fragment flag is set.

.. list-table:: Frame record, 6 bytes, sent after the last column record of its frame
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - 0x03
   * - 1
     - frame number, bits 7:0
   * - 2
     - bit 7 skipped, bit 6 labels ran out in this frame, bits 1:0 label count bits 9:8
   * - 3
     - label count, bits 7:0 (0 to 512)
   * - 4
     - column count bits 10:8, in bits 2:0
   * - 5
     - column count bits 7:0 (lines received, 0 to 1,024)

.. list-table:: Map record, 5 + ceil(n/2) bytes
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - 0x02
   * - 1
     - frame number, bits 7:0
   * - 2
     - first label bit 8, in bit 0
   * - 3
     - first label bits 7:0
   * - 4
     - label count n, 1 to 32
   * - 5 + q
     - code of label first + 2q in bits 7:4, of label first + 2q + 1 in bits 3:0

A label's code is 8 plus its line index when its root was assigned a line, and 0 otherwise. An odd
count leaves the last low nibble at 0. A frame's map is sent as records of 32 labels, starting at label 0,
and the last record holds the rest. A frame with no labels, and a skipped frame, has no map.

The frame number counts frames from 0 after ``rst_n`` or the core-datapath soft reset, modulo 256.
Every column of a frame that is not lost has a column record, even with no points.

SPI
---

The SPI slave works in mode 0 (clock idle low), most significant bit first. ``spi_mosi`` is sampled on the
rising edge of ``spi_sclk``. ``spi_miso`` is launched on the rising edge, so each bit is held for one
whole period, and the host samples it on the following rising edge. Rising edges are counted from 0
after ``spi_cs_n`` falls.

.. list-table::
   :header-rows: 1

   * - Transaction
     - Edges 0 to 7
     - Then
   * - Write
     - 0, then address bits 6:0
     - data bits 15:0 on edges 8 to 23
   * - Read
     - 1, then address bits 6:0
     - ``spi_miso`` carries data bit 15 from edge 8 to edge 9, and bit 15 - i from edge 8 + i; the host
       samples on edges 9 to 24

Edge 8 of a read is the turnaround bit. The register is sampled between edges 7 and 8, once its address
is complete. ``spi_miso`` is low while ``spi_cs_n`` is high, throughout a write, and in a read before edge 8
and from edge 24 on. While ``spi_cs_n`` is low, it changes only at rising edges of ``spi_sclk``. Extra
edges are ignored. A write ended before edge 23 is discarded.

``spi_cs_n`` must stay high for at least 80 ns between transactions. A completed write is held outside the
shift logic's reset until the core has taken it, which takes five core cycles (44 ns), so the 80 ns also
covers the asynchronous reset of the shift logic. If a write completes before the core has taken the
previous one, it is lost and ``SPI_WRITE_LOST`` is set.

Registers
---------

Registers are 16 bits wide. Unlisted addresses read 0 and ignore writes. Fields not listed read 0.
Write-only registers read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - read
     - 0xC15F
     - chip identifier
   * - 0x01
     - ``CONTROL``
     - read, write
     - 0x0000
     - bit 0 pixel-path soft reset, bit 1 core-datapath soft reset
   * - 0x02
     - ``THRESHOLD``
     - read, write
     - 0x0040
     - bits 7:0 pixel threshold
   * - 0x03
     - ``LINK_WINDOW``
     - read, write
     - 0x0040
     - bits 11:0 link window in 1/32 pixel
   * - 0x04
     - ``MIN_POINTS``
     - read, write
     - 0x0008
     - bits 11:0 fewest points of a fragment that the line assigner considers
   * - 0x05
     - ``STATUS``
     - read
     - 0x0000
     - see below
   * - 0x06
     - ``BIST_START``
     - write
     -
     - writing bit 0 as 1 starts memory BIST
   * - 0x07
     - ``BIST_FAIL``
     - read
     - 0x0000
     - bits 5:0 failing macro: ``u_frag0``, ``u_frag1``, ``u_equiv0``, ``u_equiv1``, ``u_trace``, ``u_limit``
   * - 0x08
     - ``LIMIT_ADDR``
     - read, write
     - 0x0000
     - bits 8:0 depth-limit word address, incremented after each limit command
   * - 0x09
     - ``LIMIT_LOWER``
     - read, write
     - 0x0000
     - bits 14:0 lower bound to write
   * - 0x0A
     - ``LIMIT_UPPER``
     - read, write
     - 0x0000
     - bits 14:0 upper bound to write
   * - 0x0B
     - ``LIMIT_COMMAND``
     - write
     -
     - 1 writes the word, 2 reads it into ``LIMIT_READ_LOWER`` and ``LIMIT_READ_UPPER``; other values are
       ignored and do not advance ``LIMIT_ADDR``
   * - 0x0C
     - ``LIMIT_READ_LOWER``
     - read
     - 0x0000
     - bits 14:0
   * - 0x0D
     - ``LIMIT_READ_UPPER``
     - read
     - 0x0000
     - bits 14:0
   * - 0x0F
     - ``STATUS_CLEAR``
     - write
     -
     - a 1 clears the matching sticky bit of ``STATUS``
   * - 0x10
     - ``SNAPSHOT``
     - write
     -
     - any write copies the counters into 0x11 to 0x17
   * - 0x11
     - ``FRAMES``
     - read
     - 0x0000
     - frames started
   * - 0x12
     - ``FRAMES_SKIPPED``
     - read
     - 0x0000
     - frames skipped because their table pair was held
   * - 0x13
     - ``RUNS_DROPPED``
     - read
     - 0x0000
     - runs not accepted as peaks
   * - 0x14
     - ``COLUMNS_LOST``
     - read
     - 0x0000
     - columns lost to an overrun
   * - 0x15
     - ``LABEL_OVERFLOW``
     - read
     - 0x0000
     - allocations refused because the labels ran out
   * - 0x16
     - ``COLUMN_CYCLES_MAX``
     - read
     - 0x0000
     - longest link and merge of a column, in core cycles
   * - 0x17
     - ``LABELS_LAST``
     - read
     - 0x0000
     - labels used by the last labelled frame
   * - 0x18
     - ``COUNTER_CLEAR``
     - write
     -
     - any write clears the counters and ``COLUMN_CYCLES_MAX``. The copies at 0x11 to 0x17 change only on
       ``SNAPSHOT``, and an event in the same cycle is not counted.

Counters are 16 bits and saturate. They are read through the snapshot, so a read never sees a counter
in the middle of an update.

.. list-table:: STATUS bits
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``LIMITS_INVALID``
     - set when memory BIST ends, because BIST leaves ``u_limit`` cleared; cleared by the next limit write
   * - 1
     - ``LIMIT_BUSY``
     - a limit command is waiting or in progress
   * - 2
     - ``LIMIT_ERROR``
     - sticky, a limit command arrived while BIST was running and was not performed
   * - 3
     - ``BIST_BUSY``
     - memory BIST is running
   * - 4
     - ``BIST_DONE``
     - sticky, memory BIST has finished
   * - 5
     - ``BIST_PASS``
     - the last memory BIST passed on all six macros
   * - 6
     - ``BIST_REFUSED``
     - sticky, a BIST start arrived while the core-datapath soft reset was not held
   * - 7
     - ``ASSIGNER_BUSY``
     - the line assigner holds a table pair
   * - 8
     - ``PIXEL_RESET_ACTIVE``
     - the pixel FIFO is held in reset by a soft reset. It shows the soft resets' handshake: 0 after
       ``rst_n`` until a soft reset is requested, then 1 until ``pix_clk`` has run and the request has been
       removed.
   * - 9
     - ``SPI_WRITE_LOST``
     - sticky, an SPI write arrived before the core had taken the previous one

Depth limits are loaded by writing ``LIMIT_ADDR`` once, then ``LIMIT_LOWER``, ``LIMIT_UPPER`` and
``LIMIT_COMMAND`` = 1 for each word. The host waits for ``LIMIT_BUSY`` to clear before it reads
``LIMIT_READ_LOWER`` and ``LIMIT_READ_UPPER`` after a read command.

Writes to ``LIMIT_ADDR``, ``LIMIT_LOWER``, ``LIMIT_UPPER`` and ``LIMIT_COMMAND`` are ignored while
``LIMIT_BUSY`` is high, so a waiting command keeps its values. ``LIMIT_ADDR`` is also incremented after
a refused command. A BIST start while BIST is running is ignored. ``STATUS_CLEAR`` clears bits 2, 4, 6
and 9, and an event in the same cycle as its clear wins. ``LABELS_LAST`` is taken when a labelled frame
ends, and ``COUNTER_CLEAR`` does not clear it.

Memory BIST is a March C- test of the 512 words of each macro at one operation per core cycle. With the
idle cycles around the change of ``A_BIST_EN`` at its start and end, a run takes 5,128 core cycles.
``BIST_BUSY`` reads 1 while it runs, and ``BIST_DONE`` is set 5,131 core cycles (44.6 us at 115 MHz)
after the core has taken the write to ``BIST_START``. The core takes a write within five core cycles of
its edge 23, as stated under `SPI`_.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - What it resets
     - Ports while it is held
   * - ``rst_n`` low
     - everything but the memory contents, asynchronously; released through a synchronizer in each clock
       domain
     - ``out_clk``, ``out_valid``, ``out_data`` and ``spi_miso`` low; pixel input dropped; SPI ignored
   * - pixel-path soft reset (``CONTROL`` bit 0)
     - the pixel interface and both sides of the pixel FIFO, by request and acknowledge
     - pixel input dropped
   * - core-datapath soft reset (``CONTROL`` bit 1)
     - both sides of the pixel FIFO, the peak finder, linker, merge engine, line assigner and output
       formatter, and the frame number; not the registers, counters, SPI slave, depth-limit port, memory
       BIST or the memory contents
     - pixel input dropped; ``out_valid`` low and a record in progress cut short; ``out_clk`` keeps running
   * - ``spi_cs_n`` high
     - the SPI shift logic, asynchronously
     - ``spi_miso`` low

The time from the write to ``CONTROL`` until a soft reset holds, or until it is released, is not fixed.
Both soft resets hold the pixel FIFO in reset, which ``PIXEL_RESET_ACTIVE`` shows.

No port accepts a transfer while the logic behind it is in reset. After both soft resets are released,
the pixel port resumes writing at the next rising edge of ``pix_fval``, so a frame is never taken from its
middle. The output stream after a core-datapath soft reset starts with the first record of the next
frame. The first SPI transfer after ``rst_n`` is released is received in full. While memory BIST runs,
the core datapath stays in reset even if ``CONTROL`` bit 1 is cleared, and it is released when BIST ends.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - SPI limit command and the window reads of the datapath, on ``u_limit``
     - The datapath goes first, and the command waits with ``LIMIT_BUSY`` high. A written word affects the
       windows of the columns whose windows are read after it. The host changes limits between frames or
       while the core-datapath soft reset is held.
   * - Limit command while memory BIST runs
     - Acknowledged and not performed, ``LIMIT_ERROR`` set.
   * - Limit command while the core-datapath soft reset is held
     - Performed, because the depth-limit port is outside that reset.
   * - BIST start while the core-datapath soft reset is not held
     - Refused, ``BIST_REFUSED`` set, no macro touched.
   * - Register write during either soft reset
     - Performed. The registers are not in those resets.
   * - A frame starts while the line assigner holds the table pair it would use
     - The frame is skipped, as :doc:`specification` defines.
   * - Map records and column records wait together
     - The column or frame record goes first.
   * - A line ends while the previous column's list has not been taken
     - The new column is lost and counted in ``COLUMNS_LOST``.

Test protocol
-------------

With ``test_mode`` high, ``core_clk`` is the scan clock and the pixel and SPI domains run from it. Scan
shift runs at up to 50 MHz. Chain k (k = 0 to 7) shifts in on ``pix_data[k]`` and out on ``out_data[k]``.
``scan_en`` changes only while the tester holds ``core_clk`` low, for at least one full 20 ns period before
and after the change, so that no shift-group multiplexer switches while its delay line carries an edge.
In shift the four clock groups are staggered, each at least 1.0 ns after the previous one at the fast
corner. In capture (``scan_en`` low) they are aligned. ``rst_n`` is taken directly in test mode and must be
held high while shifting. ``spi_cs_n`` must be held high through shift and capture. In test mode the SPI
shift logic is reset by ``rst_n`` alone, but the gate that combines the two resets is not timed for a
``spi_cs_n`` change during capture.
