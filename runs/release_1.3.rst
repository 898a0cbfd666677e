release_1.3: release run of 1.3, make signoff from an empty clone of 8168de4
============================================================================

Release 1.3 mends four faults found at the ports on the RTL of 1.2 and lays the chip out again with a
full run of the flow. The RTL changes are:

* The pixel input registers are cleared by ``rst_n`` itself (e3c958a), so their sample at the pixel reset
  synchronizer's release edge is real. A frame first sampled high at the third pixel edge after ``rst_n``
  rises was lost on 1.2 and is now taken; a frame high across the release is still refused.
* The line assigner sorts fragments by their start depth less line 0's window centre at their first
  column (c761111). The fragment word keeps the start depth in place of the depth sum, and the division
  leaves the compaction. Review case S2 gives code byte 0x89 (1.2: 0x08).
* Every RTL assertion is disabled while the core reset is asserted (be3edef), so ``rst_n`` in the middle of
  a BIST run or in the cycle after ``frame_ready`` no longer fails ``bist_switch_idle`` or
  ``pair_follows``.

The bench gained a test for each (3b80b90) and a measurement of the line assigner's pass (f7f5eae); each
new check fails on the RTL of 1.2. No ECO or metal patch of 1.2's database was used, so none is kept.

``make signoff`` was started in an empty clone of 8168de4 on eight threads and ran in one piece without a
change or a restart: 2 h 16 min 24 s by the wall clock, of which ``make gds`` took 1 h 24 min and the
sign-off run of ``signoff/clownfish.toml`` 38 min. Its last lines (the list of checks that the shift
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
   PASS check-floorplan
   PASS check-routing-layers
   make signoff: 1 of 13 parts failed, 2 h 16 min in all

Release 1.3 is the tree of 8168de4. It is not signed off: the verdict is open on the rows of
``signoff/pending`` and on no other. The ``sort_key_s2`` row is gone. The two ``sdc`` tool rows were tried
again by signoff 1.6d and read the same way, now 0.919 ns after the pad at slow. ``make hold-cells`` (29 s)
and ``make handoff`` ran in the same clone after it.

Attempt 1
---------

``make signoff`` in an empty clone of c761111 (the RTL of this release with the bench of 1.2 and the s2
case) built the chip in one piece: ``make gds`` 1 h 15 min, ``make timing`` met every mode at both corners
(func slow setup +0.067 ns, hold +0.046 ns at fast in shift and at least +0.051 ns elsewhere), 40,986
standard cells at 61.3%. Its sign-off run ended

.. code-block:: text

   FAIL  clocks       33 of 35 items passed, 226 s
     fail port_skew/func/slow_1p08V_125C/pix_clk: 0.69567 ns (at most 0.5), u_core.u_pix_if.data_pad[1]_reg/CLK at 1.943, mean 1.248; 18 of 18 port registers over
     fail port_skew/bist/slow_1p08V_125C/pix_clk: 0.69567 ns (at most 0.5), ...
   SIGNOFF FAIL clownfish (not signed off): 24 passed; failed: clocks; open: mutants, routing, sdc; ...

and every other item passed: drc 3 of 3, lvs 25 of 25, gatesim 22 of 22, power, ir, slack 78 of 78,
crossings 15 of 15 (with the new entry for ``rst_n`` into the pixel input registers), mutants 21 of 30
(open, as in 1.2). The 18 pixel input registers arrive within 9 ps of each other (1.837 to 1.846 ns in
the flow's own timing at slow). The shift balance round (``7_0_balance``) had put an
``sg13g2_dlygate4sd1_1`` (0.25 ns at slow) ahead of each of the four leaf buffers of their tree, because in
shift they were more than 0.35 ns early in G0; the same leaves carry ``pix_clk`` in functional mode, on top
of the 0.64 ns of ``clock_balance_pixin``. Commit 8168de4 leaves them out of the balance round and makes
``clock_balance_pixin`` an ``sg13g2_dlygate4sd2_1`` again (the pads' func setup had 0.62 ns or more to spare
and their shift hold at slow +0.13 ns in this build). A second clone of f7f5eae, started beside it, was
stopped once the cause was known, and the parent ``make`` of this attempt was stopped by mistake with it,
after its sign-off run had started; that run finished on its own and gave the figures above.

Figures
-------

.. list-table::
   :header-rows: 1

   * - item
     - release_1.2
     - release_1.3
   * - setup, func and bist
     - +0.116 ns at slow, +1.035 ns at fast
     - +0.074 ns at slow, +1.159 ns at fast
   * - setup, shift and capture at slow
     - +1.106 ns, +1.106 ns
     - +0.665 ns, +0.665 ns
   * - hold at fast
     - +0.050 ns (func, bist, capture), +0.052 ns (shift)
     - +0.050 ns in every mode
   * - port skew, func at slow
     - pix_clk 0.356 ns, core_clk 0.062 ns, spi_sclk 0.033 ns
     - pix_clk 0.126 ns, core_clk 0.060 ns, spi_sclk 0.108 ns
   * - port skew, shift at slow, by group clock
     - ``scan_clk_g0`` 0.179 ns, ``scan_clk_g3`` 0.120 ns
     - ``scan_clk_g0`` 0.312 ns (27 port registers), ``scan_clk_g3`` 0.112 ns (8)
   * - clock pin slew at typical
     - 129.5 ps
     - 92.2 ps
   * - power and drop, full-rate workload
     - 38.34 mW, 0.140% on VDD, 0.131% on VSS
     - 38.76 mW, 0.151% on VDD, 0.128% on VSS
   * - power and drop, shift workload
     - 53.74 mW, 0.172% on VDD, 0.216% on VSS
     - 53.94 mW, 0.166% on VDD, 0.218% on VSS
   * - cells
     - 33,353 synthesized, 41,461 routed, 838,852 um2
     - 30,627 synthesized (7,500 flip-flops), 41,007 routed, 835,849 um2, 61.3%
   * - hold cells (``make hold-cells``)
     - 2,525, 29,689 um2
     - 2,716, 31,278 um2
   * - bench
     - 16 of 16, ``column_cycles`` 138
     - 16 of 16, ``column_cycles`` 138, ``assigner_cycles`` 53,365 at 512 candidates (bound 120,000)
   * - coverage
     - 98.94% lines, 97.72% branches
     - 98.93% lines, 97.92% branches
   * - gatesim, lvs, drc
     - 22 of 22, 25 of 25, 3 of 3
     - 22 of 22 with the new tests on both netlists, 25 of 25, 3 of 3
   * - mutants
     - 21 of 30 (open), control 18 of 20
     - 21 of 30 (open), control 17 of 20
   * - stagger (``make stagger``)
     - steps 1.027, 1.119, 1.141 ns at fast; group skew at most 0.247 ns fast, 0.371 ns slow
     - steps 1.079, 1.125, 1.000 ns at fast; group skew at most 0.212 ns fast, 0.525 ns slow (G0)
   * - shift simulation
     - 3,116 to 3,118 bits a chain, none wrong
     - 3,124 to 3,126 bits a chain, none wrong; 142,829 of 142,829 pins annotated
   * - ``rst_n`` release at the registers it clears, func slow
     - +0.950 ns
     - +0.622 ns (pixel input registers)

``make port-budgets`` and ``make scan-in-cells`` gave the tables of the integration and scan documents.
``record`` wrote its figures to the clone's ``runs/signoff.csv``, which the repository now holds.

Thin margins and open items of this layout:

* The stagger step from G2 to G3 at fast is 1.000 ns, exactly the bar.
* The pixel inputs' func setup at slow is +0.090 ns (``pix_data[7]``; 1.2: +0.313 ns), since
  ``clock_balance_pixin`` is the smaller delay cell again.
* The earliest G3 arrival in shift at slow is 13.586 ns, below the 13.8 ns from which the scan-in bound of
  33.2 ns was derived. The shift check itself meets the branch by +3.789 ns at slow and capture keeps
  +2.583 ns on every test input, so a bound of 32.9 ns would also be met, but the constraint was not
  changed, since that needs a new layout run (``doc/scan.rst``, Bound in func, bist and capture).
* Control mutant 98 of this draw (``equiv_find_done`` held high where the merge engine loads
  ``known_label_a``) survives and is listed as a miss in ``doc/verification.rst``.
