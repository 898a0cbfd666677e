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

The generator also checks the outcome that each scene is built for, such as the map code bytes of the
review cases, and stops at the first scene whose check fails, before its files are written. With
``--keep-going`` it writes the files of such a scene as well, prints ``CHECK FAIL`` with the mismatch, and
exits with status 1 after the last scene. The files then hold the model's outcome, and the bench's own
checks of the code bytes still apply to them. The four enclosure cases are rewritten by the first command
below, and the five union cases by the second.

.. code-block:: sh

   python3 model/generate_cases.py enclosure_below enclosure_below_wide enclosure_opened enclosure_opened_wide
   python3 model/generate_cases.py union_passed union_passed_wide union_passed_deep union_forked union_forked_wide

Scenes
------

A column is 1,024 pixels. Every pixel carries background noise, uniform from 0 to 48 and so below the
threshold of 64. A laser line or reflection is a spot with an integer peak value and a half-width of two
or three pixels. Each pixel that the spot covers gets a triangular profile that is at least the threshold
plus one, so the spot gives exactly one run of at most seven pixels, and no pixel outside a spot is lit.
The centroid of the run then lies within about a pixel of the spot's centre and moves with the noise.
Depth windows are written from the same line positions that place the spots, at the knots that the frame
uses. All arithmetic is integer and is given in ``model/scenes.py``. The ``frame_gap`` case has no noise,
so its two frames carry the same pixels.

Case files
----------

Each case folder holds plain hexadecimal text, one value per line, for ``$readmemh``.

.. list-table::
   :header-rows: 1

   * - File
     - Lines
     - Content
   * - ``meta.hex``
     - 9
     - frames F, pixel pairs P, record bytes R, map bytes M, register writes C, limit words L, register
       checks K, seed, first limit word A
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
     - depth-limit words by address, upper bound in bits 30:16 and lower bound in bits 14:0, of which words
       A to A+L-1 are loaded, starting with ``LIMIT_ADDR`` = A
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
``resets``, ``merge_reset`` and ``bist`` cases. The second frame of a case takes the table pair that no
earlier frame has used, so it needs no wait. Only the knots that a case's columns use are loaded, which are
knots 0 to ``(columns - 1) / 16 + 1``, except in the ``s2``, ``s2_falling``, ``steep_start``, side
piece, enclosure and union cases, which load all 64 knots. The ``lastknot`` case has points only from
column 992 on and loads knots 62 and 63 alone (A = 496, L = 16). The model refuses a window of a knot that
is not loaded, so no expected byte depends on the words left out.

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
       with the higher key, and both get line 5. The upper bound of line 0 is fixed and its lower bound
       rises at twice the tilt, so the sort key follows the tilt only when it takes the centre of both
       bounds.
     - R1, S1
   * - ``case2``
     - 1 of 96
     - defaults
     - Constant windows. Line A falls by 1.25 pixel per column over every column and a short line B lies
       above it in columns 0 to 11. B has the larger mean depth but the smaller start depth, so it sorts
       first and takes line 2, and A takes line 3.
     - S2
   * - ``s2``
     - 1 of 64
     - ``LINK_WINDOW`` 0x80
     - The review's frame for S2. Constant windows, line 0 from 150 to 450 pixels and line 1 from 240 to 320
       pixels, lines 2 to 7 empty. A long line at 200 + 3c pixels in every column and a short line 60 pixels
       below it in columns 0 to 12, both starting in column 0. The long line takes line 0 and the short one
       line 1 (code byte 0x89), the only assignment of both.
     - S2
   * - ``s2_falling``
     - 1 of 64
     - ``LINK_WINDOW`` 0x80
     - The windows of ``s2`` on a falling surface. A long line at 389 - 3c pixels in every column and a short
       line 60 pixels below it in columns 51 to 63, which starts at a smaller depth than the long line's
       start. The long line takes line 0 and the short one line 1 (code byte 0x89), the only assignment of
       both.
     - S2
   * - ``steep_start``
     - 1 of 64
     - ``LINK_WINDOW`` 0x200
     - Constant windows, line 0 from 150 to 450 pixels and line 1 from 280 to 320 pixels, lines 2 to 7 empty.
       A long line falls by 10 pixels per column from 440 pixels in column 0 to 250 pixels in column 19 and
       stays at 250 pixels, and a short line lies at 300 pixels in columns 40 to 63, a smaller depth than the
       long line's start. The long line takes line 0 and the short one line 1 (code byte 0x89), the only
       assignment of both.
     - S2
   * - ``side_piece_steep``
     - 1 of 64
     - ``LINK_WINDOW`` 0x400
     - The frame of ``steep_start`` with a side piece above the long line, at 210 pixels in column 25 and
       224 pixels in columns 26 to 30. The side piece (label 1) joins the long line (label 0) by a union in
       column 26, and from there on the long line's peaks carry label 1, whose own key and list place are
       not those of the fragment. The short line (label 2) starts under label 1 in column 40 and must still
       sort after the long line. Labels 0 and 1 take line 0 and label 2 line 1 (code bytes 0x88 0x90).
     - S2
   * - ``side_piece_falling``
     - 1 of 64
     - ``LINK_WINDOW`` 0x400
     - The frame of ``s2_falling`` with a side piece above the long line, at 289 pixels in column 20 and at
       363 - 3c pixels in columns 21 to 29, which joins the long line in column 21. The labels and code
       bytes are those of ``side_piece_steep``.
     - S2
   * - ``side_piece_wide``
     - 1 of 64
     - ``LINK_WINDOW`` 0x400
     - ``side_piece_steep`` with line 1's window from 150 to 450 pixels like line 0's, so both orders of the
       two lines fit the windows and only the sort decides. Code bytes 0x88 0x90.
     - S2
   * - ``enclosure_below``
     - 1 of 64
     - ``LINK_WINDOW`` 0x400
     - Constant windows, lines 0 and 1 from 100 to 460 pixels and line 2 from 380 to 420 pixels, lines 3 to
       7 empty. A line F at 430 - 20c pixels in columns 0 to 9 forks in column 10 into an upper branch at
       230 - 20(c - 10) pixels and a lower one at 270 + 20(c - 10) pixels, which stay at 150 and 350 pixels
       from column 14 to column 63. Both peaks of column 10 lie within the link window of column 9's peak,
       so F is one fragment (label 0) with two branches. A line X (label 1) lies between the branches at
       250 pixels in columns 20 to 40, and a line Y (label 2) 50 pixels below the lower branch at 400
       pixels in columns 25 to 63. Y lies below F and X in every column that it shares with them, so it
       must reach the pass after both, while F lies on both sides of X, so their order is free. F and X
       take lines 0 and 1 in either order and Y takes line 2 (code bytes 0x89 0xA0 or 0x98 0xA0). The
       generator fails unless the frame has three labels and no union, both peaks of column 10 carry
       label 0, and the map holds one of these code bytes.
     - S2
   * - ``enclosure_below_wide``
     - 1 of 64
     - ``LINK_WINDOW`` 0x400
     - ``enclosure_below`` with lines 0 to 2 all from 100 to 460 pixels, so every order of the three lines
       fits the windows and only the sort decides. Code bytes 0x89 0xA0 or 0x98 0xA0.
     - S2
   * - ``enclosure_opened``
     - 1 of 64
     - ``LINK_WINDOW`` 0x400
     - Constant windows, line 0 from 200 to 280 pixels, line 1 from 280 to 320 pixels and line 2 from 100
       to 460 pixels, lines 3 to 7 empty. F is the forked line of ``enclosure_below``, but its upper branch
       ends at column 30 (150 pixels in columns 15 to 30), and its lower branch runs to column 63. X
       (label 1) lies at 250 pixels in columns 20 to 63, between the branches up to column 30 and above
       the lower branch after it. A line Z (label 2) starts between X and the lower branch, at 300 pixels
       in columns 35 to 63. Z lies below X and above F in every column that they share, so X, Z and F must
       reach the pass in this order. X takes line 0, Z line 1 and F line 2 (code bytes 0xA8 0x90). The
       generator checks the labels as in ``enclosure_below``.
     - S2
   * - ``enclosure_opened_wide``
     - 1 of 64
     - ``LINK_WINDOW`` 0x400
     - ``enclosure_opened`` with lines 0 to 2 all from 100 to 460 pixels. Code bytes 0xA8 0x90.
     - S2
   * - ``node_moves``
     - 1 of 64
     - ``LINK_WINDOW`` 0x200, every window open
     - Node moves of the column end with a node before them. A line S (label 0) at 60 pixels in every column
       stays at the head of the list. Forks 0 and 1 (labels 1 and 2) start at 250 pixels in columns 2 and 5
       and open 12 pixels a column to 48 and 24 pixels out, and a line X (label 3) lies between the inner
       branches at 250 pixels from column 8. The upper branches end after column 11, so in column 12 both
       nodes move down past X, and fork 1's node, which had fork 0's before it, is unlinked after fork 0's
       has moved. A fork P (label 4) at 450 pixels in column 10 opens to 36 pixels out, and from column 15
       its upper branch is two runs at 402 and 426 pixels. The run at 402 ends after column 16, so in column
       17 the run at 426 takes P's node where it is while the lower branch has the same place. A fork R
       (label 5) at 800 pixels in column 20 opens to 704 and 896 pixels. Between its branches a line W
       (label 6) starts at 812 pixels in column 28 and a line B (label 7) at 788 pixels in column 30. In
       column 32 a run at 800 pixels joins B under W and W goes on at 824 pixels, so W's node is held by its
       lower peak and the joined peak is placed right after B's node. A line C (label 8) starts between the
       two at 812 pixels in column 36 and is linked after B. R's upper branch and W end after column 39, so
       in column 40 R's node moves down to right after C, right before W's node, and W's node then moves up
       past C to right after B. No node moves to the head of the list. The generator fails unless the frame
       has these nine labels and the one union, the column ends make two moves in column 12, two in column
       40 and none in any other, S heads the list after every column end, fork 1's node lies right after fork
       0's before column 12, P's three peaks have one place before column 17, and the list holds R, B, C and W
       in this order before column 40 and B, W, C and R after it.
     - none
   * - ``label_reuse``
     - 10 and 12
     - ``LINK_WINDOW`` 0x200
     - Labels start again from 0 in every frame. Constant windows, lines 0 to 3 from 250 to 350, 450 to 550,
       650 to 750 and 824 to 924 pixels, lines 4 to 7 empty. In frame 0 a side piece at 276 pixels in column 2
       joins the line at 300 pixels in column 3, so label 2 goes under root 0 and the line's peaks carry it. A
       second side piece at 276 and 270 pixels in columns 6 to 8 is the frame's last allocation with a label
       below it, label 2. In frame 1 label 2 is a line of its own at 700 pixels, and the frame's first union,
       of labels 3 and 4 (peaks at 862 and 886 pixels joined at 874 pixels in column 1), comes before any
       allocation with a label below it. Label 2 takes line 0 in frame 0 (code bytes 0x89 0x80) and line 2
       in frame 1, beside label 0 on line 0 (0x89 0xab 0xb0). The generator fails unless the requests and
       the column records show this order, and labels 0 and 2 of frame 1 are roots on different lines whose
       masks have no line in common.
     - none
   * - ``node_up``
     - 1 of 24
     - ``LINK_WINDOW`` 0x200
     - A node that goes up to a joined peak at peak register 7. Constant windows, line 0 from 590 to 640
       pixels and line 1 from 645 to 665 pixels, lines 2 to 7 empty. Seven runs 40 pixels apart lie above the
       lines and move by 20 pixels in every odd column, so they never link and take no label. A line B
       (label 0) at 626 pixels from column 0 and a line A (label 1) at 602 pixels from column 2 join at 614
       pixels in column 6, where the joined peak is peak 7 and continues A's peak. B's peak ends, and its node
       goes up to the joined peak where it is. A line C (label 2) at 654 pixels from column 10 is then linked
       right after B's node. B and A take line 0 and C line 1 (code bytes 0x88 0x90). Had the joined peak no
       node, C would be linked before B, come first in the pass and be left unassigned. The generator fails
       unless the frame has these labels and the one union, the joined peak has index 7 and holds B's node
       after column 6, and the list holds A, B and C in this order after column 11. Written for survivor 2 of
       the whole-design draw, as described in `Mutants`_.
     - none
   * - ``node_up_deep``
     - 1 of 24
     - ``LINK_WINDOW`` 0x200
     - ``node_up`` under ten runs, so that B's peak in column 5 is peak 11 and the joined peak is peak 10, an
       ended peak at index 8 or more with a peak of its fragment above it. Code bytes 0x88 0x90, and the
       same checks with index 10. Written for survivor 31 of the whole-design draw.
     - none
   * - ``union_below``
     - 1 of 24
     - ``LINK_WINDOW`` 0x200
     - A union that leaves the later fragment's peak at register 11 without a node. Constant windows, line 0
       from 490 to 510 pixels and line 1 from 590 to 640 pixels, lines 2 to 7 empty, and the ten runs of
       ``node_up_deep``. A line A (label 0) at 602 pixels from column 0 and a line B (label 1) at 626 pixels
       from column 2 join at 614 pixels in column 6 under A, so B's peak 11 holds no node after the union and
       is not taken as an ended one, and the joined peak keeps A's node with the head before it. A line D
       (label 2) at 500 pixels from column 10 has no labelled peak above it and goes to the head of the list,
       right before A. A and B take line 1 and D line 0 (code bytes 0x99 0x80). The generator fails unless
       the frame has these labels and the one union, the peaks have these indices, column 6 makes no move and
       ends with the joined peak holding A's node at the head, and the list holds D, A and B in this order
       after column 11. Written for survivor 29 of the whole-design draw.
     - none
   * - ``peak_sources``
     - 1 of 24
     - ``LINK_WINDOW`` 0x200
     - Each current peak takes the registers of the previous peak that it continues, at peak register 11.
       Constant windows, lines 0 to 2 from 590 to 615, 640 to 665 and 690 to 715 pixels, lines 3 to 7 empty.
       Under eleven runs as in ``node_up``, a line P (label 0) at 602 pixels is peak 11 of every column and a
       line Q (label 1) lies at 702 pixels, so the last add of every column is Q's. A line D (label 2) at 652
       pixels from column 10 is linked right after P's node. P, D and Q take lines 0, 1 and 2 (code bytes
       0x8A 0x90). The generator fails unless the column records carry these labels at these indices, P's
       peak holds P's node after every column end, and the list holds P, D and Q in this order after column
       11. Written for control survivor 91.
     - none
   * - ``union_passed``
     - 1 of 64
     - ``LINK_WINDOW`` 0x400
     - A union whose later fragment has two peaks at one place. Constant windows, line 0 from 100 to 200
       pixels, line 1 from 250 to 350 pixels and lines 2 and 3 from 350 to 650 pixels, lines 4 to 7 empty. A
       line U (label 0) lies at 150 pixels in every column, a line X (label 1) at 300 pixels in columns 0 to
       9 and a line B (label 2) at 600 pixels in columns 0 to 24. A line D (label 3) at 400 pixels from
       column 15 forks in column 20 into an upper branch at 390 pixels to column 63 and a lower one at 430
       pixels, then 460, 490, 520 and 550 pixels in columns 21 to 24, so both branches have D's place. In
       column 25 one run at 575 pixels lies within the link window of the lower branch and of B, so D joins
       B, and that line goes on at 580 pixels to column 39. A line F (label 4) at 480 pixels from column 30
       lies between D's upper branch and that line. After column 39 that line ends, and B's node moves up
       past F to D's upper branch. The union must therefore move the upper branch's place across X's node
       together with the lower branch's. Otherwise the node passes X, which then comes after B in the pass
       and is left unassigned. U lies above every line and X above B in every column that they share, while
       B's line lies on both sides of F, so U, X and then B and F in either order must reach the pass. U
       takes line 0, X line 1, and B with D and F lines 2 and 3 in either order (code bytes 0x89 0xAA 0xB0
       or 0x89 0xBB 0xA0). The generator fails unless the frame has these five labels and the one union, of
       D under B, column 20 carries D's label on both branches, and the map holds one of these code bytes.
     - S2
   * - ``union_passed_wide``
     - 1 of 64
     - ``LINK_WINDOW`` 0x400
     - ``union_passed`` with lines 0 to 3 all from 100 to 650 pixels, so every order of the lines fits the
       windows and only the sort decides. Every label must be assigned to one of lines 0 to 3, with U's
       line index smaller than X's and X's smaller than B's, D on B's line, and F on a line after U's other
       than B's (0x89 0xAA 0xB0, for example). The generator and the bench check this rule, not fixed bytes.
     - S2
   * - ``union_passed_deep``
     - 1 of 64
     - ``LINK_WINDOW`` 0x400
     - ``union_passed`` 300 pixels lower, with its windows 300 pixels lower too, under five runs 80 pixels
       apart that move by 40 pixels in every odd column and never link. D's lower branch is then peak 7 of
       column 24 when it joins B. Code bytes and generator checks as in ``union_passed``. Written for
       mutant 28 of the draw of 5f55209 (the place that a union moves, read at peak 7).
     - S2
   * - ``union_forked``
     - 1 of 64
     - ``LINK_WINDOW`` 0x400
     - A line that starts between the branches of a fork. The windows and the lines U, X, B and D of
       ``union_passed``, with D joined under B in column 25, and in F's place a line E (label 4) at 440 pixels
       from column 23. In column 22 D's branches lie at 390 and 490 pixels, 50 pixels from E on either side,
       so E starts with no link to either, right after D's node and ahead of the lower branch's place. The
       union crosses only the lower branch over X's node, so when the joined line ends after column 39, B's
       node moves up past E to D's upper branch with X's node between E and it: the carry must take X along.
       X lies above B in every column that they share (0 to 9), and B's line lies on both sides of E, so U, X
       and then B and E in either order must reach the pass. Every fragment is assigned, U on line 0, X on
       line 1, and B with D and E on lines 2 and 3 in either order (code bytes 0x89 0xAA 0xB0 or 0x89 0xBB
       0xA0). The generator fails unless the frame has these five labels and the one union, of D under B,
       columns 20 and 22 carry D's label on both branches, columns 25 and 30 carry E's label between D's
       upper branch and the joined line, and the map holds one of these code bytes.
     - S2
   * - ``union_forked_wide``
     - 1 of 64
     - ``LINK_WINDOW`` 0x400
     - ``union_forked`` with lines 0 to 3 all from 100 to 650 pixels. Every label must be assigned to one of
       lines 0 to 3, with U's line index smaller than X's and X's smaller than B's, D on B's line, and E on a
       line after U's other than B's (0x89 0xAA 0xB0, for example). X shares no column with D or E, so their
       order is free. The generator and the bench check this rule, not fixed bytes.
     - S2
   * - ``forks_walk``
     - 2 of 64
     - ``LINK_WINDOW`` 0x400, every window open
     - The order check's forks generator at seeds 59 and 216, with runs kept 26 pixels apart: lines start,
       end and fork in every column. In the model two nodes move up with a walk, carrying 8 ended nodes and
       keeping 8, with 4 changes between the chains of kept and carried nodes, so the bench compares the
       walk's link fixes. The bench compares records, maps and registers with the model.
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
   * - ``merge_reset``
     - 12, of 5 and 6 columns in turn
     - ``LINK_WINDOW`` 48 pixels
     - Sixteen peaks 26 pixels apart in every column, as in ``dense``, with open windows. The frames of five
       columns are cut by the core-datapath soft reset while the linker and merge engine work on column 2,
       as described below, and each frame of six columns after a cut is labelled and sends a map.
     - none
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
   * - ``frame_gap``
     - 2 of 20
     - defaults, no noise
     - The first 20 columns of ``case2`` twice, with ``pix_fval`` low for one pixel clock between the two
       frames. Both frames make the same requests, so each column must take the same span in both, as
       described in `Short frame gap`_.
     - R5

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

The ``merge_reset`` case, played last in the ``resets`` run, cuts frames while the linker and merge engine
work on a column. Frames 0, 2, 4, 6, 8 and 10 are cut by the core-datapath soft reset, written so that edge
23 of the ``CONTROL`` write comes 16 pixel clocks before the fall of ``pix_lval`` at the end of line 2, and
16, 48, 80, 128 and 192 pixel clocks after it. The interface fixes no time from the write to the reset, so
the cuts are spread over the span in which the column's requests are carried out. Nothing of a cut frame is
expected, and each frame after a cut must be taken as frame 0 with all of its records and its map. The run
ends at the first such frame that fails, because each later cut would only wait out the time limits of the
output. A scratch copy of the bench that reads the merge engine's ``queue_count`` as ``datapath_reset``
rises (run queue_reset_probe) found the reset 14 core cycles before the end of line 2 and 24, 60, 98, 153
and 226 cycles after it, with 0, 2, 3, 3, 3 and 4 requests queued. The cut in line 8 of frame 5 of the
``resets`` case finds the queue empty. Run queue_reset_mutant was made on a copy of the RTL in which the
datapath reset clears the queue's pointers but leaves ``queue_count``, so after the release the engine takes
old entries and the pointers stay out of step. The first cut passes, the frame after the second cut sends
no record (``records before frame 4: after 2000000 ns 1 of 2 frame records, record byte 420 of 840``), and
the run ends with ``BENCH FAIL with 2 errors``. The case adds 0.51 ms of simulated time to the ``resets``
run, which ends at 2.50 ms (run queue_reset).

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
   * - review case S2 on a falling surface, at table level
     - start keys 356 and -16; the short line, linked after the long one, takes key 356 in the key pass, and
       both are assigned, long line first
   * - three fragments in list order with falling keys, each sharing columns with the one before
     - all take the first one's key; when the second shares no column with the first, the second and third
       keep the second's key and come before the first
   * - the enclosure frames at peak level (a line that forks in column 10, a line between its branches, and
       a third line below the lower branch, or between the enclosed line and the lower branch after the upper
       branch has ended, or between the upper branch and the enclosed line after the lower branch has ended)
     - the line below comes last in the order; after the upper branch ends the order is enclosed line, the
       line below it, forked line; after the lower branch ends it is forked line, the line below it,
       enclosed line, each with the lines of its windows

Order check
-----------

``model/order_check.py`` drives the model's linker, merge engine and line assigner at peak level with
random frames of 64 columns and checks the order in which candidates reach the pass: of two candidates
that share columns where one lies above the other in every column that they share, the upper one must
come first. The ``branching`` frames hold two to five lines, most of which fork once into branches that
move apart and may end, with pieces between the branches and above and below the lines. The ``forks``
frames start, end and fork lines at random in every column. ``make order-check`` runs 12,000 branching
frames and 8,000 forks frames, is part of CI, and exits with 1 if any pair is out of order. On 5c37457 it
finds none in either; a run of 21,000 forks frames (seeds 0 to 20,999) on the same model found none either.
The check has failed on earlier models: on 0787a6c the forks frames from seed 0 showed 5 of 20,000 frames
out of order (seeds 2145, 5319, 6824, 10805 and 14781, one pair each), each a node move that passed an
ended fragment after a union whose later fragment had peaks at more than one place; on 5f55209 7 of 40,000
forks frames from seed 1; on 64388b1 375 of the same 40,000. In a scratch copy of the model in which every
node takes its fragment's next peak where it is, without moving past other fragments, the branching run
finds 107 of the 12,000 frames out of order. Two scratch variants of the carry showed what its tests need:
carrying every ended node between the last place passed and the moving node put 118 of 40,000 forks frames
out of order, and judging each node only against the live fragments passed, 6 of 21,000.

Ten frames of the forks generator were also played at the chip's ports in a scratch run on 5c37457 (seeds
5, 15, 37, 45, 59, 65, 161, 216, 294 and 529, runs kept 26 pixels apart, every window open), in the
testbench build of the column budget at 16 peaks. They hold 12 walks, 41 carried nodes and 13 changes
between the chains of kept and carried nodes, and the RTL gave the model's records and maps in all ten.
These frames are not committed cases; two of them, with other noise, are the committed case ``forks_walk``.

Testbench
---------

The testbench (``tb/clownfish_tb.sv``) is written from :doc:`specification` and :doc:`interface` and sees the
chip only at its ports, with the design instantiated once as ``dut``. Verilator builds it with ``--binary
--timing``. The design's assertions are checked in every run, because Verilator (5.046) enables them unless
``--no-assert`` is given, and a failing assertion stops the run with ``%Error``, which fails it. A run is
selected with ``+test=NAME``, and ``+seed=N`` (1 by default) sets the clock phases, the start times of SPI
transactions and the random data. Each run ends with ``BENCH PASS``, or with ``BENCH FAIL``
and the number of errors, of which the first 40 are printed with their simulated time. A watchdog ends a run
whose simulated time exceeds a limit set from its case's frames, and every wait for the chip has its own
time-out, so a hung chip fails instead of stopping the run.

``core_clk`` runs at the period given by ``+period_ns`` (8.6956 ns by default), ``pix_clk`` at 10 ns and
``spi_sclk`` at 40 ns. The core and pixel clocks start at phases drawn from the seed, and each SPI transaction
starts after a random delay of up to 8 ns, so the three clocks have no fixed relation. ``spi_sclk`` toggles
only during a transaction and is low otherwise.

Stimulus and checks
~~~~~~~~~~~~~~~~~~~

The pixel source plays ``frames.hex`` and ``pixels.hex``. A frame raises ``pix_fval``, and each line is
preceded by the frame's line blanking with ``pix_lval`` low and then carries 512 pixel pairs with ``pix_lval``
high. The blanking is repeated after the last line, and ``pix_fval`` then falls. Inputs change at the falling
edge of ``pix_clk``, half a period before the rising edge that samples them, which adds no time step of its
own to the simulation. While ``pix_lval`` is low, ``pix_data`` carries random values, which the chip must
ignore. Between frames ``pix_fval`` stays low for one pixel clock and then for the gap of ``frames.hex``, so a
gap code of 0 gives the shortest gap, one pixel clock. For the gap code 0xFF the bench first waits for the
frame records of every frame played so far, reads ``STATUS`` until ``ASSIGNER_BUSY`` is low, waits for the map
records of those frames and then waits 64 pixel clocks. The extra waits for records make the poll independent
of when the line assigner takes a frame.

The SPI master works in mode 0 and samples ``spi_miso`` at each rising edge of ``spi_sclk``. It keeps
``spi_cs_n`` high for 80 ns between transactions, the minimum of the interface. It reports an error when
``spi_miso`` is high while no read data is due: before the turnaround bit of a read, from edge 24 of a read
on, during a write, and after the last edge of a transfer that ends with no read bit on the pin. Depth
limits are loaded as :doc:`interface` describes, and the registers of ``registers.hex`` are read after a
write to ``SNAPSHOT`` once the case's last record has arrived.

The output receiver samples ``out_valid`` and ``out_data`` at each rising edge of ``out_clk``. It splits the
bytes into records by their type byte and length byte, and compares column and frame records with
``records.hex`` and map records with ``maps.hex``, each stream in order. It also reports an unknown record
type, ``out_valid`` low inside a record, a byte beyond the expected streams, and a stream that stops inside
a record.

Port checks
~~~~~~~~~~~

Beyond the bytes and register values, the bench checks every output in every cycle where :doc:`interface`
fixes its value or its timing. The checks run in every run. The clocked ones are concurrent assertions,
which take the ports as they were just before the clock edge, so an input that changes at the same instant
cannot race them. A failed check counts as an error and the run goes on. ``rst_n`` is released at a falling
edge of ``core_clk``, so that no rising edge meets it and the count of rising edges after the release is
exact. The checks of ``rst_n`` low start with a falling edge of ``rst_n``, or 20 ns after the bench first
drives it low, when every register has been reset. The test modes are checked by the ``shift`` run alone.
``out_data`` is not checked while ``out_valid`` is low, because the interface leaves it free then.

.. list-table::
   :header-rows: 1
   :widths: 22 14 36 28

   * - Check
     - Sampled
     - Requires
     - :doc:`interface` section
   * - ``reset_ports_low``
     - every falling edge of ``core_clk`` while ``rst_n`` is low
     - ``out_clk``, ``out_valid``, ``out_data`` and ``spi_miso`` are 0
     - Resets, ``rst_n`` row
   * - ``out_clk_before_rise``, ``out_clk_after_rise``
     - both edges of ``core_clk`` from the release of ``rst_n``
     - ``out_clk`` is 0 through the first two rising edges of ``core_clk``, 1 after the third, and changes at
       every rising edge after that, through both soft resets and memory BIST
     - Output port timing
   * - byte timing
     - every change of ``out_valid`` or ``out_data`` from the release of ``rst_n``
     - the change comes one core period (within a quarter period) after a rise of ``out_clk``, so none
       comes before the first fall of ``out_clk``
     - Output port timing
   * - ``soft_reset_quiet``
     - every falling edge of ``core_clk``
     - ``out_valid`` is 0 from the ``STATUS`` read that shows ``PIXEL_RESET_ACTIVE`` after a write of
       ``CONTROL`` bit 1 until ``pix_fval`` rises for the next frame
     - Resets, core-datapath soft reset row and the paragraph after the table
   * - ``miso_low_without_select``
     - every falling edge of ``core_clk``
     - ``spi_miso`` is 0 while ``spi_cs_n`` is high
     - Resets, ``spi_cs_n`` row, and SPI
   * - ``spi_miso`` timing
     - every change of ``spi_miso`` while ``spi_cs_n`` is low
     - the change comes at a rising edge of ``spi_sclk``
     - SPI
   * - BIST run time
     - each ``STATUS`` read while BIST runs
     - ``BIST_BUSY`` is 1 and ``BIST_DONE`` 0 when the read samples ``STATUS`` (edge 8) earlier than 5,131
       core cycles after edge 23 of the ``BIST_START`` write. ``BIST_DONE`` is 1 when the sample is later
       than 5,136 core cycles and one ``spi_sclk`` period after that edge
     - Registers, the paragraph on memory BIST, and SPI

Each check was shown to fail once, on a scratch copy of the RTL or the bench with one line changed, which
was not kept. The run named is the one that was played.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Check
     - One-line change
     - First error
   * - ``reset_ports_low``
     - ``out_data`` left out of the reset of ``out_formatter``, ``workload`` from the all-ones start
     - ``out_data ff`` while ``rst_n`` is low, at 23.7 ns
   * - ``out_clk`` phase
     - one synchronizer stage in ``reset_sync`` (``second_stage <= 1'b1``), ``spi``
     - ``out_clk 1 after rising edge 2``
   * - byte timing
     - ``out_formatter`` reads its FIFO while ``out_clk`` is low, ``workload``
     - change 0.000 ns after the rise of ``out_clk``
   * - ``soft_reset_quiet``
     - ``out_valid`` also high while ``datapath_reset`` is, ``resets``
     - ``out_valid`` high between the soft reset and the next frame
   * - ``miso_low_without_select``
     - the send register of ``spi_slave`` reset by ``rst_n`` alone, ``spi``
     - ``spi_miso`` high while ``spi_cs_n`` is high, after the cut read of ``ID``
   * - ``spi_miso`` timing
     - ``spi_miso`` launched at the falling edge of ``spi_sclk``, ``spi``
     - ``spi_miso`` changed away from a rising edge, in the first read
   * - no read data from edge 24
     - ``spi_slave`` shifts ones behind the data, ``spi``
     - ``spi_miso`` high after the last rising edge of a read
   * - BIST run time
     - ``LAST_ELEMENT`` of ``mbist`` set to 4, ``bist``
     - ``STATUS 0035`` 36.1 us after the start
   * - start during BIST ignored
     - the bench expects ``BIST_REFUSED`` set after the run, ``bist``
     - ``after BIST: STATUS 0035``

With the port checks the bench passes on the RTL (``make bench``, 17 of 17 items; the twelve runs took 75 s
together in the release run of 1.5 and 44 s on an idle machine in a scratch clone, above the 40 s that
``signoff`` suggests), and in the release run of 1.5 (``runs/release_1.5.rst``) gatesim passes every run on
the synthesized and final netlists, from three random starts and from all ones (24 items, 2,269 s within the
whole sign-off run). Coverage there is 99.01% of lines and 98.01% of branches.

Runs
~~~~

The bench has twelve runs. A run that names several cases plays them one after the other, each from ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Plusargs
     - What the run does beyond playing its case
   * - ``+test=workload``
     - Prints ``FIGURE column_cycles`` with ``COLUMN_CYCLES_MAX`` read after the run, and fails when it is
       above 512 or reads 0. The lines ``FIGURE workload_start_ns`` and ``FIGURE workload_end_ns`` mark the
       traffic, for the power window.
   * - ``+test=shift +seed=2``
     - With ``test_mode`` high, shifts 2,048 cycles at 20 ns with random data on ``pix_data[7:0]``, takes one
       capture cycle and shifts 2,048 more. It then shifts 4,608 cycles of zeros while ``pix_fval``,
       ``pix_lval`` and ``pix_data[15:8]``, which test mode leaves unused, carry a frame of eight lines with
       every odd pixel at 255. ``out_data`` must read 0 from cycle 1,536 on, when zeros fill every chain of
       the netlist, so no functional byte may reach it. ``scan_en`` changes only while ``core_clk`` is held
       low for 20 ns before and after the change. ``out_valid`` and ``spi_miso`` must stay low, also during
       40 capture cycles that follow a pulse of ``rst_n``, with ``spi_cs_n`` high, as the test protocol
       requires, and a read of ``ID`` on ``spi_mosi``, which test mode shifts in regardless of ``spi_cs_n``. ``out_data`` is not checked during the random shifts, and ``out_clk`` not at all,
       because the scan chains exist only in the netlist. Test mode is then left, ``rst_n`` applied, and the
       ``shift`` case played.
   * - ``+test=bist``
     - A ``BIST_START`` during frame 0 must set ``BIST_REFUSED`` and leave the frame's output intact. Under
       the core-datapath soft reset, BIST must run, and a limit command issued during it must set
       ``LIMIT_ERROR`` and still advance ``LIMIT_ADDR``. ``CONTROL`` is cleared while BIST runs, and the pixel
       FIFO must stay in reset until BIST ends. A second ``BIST_START`` is then written while BIST runs, and
       the run must neither restart nor set ``BIST_REFUSED``. Both BIST runs of the test are held to the run
       time of :doc:`interface`. Then ``BIST_PASS`` and ``LIMITS_INVALID`` must be set,
       ``BIST_FAIL`` must read 0 and limit word 0 must read 0, with ``LIMITS_INVALID`` still set after that
       read. A second BIST follows under the soft reset, and a limit command refused during it must leave
       ``LIMITS_INVALID`` set. The limits are reloaded under the soft reset, which must clear
       ``LIMITS_INVALID``, and a write of
       all ones to ``STATUS_CLEAR`` must clear the sticky bits and leave ``BIST_PASS`` and
       ``PIXEL_RESET_ACTIVE``. Frame 1 starts right after the release. Three more BIST runs, each started by
       ``CONTROL`` = 0x0002 and ``BIST_START``, are cut by ``rst_n`` held over four rising edges of
       ``core_clk`` from 0.1 us, 5 us and 30 us after edge 23 of the ``BIST_START`` write, and ``BIST_BUSY``
       must read 1 before the two later cuts. After each cut ``STATUS`` and ``BIST_FAIL`` must read 0, and
       BIST run again by the register sequence of :doc:`bist` must pass within the run time.
   * - ``+test=resets +seed=3``
     - Cuts frames 1, 3 and 5 as described in `Frames cut by a reset`_, and checks each access that follows a
       reset, as described below. Then plays the frames at the release of ``rst_n``, the resets at the
       end of an empty frame described below, and the ``merge_reset`` case.
   * - ``+test=spi``
     - Checks the first transfer after ``rst_n``, every reset value, the writable fields of each read and
       write register, ``CONTROL`` against ``PIXEL_RESET_ACTIVE``, writes ignored by read-only and unlisted
       addresses, a write ended at edge 22 (discarded), transfers with extra edges, a read of ``ID`` cut
       after edge 9 with bit 14 on ``spi_miso`` (bit 15 read, and ``spi_miso`` low once ``spi_cs_n`` rises),
       two rounds of six back-to-back writes at the minimum ``spi_cs_n`` high time, and 18 depth-limit
       words written and read back at addresses 0, 250 and 506 with ``LIMIT_ADDR`` counting and wrapping
       to 0 after 511. After a second ``rst_n`` and the reset values again, the ``spi`` case is played. ``COUNTER_CLEAR`` must then
       leave the snapshot registers unchanged until the next ``SNAPSHOT``, after which the counters and
       ``COLUMN_CYCLES_MAX`` read 0 and ``LABELS_LAST`` keeps its value. The run ends with the table pair
       test described in `Mutants`_.
   * - ``+test=tilted+label_reuse``
     - Both cases. After ``label_reuse`` the two map records received must hold the code bytes 0x89 0x80
       and 0x89 0xab 0xb0, apart from the comparison with ``maps.hex``.
   * - ``+test=case2+s2+reflections+frame_gap``
     - The four cases. After ``s2`` the first map record received must hold labels 0 and 1 with the code
       byte 0x89 (label 0 on line 0, label 1 on line 1), apart from the comparison with ``maps.hex``. The
       ``frame_gap`` case is played alone and as a pair, as described in `Short frame gap`_.
   * - ``+test=s2_falling+steep_start+side_piece_steep+side_piece_falling+side_piece_wide+enclosure_below+enclosure_below_wide+enclosure_opened+enclosure_opened_wide``
     - The nine cases. ``s2_falling`` and ``steep_start`` have the same check of the code byte 0x89 as
       ``s2``. After each side piece case the first map record must hold labels 0 to 2 with the code bytes
       0x88 0x90 (labels 0 and 1 on line 0, label 2 on line 1). After ``enclosure_below`` and
       ``enclosure_below_wide`` it must hold labels 0 to 2 with the code bytes 0x89 0xA0 or 0x98 0xA0, and
       after ``enclosure_opened`` and ``enclosure_opened_wide`` with 0xA8 0x90.
   * - ``+test=noise+node_moves+node_up+node_up_deep+union_below+peak_sources+union_passed+union_passed_wide+union_passed_deep+union_forked+union_forked_wide``
     - The eleven cases. After ``node_up`` and ``node_up_deep`` the first map record must hold labels 0 to 2
       with the code bytes 0x88 0x90, after ``union_below`` with 0x99 0x80 and after ``peak_sources`` with
       0x8A 0x90, apart from the comparison with ``maps.hex``. After ``union_passed``,
       ``union_passed_deep`` and ``union_forked`` it must hold labels 0 to 4 with the code bytes 0x89 0xAA
       0xB0 or 0x89 0xBB 0xA0, and after ``union_passed_wide`` and ``union_forked_wide`` with codes that keep
       the rule of their rows in `Cases`_. On 0787a6c ``union_forked`` gave 0x80 0xAA 0xB0 (X unassigned)
       and ``union_forked_wide`` 0x8A 0x99 0xA0 (X on line 2 after B's line 1), and the bench failed on
       both; on 5c37457 both give 0x89 0xAA 0xB0.
   * - ``+test=dense+curved+forks_walk``
     - The three cases.
   * - ``+test=lastknot``
     - The case alone, 1,024 columns.
   * - ``+test=labels``
     - The case alone, including the skipped frame. Prints ``FIGURE assigner_cycles`` and fails when it is
       above 120,000, as described in `Line assigner pass`_.

The ``resets`` run first plays six columns of frame 0 without comparing the output, and asserts ``rst_n``
three bytes after the first byte 0x02 that follows the frame, so that the reset meets the line assigner and
the output formatter at work. The case then starts from that reset. ``rst_n`` falls at pixel pair 256 of line
8 of frame 1. While it is low, a write to ``THRESHOLD`` and a read of ``ID`` are sent, and the read must
return 0. ``rst_n`` is released about 2.2 us later, still in line 8, and ``spi_cs_n`` falls at the same moment
for a write to ``LINK_WINDOW``. That write must read back, the write to ``THRESHOLD`` must have had no effect,
and the chip must ignore the rest of frame 1, which is played while the configuration and limits are written
again. The soft resets are written to ``CONTROL`` so that the write completes at about pixel pair 256 of line
8, and ``STATUS`` must then show ``PIXEL_RESET_ACTIVE``. From that read until the next frame starts,
the core-datapath soft reset must keep ``out_valid`` low, and ``out_clk`` must keep its phase, as the port
checks require. Each soft reset is released after the gap before the next frame, and that frame's
``pix_fval`` rises at the first pixel clock after a ``STATUS`` read shows ``PIXEL_RESET_ACTIVE`` low. This
is the earliest moment that the host can observe, because the interface states no latency for the release.

After the case, the ``resets`` run releases ``rst_n`` 0.5 ns after a rising edge of ``pix_clk``, at the first
edge that keeps the release at least 1 ns from a rising edge of ``core_clk``, so that the ``out_clk`` checks
count edges exactly. Counting that pixel edge as 0, the pixel synchronizer releases at edge 2. A frame whose
``pix_fval`` is driven high after edge 2, and so first sampled high at edge 3, must be taken. It has two
lines with one run of three pixels each, and the bench writes its expected column, frame and map records
from the centroid formula of :doc:`specification` at the reset values of the registers. The two runs link
into label 0, whose two points are fewer than ``MIN_POINTS``, so its code is 0 whatever the depth limits,
which are not loaded. ``FRAMES`` must read 1. A frame whose ``pix_fval`` is high before the release and stays
high must send nothing and leave ``FRAMES`` at 0, and the next frame must be taken as frame 0.

The run then plays 25 empty frames, each after its own ``rst_n``, with ``pix_fval`` high for six pixel clocks
and no line. ``rst_n`` falls 26 to 38 core periods after the pixel edge that first samples ``pix_fval`` high,
in steps of half a period. The merge engine hands the frame to the line assigner about 31 core cycles after
that edge, so one step falls in each core cycle around the hand-off whatever the phase of the two clocks.
``rst_n`` is held over four rising edges of ``core_clk``, the bytes sent before it are not compared, and a
frame of two lines must then be taken as above.

.. list-table:: Checks of resets at legal times, and of review case S2
   :header-rows: 1
   :widths: 24 16 36 24

   * - Check
     - Run
     - RTL of release 1.2
     - Shown failing otherwise
   * - frame first sampled at pixel edge 3 after ``rst_n`` is taken
     - ``resets``
     - no record sent, ``FRAMES`` reads 0
     -
   * - frame under way at the release of ``rst_n`` is not taken
     - ``resets``
     - passes
     - with the pixel input registers and ``fval_low_last`` of ``pix_if`` reset to the no-frame level: 24
       record bytes and 6 map bytes of that frame, ``FRAMES`` reads 1
   * - ``rst_n`` during BIST
     - ``bist``
     - assertion ``bist_switch_idle`` of ``u_frag0`` fails at the first core edge after ``rst_n`` falls, 0.1 us
       after the write, and also at 5 us and at 30 us when each is played alone
     - with ``bist_pass`` of ``mbist`` reset to 1: ``STATUS`` reads 0020 after the cut. Without the write to
       ``CONTROL``: ``STATUS`` 0071 before the cut
   * - ``rst_n`` at the hand-off of an empty frame
     - ``resets``
     - assertion ``pair_follows`` fails when ``rst_n`` falls in the core cycle after ``frame_ready``
     -
   * - expected depths of the two-line frames
     - ``resets``
     -
     - with the expected depth one higher in the bench: ``expected ab, received aa``
   * - code byte 0x89 of case ``s2``
     - ``case2+s2+reflections``
     - code byte 08 (the short line on line 0, the long one unassigned)
     -

Some outcomes are not provoked. ``SPI_WRITE_LOST`` cannot be reached within the SPI protocol, because a write
takes 24 SPI clocks and the core takes it within five core cycles. No case overruns a column, so
``COLUMNS_LOST`` is only checked to stay 0. A limit command that waits behind the datapath's window reads
cannot be held long enough for an SPI write to meet it, so the writes ignored under ``LIMIT_BUSY`` are not
exercised.

Short frame gap
~~~~~~~~~~~~~~~

Frames may start 13 pixel clocks apart, so a frame of 20 lines may follow the previous one after a single
pixel clock with ``pix_fval`` low. The linker then holds the new frame until the merge engine has answered
the previous frame end, and :doc:`specification` requires each column of a frame to take the same span
from its hand-off to its last table write whatever ran before. A frame that starts without that wait hands
off its first column while the previous frame's requests are still in the merge engine, and the span of
that column includes the wait. The bytes stay the same and only ``COLUMN_CYCLES_MAX`` shows it, which the
mask of 0xFC00 in ``registers.hex`` does not see.

The ``frame_gap`` part of its run plays frame 0 of the case alone, 256 pixel clocks after the
configuration and a write to ``COUNTER_CLEAR``. Its records and map must be those of the first frame of the
case, and after a write to ``SNAPSHOT`` ``FRAMES`` must read 1, and ``COLUMN_CYCLES_MAX`` gives the value
of the frame alone. The core-datapath soft reset is then applied and released, which restarts the frame
numbers and the table pairs and keeps the counters, and ``COUNTER_CLEAR`` is written again. Both frames of
the case are then played one pixel clock apart, and the bench counts that ``pix_fval`` is sampled low at
exactly one rising edge of ``pix_clk`` between them. Their records and maps are compared with the case and
the registers of ``registers.hex`` are checked. After another ``SNAPSHOT``, ``COLUMN_CYCLES_MAX`` must equal
the value of the frame alone, which must not be 0.

The test was also run on the mutated netlist of the mutant check at this RTL, with no mutant selected and
with the control mutant that holds ``slot_free`` at 0 where the linker sets ``frame_end_pending``
(``+signoff_mutant=93``), so that a frame start never waits for the previous frame end. It is the fault of
survivor 94 of the release 1.1 draw. The mutant sends the same bytes and survives every other run.

.. list-table:: ``COLUMN_CYCLES_MAX`` of the short frame gap test, core cycles
   :header-rows: 1
   :widths: 40 12 12 36

   * - Design
     - Frame alone
     - Frame pair
     - Result
   * - RTL (``make bench``)
     - 28
     - 28
     - ``BENCH PASS``
   * - mutated netlist, no mutant selected
     - 28
     - 28
     - ``BENCH PASS``
   * - mutated netlist, frame start without the wait
     - 28
     - 41
     - ``COLUMN_CYCLES_MAX is 41 after the frame pair and 28 after the same frame alone``, ``BENCH FAIL``

The RTL and the mutant gave the same values from seeds 1 to 7 of ``+test=frame_gap``, which plays the case
alone. The test
adds about 430 us of simulated time and 1 s to its run.

Line assigner pass
~~~~~~~~~~~~~~~~~~

The ``labels`` run measures the line assigner's pass over the first frame of its case, whose 512 labels
are all candidates in the model. The span starts at the rising edge of ``pix_clk`` that first samples
``pix_fval`` low at the end of that frame. It ends at the rising edge of ``core_clk`` at which ``out_clk``
falls to launch the last byte of the frame's last map record. The pass cannot start before its frame ends,
and the map readout is its last step, so the span holds the whole pass, together with the merge engine's
work on the last column and the output FIFO. The span is divided by the core period and rounded up, and
printed as ``FIGURE assigner_cycles N``. The run fails when N is above 120,000, the bound of
:doc:`specification`, when the first frame record of ``records.hex`` gives other than 512 labels, and when the
frame's last map byte is not received after its end.

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Design
     - ``assigner_cycles``
     - Result
   * - RTL of release 1.3 (``make bench``)
     - 53,365
     - ``BENCH PASS``
   * - RTL of release 1.4 (``make bench``)
     - 46,928
     - ``BENCH PASS``
   * - RTL of release 1.5 (release run)
     - 46,928
     - ``BENCH PASS``
   * - scratch copy of the RTL whose compaction waits up to 256 cycles before each label
     - 184,151
     - ``assigner pass of 184151 core cycles is above the bound of 120000``, ``BENCH FAIL``

In a scratch copy of the bench that read the assigner's state, the pass of the RTL of release 1.3 took
53,050 core cycles from leaving idle to returning to it. It started 272 cycles after the span began and ended 42 cycles before
the span ended.

Own simulations
---------------

Three simulations of the project's own cover what the sign-off command does not check. The scan shift
simulation runs every chain of a placed or routed netlist, the four-state simulation resets the RTL
from unknown register values, and the column budget run measures the heaviest known column at every
``PEAKS``. Each has a fault test, which must fail, and every target fails when a step cannot run.

.. code-block:: sh

   make shift-sim                                   # netlist of build/flow/4_detail.odb
   make shift-sim SHIFT_ODB=build/flow/final.odb    # the routed database
   make shift-sim NETLIST=FILE.v                    # a netlist written elsewhere
   make shift-sim-fault
   make four-state
   make four-state-fault
   make column-budget                               # PEAKS 12 to 18, bound 512
   make column-budget COLUMN_BUDGET=400             # a lower bound
   make column-budget-fault

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

``scripts/shift_sim/netlist.tcl`` writes the Verilog netlist of the database (``SHIFT_ODB``) to
``build/own-sims/shift/netlist.v``. Bond pads, corner cells and I/O fillers are left out because they
have no logic, and supply pins are not written. ``scripts/shift_sim/chains.tcl`` reads the netlist back
and follows each chain from pin ``A1`` of ``u_core.u_scan_out_<k>.u_mux`` through the ``SCD`` pins and
any buffers or delay cells to pad ``u_pad_pix_data_<k>``. It fails when a chain reaches another pad or
any other cell, when a flip-flop is reached twice or by no chain, and when a length differs from the
flow's chain report (``CHAIN_REPORT``, which may be set empty for a netlist without one). It writes each
chain's length and polarity for the testbench. ``spi_cs_n`` is held high throughout.

Verilator builds ``scripts/shift_sim/shift_tb.sv`` with the netlist. The cell models are written by Yosys
from the kit's Liberty (``read_liberty``), which gives the integrated clock gate no model, so
``scripts/shift_sim/clock_gate_cell.sv`` models ``sg13g2_slgcp_1`` as a latch that is open while ``CLK``
is low, followed by an AND gate. The SRAMs use the kit's functional models. None of these models has a
delay, so all four shift groups are clocked in the same time step and the simulation does not measure the
stagger. The stagger and group skew are measured on the routed database by a timing script.

The testbench follows the test protocol of :doc:`interface`. ``test_mode`` is high throughout and
``rst_n`` is low for the first 100 ns. ``scan_en`` changes only after ``core_clk`` has been low for 20 ns,
and the next rising edge follows at least 20 ns later. The scan clock period is 20 ns. Scan inputs change
at each falling edge, and ``out_data`` is sampled 1 ns before each rising edge. Each chain gets its own
random bits (``SHIFT_SEED``, 1 by default).

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Step
     - Stimulus
     - Check
   * - load
     - 3,000 shift edges
     - From edge L of chain k on, ``out_data[k]`` carries the bit applied exactly L edges earlier, where L
       is the chain's length from the netlist
   * - capture
     - one edge with ``scan_en`` low
     -
   * - unload
     - 2,000 shift edges with new bits
     - The first L bits are the captured response. It must differ from the loaded pattern shifted by one
       more edge and from the loaded pattern left in place, so that a capture that still shifts or does not
       clock is caught. From edge L on, the same check as in the load
   * - throughout
     -
     - ``out_valid`` and ``spi_miso`` low

The activity of the whole run is written as SAIF to ``build/own-sims/shift/shift.saif`` for the IR drop
check in ``shift`` mode, with the scope ``shift_tb/dut``. The run lasts 100.24 us, of which 100.0 us are
the 5,000 shift edges. ``scripts/shift_sim/activity.tcl`` annotates it onto the netlist in OpenSTA and
fails when fewer than 95% of the pins receive activity. Verilator leaves out of its traces every signal
and instance whose name starts with an underscore, which is most of a synthesized netlist, so the build
uses ``--trace-underscore``. Without it only 54,247 of 128,834 pins were annotated.

``tests/cases/shift_faults.tcl`` makes flip-flop 100 of chain 2 and flip-flop 400 of chain 5 exchange
their scan inputs in the database and writes the netlist to ``build/own-sims/shift-fault/``.
``make shift-sim-fault`` requires that the chain trace fails and names chains 2 and 5, and that the
simulation, given the lengths of the intact netlist, fails on chains 2 and 5 and passes on the other six.

.. list-table:: Results on the database of detailed placement (33,315 standard cells, 7,493 scan flip-flops)
   :header-rows: 1

   * - Run
     - Chain lengths
     - Bits checked a chain
     - Wrong bits
     - Captured bits changed
     - Result
   * - ``shift-sim``
     - 937 (chains 0 to 4), 936 (chains 5 to 7)
     - 3,126 or 3,128
     - 0
     - 3,659 against one more shift, 1,052 against no clock
     - pass
   * - ``shift-sim-fault``, trace
     - 1,237 (chain 2) and 636 (chain 5) against 937 and 936 in the chain report
     -
     -
     -
     - fails as required
   * - ``shift-sim-fault``, simulation
     - lengths of the intact netlist
     - 3,126 or 3,128
     - 1,570 (chain 2), 1,608 (chain 5), 0 on the other chains
     -
     - fails as required

Writing the netlist takes 2 s and the chain trace 4 s. The Verilator build took 6 to 11 minutes on two
jobs of a shared machine and runs again only when its command or the content of its sources changes. The
run takes about 60 s with the activity trace, and the annotation check 3 s.

Four-state simulation
~~~~~~~~~~~~~~~~~~~~~

Icarus Verilog (``-g2012``) runs ``scripts/four_state/four_state_tb.sv`` on the RTL of ``clownfish`` with
the kit's Verilog models of the standard cells and pads and its functional SRAM models. No register is
initialized, so every register starts at X. Icarus does not support concurrent assertions, so
``-gsupported-assertions`` leaves out the assertion in the SRAM wrappers, which the testbench runs under
Verilator. ``core_clk`` (8.6956 ns), ``pix_clk`` (10 ns) and ``spi_sclk`` (40 ns) run throughout at
unrelated phases. ``test_mode``, ``scan_en``, ``pix_fval``, ``pix_lval``, ``pix_data`` and ``spi_mosi``
are held low and ``spi_cs_n`` high.

.. list-table::
   :header-rows: 1

   * - Time
     - Event
     - Check
   * - 0 to 20 ns
     - ``rst_n`` high, registers unknown
     - ``out_clk`` is X at 19 ns, which shows that the registers started unknown
   * - 20 ns
     - ``rst_n`` falls
     -
   * - 21 ns until release
     - ``rst_n`` held low for 32 core cycles
     - ``out_clk``, ``out_valid``, ``out_data[7:0]`` and ``spi_miso`` are 0
   * - 295.5 ns
     - ``rst_n`` rises, 2.9 ns after a rising edge of ``core_clk``
     -
   * - 400 core cycles after release
     - idle inputs
     - The same outputs are 0 or 1, never X or Z. ``spi_miso`` is 0. ``out_clk`` changes at least 392
       times

The outputs are checked at every change of any of them, at both edges of ``core_clk`` and at each rising
edge of ``pix_clk`` and ``spi_sclk``, because an output that stays unknown never changes.

``make four-state-fault`` copies the RTL to ``build/own-sims/four-state-fault/rtl/`` and removes the reset
of the ``out_data`` register from the copy of ``out_formatter.v``. The register then stays unknown, because
no byte is sent while the inputs are idle. The target requires that exactly one line was removed and that
the simulation fails with ``out_data`` unknown.

.. list-table:: Results
   :header-rows: 1

   * - Run
     - Samples
     - Failing samples
     - ``out_clk`` changes after release
     - Result
   * - ``four-state``
     - 1,732
     - 0
     - 398
     - pass
   * - ``four-state-fault``
     - 1,732
     - 1,732, the first at 21.0 ns
     - 398
     - fails as required

Each run, with its compilation, takes 1 to 2 s. The four-state simulation covers only the idle chip after
``rst_n``. The soft resets and resets in mid-traffic are covered by the testbench.

Column budget
~~~~~~~~~~~~~

The link and merge of a column must finish within 512 core cycles at every ``PEAKS`` from 12 to 18, while
the sign-off bench builds only the default of 16. ``make column-budget`` builds the testbench once for each
value and plays the heaviest columns known in each build. Verilator sets parameters only on the
top module, so each build gets a copy of ``rtl/clownfish.v`` in which the core instance is given ``PEAKS``.
The target checks that this is the only changed line. The builds use the kit's SRAM models and the cell
models of the scan shift simulation, and run four at a time on one core each. A build is repeated only
when its command or the content of its sources changes.

The scene is ``column_budget`` in ``model/scenes.py``, made by ``model/generate_cases.py --peaks N`` into
``build/own-sims/column-budget/peaks_N/``. It is not a committed case, because the committed cases are
made at 16 peaks. It has two frames of 64 columns with runs of three pixels, ``LINK_WINDOW`` 0x200
(16 pixels) and every window open.

In the first frame, runs start at pixels 30 + 26k for k from 0 to ``PEAKS`` - 1, and the columns repeat a
group of four: no run, a run at the last place only, a run at every place, and a run at each of the
``PEAKS`` - 1 midpoints 13 pixels further on. Each midpoint lies within the link window of the two places
beside it, so the fourth column of a group allocates a label for every peak of the third column, adds each
new peak and joins each neighbouring pair of fragments. The model asserts the peak count of every column
and that no run is dropped.

The second frame holds the column with the most node moves, under the list place rules of the merge
engine in :doc:`specification`. A move needs a fragment whose node-holding peak has ended, a peak of that
fragment that goes on, and a peak of another fragment between the two. Where links span at most 16 pixels
and the peaks of a column lie at least 24 pixels apart, as here, two fragments cannot cross, so the moves
of one column nest and the innermost needs a peak of its own between. A column after one of ``PEAKS``
peaks then makes at most (``PEAKS`` - 1) / 2 moves, rounded down, and the frame nests that many forks
around pixel 500. Fork f, counted from 0, is one run at pixel 500 in column 1 + 3f.
In the next column it splits into branches 12 pixels above and below, both within the link window of the
run, so both carry the fork's label and the upper one holds its node. The branches move apart by 12 pixels
a column until they are 24 pixels from the next fork's branches or, for the innermost fork, from pixel 500.
Each fork starts when the branches around it are 24 pixels out, beyond the link window. A line X starts
at pixel 500 three columns after the last fork, out of the link window of the branches beside it, and
gets a label of its own in the next column. Two columns later every upper branch ends while X and the
lower branches go on, so every fork's node moves down past X and the lower branches inside it. A short
line at pixel 240 in columns 0 to 3 takes the first label, and the outer fork is linked after it, so the
outer fork's move also reads and rewrites the node before it, as the others do. At ``PEAKS`` 18 the
column before the moves holds 17 peaks and the column of the moves 9 peaks and 8 moves. The generator
checks, by running the model on the frame cut before and after that column, that every move of the frame
falls in it. It also checks that no union is made, that each fork's label is on both of its branches in
the column before, and that X has a label of its own there.

The run ``+test=column_budget`` plays the case from ``+cases`` and compares its records, maps and
registers with the model's, as every case is compared. A build that did not take ``PEAKS`` therefore
fails on the points of the full columns (the build at 16 given the case made at 18 reads 16 points where
the model has 18). It then reads ``COLUMN_CYCLES_MAX``, which holds the longest span of the run and so
covers both frames, prints ``FIGURE column_cycles``, and fails when the figure is above ``+budget`` (512
by default) or reads 0.
``scripts/column_budget/measure.sh`` prints one line for each ``PEAKS``, and a value passes only with
``BENCH PASS`` and exactly one figure in its log.

``make column-budget-fault`` reads the figure at ``PEAKS`` 18 under an open bound, and then requires that
a run bounded at that figure passes and a run bounded one cycle lower fails with the figure named. A run
whose case folder is empty must fail with no figure.

.. list-table:: ``COLUMN_CYCLES_MAX`` in core cycles, ``make column-budget``
   :header-rows: 1

   * - RTL
     - 12
     - 13
     - 14
     - 15
     - 16
     - 17
     - 18
   * - this tree, both frames (``make column-budget``)
     - 266
     - 289
     - 312
     - 335
     - 358
     - 381
     - 404
   * - this tree, first frame alone (scratch case folders, the same builds)
     - 266
     - 289
     - 312
     - 335
     - 358
     - 381
     - 404
   * - this tree, second frame alone (scratch case folders, the same builds)
     - 207
     - 243
     - 244
     - 280
     - 281
     - 317
     - 318
   * - release 1.5, first frame (run release_1.5)
     - 293
     - 319
     - 345
     - 371
     - 397
     - 423
     - 449

The first frame's column is the heaviest at every ``PEAKS``. Its span grows by 23 cycles for each peak, and
``PEAKS`` 18 leaves 108 cycles of the budget; an allocation no longer finds the roots of the peaks around
it, which costs release 1.5 26 cycles a peak, and the column end adds one cycle for each peak register. In
the second frame each further move adds about 36 cycles. The fault test passed at a bound of 404 and
failed at 403 with ``COLUMN_CYCLES_MAX 404 is above the budget of 403``, and the run without a case failed
with no figure. The seven builds take about 3 minutes on four cores.

Column walk
~~~~~~~~~~~

The carry's walk is not bounded by ``PEAKS``, so the heaviest known column does not bound a column's span.
``make column-walk`` measures the walk on its own. The scene ``column_walk`` in ``model/scenes.py``, made by
``model/generate_cases.py --walk N`` into ``build/own-sims/column-walk/pieces_N/`` and never committed, has
the lines of ``union_forked`` with B's line at 580 pixels on to column 27 + 3N, and N two-column pieces at
510 pixels between E and that line, one every three columns from column 27. Each piece ends between E and
B's line; when B's line ends, B's node moves up past E to D's upper branch and the walk reads D's dead
node, E's node, the N pieces and X. The pieces share columns with E, so none is carried. The target plays
each case in the testbench build of the column budget at 16 peaks with ``+test=column_walk``, which compares
records, maps and registers as for any case and reads ``COLUMN_CYCLES_MAX`` against ``WALK_BUDGET`` (512).

Run on the tree of c78ac69 (``make column-walk WALK_PIECES="10 40 80 100"``):

.. code-block:: text

   column walk: 10 pieces, 151 core cycles, budget 512, pass
   column walk: 40 pieces, 301 core cycles, budget 512, pass
   column walk: 80 pieces, 501 core cycles, budget 512, pass
   column walk: 100 pieces, 601 core cycles, budget 512, FAIL (exit 0)
   ERROR 3384931.2 ns: COLUMN_CYCLES_MAX 601 is above the budget of 512

Each piece adds five cycles, as :doc:`specification` states, so this column passes 512 cycles from 83
pieces on. The default ``WALK_PIECES`` (10, 40 and 80) passes. Scratch runs of the same scene before the
target existed, with 140 and 200 pieces, read 801 and 1,101 cycles; at 140 pieces the records and maps
still matched the model, and at 200 they did too, but the register check failed, since the model expects
``COLUMN_CYCLES_MAX`` below 1,024. So one long column was absorbed there by the peak finder's second list,
and no column was lost; this was not tried with heavy columns after it. The walk is part of the design's
order mend, and the budget miss that it can cause is listed in the README.

Mutants
-------

Run mutants_3, ``make mutants MUTANT_JOBS=6`` (``signoff run signoff/clownfish.toml --only mutants -j 6``)
on the RTL of release 1.1 with the testbench as described here, caught 21 of the 30 mutants of the
whole-design draw (70%, against a bar of 85%) and 18 of the 20 in control logic (90%, against 70%). The
check took 392 s. Each mutant is simulated on the RTL as Yosys writes it, without the RTL's assertions,
first from a start of all ones, and an output counts in every cycle, valid or not. The draw and the design
are left as they are, and the whole-design draw stands as open in ``signoff/pending``. The output folder
holds each mutant's place and change in ``mutants/mutants.csv``, the mutated netlist with every mutant
behind a select in ``mutants/mutated.v``, and the command of its last run in
``mutants/runs/NUMBER.log.cmd``.

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Proved equivalent
     - Set aside
     - Survived
   * - whole design, release 1.1 bench
     - 21 of 30
     - 3
     - 1
     - 0, 1, 2, 15, 17, 19, 21, 23, 29
   * - whole design, with the port checks
     - 21 of 30
     - 3
     - 1
     - 0, 1, 2, 15, 17, 19, 21, 23, 29
   * - control logic, release 1.1 bench
     - 17 of 20
     - 2
     - 0
     - 93, 94, 96
   * - control logic, with the port checks
     - 18 of 20
     - 2
     - 0
     - 93, 94
   * - whole design, release 1.3
     - 21 of 30
     - 3
     - 1
     - 0, 1, 2, 15, 17, 19, 21, 23, 29
   * - control logic, release 1.3
     - 17 of 20
     - 1
     - 0
     - 93, 94, 98
   * - whole design, release 1.4
     - 21 of 30
     - 2
     - 1
     - 0, 1, 2, 15, 17, 19, 21, 23, 28
   * - control logic, release 1.4 without the short frame gap test
     - 17 of 20
     - 1
     - 0
     - 92, 93, 97
   * - control logic, release 1.4
     - 18 of 20
     - 1
     - 0
     - 92, 97
   * - whole design, release 1.5
     - 21 of 30
     - 1
     - 1
     - 0, 1, 2, 15, 17, 19, 21, 23, 28
   * - control logic, release 1.5 without ``label_reuse`` (scratch run)
     - 17 of 20
     - 1
     - 0
     - 92, 97, 109
   * - control logic, release 1.5
     - 18 of 20
     - 1
     - 0
     - 92, 97
   * - whole design, 64388b1 (run mutants_enclosure)
     - 18 of 30
     - 1
     - 1
     - 0, 1, 2, 3, 15, 17, 19, 21, 23, 28, 29, 31
   * - control logic, 64388b1 (run mutants_enclosure)
     - 17 of 20
     - 3
     - 0
     - 91, 96, 100
   * - whole design, 64388b1 with ``node_up`` to ``peak_sources`` (run mutants_cases)
     - 21 of 30
     - 1
     - 1
     - 0, 1, 3, 15, 17, 19, 21, 23, 28
   * - control logic, 64388b1 with ``node_up`` to ``peak_sources`` (run mutants_cases)
     - 18 of 20
     - 3
     - 0
     - 96, 100
   * - whole design, 5f55209 without ``union_passed_deep`` (CI run of ed6f8c6)
     - 20 of 30
     - 1
     - 1
     - 0, 1, 3, 15, 17, 19, 21, 23, 28, 29
   * - whole design, 5f55209 (run layout_union)
     - 21 of 30
     - 1
     - 1
     - 0, 1, 3, 15, 17, 19, 21, 23, 29
   * - control logic, 5f55209 (run layout_union)
     - 18 of 20
     - 3
     - 0
     - 96, 100

The RTL of release 1.3 moves lines in the line assigner, the merge engine and the SRAM wrappers, so the
same draw and seed give other faults in the control part from number 90 on. The whole-design draw is the
same faults as before. Control mutant 90 of 1.3 holds the line assigner's datapath reset branch off for
``sort_value`` and is proved equivalent.

The RTL of release 1.4 changes the linker, the merge engine, the line assigner and the limit port, and the
draw moves again. Whole-design mutant 28 of 1.4 is the fault of 29 in the table below, its place one line
earlier, and 4 and 31 are proved equivalent. In the control part, 92 is the fault of 93 below, 93 is the
fault of 94 of the 1.1 draw, now caught by the `Short frame gap`_ test, and 97 is 98 of 1.3. The scratch
trace bench was run on the mutated netlist of 1.4 for 28, 92, 93 and 97 and with no mutant, in all twelve
runs as the mutant check plays them. For 92, 93 and 97 the four outputs are the same at every instant of
every run, and for 28 the map records of seven runs leave 17.392 ns later with the same bytes.

Control mutant 97 of 1.4 holds ``equiv_find_done`` high where the merge engine loads ``known_label_a`` in
the first find's wait. The register then takes ``head_label_a`` in every cycle of the wait instead of only
in the cycle of the answer, and ``head_label_a`` does not change while the request is at the head of the
queue, so it holds the same value as in the design from the answer on. The remembered labels are compared
only in the two find steps, never during the wait, so no port can show it.

The RTL of release 1.5 changes the merge engine alone. The whole-design draw is the same nine faults as
1.4's under the same numbers, and control survivors 92 and 97 are 1.4's 92 and 97; the traces of 1.4 were
not run again on the netlist of 1.5. For 97 the reasoning above still holds: the label that the register
takes in the wait is the first find's label, the head request's label a or, for an allocation, b, which
does not change while the request is at the head. The release run of 1.5 gives 21 of 30 and 18 of 20.

Control mutant 109 of release 1.5 holds true the ``allocating`` select where the merge engine
sets ``known_valid_c`` at the answer of a second find. The merge engine remembers the roots of its last three
finds: entry a for first finds, b for the second finds of unions and c for the finds of the fragment below of
allocations. All three are invalidated at each frame end, and each link updates their roots. With the mutant,
the second find of a union also validates entry c, with the label and root that the last find below of an
allocation left there. Once a frame has read the table for such a find of its own this changes nothing, and
after ``rst_n`` the entry holds label 0 with root 0, which is always right. The root is wrong only where a
union's second find reads the table before any find below of an allocation has done so in the frame, and the
previous frame's last such find was of a label that had joined a lower root by the frame end. A later find of
that label that misses entries a and b then takes the old root. The ``label_reuse`` case makes this happen.
Frame 0 leaves entry c at label 2 with root 0, the union of labels 3 and 4 in column 1 of frame 1 validates
it, and the adds to label 2 from column 2 on go to root 0. Fragment 0 then has no line in its mask and
fragment 2 has two points, so the second map record carries 0x09 0x0b where the model has 0x89 0xab. The bench
built against the mutated netlist fails with the mutant in ``+test=tilted+label_reuse`` and passes without it,
and ``make mutants MUTANT_JOBS=4`` catches 109 in that run (910 s for the check).

The merge engine of 64388b1 (the list places of the enclosure mend) moves the draw again. Run
mutants_enclosure, ``make mutants`` on 64388b1 (1,298 s), caught 18 of 30 in the whole design and 17 of 20
in control logic, which passes. Whole-design survivors 2 and 31 change the compare of a peak's source
with the ended peak in the column end's search for the fragment's peaks above it, and 29 a constant in the
union's update of the peak registers; the other nine are faults of the kinds that earlier draws left.
Control survivors 91 and 100 lie in the merge engine's peak registers and column end, 96 in the line
assigner's map readout. The cases ``node_up``, ``node_up_deep``, ``union_below`` and ``peak_sources`` were
written for 2, 31, 29 and 91. Each of these four changes the logic of one index of the peak registers, so each case puts its lines under runs that never link, at that index.

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - Mutant
     - Change
     - What the case shows
   * - 2
     - ``next_source < pick_peak`` inverted in ``scan_above`` for current peak 7
     - A peak of the ended peak's fragment that lies above it is missed, so a node whose fragment goes on only
       above the ended peak is left without a peak. In ``node_up`` the joined peak is peak 7. It holds no
       node, so C is linked right after A, before B, B's key is raised to C's, C reaches the pass first, and
       C is left unassigned (code bytes 0x88 0x00).
   * - 31
     - bit 3 of ``pick_peak`` inverted in the same compare for current peak 10
     - An ended peak at index 8 or more misses a peak of its fragment above it whose index is at most 8 lower.
       In ``node_up_deep`` B's peak is peak 11 and the joined peak peak 10, with the outcome of ``node_up``.
   * - 29
     - ``track_home`` of previous peak 11 set instead of cleared where a union moves the peak to the other
       root
     - In ``union_below`` B's peak 11 keeps a node after the union and ends, so the column end gives A's node
       to the joined peak with B as the node before it. D then goes right after B instead of at the head, A's
       key raises D's, A reaches the pass first, and D is left unassigned (0x99 0x00).
   * - 91
     - ``next_source`` of current peak 11 loaded from ``bank_peak_b`` in every cycle
     - At the column end peak 11 names the previous peak of the column's last add. In ``peak_sources`` that is
       Q's, so P's peak takes Q's registers, D is linked right after Q, Q reaches the pass first, and D is left
       unassigned (0x8A 0x00).

Control survivor 100 never clears ``tidy_seen`` when a column end starts. The register is cleared when the
column end's second phase starts and is not set in that phase, so it is zero after every column end that
finishes. It keeps a bit only where the core-datapath soft reset cuts a column end in its first phase. That
reset also clears ``track_valid`` and the linker's previous column, so the next column end is that of a
frame's first column, which has no ended peak. ``tidy_seen`` is read only through ``tidy_todo & ~tidy_seen``,
which is then zero, and that column end clears it when its second phase starts. The mutant is equivalent in
every reachable state, and no case was written for it.

Each case was played alone by the bench built with Verilator on the RTL, and by the bench built on the
check's mutated netlist in place of the RTL, as the check builds it, with ``+verilator+rand+reset+1`` and
with no mutant and each of 2, 29, 31, 91 and 100 selected by ``+signoff_mutant``.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Case
     - RTL
     - mutated, no mutant
     - mutated, with the mutant of the case
   * - ``node_up``
     - ``BENCH PASS``
     - ``BENCH PASS``
     - 2: ``map stream byte 6 ... expected 90, received 00``, ``map code bytes 88 00, expected 88 90``,
       ``BENCH FAIL with 2 errors``
   * - ``node_up_deep``
     - ``BENCH PASS``
     - ``BENCH PASS``
     - 31: the same two errors, ``BENCH FAIL with 2 errors``
   * - ``union_below``
     - ``BENCH PASS``
     - ``BENCH PASS``
     - 29: ``expected 80, received 00``, ``map code bytes 99 00, expected 99 80``, ``BENCH FAIL with 2 errors``
   * - ``peak_sources``
     - ``BENCH PASS``
     - ``BENCH PASS``
     - 91: ``expected 90, received 00``, ``map code bytes 8a 00, expected 8a 90``, ``BENCH FAIL with 2 errors``

Each case passes with the other four mutants. From seeds 1 to 5 (``+seed`` and ``+verilator+seed``), with
starts of zeros and of all ones, each case passes with no mutant and fails with its own on the same map
byte. The run ``+test=noise+node_moves+node_up+node_up_deep+union_below+peak_sources`` passes with no mutant
and fails with each of the four in its case. The four cases add 0.91 ms of simulated time to that run, which
took 10 s of the 168 s of the bench check (the command of ``make bench`` with ``-j 4``, 17 of 17 items).
Run mutants_cases, ``make mutants MUTANT_JOBS=4`` on 64388b1 with the cases, catches 2, 29, 31 and 91 in that run, and gives
21 of 30 for the whole design and 18 of 20 for control logic (2,037 s for the check).

The union logic of 5f55209 moves the draw from number 28 on. Whole-design mutant 28 of that draw inverts
bit 9 of peak 7's place where the union reads the place to move, so a union whose later fragment's joined
peak is peak 7 moves no place. No case had its joined peak there, and ``union_passed_deep`` was written for
it. Mutant 29 inverts bit 9 of the candidate count in the test for the heap's first right child, so the sort
may read the word just past the candidates. It has not been traced to the ports.

This is the third attempt at the whole-design bar. The `Port checks`_ compare every output in every cycle
where :doc:`interface` fixes its value, and they catch control mutant 96. It holds true the compare
``march_addr == 0`` that ends the descending March elements, so M3 and M4 stop after address 511 and a
BIST run ends 2,044 core cycles early with a pass. The ``bist`` run reads ``BIST_DONE`` 27.4 us after
the start, where the interface puts it at 44.6 us. Mutant 18, which inverts ``test_mode`` at its pad and
hung the bench of release 1.1, now fails at once on the phase of ``out_clk`` after ``rst_n``.

To see whether the other survivors reach a port at all, a scratch copy of the bench that writes every
change of ``out_clk``, ``out_valid``, ``out_data`` and ``spi_miso`` with its time was run on the mutated
netlist of release 1.1, for each survivor and with no mutant, in all eleven runs from the all-ones start.
For mutants 0, 1, 2, 15, 17, 19, 21, 23 and 93 the four outputs are the same at every instant of every run.
Mutants 29 and 94 send the same bytes in the same order at other times, which the interface leaves free,
and mutant 96 changes only the time at which a ``STATUS`` read finds ``BIST_DONE``.

Control mutant 91 holds ``product_upper`` high where the depth-limit port loads ``point_lower``, so the
lower bound reads 0 and the sort key of the line assigner subtracts only half the upper bound of line 0.
Where both bounds of line 0 follow the tilt, that key still follows half of it, and the earlier ``tilted``
case sorted correctly with it. Line 0 of that case now has a fixed upper bound, so the mutant sorts by mean
depth, leaves the first piece of line 3 unassigned, and the map differs.

Control mutant 98 holds the halving address of ``u_equiv_port0`` at the first label of a find, so the
second halving write of a find lands on that label. Roots and lines stay the same, and only the number of
reads of later finds changes. It is caught by the table pair test at the end of the ``spi`` run, which
plays one frame of 12 columns twice, the first time on table pair 0 and the second on pair 1. The lines
have 400 pixel clocks of blanking, and for each column the bench writes ``SNAPSHOT`` once 512 core cycles
have passed since the line ended, reads ``COLUMN_CYCLES_MAX`` and writes ``COUNTER_CLEAR`` before the next
line ends. Each column must take the same number of cycles in both pairs, as :doc:`specification` states,
and at most 512. The bench keeps the bytes of the first frame, and the second frame must send the same
bytes with frame number 1.

The frame is built by the bench from spots of three pixels (74, 84, 74), whose centroid is the centre
pixel, with ``LINK_WINDOW`` at 16 pixels and open windows at knots 0 and 1. Five lines 28 pixels apart start
one column apart, the deepest first, so that their labels fall with depth. In column 7 each new peak lies
between two of them, which links roots 4 to 0 into one chain without a find through it. A separate line
200 pixels deeper than the shallowest takes the merge engine's last find, so in column 8 the find of
label 4 takes five reads and two halving writes. The first frame must show labels 4, 3, 2, 1, 0 and 5 in
column 6 and 4, 3, 2, 1 and 5 in column 7, six labels and 12 columns in its frame record, and 52 points
in all.

.. list-table:: Spans of the table pair test, core cycles
   :header-rows: 1

   * - Column
     - 6
     - 7
     - 8
     - 9
   * - both pairs, RTL and final netlist
     - 46
     - 80
     - 60
     - 51
   * - mutant 98, pair 0
     - 46
     - 80
     - 66
     - 51

The test adds about 300 us of simulated time and 1 s to the ``spi`` run, and it passes on the final
netlist from random starts.

Each survivor below was traced from the RTL to the ports. None of them changes a port in a way that
:doc:`interface` specifies, under any stimulus that the interface allows, so the port checks cannot catch
them and no value was fixed to catch them. The testbench may not reach inside the design, so it cannot
probe an internal clock or state.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Mutant
     - Change
     - Why no port shows it
   * - 0
     - ``frag_port`` of pair 1 holds ``output_cycle`` at 0 between reads
     - ``output_cycle`` is set only while ``reading`` is high and cleared with it, so it is already 0
       whenever the changed branch is taken. The mutant is equivalent in every reachable state, which the
       proof did not settle in its time.
   * - 1
     - memory BIST reads its state March as idle, and Leave as Enter, where it decides on
       ``BIST_REFUSED``
     - In March a start would be refused only without the core-datapath soft reset, but ``BIST_BUSY`` holds
       that reset from the third cycle of Enter to the end of the run, so the branch that does not refuse
       is taken. Enter and Leave refuse nothing. The ``bist`` run writes ``BIST_START`` while BIST runs
       with ``CONTROL`` cleared and requires ``BIST_REFUSED`` to stay 0, which both designs meet. The
       mutant is equivalent in every reachable state.
   * - 2
     - ``limit_port`` difference valid held high
     - In idle cycles the bound registers are written again from the same operands. Other values reach
       them only between a request and its answer, while the linker and the line assigner do not read
       them.
   * - 15
     - ``equiv_port`` state of pair 0 without reset
     - From the all-ones start the state holds the unused code 3, which returns to idle at the first
       clock edge, during ``rst_n``. A find cut by ``rst_n`` is finished after the release, starting from
       label 0 and the word left at the macro's output. Parents point to lower labels, so the find ends
       at a root within a few reads, long before a column can reach the merge engine, which ignores the
       answer. A word that it writes is written again when its label is allocated, before any read of it.
   * - 17
     - ``group_relay`` first stage without reset
     - The first clock edge during ``rst_n`` loads the reset acknowledge over the ones of the start. If
       the clocks stop during the reset, a stale acknowledge lasts one core cycle after it, and neither
       the linker nor the line assigner waits for an acknowledge then.
   * - 19
     - equivalence table 1 read enable during BIST writes
     - The macro then writes through to its output, in cycles that the BIST capture register does not
       sample. The last March element reads, so the output holds read data when BIST ends.
   * - 21
     - stagger select also in capture
     - Outside test mode the select is low in both designs. In test mode the RTL drives ``out_valid``,
       ``spi_miso`` and ``out_data`` to constants and clocks ``out_clk`` from G0, which has no delay step,
       so no port depends on the clocks of G1 to G3. A delay in the simulation model of the delay cells
       would not change that. Capture timing is checked on the netlist by static timing in ``capture``.
   * - 23
     - delay line cut at cell 10
     - G2 and G3 stop only while shifting, when no port depends on their clocks, as for mutant 21. Every
       register of theirs is reset before functional operation, and no table word that they leave
       unwritten is read before it is written again. The steps of the delay line are measured on the
       routed database, as described in `Stagger measurement`_.
   * - 29 (28 of 1.4)
     - ``line_assigner`` right slot at the start of the heap build
     - One extra read outside the heap when the number of candidates is even, whose data the sort
       ignores: the changed compare feeds only the burst's slots, and the flag that lets the right child
       take part stays low. Only the length of the pass changes. :doc:`specification` bounds the pass and
       does not fix its length, and fixing it to the cycle would fix the read order of the heap sort,
       which the model does not compute. ``ASSIGNER_BUSY`` is read over SPI, about 1 us a read. The map
       records leave at another time, which :doc:`interface` leaves free. A frame that starts within the
       cycle or two by which the pair is released later is skipped instead of labelled; a scratch sequence
       of three frames found it at one of the 49 gap lengths tried around that point. :doc:`specification`
       skips a frame whose pair is still held and fixes no release cycle, so either outcome meets it.
   * - 93 (92 of 1.4)
     - line assigner equivalence address following the label index in other states
     - It changes only in states with no equivalence access pending, and the traceback's writes are
       taken before the map readout resets the index.
   * - 97 of 1.4
     - merge engine remembered label loaded through the whole first find's wait
     - See above: the same value from the answer on, and not read during the wait.

Stagger measurement
-------------------

``scripts/stagger/stagger.tcl`` measures the shift stagger and the skew inside each shift group on a routed
database with extracted parasitics. It is run with ``tclsh`` from the project root and starts one OpenROAD
session (``scripts/stagger/arrivals.tcl``) for each corner and mode, two at a time, because a session that
holds several corners mixes their clock latencies. Each session reads the Liberty of its own corner for the
standard cells, the pads and the three SRAM masters, then the database, the corner's SPEF and
``constraints/shift.sdc`` or ``constraints/func.sdc``, and propagates the clocks. The fast corner is
fast_1p32V_m40C with minimum RC and the slow corner is slow_1p08V_125C with maximum RC. The kit has no SRAM
view at -40 C, so the fast session reads the SRAM view at -55 C, as the flow does.

.. code-block:: sh

   make stagger
   make stagger STAGGER_ODB=FILE.odb STAGGER_SPEF_FAST=FAST.spef STAGGER_SPEF_SLOW=SLOW.spef
   make stagger-faults

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``STAGGER_ODB``
     - ``build/flow/final.odb``
   * - ``STAGGER_SPEF_FAST``
     - ``build/flow/final_fast.spef``, the flow's extraction with sign-off's fast-corner scaling
   * - ``STAGGER_SPEF_SLOW``
     - ``build/flow/final_slow.spef``, the flow's extraction with sign-off's slow-corner scaling
   * - ``STAGGER_OUT``
     - ``build/stagger``

The default files are written by the final stage of the flow with the kit's extraction rules and the
capacitance scaling that ``signoff run signoff/clownfish.toml`` applies at each corner, so they equal the
sign-off run's parasitics of the same database except for the date line. The output folder receives each session's log and figures and the report ``stagger.txt``.

The registers are the standard cells with a ``CLK`` pin, clock gates excepted. Each register's group is
found by ``clock_group`` of ``flow/reports.tcl``, which follows the clock pin back to a group root. In
shift the pixel and SPI receive registers count in G3, the pixel relay stages in G1 and G2, and the pixel
input and SPI send registers in G0, because test mode hangs their trees from those group roots. In func
they are printed as PIX, PIXR1, PIXR2, PIXIN, SPI and SPIR without a limit. The SRAM clock pins are not counted. Each arrival is the
rising edge at the register's ``CLK`` pin, early with the derate of 0.95 and late with the derate of 1.05
from ``constraints/derate.sdc``.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Figure
     - Definition
     - Limit
   * - skew of a group
     - the larger of the spread of its early arrivals and the spread of its late arrivals
     - 0.6 ns or less for G0 to G3, in shift and func, at both corners
   * - step from Gk to Gk+1
     - the earliest early arrival in Gk+1 less the latest late arrival in Gk, plus the late less the early
       arrival at the last pin that both clock paths share
     - 1.0 ns or more in shift at the fast corner

The step is the hold margin that a path from Gk+1 into Gk gains from the stagger. The derates act on it as
they act on a hold check, so the shared part of the two clock paths (the pad and the delay line up to tap k)
is not derated twice. The report also gives the step between early arrivals alone (``early_only``), which
is what the estimate after the clock tree compared. The steps at the slow corner and the spread of all four
groups together in func are printed without a limit.

Every clock net from the core clock pad to each register must carry parasitics from the SPEF. A net whose
driver ``report_parasitic_annotation`` lists as unannotated or partially annotated stops the session. The
script also fails when the database or a SPEF cannot be read, a session stops, a register has no group root
or no clock arrival, a group has no registers, or a group root multiplexer does not have the select that
the mode's case analysis gives it. It prints a table of the arrivals and the steps, one PASS or FAIL line
for each step and each group skew, and ``STAGGER PASS`` or ``STAGGER FAIL`` last. It exits with 1 on any
miss.

``tests/cases/stagger_faults.tcl`` replaces the six delay cells between tap 2 and tap 3 with
``sg13g2_buf_1`` in a copy of the database, as a resizer would, and writes a copy of the fast SPEF without
the net into the G3 root. A pin moved to another net without new wiring would be missing from the SPEF,
which the annotation check reports first, so the fault changes cells and not connections.
``make stagger-faults`` requires that the measurement fails on the step from G2 to G3 with every session
complete, that the SPEF without the net stops the fast shift session and names the net's driver, and that a
missing slow SPEF fails the run before any session starts.

.. list-table:: Fault test on the routed database described below
   :header-rows: 1

   * - Fault
     - Output
     - Result
   * - buffers between tap 2 and tap 3
     - ``FAIL step G2 -> G3 at fast_1p32V_m40C: -0.131 ns, at least 1.0 ns`` (1.062 ns intact)
     - fails as required
   * - no parasitics for the net into the G3 root
     - ``FAIL fast_1p32V_m40C shift session: clock nets without parasitics from ..., driven by
       u_core.u_clock_ctrl.u_stagger.stage[17].u_delay/X``
     - fails as required
   * - slow SPEF missing
     - ``stagger: cannot read the parasitics of slow_1p08V_125C``
     - fails as required

No sign-off run has extracted parasitics yet, and there is no final database. The figures below were
measured on a routed database whose detailed routing stopped with 58 markers left, with parasitics that
OpenROAD extracted from the extraction rules of its flow's IHP SG13G2 platform, without via resistance. The
capacitance was scaled by 0.88 for the fast corner and 1.12 for the slow corner. They are development
figures and not the sign-off result.

.. list-table:: Steps in shift, ns
   :header-rows: 1

   * - Step
     - fast_1p32V_m40C
     - fast, early arrivals alone
     - slow_1p08V_125C
     - Result at the fast corner
   * - G0 to G1
     - 1.506
     - 1.720
     - 4.085
     - pass
   * - G1 to G2
     - 0.982
     - 1.186
     - 2.686
     - fail
   * - G2 to G3
     - 1.062
     - 1.236
     - 2.687
     - pass

.. list-table:: Group skew, ns
   :header-rows: 1

   * - Group
     - Registers
     - fast, shift
     - fast, func
     - slow, shift
     - slow, func
   * - G0
     - 1,154 (1,610 in shift)
     - 0.147
     - 0.131
     - 0.255
     - 0.240
   * - G1
     - 969
     - 0.258
     - 0.258
     - 0.512
     - 0.511
   * - G2
     - 1,312
     - 0.311
     - 0.311
     - 0.579
     - 0.579
   * - G3
     - 3,602
     - 0.193
     - 0.193
     - 0.514
     - 0.514
   * - G0 to G3 together, func
     - 7,037
     -
     - 0.352
     -
     - 0.652

Every group skew is within 0.6 ns, and G2 at the slow corner comes closest with 0.579 ns. The step from G1
to G2 misses by 18 ps. Between early arrivals alone it is 1.186 ns, so the derates on the two trees below
the shared pin take 0.204 ns of it. The trees below the group roots are 0.8 to 1.2 ns deep at the fast
corner, which leaves less than the budget in :doc:`clocking` assumed for those derates. Each session takes
about 35 s and the whole measurement 75 s. The fault test takes about 2.5 minutes.
