release_1.2: release run of 1.2, make signoff from an empty clone of 390e7b9
============================================================================

``make signoff`` was started in an empty clone of 390e7b9 on eight threads and ran in one piece from
synthesis to its last part without a change or a restart: 2 h 13 min 4 s by the wall clock, of which
``make gds`` took 1 h 22 min and the sign-off run of ``signoff/clownfish.toml`` 37 min. Its last lines (the
list of checks that the shift workload run leaves out is cut short):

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
   make signoff: 1 of 13 parts failed, 2 h 13 min in all

Release 1.2 is the tree of 390e7b9. It is not signed off: the verdict is open on the rows of
``signoff/pending`` and on no other. The final database is that of release 1.1 byte for byte
(``final.def`` and ``final.v`` have the checksums of run release_1.1), since the flow's sessions with both
corners loaded read the shift constraints with the tester clock alone, as 1.1 did. ``make hold-cells`` and
``make handoff`` (43 s) ran in the same clone after it.

Attempt 1
---------

The first release run, of 72dc55c, was stopped 1 h 26 min in, once its sign-off run had shown a new
failure. ``sdc`` read the shift port delays, which the constraints give against ``scan_clk`` at the
``core_clk`` pad, against the edge of the group clock at its multiplexer output:

.. code-block:: text

   FAIL  sdc          38 of 40 items passed, 292 s
     fail input_delay/shift: pix_clk, pix_data[0], pix_data[10] and 19 more: [-0.9482, 8.052] ns against the pin edge at slow_1p08V_125C (min at most 0, max at least 9)
     fail output_delay/shift: out_clk, out_data[0], out_data[1] and 6 more: [0.9482, 8.948] ns against the pin edge at slow_1p08V_125C (min at most 0, max at least 8)

0.948 ns is the delay from the pad through the root buffer to the output of ``u_mux_g0`` at slow. The
delays are the tester's budget as the limits state it (0 to 9 ns and 0 to 8 ns from the edge at the pin),
they passed with ``scan_clk`` alone in 1.1, and ``make clock-groups`` shows every endpoint timed alike, so
the two items stand as ``tool:`` rows in ``signoff/pending`` (commit 390e7b9), with ``make clock-groups`` as
the own check in their place. ``signoff run --only sdc`` on the same database then read OPEN, and
``signoff run --early`` still passes ``sdc`` on the placement, where clocks are ideal.

Figures
-------

.. list-table::
   :header-rows: 1

   * - item
     - release_1.2
   * - setup, func and bist
     - +0.116 ns at slow, +1.035 ns at fast
   * - setup, shift and capture at slow
     - +1.106 ns, +1.106 ns
   * - hold at fast
     - +0.050 ns (func, bist, capture), +0.052 ns (shift)
   * - port skew, func at slow
     - pix_clk 0.356 ns, core_clk 0.062 ns, spi_sclk 0.033 ns
   * - port skew, shift at slow, by group clock
     - ``scan_clk_g0`` 0.179 ns (27 port registers), ``scan_clk_g3`` 0.120 ns (8)
   * - clock pin slew at typical
     - 129.5 ps
   * - power and drop, full-rate workload
     - 38.34 mW, 0.140% on VDD, 0.131% on VSS
   * - power and drop, shift workload
     - 53.74 mW, 0.172% on VDD, 0.216% on VSS
   * - cells
     - 33,353 synthesized, 41,461 routed, 838,852 um2
   * - hold cells (``make hold-cells``)
     - 2,525, 29,689 um2, the same table as release 1.1
   * - bench, coverage
     - 16 of 16, ``column_cycles`` 138; 98.94% lines, 97.72% branches
   * - gatesim, lvs, drc
     - 22 of 22 with the every-cycle port checks, 25 of 25, 3 of 3
   * - mutants
     - 21 of 30 (open), control 18 of 20
   * - stagger (``make stagger``)
     - steps 1.027, 1.119, 1.141 ns at fast; group skew at most 0.247 ns fast, 0.371 ns slow
   * - clock groups (``make clock-groups``)
     - arrivals within 0.1 ps, 32,780 slacks equal at each corner, none kinder
   * - shift simulation
     - 3,116 to 3,118 bits a chain, none wrong; 144,567 of 144,567 pins annotated

``make port-budgets`` and ``make scan-in-cells`` gave the tables of the integration and scan documents.
``record`` wrote its 17 figures to the clone's ``runs/signoff.csv``, which the repository now holds.

Not done in this release: the hold-cell take-back round. On the 1.1 database only 9 hold cells
(about 128 um2) serve endpoints with more than 0.30 ns of hold slack in every scene, since the trim round
of 1.1 already swapped such cells for smaller ones, so the round was not written.
