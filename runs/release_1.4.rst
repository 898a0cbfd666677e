release_1.4: release run of 1.4, make signoff in a clone of bea2e1e on attempt 1's stages
==========================================================================================

Release 1.4 mends the order in which the line assigner's Viterbi pass takes fragments that start in
different columns, and lays the chip out again. The RTL change (e606303) is:

* Each fragment records its neighbours in the column where it starts. The linker sends, with an
  allocation, the labels of the nearest labelled previous peaks above and below and the start key (depth
  less the centre of line 0's window in that column). The merge engine raises the key to the key above or
  lowers it to the key below where it lies outside them, and links the new label into a per-frame list
  directly after the label above, or at the head. The line assigner walks the list in its compaction
  (no window reads) and sorts by key and then list place, so of two fragments that share a column the
  shallower there reaches the pass first, whatever their first columns and the windows.

Both frames of the change give code byte 0x89 (1.3: 0x08): S2 on a falling surface (``s2_falling``) and
a steep start (``steep_start``), added to the bench by 363f278. The bench also gained a test of two equal
frames one pixel clock apart (d651c81), which catches control mutant 93 of this draw. The line assigner's
pass at 512 candidates takes 46,928 core cycles (1.3: 53,365) and the largest column span is 149 core
cycles (1.3: 138).

The release run
---------------

Release 1.4 is the tree of bea2e1e. Its RTL, flow scripts through ``7_5_electrical``, constraints and thread
count are those of attempt 1 below (a478bd7 takes back the one RTL change made after it), so ``make
signoff`` was started in a clone of bea2e1e whose build folder was a copy of attempt 1's: make compared
each stage's input hashes, kept synthesis through ``7_5_electrical``, and ran ``7_6_setup``, the final
stage, ``make gds``, ``make timing``, both sign-off configurations and the project's own scripts. It ran in
one piece on eight threads, 56 min by the wall clock (gds 9 min, sign-off 32 min, shift workload 4 min).
Its last lines (the list of checks that the shift workload run leaves out is cut short):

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
   PASS check-floorplan
   PASS check-routing-layers
   make signoff: 1 of 13 parts failed, 0 h 56 min in all

It is not signed off: the verdict is open on the rows of ``signoff/pending`` and on no other. The two
``sdc`` tool rows were tried again by signoff 1.6d and read the same way, now 0.874 ns after the pad at
slow; the routing tool row reads the same 37 bond-pad ports. ``make hold-cells`` (25 s) and ``make
handoff`` (50 s) ran in the same clone after it. In ``7_6_setup`` one buffer was placed beside the
``sg13g2_o21ai_1`` ahead of ``request_key[13]`` (280 um from its load) and five cells were sized up.
No ECO script or metal patch that this layout does not need is in the tree.

Attempt 1
---------

``make signoff`` in an empty clone of 363f278 (this RTL and the bench with both new frames) built the chip
in one piece on eight threads: 2 h 25 min, of which ``make gds`` took 1 h 25 min, while a CI dry run and
scratch simulations shared the machine. Its sign-off run ended

.. code-block:: text

   FAIL  slack        76 of 78 items passed, 175 s
     fail setup/func/slow_1p08V_125C: -0.15201 ns (at least 0), u_core.u_linker.allocate_todo[1]_reg/Q to u_core.u_linker.request_key[13]_reg/D; 2 of 15933 endpoints miss, by 0.249 ns in all
     fail setup/bist/slow_1p08V_125C: -0.15201 ns (at least 0), ...
   SIGNOFF FAIL clownfish (not signed off): 24 passed; failed: slack; open: mutants, routing, sdc; ...

and every other item passed: drc 3 of 3, lvs 25 of 25, gatesim 24 of 24 (both new frames 0x89 on both
netlists), clocks 35 of 35 (``pix_clk`` port skew 0.309 ns at slow), bench 17 of 17, mutants 21 of 30
(open) with control 17 of 20. The project's own parts all passed (``make signoff: 1 of 13 parts failed``,
the failed part being the sign-off run). The flow's last repair round (``7_4_eco_modes``) had read
+0.010 ns on its estimates of the wires that it drew again; once extracted, the electrical round and
``make timing`` read -0.152 ns on the same two endpoints. On the path an ``sg13g2_o21ai_1``, which has no
larger size in the kit, drove 0.069 pF over 280 um to the ``sg13g2_buf_8`` ahead of the register and took
0.86 ns; ahead of it sit the pick of the previous peak to label (a 16-bit borrow chain), the 16-way depth
multiplexer and the key's 14-bit subtraction.

Attempt 2
---------

01df250 moved the key's subtraction into the merge engine, behind its queue multiplexer, and ``make
signoff`` was started in an empty clone of it. The new placement met func setup at slow after the last
repair round (+0.001 ns) but left the pixel data pads short of hold in shift and capture at slow
(-0.283 ns, then -0.149 ns after the electrical round, with func setup -0.047 ns). In this placement the
G0 clock reaches the pixel input registers later against their functional clock than in attempt 1, so
the delay that the pads need for hold in shift and capture no longer fits under their functional setup;
a larger ``clock_balance_pixin`` would move those registers further from the pixel clock's mean, already
0.309 ns in attempt 1 with the present cell against a bar of 0.5 ns. The run was stopped during ``make
gds``, before its sign-off, and a478bd7 takes the RTL back to that of 363f278.

The ECO round
-------------

bea2e1e adds ``7_6_setup`` (``flow/eco_setup.tcl``) between the electrical round and the final stage. It
times every mode at both corners on the extracted wires of ``7_5_electrical``. A gate of the smallest
drive on a path short of 0.1 ns whose only load is a buffer at least 150 um away gets an
``sg13g2_buf_4`` beside it, and ``repair_timing`` then sizes cells up, without other buffering, cloning or
removal; ``eco_end`` places what changed and routes its nets again. On copies of attempt 1's build
folder: sizing alone read -0.008 ns in the session and -0.182 ns once extracted; the buffer alone
+0.066 ns extracted; both, as committed, +0.141 ns.

Figures
-------

.. list-table::
   :header-rows: 1

   * - item
     - release_1.3
     - release_1.4
   * - setup, func and bist
     - +0.074 ns at slow, +1.159 ns at fast
     - +0.141 ns at slow, +3.107 ns at fast
   * - setup, shift and capture at slow
     - +0.665 ns, +0.665 ns
     - +1.532 ns, +3.678 ns
   * - hold
     - +0.050 ns at fast in every mode
     - +0.055 ns at fast in every mode; at slow +0.085 ns (func, bist), +0.066 ns (shift, capture)
   * - port skew, func at slow
     - pix_clk 0.126 ns, core_clk 0.060 ns, spi_sclk 0.108 ns
     - pix_clk 0.309 ns, core_clk 0.302 ns, spi_sclk 0.137 ns
   * - port skew at slow, shift by group clock; capture
     - ``scan_clk_g0`` 0.312 ns, ``scan_clk_g3`` 0.112 ns; 0.295 ns
     - ``scan_clk_g0`` 0.065 ns, ``scan_clk_g3`` 0.092 ns; 0.475 ns
   * - clock pin slew at typical
     - 92.2 ps
     - 88.6 ps
   * - power and drop, full-rate workload
     - 38.76 mW, 0.151% on VDD, 0.128% on VSS
     - 38.42 mW, 0.130% on VDD, 0.128% on VSS
   * - power and drop, shift workload
     - 53.94 mW, 0.166% on VDD, 0.218% on VSS
     - 54.08 mW, 0.165% on VDD, 0.211% on VSS
   * - cells
     - 30,627 synthesized (7,500 flip-flops), 41,007 routed, 835,849 um2, 61.3%
     - 30,450 synthesized buffers and ties aside (34,001 in the netlist, 7,603 flip-flops), 42,562 routed, 852,108 um2, 62.0%
   * - hold cells (``make hold-cells``)
     - 2,716, 31,278 um2
     - 2,924, 34,067 um2
   * - bench
     - 16 of 16, ``column_cycles`` 138, ``assigner_cycles`` 53,365
     - 17 of 17, ``column_cycles`` 149, ``assigner_cycles`` 46,928 at 512 candidates (bound 120,000)
   * - coverage
     - 98.93% lines, 97.92% branches
     - 98.89% lines, 97.86% branches
   * - gatesim, lvs, drc
     - 22 of 22, 25 of 25, 3 of 3
     - 24 of 24 (the two new frames 0x89 on both netlists), 25 of 25, 3 of 3
   * - mutants
     - 21 of 30 (open), control 17 of 20
     - 21 of 30 (open), control 18 of 20 (survivors 92 and 97)
   * - stagger (``make stagger``)
     - steps 1.079, 1.125, 1.000 ns at fast; group skew at most 0.212 ns fast, 0.525 ns slow
     - steps 1.183, 1.082, 1.232 ns at fast; group skew at most 0.239 ns fast, 0.336 ns slow
   * - earliest G3 arrival in shift at slow
     - 13.586 ns
     - 14.247 ns (the scan-in bound of 33.2 ns assumes 13.8 ns)
   * - shift simulation
     - 3,124 to 3,126 bits a chain, none wrong
     - 3,098 to 3,100 bits a chain (chains of 950 and 951), none wrong
   * - ``rst_n`` release at the registers it clears, func slow
     - +0.622 ns
     - +0.685 ns (pixel input registers)

``make port-budgets`` and ``make scan-in-cells`` gave the tables of the integration and scan documents.
``record`` wrote its figures to the clone's ``runs/signoff.csv``, which the repository now holds.

Thin margins and open items of this layout:

* The pixel clock's port skew is 0.309 ns at slow (bar 0.5) and capture's 0.475 ns (bar 0.6).
* Shift and capture hold at the pixel data pads is +0.066 ns at slow; their functional setup +0.424 ns.
  A placement in which G0 reaches these registers later (attempt 2) does not fit both.
* The start key's path in the linker has +0.141 ns only with the buffer of ``7_6_setup``.
* Control survivors 92 and 97 and whole-design survivor 28 are traced to the ports in
  ``doc/verification.rst``; the whole draw stays open at 21 of 30.
