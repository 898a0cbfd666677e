backend_05: clock trees to GDS and sign-off of the frozen RTL
============================================================

The flow of 794210f with the route stage of the commits after it (obstruction over the gap under the
reserved corner, antenna rounds after detailed routing) ran by ``make route``, ``make final`` and
``make gds`` on eight threads. The GDS stage used ``flow/gds.py`` and ``flow/fill.py`` with the kit's seal
ring and metal fill and an own Activ and GatPoly fill.

.. list-table:: Flow
   :header-rows: 1

   * - figure
     - value
   * - cells after the tree and hold repair
     - 41,888 (3,933 hold delay cells, 2,439 tree buffers, 258 balancing cells, 185 antenna diodes)
   * - utilization of the L-shaped core
     - 62.4%
   * - global route
     - no overflow
   * - detailed route
     - 0 markers, 0 antenna violations after the repair rounds; 62 min for the route stage
   * - layout picture
     - ``backend_05_final.png``

Sign-off was run in two parts, ``--only`` all checks but mutants, gatesim, frozen, drc, lvs, rebuilt,
levels, faults and record (part a, 12 min), then drc and lvs (part b, 70 min). Mutants and gatesim were
run separately on the frozen RTL and on the clock-tree netlist (see the README).

.. list-table:: Part a
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, size, structure, equiv, rtl, placement, grid, macros, antenna,
       crossings, corners, parasitics, power, ir, constrained, exceptions, sdc, goals
     - pass
   * - slack
     - fail 14 of 78: func and bist setup -3.545 ns at slow (1,233 endpoints); typical and fast meet
       (+1.061, +1.052 ns); hold -0.017 ns at slow; shift hold -0.416 ns at slow on the pixel input
       registers; capture setup -1.355 ns on scan-in branches and removal -3.068 ns from ``rst_n``
   * - clocks
     - fail 7 of 32: clock pin slew 249 ps at typical on four relay registers, port skew in shift
   * - electrical
     - fail 24 of 37: slew and capacitance on up to 135 pins at slow
   * - routing
     - fail 2 of 6: a VDD to VSS short on TopMetal1 at (1040.16, 2047.86) um, and pad nets on TopMetal2
   * - power, ir
     - 37.12 mW at the full-rate workload; static drop 0.125% (1.50 mV), limit 1.6%

.. list-table:: Part b
   :header-rows: 1

   * - check
     - result
   * - lvs
     - fail 1 of 25: one VDD to VSS short at cell ``_25114_``
   * - drc
     - fail 12 of 15: local density under 25% for Activ and Metal1 to Metal5, global Metal2 under 35%,
       TopMetal1 and TopMetal2 slits, TM1.b and TopVia2 width at the north supply pad connection

Diagnosis, not yet acted on: the func setup misses appear only with extracted slow-corner parasitics
(the flow's global-route estimate was -3.92 ns, all on the output bus); the shift hold and capture
removal misses come from the test-mode paths through pads and the reset bypass, which the flow repairs
in no session; the supply short, TM1.b and TopVia2 markers lie where the grid joins a north supply pad.
The shift-mode IR run (``signoff/clownfish_shift.toml``) and the stagger script on the routed database
were not run.
