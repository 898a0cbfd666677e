backend_12: the hold-cell trim and the relocation of hold delay, on backend_11's route
=====================================================================================

Development runs of the ECO stages on the routed database of backend_11 (flow of a597595, RTL of 4b6eef0),
in the same clone and build folder, on eight threads. Each run changed only the stages after
``7_2_eco_shift``; make found every earlier stage up to date by content. The clone kept the scan-in bound
of 34.4 ns, since that constraint is an input of placement; the trim and the later stages were not affected
by it (the release run, with 33.4 ns, made the same swaps on the same database: ``runs/release_1.1.rst``).
Sign-off was not run on these databases.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - flow
     - what changed
   * - backend_12a
     - 5e5802c with a trim margin of 0.08 ns
     - ``7_3_trim`` (new stage), ``7_4_eco_modes`` with ``clock_balance_pixin`` as
       ``sg13g2_dlygate4sd3_1`` and a setup margin of 0.2 ns
   * - backend_12b
     - 00af82d with a trim margin of 0.08 ns
     - as backend_12a, and ``flow/hold_relocate.tcl`` in ``7_4_eco_modes``
   * - backend_12c
     - 00af82d as committed (trim margin 0.06 ns)
     - as backend_12b at the committed margin

Trim
----

``7_3_trim`` on the ``7_2_eco_shift`` database of backend_11 (``reports/7_3_trim_trim.txt``):

.. code-block:: text

   margin_ns                                 0.080
   hold cells before                          3127
   hold cell area before um2               50687.1
   swapped for sg13g2_buf_1                   1324
   swapped for sg13g2_dlygate4sd1_1            397
   hold cells after                           3127
   hold cell area after um2                37955.4

1,721 cells were resized and 3,400 nets routed again, with 0 router markers. The stage took 24 min with its
extraction. At a margin of 0.06 ns, as committed, the same database gives 1,459 and 377 swaps and
36,767.0 um2, in backend_12c and in the release run alike (``runs/release_1.1.rst``).

The first trials in a session of their own on backend_11's final database also took cells out with
``remove_buffers``. Only ten cells had slack for a whole cell at slow, ``remove_buffers`` stopped the
incremental global route in the ECO stage (GRT-0703), and after the edits the timer's worst setup slack read
-19.3 ns at func slow where ``report_checks`` found no path under -1 ns. The stage therefore only swaps, and
the repairs run in the next stage, in a session of their own.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - backend_11
     - backend_12a
     - backend_12b
     - backend_12c
   * - func and bist setup at slow (``make timing``)
     - -0.065 ns, 4 endpoints
     - -0.221 ns, 32 endpoints
     - +0.043 ns
     - +0.034 ns
   * - hold at fast, every mode
     - -0.024 ns (shift, 3 endpoints)
     - +0.059 ns
     - +0.059 ns
     - +0.053 ns
   * - shift and capture hold at slow
     - -0.202 ns, 8 endpoints
     - +0.068 ns
     - +0.068 ns
     - +0.056 ns
   * - shift setup at slow
     - +0.543 ns
     - +0.801 ns
     - +0.801 ns
     - +0.799 ns
   * - pixel input setup at slow (func)
     - -0.065 ns
     - +0.04 ns
     - +0.04 ns
     - +0.03 ns
   * - hold cells and their area (``make hold-cells``)
     - 3,138, 50,707 um2
     - not run
     - 3,144, 38,162 um2
     - 3,145, 37,007 um2
   * - standard cells, area, utilization (``final_cells.txt``)
     - 41,780, 857,489 um2, 62.2%
     - 41,787, 844,944 um2, 61.7%
     - 41,788, 844,912 um2, 61.7%
     - 41,789, 843,756 um2, 61.6%

The balance cell on the pixel input registers' functional clock (``sg13g2_dlygate4sd3_1`` in place of
``sg13g2_dlygate4sd2_1``) ended the conflict on the pixel pads: the last round's hold repair now meets their
shift hold at slow while their func setup keeps +0.04 ns.

In backend_12a func setup at slow fell to -0.221 ns on 32 endpoints of the merge engine and the equivalence
table's port, though the last round had read +0.008 ns on them. The worst path ran from the line assigner's
``active_valid`` through two hold cells, the a22oi ``_31302_``, five hold cells (2.7 ns at slow) and the
inverter ``_31304_``, which fans out to five loads. The hold check that those five cells serve is the
linker's ``pair_held_seen[0]`` in shift at fast (G1 into G2, +0.199 ns), on one branch of the fan-out; the
other branches carry their delay in func only. ``flow/hold_relocate.tcl`` (00af82d) moves such delay to the
endpoints that need it: in backend_12b it tried 49 hold cells on paths short of the 0.2 ns setup margin,
moved two (four new delay cells, ``hold_relocate_*``) and left 47 whose endpoints had less than 1 ns of
setup to spare or were more than three; func setup at slow rose to +0.043 ns with every other mode met.
In backend_12c, at the committed trim margin, it tried 33, moved two (four new cells) and gave +0.034 ns;
the release run, whose flow (5e5802c) has no relocation, met func setup at slow by +0.003 ns on the same
``known_root_b`` endpoints.

Census of backend_12b (``make hold-cells``): 3,144 cells, 38,162 um2, of which 1,363 ``dlygate4sd3_1``,
1,374 ``buf_1`` and 397 ``dlygate4sd1_1``; func at fast binds 2,025 cells (21,620 um2), shift at fast
1,063 (15,785 um2).

Open
----

- A hold cell ahead of a fan-out whose branches need hold into more than three endpoints, or into
  endpoints with little setup, stays where it is.
- The relocation (00af82d) came after the release run's commit and has not been through sign-off.
