release_1.5: release run of 1.5, make signoff in a clone of 6c65b8f on the stages of attempt 1
==================================================================================================

Release 1.5 mends the order of fragments made by unions in the line assigner's pass, and lays the chip
out again. The RTL change (bec4ab3) is in the merge engine alone:

* An allocation finds the roots of the labels above and below it, and the new label is keyed and linked
  against those fragments rather than against the carried labels' own words. A fragment made by unions
  keeps the key and list place of its root, the label with the earliest first column, so its key and list
  place bound every fragment that starts beside any of its branches.
* An allocation placed against the same fragment above as the column's previous allocation goes directly
  after that allocation's label, so labels placed between branches of one fragment keep their depth
  order.
* A third remembered root, that of the last find below of an allocation, keeps the column span close to
  1.4's.

On the RTL of 1.4 the three frames of the mend gave map code bytes 0x00 0x80 (a steep start with a side
piece, ``side_piece_steep``), 0x00 0x80 (S2 on a falling surface with a side piece,
``side_piece_falling``) and 0x99 0x80 (the first with both windows wide, ``side_piece_wide``); on this RTL
all three give 0x88 0x90 (e2ac019). The specification states one exception that remains: where a
fragment has lain between two branches of another, so that their order is free, a fragment that starts
later next to one of the two is placed against that one only and can come on the wrong side of the other.

The bench also gained the case ``label_reuse`` (64c0e42), which catches control mutant 109 of this draw,
and ``make column-budget`` (69bcf83) measures the heaviest known column at every ``PEAKS`` from 12 to 18.

Attempt 1
---------

``make signoff`` was started in an empty clone of bec4ab3 on eight threads. Synthesis through the
electrical round took 1 h 27 min (09:52 to 11:19 by the wall clock, beside scratch simulations and a
mutant run). The last repair round read func setup +0.217 ns at slow on its estimates (1.4's attempt 1:
+0.010 ns), and the electrical round +0.218 ns on the extracted wires with no cell to change. The setup
round ``7_6_setup`` of release 1.4 then found nothing to do (0 cells added, resized or removed, every
scene as before it), and the run was stopped in that round: 6c65b8f takes the round out of the build and
``final`` reads ``7_5_electrical`` again, as before 1.4. ``flow/eco_setup.tcl`` stays in the tree, outside
the build and CI; the Makefile of bea2e1e runs it.

The release run
---------------

Release 1.5 is the tree of 6c65b8f. Its RTL, flow scripts through ``7_5_electrical``, constraints and thread
count are those of attempt 1, so ``make signoff`` was started in a clone of 6c65b8f whose build folder was a
copy of attempt 1's: make compared each stage's input hashes, kept synthesis through ``7_5_electrical``, and
ran the final stage, ``make gds``, ``make timing``, both sign-off configurations and the project's own
scripts, ``make column-budget`` among them. It ran in one piece on eight threads, 1 h 13 min by its own
count (gds 7 min, sign-off 47 min, shift workload 4 min). Its last lines (the list of checks that the shift
workload run leaves out is cut short):

.. code-block:: text

   PASS gds
   PASS timing
   SIGNOFF OPEN clownfish (not signed off): 25 passed; open: mutants, routing, sdc; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PARTIAL clownfish_shift (not signed off): 2 passed; not run: lock, design, bench, ...
   PASS shift-sim
   PASS stagger
   PASS clock-groups
   PASS port-budgets
   PASS scan-in-cells
   PASS clock-groups-fault
   PASS four-state
   PASS column-budget
   PASS check-floorplan
   PASS check-routing-layers
   make signoff: 1 of 14 parts failed, 1 h 13 min in all

It is not signed off: the verdict is open on the rows of ``signoff/pending`` and on no other. The two
``sdc`` tool rows read the same way, now 0.928 ns after the pad at slow; the routing tool row reads the same
37 bond-pad ports. ``make hold-cells`` and ``make handoff`` ran in the same clone after it.
``make column-budget`` read 293, 319, 345, 371, 397, 423 and 449 core cycles at ``PEAKS`` 12 to 18 (bound
512). The three frames with a side piece give 0x88 0x90 in the bench and in gatesim on the synthesized
and the final netlist, and ``label_reuse`` passes on both.

Figures
-------

.. list-table::
   :header-rows: 1

   * - item
     - release_1.4
     - release_1.5
   * - setup, func and bist
     - +0.141 ns at slow, +3.107 ns at fast
     - +0.218 ns at slow (``u_linker.allocate_todo[10]``), +3.111 ns at fast
   * - setup, shift and capture at slow
     - +1.532 ns, +3.678 ns
     - +2.344 ns, +4.006 ns; test outputs +0.873 ns (``out_clk``)
   * - hold
     - +0.055 ns at fast in every mode; at slow +0.085 ns (func, bist), +0.066 ns (shift, capture)
     - at fast +0.054 ns (func, bist, capture), +0.051 ns (shift); at slow +0.077 ns (func, bist), +0.060 ns
       (shift), +0.059 ns (capture); at typical +0.045 ns (shift) and +0.044 ns (capture), at the pixel data pads
   * - port skew, func at slow
     - pix_clk 0.309 ns, core_clk 0.302 ns, spi_sclk 0.137 ns
     - pix_clk 0.123 ns, core_clk 0.229 ns, spi_sclk 0.123 ns
   * - port skew at slow, shift by group clock; capture
     - ``scan_clk_g0`` 0.065 ns, ``scan_clk_g3`` 0.092 ns; 0.475 ns
     - ``scan_clk_g0`` 0.216 ns, ``scan_clk_g3`` 0.059 ns; 0.407 ns
   * - clock pin slew at typical
     - 88.6 ps
     - 84.3 ps
   * - power and drop, full-rate workload
     - 38.42 mW, 0.130% on VDD, 0.128% on VSS
     - 38.85 mW, 0.172% on VDD, 0.131% on VSS
   * - power and drop, shift workload
     - 54.08 mW, 0.165% on VDD, 0.211% on VSS
     - 54.33 mW, 0.172% on VDD, 0.209% on VSS
   * - cells
     - 30,450 synthesized buffers and ties aside (34,001 in the netlist, 7,603 flip-flops), 42,562 routed, 852,108 um2, 62.0%
     - 30,700 synthesized buffers and ties aside (34,289 in the netlist, 7,641 flip-flops), 42,877 routed, 855,851 um2, 62.2%
   * - hold cells (``make hold-cells``)
     - 2,924, 34,067 um2
     - 2,851, 31,064 um2
   * - bench
     - 17 of 17, ``column_cycles`` 149, ``assigner_cycles`` 46,928 at 512 candidates (bound 120,000)
     - 17 of 17, ``column_cycles`` 150, ``assigner_cycles`` 46,928; the twelve runs 75 s together
   * - column budget (``make column-budget``, ``PEAKS`` 12 to 18)
     - 288 to 444 core cycles (scratch clone)
     - 293 to 449 core cycles
   * - coverage
     - 98.89% lines, 97.86% branches
     - 99.01% lines, 98.01% branches
   * - gatesim, lvs, drc
     - 24 of 24, 25 of 25, 3 of 3
     - 24 of 24 (the side piece frames and ``label_reuse`` on both netlists), 25 of 25, 3 of 3
   * - mutants
     - 21 of 30 (open), control 18 of 20 (survivors 92 and 97)
     - 21 of 30 (open, the same nine faults), control 18 of 20 (survivors 92 and 97; 109 caught by ``label_reuse``)
   * - stagger (``make stagger``)
     - steps 1.183, 1.082, 1.232 ns at fast; group skew at most 0.239 ns fast, 0.336 ns slow
     - steps 1.185, 1.069, 1.078 ns at fast; group skew at most 0.207 ns fast, 0.367 ns slow
   * - earliest G3 arrival in shift at slow
     - 14.247 ns
     - 13.812 ns (the scan-in bound of 33.2 ns assumes 13.8 ns)
   * - shift simulation
     - 3,098 to 3,100 bits a chain (chains of 950 and 951), none wrong
     - 3,088 to 3,090 bits a chain (chains of 955 and 956), none wrong
   * - ``rst_n`` release at the registers it clears, func slow
     - +0.685 ns (pixel input registers)
     - +1.048 ns (SPI shift register)
   * - pixel input budget, func setup at slow
     - +0.424 ns
     - +0.477 ns (``pix_fval``)

``make port-budgets`` and ``make scan-in-cells`` gave the tables of the integration and scan documents.
``record`` wrote its figures to the clone's ``runs/signoff.csv``, which the repository now holds.

Thin margins and open items of this layout:

* The earliest G3 arrival in shift at slow is 13.812 ns, 0.012 ns above the 13.8 ns from which the
  scan-in bound of 33.2 ns is derived. A rebuild that lands below it needs the bound derived again, as the
  scan document says.
* Hold in shift and capture at the pixel data pads is +0.044 ns at typical, +0.051 ns at fast.
* Capture's port skew is 0.407 ns (bar 0.6).
* The fragment order keeps the exception that the specification states after a fragment has lain between
  two branches of another. It was found with a scratch peak-level model on random frames (4 of 26,000
  frames); no committed case exercises it.
* Control survivors 92 and 97 and whole-design survivor 28 were traced to the ports on the netlist of 1.4,
  not again on 1.5's; the whole draw stays open at 21 of 30.
