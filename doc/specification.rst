Clownfish-SLP specification
===========================

Clownfish-SLP turns the readout lines of a CMOS sensor into laser profiles. The sensor is mounted so that
each 1,024-pixel readout line crosses all eight projected laser lines, so one readout line is one profile
column and 1,024 columns make a frame. The chip finds the intensity peaks in each column, links them to
the peaks of the previous column, merges the links into fragments with a streaming union-find, and at the
end of each frame assigns every fragment to a laser line. Each column's points are sent as soon as their
links are known, and the fragment-to-line map of a frame is sent once the frame has been assigned.

The chip is built in IHP SG13G2 as one flat core inside a 64-pad ring. The sign-off level is ``clownfish``.
Ports, registers, record formats and protocols are defined in :doc:`interface`. The unit boundaries are
described in :doc:`microarchitecture`, the clock and test structure in :doc:`clocking` and :doc:`scan`, and
the floorplan in :doc:`floorplan`.

Rates and budgets
-----------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Core clock
     - 115 MHz, 8.6956 ns
     - requirement
   * - Pixel rate
     - 200 Mpixel/s
     - two 8-bit pixels per pixel clock at 100 MHz
   * - Column period
     - 588.8 core cycles or more
     - 512 pixel clocks of 10 ns, plus line blanking
   * - Link and merge budget
     - 512 core cycles per column
     - 32 cycles per peak at ``PEAKS`` = 16, counted from the column's hand-off
   * - Peak spacing for the divider
     - 24 pixels
     - the core reads at most two pixels a cycle and the divider takes 12 cycles
   * - Fragment labels
     - 512 per frame
     - depth of the fragment and equivalence tables
   * - Line assigner pass
     - at most 120,000 core cycles
     - derived in `Line assigner`_
   * - Output bandwidth
     - 294 bytes per column period
     - one byte per two core cycles

``PEAKS``, the number of peaks held per column, is the main size parameter. It is 16 and may be set
from 12 to 18.

Pixel input
-----------

A frame starts at a rising edge of ``pix_fval``. While ``pix_fval`` is high, each interval in which
``pix_lval`` is high is one readout line, and the n-th line of the frame (from 0) is column n. On every
rising edge of ``pix_clk`` with ``pix_lval`` high, ``pix_data[7:0]`` carries pixel 2m and
``pix_data[15:8]`` pixel 2m+1 of the line, where m counts the edges from 0. Pixels from index 1,024 on
and lines from index 1,024 on are ignored. The frame ends at the falling edge of ``pix_fval``.
The sensor must keep ``pix_lval`` low for at least two pixel clocks between lines, and must raise
``pix_lval`` only while ``pix_fval`` is high. ``pix_lval`` may rise and fall with ``pix_fval``.
A line, blanking included, must last at least 12 core cycles for each peak that it can hold, because the
divider takes 12 cycles for each accepted run (11 pixel clocks for a line of one peak at the rated clocks).
Frames must start at least 13 pixel clocks apart, which covers the linker's work for an empty frame.
Faster input is not allowed. The FIFO then overflows and drops words, so lines, frame starts and frame
ends are lost without being counted.

A frame cut short by a reset of the pixel path ends at the next frame start, with the lines that were
complete. A partial line is discarded and is not counted in the frame's column count.

The pixel interface writes these events into a 16-entry asynchronous FIFO, one word per pixel clock at
most, and the core reads one word a cycle. Within the limits above, the core is faster than the sensor,
so the FIFO drains during each line.

Peak finder
-----------

A pixel is lit when its value is greater than ``THRESHOLD``, and its weight is its value minus
``THRESHOLD``. A run is a maximal sequence of lit pixels within one line, from pixel s to pixel e. For
each run the peak finder accumulates

* the weight sum S, the sum of the weights, and
* the first moment M, the sum of each weight times its offset from s,

and the centroid depth in 1/32 pixel is ``32*s + floor(32*M/S)`` (15 bits). The division is done by one
iterative divider shared by the column.

A run is accepted as a peak only if all of the following hold, in this order.

#. Its width, ``e - s + 1``, is at most 64 pixels.
#. It is the first accepted run of the column, or its last pixel e is at least 24 pixels after the last
   pixel of the previous accepted run of the same column.
#. Fewer than ``PEAKS`` runs have been accepted in the column.

A run that is not accepted is counted in ``RUNS_DROPPED`` and leaves no trace. ``RUNS_DROPPED`` may or
may not count the refused runs of a partial line that a reset discards. The spacing rule keeps the
divider ahead of the run ends at the full pixel rate, because the core reads at most two pixels a cycle,
so accepted runs end at least 12 cycles apart. Peaks are therefore always in increasing depth order.

When the line ends and the last division is done, the column's peak list is handed to the linker as one
batch. The peak finder holds one finished list while it builds the next. If a line ends while the
previous list, or a frame start or end behind it, has still not been taken, the new list is discarded and
``COLUMNS_LOST`` counts it. No column record is sent for a lost column, and no link is made across it.

Depth windows
-------------

The depth-limit table ``u_limit`` holds a window for each laser line l (0 to 7) at 64 column knots,
one knot every 16 columns. The word at address ``8*k + l`` holds the lower bound of line l at knot k in
bits 14:0 and the upper bound in bits 30:16, in 1/32 pixel. Bits 15 and 31 are ignored.

The bound v(c) at column c, with k = c / 16 and f = c mod 16 (integer division), is

* ``v(c) = v_k + floor((v_(k+1) - v_k) * f / 16)`` for k < 63, and
* ``v(c) = v_63 + floor((v_63 - v_62) * f / 16)`` for k = 63, clamped to 0 to 32,767.

Columns 1,009 to 1,023 therefore continue the slope between knots 62 and 63. The floor is taken of the
signed product, which is an arithmetic right shift by 4.

A point of depth d in column c lies inside line l's window when ``lower_l(c) <= d <= upper_l(c)``. Its line
mask has bit l set for each such line.

Linker
------

The linker holds the previous column's peaks: for each, its depth, its line mask, and its fragment label,
if it has one. A new column's batch is linked only if it is the next column of the same frame. Otherwise
the previous list is sent out unchanged first.

New peak i matches previous peak j when ``|d_i - d_j| <= LINK_WINDOW``. Both lists are in depth order, so
the matches of a new peak form one contiguous range of previous peaks. The new peaks are processed in
depth order, and for each one the linker issues these requests to the merge engine, in this order.

#. Each previous peak in the range that has no label receives the next free label, in order of j, and an
   allocation request writes its fragment with one point (column n-1, its start key, its mask). The
   request also names j and the indices of the nearest labelled previous peaks above and below peak j, if
   there are any. A previous peak above j that has no label at this point gets none in this column, because
   the ranges of later new peaks start no higher. If the 512
   labels of the frame are used up, the peak keeps no label and ``LABEL_OVERFLOW`` counts the refused
   allocation. A previous peak in the ranges of two new peaks is refused, and counted, twice. The frame
   record's flag for labels that ran out is set when at least one allocation of the frame was refused.
#. The new peak takes the label of the first previous peak in its range that has a label, and an add
   request adds the point (column n, its depth, its mask) to that fragment. The request names i and the
   index of that previous peak, and whether an earlier new peak of this column took the label of the same
   previous peak (the new peak is then a further branch of it). A new peak with no match, or whose range
   has no label, has no label. It is held as a fragment start.
#. For each adjacent pair j, j+1 in the range, both labelled, that has not been requested in this column,
   a union request joins their fragments, and names j. A column therefore issues at most ``PEAKS`` - 1
   unions.

A fragment start spends no label. It receives one only if a peak of the next column links to it, so
isolated reflections and noise use no labels.

When the batch is done, the column record of the previous column is sent. Each of its points carries its
depth and either its label or the no-fragment flag. Column records therefore leave one column after their
peaks are found. At the end of the frame, the last column's record is sent, followed by the frame record.

Merge engine
------------

The merge engine keeps one fragment table and one equivalence table per frame. Labels are written when
they are allocated, so no table is cleared between frames.

.. list-table:: Fragment word (64 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - first column
   * - 19:10
     - last column
   * - 31:20
     - point count, saturating at 4,095
   * - 45:32
     - start key in 1/4 pixel, plus 8,192
   * - 54:46
     - next label in the frame's list
   * - 55
     - zero
   * - 63:56
     - line mask

.. list-table:: Equivalence word (16 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 8:0
     - parent label
   * - 9
     - line valid, written by the line assigner
   * - 12:10
     - line index, written by the line assigner
   * - 15:13
     - zero

The requests are carried out as follows, where find(x) returns the root of x with path halving.

* Allocate L, for peak j of depth d in column c: the equivalence word of L gets parent L and no line. Its
  fragment word gets first and last column c, count 1, the point's mask, the start key
  ``(d >> 3) - (centre_0(c) >> 3)`` in 1/4 pixel, where ``centre_0(c)`` is ``(lower_0(c) + upper_0(c)) >> 1``
  from the depth windows, and a link: L goes into the frame's list at a place given by the peaks around j,
  as set out under `List places`_.
* Add to L: with r = find(L), the fragment word of r takes the minimum first column, the maximum last
  column, count plus one (saturating) and the mask ANDed with the point's.
* Union of A and B: with ra = find(A) and rb = find(B), nothing happens if they are equal. Otherwise the
  larger root is linked under the smaller one, and the smaller root's fragment word takes the minimum
  first column, the maximum last column, the saturating sum of the counts and the AND of the masks.
* Column end: the list places of the new column are set, and nodes move where a peak that held one has
  ended (`List places`_).

Keys are written only by allocations, and links only by allocations and column ends, so a fragment has the
key and the list node of its root. Parents always point to lower labels, so the root of a fragment is its
lowest label, whatever the order of the unions. Labels are allocated in column order, so the root is also
the label with the earliest first column. Saturating addition of non-negative numbers is associative, so
the fragment words do not depend on the order either.

List places
~~~~~~~~~~~

Each label is a node of the frame's list. The merge engine keeps registers for each labelled peak of the
previous column: the fragment (root) it belongs to, and its place, the node right after which a fragment
that starts directly below that peak is linked, or the head of the list. Of the peaks of a fragment, one
holds the fragment's node: its place is that node, and the engine also keeps the node before it. The other
peaks are places of their own between nodes. In each column the places of the peaks follow their depth
order, both between fragments and between the branches of one fragment.

* Allocation of L for peak j: L is linked right after the place of the nearest labelled peak above j; if
  there is none, right before the place of the nearest labelled peak below j; if there is neither, at the
  head. Places of peaks below j that were right after the same node now follow L, and so does a node that
  was. Peak j then holds L.
* Add: the new peak continues previous peak i with its fragment and place. A further branch of i takes the
  same place, after the branch above it, and holds no node.
* Union of the fragments of peaks j and j+1: the peaks of the larger root join the smaller one and none of
  them holds a node any more. The larger root's node stays in the list as no fragment's own, so each place
  at that node, and the place of the peak that held it, becomes the node before it. The two peaks are next
  to each other in the column, so only nodes of fragments that have ended lie between their places. The
  one of the two that belonged to the larger root then crosses those nodes, together with every peak of
  that fragment on its far side whose place is the same: peak j goes to right before peak j+1's node or
  to its place, and peak j+1 goes to peak j's place.
* Column end: the new peaks take the registers of the peaks they continue. Then each fragment whose
  node-holding peak has ended, and which has peaks in the new column, gives its node to one of them: the
  nearest below the ended peak, else the nearest above it. Where no peak of another fragment lies between
  the ended peak and that one, the peak takes the node where it is. Where peaks lie between, they have
  left the fragment's side: the node moves past them, down to right after the place of the last of them,
  or up to right before the place of the first of them. Nodes that take a peak where they are go first,
  then the moves, each in order of the ended peaks.
* Carry: a node that moves up takes ended nodes with it. The nodes from right after the place of the first
  peak that it passes to the place of the last one stay where they are, and their columns, from the
  smallest first column to the largest last column, make a span. Each node between that place and the
  moving node, in list order, goes with the moving node if its fragment word shares a column with the
  moving fragment's and its columns do not overlap the span; otherwise it stays, and the span grows to
  take in its columns. The nodes that go keep their order and end right before the moving node.

A new fragment thus follows every fragment that lies above it in the column where it starts, without
enclosing it, and precedes every one below it. A fragment that lies on both sides of another in a column
keeps the other's place between its own peaks, so a fragment that starts below its lower branch goes
after the enclosed one, and one that starts between its branches goes between them. When a branch ends,
the fragments it enclosed no longer lie on both sides of it: the node moves past them, so a fragment that
starts later between them and the remaining branch goes between them in the list. The larger root of a
union started after the smaller one. An ended fragment whose node lies between the two joined peaks'
places and that shares no column with the later fragment must stay on its side of the earlier one. After
the union the later fragment's places lie beyond it, so a node that later moves to one of those peaks does
not pass it. Of two fragments that share columns where one lies above the other in every column that they
share, the upper one therefore comes first in the list, also after an enclosure and after a union.

Only the joined peak and the peaks that share its place cross in a union, so where the later fragment had
peaks at other places, ended nodes can lie between the fragment's node and a peak of it above live peaks
of other fragments. When the node moves up to that peak, an ended node between the last place passed and
the node lies above the moving fragment, or on both sides of it, in every column that they share, and the
carry keeps it before the node. An ended node that shares a column with a node that stays before it must
stay after that node, so it stays; so does a node that lies in the span without sharing a column with any
node that stays, because the span is one interval. The order check of :doc:`verification` finds no pair
out of order in 8,000 frames in which lines fork in every column and 12,000 frames of lines that fork once.

The find loop is fixed by the macro's clock-to-output time of 6.48 ns at the slow corner. Each
equivalence-table read issues at most three cycles after the previous one: the read data is registered
beside the macro, the next address is compared and selected in the following cycle, and that address is
registered at the macro pins.

The link and merge of a column must finish within 512 core cycles of its hand-off. The chip measures the
span from hand-off to the end of the column end, the column's last request, and keeps the largest in
``COLUMN_CYCLES_MAX``. An allocation takes its place in the cycle before it is carried out, a request's
changes to the peak registers are made in the cycle after it is carried out, and the next request waits
for them. The column end
takes one cycle for each of the ``PEAKS`` peak registers, four cycles for each ended node-holding peak
and four more for each node that moves, and each move reads and writes the fragment table: the moved
node's word twice and the word before it and the word it goes after once each, where those are not the
head. A move up whose last place passed is not the node right before the moving node first walks for the
carry: it reads the moving fragment's word, and each node's word from the node that the moving node will
follow (from the head where it goes first) to the node right before the moving node, five cycles for each
read, and it reads and writes a node's word, five cycles more, where the chain of nodes kept or the chain
of nodes carried changes. The walk is bounded by the number of nodes between those places, which ended
fragments of any length, candidates or not, fill, and not by ``PEAKS``: next to the heaviest known column
at ``PEAKS`` 16 (358 cycles), a walk of 30 nodes passes 512 cycles, and a column that does little else
passes them with a walk of about 84 nodes (`Column walk` in :doc:`verification`). Apart from waits for
``u_limit``, which limit commands also use,
the span depends only on the frame's requests up to that column, so a frame gives each column the same
span in either table pair. The registers of the peaks are cleared when a frame ends.

Frames and table pairs
----------------------

The two table pairs (``u_frag0`` with ``u_equiv0``, and ``u_frag1`` with ``u_equiv1``) alternate between
labelled frames. At the start of a frame, the linker takes the pair that the previous labelled frame did
not use. If that pair is still held by the line assigner, either in its pass or waiting for it, the frame
is skipped. It gets no labels, all of its points are sent with the no-fragment flag, its frame record
carries the skipped flag, no map is sent for it, and ``FRAMES_SKIPPED`` counts it. A skipped frame has a
label count of 0 and refuses no allocations, but its dropped runs are still counted. A frame that is not
skipped takes a pair and passes through the line assigner even if it uses no label. After ``rst_n`` or
the core-datapath soft reset no pair is held, and the next frame takes pair 0.

Line assigner
-------------

Once a labelled frame has ended and its last request has been carried out, the line assigner takes its
table pair. It performs these steps.

#. Keys. The assigner follows the frame's list from its head through as many labels as the frame has.
   Each root label r (its own parent) whose point count is at least ``MIN_POINTS`` is a candidate. In list
   order, each candidate's key is raised to the largest key that a candidate before it holds at any of its
   columns, and the candidate then holds its key at every one of its columns. The keys held per column are
   a column array in the trace table, two columns to a word, cleared at the start; the new key is written
   back into the candidate's fragment word.
#. Compaction. The assigner follows the list again. Each candidate becomes a candidate fragment with its
   key and its list place, the number of labels before it in the list.
#. Sort. Candidates are sorted by key, and equal keys by list place, in increasing order. Two candidates
   that share a column are therefore in list order, and of two fragments that share columns where one
   lies above the other in every column that they share, the upper one reaches the pass first wherever the
   list holds them in depth order (`List places`_). Fragments that share no column are in the order of
   their keys.
   A key stays the start key, which measures the fragment from line 0's window where it starts, unless a
   candidate before it in the list that shares a column with it holds a larger one, so a tilted surface
   whose windows follow the tilt keeps the pieces of one line together.
#. Viterbi pass over the sorted candidates, described below.
#. Traceback, which writes the line index of each assigned root into its equivalence word.
#. Map readout. For each label of the frame in increasing order, the line of its root is sent.

The Viterbi pass has eight states. State l means that line l is the last line assigned so far. Each state
keeps a score (the number of points assigned), and the column intervals (first and last column) of the
fragments that it has assigned to line l, at most four. Two fragments overlap when they share a column,
both ends included. A score is at most 1,024 columns of 18 points, so 15 bits hold it without saturation. At the start, state 0 is valid with score 0 and
no intervals, and states 1 to 7 are invalid.

For a candidate with columns a to b, count n and mask m, the new state l is chosen from these
candidates, in this order.

#. Assigned from state s, for s = 0 to l. It is allowed when state s is valid, bit l of m is set, and
   either s < l, or s = l and the fragment overlaps none of state l's intervals and state l has fewer
   than four. Its score is the score of s plus n. Its intervals are a to b alone if s < l, or state s's
   intervals plus a to b if s = l.
#. Unassigned from state l, allowed when state l is valid, with state l's score and intervals.

The allowed candidate with the highest score wins, and among equal scores the first in the order above.
If none is allowed, state l becomes invalid. The choice is kept as the candidate's back pointer. After the
last candidate, the valid state with the highest score is taken, the lowest index among equal scores, and
the traceback follows the back pointers from the last candidate to the first. A candidate whose step was
an assignment gets line l, where l is the state after that step.

Fragments of one line are therefore consecutive in the sorted order along the chosen path, fragments that
share a column get increasing line indices, and a line can consist of up to four fragments in any column
order. Every fragment must lie inside its line's window at every one of its points, because its mask is
the AND of its points' masks.

The pass takes at most about 120,000 cycles at 512 candidates: the key pass 512 cycles to clear the column
array, 9 cycles per label of the walk and 2n + 4 cycles per candidate whose columns span n words of the
array (at most 512 + 18,432 / 2 words in a frame, since a column holds at most 18 peaks), compaction 9
cycles per label (an equivalence and a fragment read), a heap sort of about 512 times 9 levels times 8
cycles, the Viterbi pass at 8 cycles per candidate, the traceback at 4, and the map readout, whose finds
take about three reads each. A frame that starts while its pair is still held is skipped. After a full frame,
the next frame takes the other pair and waits for the assigner if it ends early, so the frame after that
is the one that is skipped.

Output formatter
----------------

Records are sent as bytes on ``out_data`` with ``out_valid``, one byte per ``out_clk`` period (two core
cycles). The formats are in :doc:`interface`. The formatter holds one column or frame record from the
linker and one map record of at most 32 labels from the line assigner, and sends a waiting column or
frame record before the next map record. A map record therefore never delays the column records by more
than one map record, 21 bytes. The relative order of map records and the next frame's column records is
not specified. The order of records of one kind is fixed.

SPI, registers and memory BIST
------------------------------

The SPI slave carries configuration, status, counters, depth-limit table access, soft resets and
memory BIST, as defined in :doc:`interface`. Memory BIST runs a March C- test on all six macros through
their BIST ports at core speed, and is accepted only while the core-datapath soft reset is held.

Resets
------

``rst_n`` resets the whole chip but the memory contents asynchronously and is released through a two-stage synchronizer in each
clock domain. The pixel-path soft reset and the core-datapath soft reset are register bits. What each
reset covers, and what a port does while the logic behind it is in reset, is given in :doc:`interface`.
