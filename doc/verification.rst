Verification
============

The chip is verified against a reference model of its whole function, from the pixel stream to the bytes
on ``out_data``. The model (``model/clownfish_model.py``) follows :doc:`specification` and
:doc:`interface` bit for bit: the pixel framing, the peak finder, the depth windows, the linker, the merge
engine, the line assigner and the record formats. It does not model timing. Where an outcome depends on
timing, the test cases are arranged so that only one outcome is possible.

The case generator (``model/generate_cases.py``) builds synthetic sensor scenes (``model/scenes.py``), runs
the model on them and writes each case as a folder under ``tests/cases/``. The self-checking testbench plays
a case into the chip and compares what the chip sends with what the model predicts. The scenes are built
from fixed seeds with the model's own random generator, so the command below rewrites ``tests/cases/``
byte for byte. Both scripts need only Python 3 and its standard library.

.. code-block:: sh

   python3 model/clownfish_model.py --selftest
   python3 model/generate_cases.py            # every case, or name some

Scenes
------

A column is 1,024 pixels. Every pixel carries background noise, uniform from 0 to 48 and so below the
threshold of 64. A laser line or reflection is a spot with an integer peak value and a half-width of two
or three pixels. Each pixel that the spot covers gets a triangular profile that is at least the threshold
plus one, so the spot gives exactly one run of at most seven pixels, and no pixel outside a spot is lit.
The centroid of the run then lies within about a pixel of the spot's centre and moves with the noise.
Depth windows are written from the same line positions that place the spots, at the knots that the frame
uses. All arithmetic is integer and is given in ``model/scenes.py``.

Case files
----------

Each case folder holds plain hexadecimal text, one value per line, for ``$readmemh``.

.. list-table::
   :header-rows: 1

   * - File
     - Lines
     - Content
   * - ``meta.hex``
     - 8
     - frames F, pixel pairs P, record bytes R, map bytes M, register writes C, limit words L, register
       checks K, seed
   * - ``frames.hex``
     - F
     - bits 15:0 columns, bits 23:16 line blanking in pixel clocks, bits 31:24 gap after the frame in units
       of 64 pixel clocks
   * - ``pixels.hex``
     - P
     - pixel pairs, 512 per column, even pixel in bits 7:0
   * - ``config.hex``
     - C
     - register address in bits 23:16 and data in bits 15:0, written in order after reset
   * - ``limits.hex``
     - 512
     - depth-limit words, upper bound in bits 30:16 and lower bound in bits 14:0, of which words 0 to L-1
       are loaded
   * - ``records.hex``
     - R
     - expected bytes of the column and frame records, in order
   * - ``maps.hex``
     - M
     - expected bytes of the map records, in order
   * - ``registers.hex``
     - K
     - address in bits 47:40, expected value in bits 31:16 and mask in bits 15:0, read after a write to
       ``SNAPSHOT``

A gap code of 0xFF means that the next frame starts only after ``STATUS`` has been read with
``ASSIGNER_BUSY`` low, and 64 pixel clocks later. It is set before every frame from the third on, except
the frame of the ``labels`` case that must be skipped, and before every frame after the first in the
``resets`` and ``bist`` cases. The second frame of a case takes the table pair that no earlier frame has
used, so it needs no wait. Only the knots that a case's columns use are loaded, which are
knots 0 to ``(columns - 1) / 16 + 1``.

Every case checks the registers in the table below after its last record has been received.

.. list-table::
   :header-rows: 1

   * - Register
     - Expected
   * - ``ID``
     - 0xC15F
   * - ``THRESHOLD``, ``LINK_WINDOW``, ``MIN_POINTS``
     - the values of ``config.hex``
   * - ``FRAMES``, ``FRAMES_SKIPPED``, ``RUNS_DROPPED``, ``COLUMNS_LOST``, ``LABEL_OVERFLOW``,
       ``LABELS_LAST``
     - the model's counts
   * - ``COLUMN_CYCLES_MAX``
     - bits 15:10 zero
   * - ``STATUS``
     - zero except ``ASSIGNER_BUSY``, which is not checked (``bist``: ``BIST_PASS`` set and the sticky bits
       not checked)

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 44 16

   * - Case
     - Frames
     - Settings
     - What it checks
     - Review finding
   * - ``workload``
     - 2 of 96 columns
     - defaults
     - Full rate with minimum line blanking. Eight lines and eight further peaks in every column, 16 peaks.
       The further peaks wander between the lines, so some link and some start new fragments. The run
       prints ``FIGURE column_cycles`` and gives the activity for power.
     - R5
   * - ``tilted``
     - 1 of 112
     - defaults
     - A surface tilted by 0.75 pixel per column with windows that follow it. Line 2 is broken at columns
       41 to 55 and line 3 ends at column 40, so a mean-depth sort would put line 3 between the two pieces
       of line 2. Line 5 has a piece at columns 60 to 100 with the lower key and one at columns 0 to 50
       with the higher key, and both get line 5.
     - R1, S1
   * - ``case2``
     - 1 of 96
     - defaults
     - Constant windows. Line A falls by 1.25 pixel per column over every column and a short line B lies
       above it in columns 0 to 11. B has the larger mean depth, sorts after A, and is left unassigned.
       This is the open outcome of S2, recorded as the model computes it.
     - S2
   * - ``reflections``
     - 1 of 64
     - defaults
     - Eight lines and eight isolated single-column reflections in every column. The reflections carry the
       no-fragment flag and spend no labels, so the frame uses 8 labels.
     - R2
   * - ``noise``
     - 1 of 96
     - ``MIN_POINTS`` 4
     - Short noise fragments between the lines, many of them candidates and some inside a line's window.
       Line 4 is broken, and a noise fragment in its gap is assigned to line 4 as a third interval. The
       traceback passes through runs of unassigned fragments.
     - R3
   * - ``curved``
     - 1 of 128
     - defaults
     - Lines bent by 40 pixels at the middle column, inside windows of plus or minus 5 pixels at every knot.
       Each line's mean lies outside its window at the middle and end knots, and every line is assigned.
     - R4
   * - ``dense``
     - 1 of 64
     - ``LINK_WINDOW`` 48 pixels
     - Sixteen peaks 26 pixels apart in blocks of six columns. Each new peak matches up to four previous
       peaks, giving 675 unions in the frame and up to 15 in a column. Windows are open, so the merged
       fragments are assigned and the map shows every root.
     - S3
   * - ``lastknot``
     - 1 of 1,024
     - defaults
     - Three lines in columns 992 to 1,023 only. The window of line 3 continues the slope of knots 62 to 63.
       The lower bound of line 0 and the upper bound of line 7 are clamped at 0 and 32,767. A window held
       at knot 63, or one that wraps instead of clamping, drops a line from the map.
     - S6
   * - ``labels``
     - 80, 2, 2 and 32
     - ``MIN_POINTS`` 2
     - The first frame uses all 512 labels by column 63, and 128 later allocations are refused. Its 512
       fragments are all candidates and its map takes 16 records. The first two-column frame takes the
       other pair and waits. The second starts while the first frame's pass still holds its pair and is
       skipped. The last frame starts after the assigner is idle and is labelled.
     - L5, S4
   * - ``resets``
     - 7 of 32
     - defaults
     - Frames 1, 3 and 5 are cut in line 8 by ``rst_n``, the pixel-path soft reset and the core-datapath
       soft reset in turn, as described below.
     - L3, L4
   * - ``bist``
     - 2 of 32
     - defaults
     - One frame before memory BIST and one after it, once the limits are loaded again.
     - L2, S5
   * - ``spi``
     - 1 of 32
     - defaults
     - A frame after the register and depth-limit tests.
     - L3, B1
   * - ``shift``
     - 1 of 32
     - defaults
     - A frame after scan shift, leaving test mode and ``rst_n``.
     - L1

Frames cut by a reset
---------------------

In the ``resets`` case the testbench asserts a reset in line 8 of a frame, at pixel pair 256, and keeps
playing the frame's remaining lines into the chip.

.. list-table::
   :header-rows: 1

   * - Frame
     - Reset
     - Expected output
   * - 1
     - ``rst_n``
     - Nothing of frame 1 is expected, and bytes received from its start until ``rst_n`` is released are
       not compared. The registers, ``config.hex`` and the limits are written again after the release,
       and the counters restart. The next frame is frame 0.
   * - 3
     - pixel-path soft reset, released before frame 4 starts
     - Frame 3 ends at the start of frame 4 with its eight complete columns. The partial line is discarded
       and is not counted. Its column and frame records and its map are expected.
   * - 5
     - core-datapath soft reset, released before frame 6 starts
     - Nothing of frame 5 is expected, and bytes received from its start until the reset is released are
       not compared. Frame 5 is counted in ``FRAMES``. The next frame is frame 0.

In the ``bist`` case the core-datapath soft reset is held for memory BIST between the two frames, so the
second frame is frame 0 again, and ``FRAMES`` counts both.

Timing of the skipped frame
---------------------------

The model does not know time, so the ``labels`` case makes the skip certain. The first frame ends with 512
labels, and its pass must read the 512 equivalence words for compaction, run the Viterbi pass over 512
candidates, find the root of each of the 512 labels and hand 336 bytes of map records to the output, which
sends one byte per two core cycles. That is well over 2,000 core cycles. The next two frames of two columns
each, with gaps of 64 pixel clocks, start the skipped frame about 1,160 pixel clocks
after the first frame ends, which is about 1,330 core cycles.

Model self-check
----------------

``--selftest`` compares the model with results worked out by hand and fails if any differs.

.. list-table::
   :header-rows: 1

   * - Check
     - Expected
   * - centroid of weights 10, 30, 20 from pixel 100
     - depth 3,237, and a run 8 pixels later dropped
   * - spacing rule
     - a run ending 23 pixels after the last accepted one is dropped, one ending 24 after is kept
   * - interpolation at column 53 between knots 3 and 4
     - 1,031 rising and 1,968 falling (floor of a negative step)
   * - column 1,023 after knots 62 and 63
     - lower bound 206 on the continued slope, upper bound clamped at 32,767
   * - two orders of three unions
     - root 0 for every label and the same fragment word
   * - two pieces of one line in reverse column order
     - both on line 3
   * - overlapping pieces, and equal scores
     - the later piece left out, and the lowest source state chosen
   * - three columns of single-pixel runs
     - labels given only when the next column links, and the map record that follows
