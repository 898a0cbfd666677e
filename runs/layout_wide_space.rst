layout_wide_space: the power grid with 5.0 um TopMetal2 spaces through sign-off
===========================================================================

``make signoff`` of ce339c8, from synthesis on, in a clone with an empty build folder, eight threads,
4 h 15 min in all. ce339c8 sets the space between the core rings and between the fingers of each supply
pad link to 5.0 um (4 um and 3 um before), which TM2.bR asks beside TopMetal2 wider than 5.0 um over a run
of more than 50.0 um, and adds ``make check-wide-space``.

The wide-line space check
-------------------------

``scripts/check_wide_space.py`` on the power grid stage's database streamed with the pad cells (a scratch
stream, not part of the flow):

.. code-block:: text

   before ce339c8 (rings 4 um, fingers 3 um apart):
   wide space: TM2.bR space 4.000 um over 1770.1 um at (1249.68, 363.78)
   wide space: TM2.bR space 4.000 um over 829.0 um at (779.14, 2138.58)
   wide space: TM2.bR space 3.000 um over 51.9 um at (442.50, 2176.54)
   wide space: TM2.bR space 3.000 um over 51.9 um at (463.50, 2176.54)
   wide space: TM2.bR space 3.000 um over 55.3 um at (619.50, 324.14)
   wide space: TM2.bR space 3.000 um over 55.3 um at (640.50, 324.14)
   wide space: TM2.bR space 3.000 um over 55.3 um at (1770.50, 324.14)
   wide space: TM2.bR space 3.000 um over 55.3 um at (1791.50, 324.14)
   WIDE SPACE FAIL
   after: 0 edge pairs ... WIDE SPACE PASS

The two 4 um places are the gaps between the VDD and VSS rings on the south and north sides; the six 3 um
places are the gaps between the three fingers of the links of the two south VDD pads and the north-west
VDD pad. The kit's deck, run alone on its TopMetal2 table with the recommended rules on, reported none of
them, and none for two 10 um lines 4 um apart over 100 um: it flags only a line of 5.0 um or less beside a
wider one. On the final GDS of this run (seal ring and fill), ``make check-wide-space`` reads ``0 edge pairs
under 5.0 um over more than 50.0 um`` and ``WIDE SPACE PASS``.

Sign-off
--------

.. code-block:: text

   PASS  slack        78 of 78 items passed
   PASS  clocks       35 of 35 items passed
   PASS  electrical   37 of 37 items passed
   OPEN  sdc          38 of 40 items passed   (the two shift delay tool rows)
   OPEN  routing      5 of 6 items passed     (top_layer tool row)
   PASS  lvs          26 of 26 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   OPEN  mutants      1 of 2 items passed     (21 of 30)
   OPEN  goals        1 of 2 items passed     (die 6.245e+06 um2)
   SIGNOFF OPEN clownfish (not signed off): 24 passed; open: mutants, routing, sdc, goals

Func setup +0.064 ns at slow (``u_merge_engine.track_link[14]``), hold +0.025 ns at fast (func and capture),
+0.053 ns in shift; clock pin slew 129.23 ps at typical; capture port skew 0.356 ns at slow; drop 0.190% on
VDD and 0.180% on VSS at 49.64 mW; coverage 98.84% lines, 97.35% branches. Final: 67,207 standard cells,
3,462 hold delay cells, 1,156,921 um2, 67.8% of the L-shaped core. The shift configuration (power, ir)
reads SIGNOFF PARTIAL with both checks passed.

Own scripts
-----------

``make signoff: 3 of 15 parts failed``. The failed parts: the sign-off run's verdict (OPEN, not PASS),
``make stagger`` and ``make clock-groups``. Passed: gds, timing, shift-sim, port-budgets, scan-in-cells,
clock-groups-fault, four-state, column-budget, check-floorplan, check-routing-layers, check-wide-space.

.. code-block:: text

   FAIL step G0 -> G1 at fast_1p32V_m40C: 0.958 ns, at least 1.0 ns
   PASS step G1 -> G2 at fast_1p32V_m40C: 1.062 ns, at least 1.0 ns
   PASS step G2 -> G3 at fast_1p32V_m40C: 1.027 ns, at least 1.0 ns
   STAGGER FAIL

The G0 to G1 shift stagger step misses its 1.0 ns by 0.042 ns at fast. In layout_union (the flow before the
electrical round's clock slew buffers of f792a82) the same step read 1.004 ns; layout_union_eco did not run
``make stagger``, so the step was not measured on that layout. ``make clock-groups`` runs the stagger
script under the tester clock alone as one of its steps, and stops there with the same miss, so its
register and endpoint comparison did not run in this run. Neither miss was worked on, and its cause
was not traced.
