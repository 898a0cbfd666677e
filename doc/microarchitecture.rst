Microarchitecture
=================

The core ``clownfish_core`` contains the units below, one module per file in ``rtl/``. This section gives
each unit's clock, its ports towards other units and the handshakes between them. Algorithms and bit
formats are those of :doc:`specification` and :doc:`interface`. ``PEAKS`` is a parameter of
``clownfish_core`` (16) passed to the units that hold peak lists.

Units and clocks
----------------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Shift group
   * - ``u_clock_ctrl``
     - ``clock_ctrl`` (with ``stagger_line``)
     - all
     -
   * - ``u_reset_core``, ``u_reset_pixel``
     - ``reset_sync``
     - ``clk_g3``, ``pix_clk_int``
     -
   * - ``u_pix_if``
     - ``pix_if``
     - ``pix_clk_in`` (input registers), ``pix_clk_relay1``, ``pix_clk_relay2``, ``pix_clk_int``
     - G0, G1, G2, G3
   * - ``u_pix_fifo``
     - ``pix_fifo``
     - ``pix_clk_int`` (write), ``clk_g3`` (read)
     - G3
   * - ``u_peak_finder``
     - ``peak_finder`` (with ``centroid_div``)
     - ``clk_g3``
     - G3
   * - ``u_linker``
     - ``linker``
     - ``clk_g2``
     - G2
   * - ``u_merge_engine``
     - ``merge_engine``
     - ``clk_g1``
     - G1
   * - ``u_equiv_port0``, ``u_equiv_port1``
     - ``equiv_port``
     - ``clk_g1``
     - G1
   * - ``u_frag_port0``, ``u_frag_port1``
     - ``frag_port``
     - ``clk_g1``
     - G1
   * - ``u_limit_port``
     - ``limit_port``
     - ``clk_g2``
     - G2
   * - ``u_line_assigner``
     - ``line_assigner``
     - ``clk_g1``
     - G1
   * - ``u_trace_port``
     - ``trace_port``
     - ``clk_g1``
     - G1
   * - ``u_out_formatter``
     - ``out_formatter``
     - ``clk_g0``
     - G0
   * - ``u_spi_slave``
     - ``spi_slave``
     - ``spi_clk_receive`` (receive and write registers), ``spi_clk_int`` (send register)
     - G3, G0
   * - ``u_reg_file``
     - ``reg_file``
     - ``clk_g3``, merge statistics on ``clk_g1``, BIST relay on ``clk_g2``
     - G3, G1, G2
   * - ``u_mbist``
     - ``mbist``
     - ``clk_g1``
     - G1
   * - ``u_frag0``, ``u_frag1``, ``u_equiv0``, ``u_equiv1``, ``u_trace``
     - ``sram_512x64``, ``sram_512x16``, ``sram_512x32``
     - ``clk_g1``
     - G1
   * - ``u_limit``
     - ``sram_512x32``
     - ``clk_g2``
     - G2
   * - ``u_scan_out_0`` to ``u_scan_out_7``
     - ``scan_out_mux``
     -
     -

All core-clock groups are the same clock in functional operation. In shift, group k is clocked k delay
steps after G0, and the units are ordered against the data flow: the peak finder (G3) feeds the linker
(G2), which feeds the merge engine (G1), whose results leave through the output formatter (G0). Every
signal that goes from an earlier group to a later one crosses one step, from a register to registers, and
the few that a protocol uses widely are first copied into one register on the later side
(:doc:`clocking`, Forward crossings).

Resets
------

``u_reset_core`` gives ``rst_core_n`` for every core-clock register and ``u_reset_pixel`` gives
``rst_pixel_n`` for the pixel write side. The SPI shift logic is reset by ``rst_n`` low or ``spi_cs_n``
high, asynchronously. ``reg_file`` drives ``datapath_reset`` (``CONTROL`` bit 1 or memory BIST running)
and ``pixel_reset_request`` (``CONTROL`` bit 0 or ``datapath_reset``), both registered in ``clk_g3``. The
datapath units take ``datapath_reset`` as a synchronous reset. ``equiv_port`` and ``frag_port`` return to
idle on it, so that a long find cannot keep a macro busy into a BIST run. ``limit_port``, ``reg_file``,
``mbist`` and ``spi_slave`` do not take it.

Pixel interface and FIFO
------------------------

``pix_if`` registers ``pix_fval``, ``pix_lval`` and ``pix_data``, passes the 18 bits through two relay
stages (``pix_clk_relay1`` and ``pix_clk_relay2``, plain pipeline registers with no enable, cleared by the
pixel reset), and writes one 20-bit word into the FIFO
on each pixel clock in which something happens. While ``write_hold`` is high it writes nothing, and after
``write_hold`` falls it waits for a rising ``pix_fval``. The hold is kept for two more pixel clocks after
``write_hold`` falls, as long as an event takes through the relays, so that a rise of ``pix_fval`` that
reached the pads during the hold is not taken as a frame start.

.. list-table:: FIFO word
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - pixel pair, even pixel in 7:0
   * - 16
     - the pair is valid (``pix_lval`` high)
   * - 17
     - frame start (``pix_fval`` rose), ordered before the pair
   * - 18
     - line end (``pix_lval`` fell), ordered after the pair
   * - 19
     - frame end (``pix_fval`` fell), ordered last

``pix_fifo`` ports: ``write_clock``, ``write_reset_n``, ``write_word[19:0]``, ``write_valid``,
``write_hold`` (out, pixel side); ``read_clock``, ``read_reset_n``, ``read_word[19:0]``, ``read_valid``,
``read_take`` (in, core side); ``reset_request`` (in, core side) and ``reset_active`` (out, core side).
The FIFO has 16 entries and Gray-coded pointers crossing through ``synchronizer`` instances. A reset
request resets both sides: the core side raises it, the write side synchronizes it, clears its pointer
and acknowledges, and both sides stay in reset until the request is removed and the acknowledge has
fallen. ``write_hold`` is high while the write side is in reset.

Peak finder to linker
---------------------

The peak finder passes items in stream order through a one-item slot, each taken by the linker.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``item_valid``
     - peak finder to linker
     - an item waits in the slot
   * - ``item_take``
     - linker to peak finder
     - one-cycle pulse; the linker has copied the item
   * - ``item_kind[1:0]``
     - peak finder to linker
     - 0 column list, 1 frame start, 2 frame end
   * - ``item_column[9:0]``
     - peak finder to linker
     - column number
   * - ``item_count[4:0]``
     - peak finder to linker
     - number of peaks
   * - ``item_depth[15*PEAKS-1:0]``
     - peak finder to linker
     - depth of peak p in bits 15p+14 to 15p, in increasing order

The linker takes a list when ``item_valid`` is high and it is idle, pulses ``item_take``, and copies the
list into its own registers with nothing but its load enable between. It decodes the kind, column and count
in the next cycle from its own copy. The take crosses from G2 to G3, so the peak finder copies
``item_take`` into ``item_take_seen`` and frees or reloads the slot from the copy, one cycle after the
pulse. ``item_valid`` therefore still shows the taken item in the two cycles after ``item_take``, and the
linker raises no ``item_take`` in those two cycles. Frame start and frame end events wait in order behind
the list ahead of them. A frame start while a frame is open first ends the open frame, and a partial line
is discarded. A frame start carries column 0 and count 0. A frame end carries the number of lines received,
bits 9:0 in ``item_column`` and bit 10 in ``item_count[0]``. ``runs_dropped`` and ``column_lost`` are one-cycle pulses to ``reg_file``.

``centroid_div`` divides a 24-bit numerator by a 14-bit divisor for an 11-bit quotient in at most 12
cycles, with ``start``, ``busy`` and ``done``.

Linker to limit port
--------------------

``window_request`` (pulse) with ``window_column[9:0]`` asks for the eight windows of a column.
``limit_port`` answers with ``window_valid`` (pulse) and ``window_lower[120-1:0]`` and
``window_upper[120-1:0]``, line l in bits 15l+14 to 15l, interpolated as :doc:`specification` defines.
The linker computes each new peak's mask from these.

Linker to merge engine
----------------------

Requests pass from registers in the linker to the merge engine's four-entry input queue. The merge engine
registers ``request_ready`` high when its queue will hold two requests or fewer after the clock edge, that
is, counting the push and pop of the cycle that ends with the edge. Both
units keep a copy of it from the previous cycle (``request_ready_seen`` in the linker,
``request_ready_last`` in the merge engine), and a request is transferred in a cycle in which
``request_valid`` and that copy are both high. A ready seen one cycle late therefore still finds a free
entry, even when a request was transferred in the cycle between. The linker alone reads the G1 signal
``request_ready``, through its copy.

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - ``request_op[2:0]``
     - 1 allocate, 2 add, 3 union, 4 column end, 5 frame end
   * - ``request_pair``
     - table pair of the frame
   * - ``request_label_a[8:0]``, ``request_label_b[8:0]``
     - labels (union uses both; an allocate has the new label in a and the label above in b)
   * - ``request_above``, ``request_below``, ``request_label_c[8:0]``
     - allocate: a labelled peak above and one below were found, and the label below
   * - ``request_key[13:0]``
     - allocate: start key plus 8,192
   * - ``request_column[9:0]``, ``request_mask[7:0]``
     - the point of an allocate or add
   * - ``request_frame[7:0]``, ``request_labels[9:0]``
     - frame number and label count, with frame end

``handoff`` is a one-cycle pulse from the linker when it decodes a column list it has taken. The merge engine counts
core cycles from it to the last table write of that column, which it knows when it has carried out the
column end request, and reports ``column_cycles[15:0]`` with ``column_cycles_valid``. A frame end request
is answered, once every earlier request has been carried out, by ``frame_ready`` (pulse) with
``frame_pair``, ``frame_labels[9:0]``, ``frame_head[8:0]`` (the head of the frame's list) and
``frame_number[7:0]`` to the line assigner. A skipped frame sends
no requests.

The merge engine handles one frame at a time. At a frame start the linker waits until the previous frame
end has been answered by ``frame_ready``, and one cycle more for ``pair_held`` to follow, so that an empty
frame in between cannot reuse a pair that is still being merged.

``pair_held[1:0]`` from the line assigner marks the pairs that it holds or has been given. It includes the
pair of a ``frame_ready`` from the cycle after the pulse, and the linker reads it through its copy
``pair_held_seen``, which therefore holds that pair when the frame end leaves pending. A pair released in the
cycle before a frame start is still seen as held, so that frame is skipped. The linker
chooses the pair of each frame at its frame start as :doc:`specification` defines. The linker gives
``frame_started``, ``frame_skipped`` and ``label_overflow`` pulses to ``reg_file``.

Memory ports
------------

``equiv_port``, ``frag_port`` and ``trace_port`` sit at their macros' pin edges and own the macro's
functional pins. Each has two clients, the merge engine and the line assigner, selected by the static
input ``owner_assigner``. ``equiv_port`` offers both clients the same interface.

.. list-table:: ``equiv_port`` client interface (prefix ``merge_`` or ``assign_``)
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``find_request``, ``find_label[8:0]``
     - in
     - find the root of a label, with path halving
   * - ``find_done``, ``find_root[8:0]``, ``find_word[15:0]``
     - out
     - pulse with the root and its equivalence word
   * - ``access_request``, ``access_write``, ``access_address[8:0]``, ``access_wdata[15:0]``
     - in
     - one read or write
   * - ``access_done``, ``access_rdata[15:0]``
     - out
     - pulse; read data with it
   * - ``busy``
     - out
     - a request is in progress; a new request is taken only while low

``frag_port`` has the same access interface with 64-bit data. ``trace_port`` has only the line assigner
as client and 32-bit data. It takes a request in every cycle, has no ``busy``, returns read data three
cycles later with ``access_done`` (reads only), and keeps it until the next read. ``limit_port`` serves the linker's window requests and the register file's commands, in that priority. The
register file reads ``command_done`` and its companions through copies a cycle late and keeps
``command_request`` high until then, so the limit port does not take a request in the cycle after
``command_done``. The answer to a command read is loaded into the limit port's ``answer`` register when the read data
arrives and stays until the next command read that is performed. Write commands and refused commands
leave it, and reset clears it. The register file reads it in place, so the host reads it once
``LIMIT_BUSY`` has cleared, as for every other multi-bit status.

.. list-table:: ``limit_port`` command interface
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``command_request``, ``command_write``, ``command_address[8:0]``, ``command_lower[14:0]``, ``command_upper[14:0]``
     - in
     - one SPI limit command
   * - ``command_done``, ``command_read_lower[14:0]``, ``command_read_upper[14:0]``
     - out
     - pulse when performed or refused
   * - ``bist_active``
     - in
     - commands are acknowledged and not performed
   * - ``command_refused``, ``limit_written``
     - out
     - pulses for ``LIMIT_ERROR`` and ``LIMITS_INVALID``

Each SRAM wrapper has a functional port (``enable``, ``write``, ``addr``, ``wdata``, ``rdata``) and a BIST
port (``bist_en``, ``bist_enable``, ``bist_write``, ``bist_addr``, ``bist_wdata``), with ``rdata`` shared.
Read data appears after the clock edge that takes the address and is registered by the port in the next
cycle.

Line assigner
-------------

The line assigner takes ``frame_ready`` and holds the pair until its map readout ends. It reaches the held
pair's ``equiv_port`` and ``frag_port`` through their ``assign_`` interfaces, which ``clownfish_core``
connects to the port of the held pair (``assigner_pair``), and ``trace_port`` directly.

Map records pass to the output formatter by toggle handshake: the line assigner fills ``map_frame[7:0]``,
``map_first[8:0]``, ``map_count[5:0]`` and ``map_codes[127:0]`` (code of label first + i in bits 4i+3 to
4i), then flips ``map_toggle``. It may present the next record when the relayed ``map_ack`` equals
``map_toggle``. ``assigner_busy`` and ``pair_held[1:0]`` are outputs.

Output formatter
----------------

Column and frame records pass from the linker by the same toggle handshake (``record_toggle``,
``record_ack``) with ``record_kind`` (0 column, 1 frame), ``record_frame[7:0]``, ``record_column[9:0]``,
``record_count[4:0]``, ``record_points[25*PEAKS-1:0]`` (point p: bit 25p+24 no-fragment flag, bits 25p+23 to
25p+9 depth, bits 25p+8 to 25p label), ``record_labels[9:0]``, ``record_flags[1:0]`` (bit 1 skipped, bit 0
labels ran out) and ``record_columns[10:0]``. The fields stay stable from the toggle to the
acknowledge. The formatter copies a record at once into its own buffer and acknowledges. The
acknowledge toggles return through ``group_relay``, one register on G1 for the line assigner and one more
on G2 for the linker.

The formatter serializes records into a 64-byte FIFO and sends one byte every two core cycles, with
``out_clk`` from its own divider register.

Registers and SPI
-----------------

``spi_slave`` shifts transactions, holds each completed write (``write_toggle``, ``write_address[6:0]``,
``write_data[15:0]``) in registers that only ``rst_n`` resets, and takes ``write_ack`` back through a
``synchronizer``. Its receive and write registers and the acknowledge synchronizer run on ``spi_clk_receive``
and its send register on ``spi_clk_int``, which are both ``spi_sclk`` in functional operation. Chip select
high resets the shift logic and the send register except in test mode, where ``rst_n`` alone resets them, and
``spi_mosi`` is blocked while shifting. For reads it gives ``read_address[6:0]`` after edge 7 and samples
``read_data[15:0]`` from ``reg_file`` on edge 8. ``reg_file`` passes the write toggle through a
two-stage ``synchronizer`` on ``clk_g3``, loads the held address and data in the cycle the toggle leaves
it, and takes the loaded word in the next cycle, when ``write_ack`` has already turned. The maximum of ``column_cycles``, the last label count and their
snapshot are registers on ``clk_g1`` beside the merge engine. ``bist_busy``, ``bist_done`` and
``bist_refused`` pass one register on ``clk_g2``, so the control registers see them one cycle late, and the
relayed ``bist_busy`` also tells the limit port that BIST runs. ``bist_pass``, ``bist_fail``,
``assigner_busy`` and the limit port's answer are read in place by the SPI read multiplexer. It drives the configuration, the soft resets, the
limit commands and BIST start, counts the units' pulses, and keeps the snapshot.

Memory BIST
-----------

``mbist`` takes ``bist_start`` (pulse) from ``reg_file``, refuses it unless ``datapath_reset`` was already
held, and runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0) on all six macros at
once through their BIST ports. The drive (``bist_en``, ``bist_enable``, ``bist_write``, ``bist_addr``,
``bist_data``) passes one register on ``clk_g2``, and the read check waits one cycle more for it. Every macro
is idle in the cycle before and after each change of its ``bist_en``. It reports ``bist_busy``, ``bist_done`` (pulse), ``bist_pass``, ``bist_fail[5:0]`` and
``bist_refused`` (pulse).
