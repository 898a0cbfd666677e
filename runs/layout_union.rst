layout_union: the layout of the union mend through sign-off
===========================================================

The merge engine of 5f55209 changes the union step of the list places (9fb9a11, 5f55209). Two runs were
made here on eight threads, each in a clone of its commit with an empty or copied build folder.

* layout_union: ``make signoff`` of e71d58b (the RTL of 5f55209, the floorplan setting of a50585d and the
  bench cases ``union_passed``, ``union_passed_wide`` and ``union_passed_deep``), from synthesis on.
* layout_union_eco: ``make gds`` of f792a82, which changes only the electrical round, on the stages of
  layout_union through ``7_4_eco_modes`` (same input hashes), then ``signoff run`` of the checks that read
  the layout, in three parts.

Synthesis and floorplan
-----------------------

The union logic compares each peak register's place with the place that a union moves, and selects the
node before the joined-away root. Synthesis gives 48,990 standard cells without ABC buffers (793,893 um2),
against 45,421 (754,360 um2) for 64388b1. At the floorplan's 52% the die would have grown to 2,522 um, so a
first start of this run was stopped after placement and the target became 53.4% (a50585d). The core is
then 1,738.08 um by 1,738.80 um and the die 2,499 um, as in layout_enclosure_3.

.. list-table:: the flow's own reports, slow corner unless named
   :header-rows: 1

   * - stage
     - figures
   * - detailed placement
     - 57,140 standard cells, 61.2% of the L-shaped core
   * - ``6_route``
     - global route without overflow; 30,528 router violations after iteration 0, none after the last
       iteration, and none after antenna repair
   * - ``7_0_balance``
     - 244 group balance cells (923 in layout_enclosure_3); G2 from 11.978 to 12.323 ns after the round,
       G3 from 15.405 ns (13.039 to 13.468 ns for G2 in layout_enclosure_3)
   * - ``7_4_eco_modes``
     - 93 cells added, 30 resized; every mode meets setup and hold on its estimates (func +0.080 ns)
   * - ``7_5_electrical``
     - on the extracted wires of 7_4: func setup -0.062 ns at ``u_merge_engine.track_link[22]``, a path of
       the new union logic; one clock slew buffer
   * - ``7_6_setup``
     - 2 cells added, 3 resized; func setup +0.102 ns on its estimates
   * - final
     - 67,214 standard cells (3,472 hold delay cells), 1,157,086 um2, 67.9% of the L-shaped core

The pixel pad misses of layout_enclosure_3 are gone in this layout. With far fewer group balance cells in
G2, the pixel input registers no longer need the hold delay that had pushed their setup past the input
budget.

Sign-off of layout_union
------------------------

``make signoff`` of e71d58b ran the flow from synthesis and then both sign-off configurations and the
project's own scripts. The sign-off run took 1 h 09 min:

.. code-block:: text

   FAIL  slack        78 of 80 items passed
           fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row clownfish:slack:setup/func/slow_1p08V_125C: remove the row
           fail pending/setup/bist/slow_1p08V_125C: nothing fails under the pending row clownfish:slack:setup/bist/slow_1p08V_125C: remove the row
   FAIL  clocks       31 of 36 items passed
           fail slew/func/typ_1p20V_25C: 199.17 ps (at most 150), u_core.u_out_formatter.write_pointer[1]_reg/CLK; 5 of 8769 pins over
           (the same in bist, shift and capture)
           fail pending/port_skew/capture/slow_1p08V_125C/scan_clk: nothing fails under the pending row ...: remove the row
   OPEN  mutants      1 of 2 items passed
           fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  drc          3 of 3 items passed
   PASS  lvs          26 of 26 items passed
   PASS  gatesim      24 of 24 items passed
   OPEN  goals        1 of 2 items passed
           fail die_area_um2: 6.245e+06 (at most 5.8033e+06)
   SIGNOFF FAIL clownfish (not signed off): 22 passed; failed: slack, clocks; open: mutants, routing, sdc, goals

Every timing item passes: func setup +0.069 ns at slow (``u_merge_engine.track_link[14]``), hold
+0.0166 ns at fast and +0.050 ns at slow in every mode, ``rst_n`` recovery +0.564 ns, capture port skew
0.260 ns at slow (0.860 ns in layout_enclosure_3). The three pending rows of those misses were removed
after the run. Drop is 0.190% on VDD at 49.63 mW (full-rate workload), and the bench, with the three union
cases, passes on the RTL and on both netlists (24 items of gatesim). Mutants read 21 of 30 in the whole
design and 18 of 20 in control. ``make timing`` reads func setup +0.069 ns at slow and hold +0.017 ns at
fast.

The new miss is the clock pin slew at typical. The electrical round buffers clock pins over 0.2 ns at slow
with one buffer at the centre of each net's slow pins. The five registers of ``u_out_formatter`` on that
net lie in two groups 1,180 um apart (near x = 780 um and x = 1,958 um), so the buffer at x = 1,253 um
drove 0.273 pF of wire and left them at 0.287 ns at slow. f792a82 gives each group of slow pins within
100 um its own buffer.

layout_union_eco
----------------

``make gds`` of f792a82 reran ``7_5_electrical`` onwards (31 min). The round now reports two buffers:

.. code-block:: text

   clock slew: buffer clock_slew_0 on clock_slew_net_032131 for 3 clock pins at 779 880 um
   clock slew: buffer clock_slew_1 on clock_slew_net_032131 for 2 clock pins at 1955 782 um

Three ``signoff run`` parts followed on that database, each with its own output folder:
``--only slack,clocks,electrical,corners,parasitics,antenna,routing``, ``--only drc,lvs`` and ``--only
gatesim``. Their pending list was still that of layout_union, so the three rows of the misses that are
gone read "remove the row" as before.

.. code-block:: text

   PASS  electrical   37 of 37 items passed
   FAIL  slack        78 of 80 items passed      (the two pending rows only)
   FAIL  clocks       35 of 36 items passed      (the pending row only)
           pass slew/func/typ_1p20V_25C: 129.24 ps (at most 150), u_core.u_pix_fifo.storage[179]_reg/CLK; 0 of 8769 pins over
           pass port_skew/capture/slow_1p08V_125C/scan_clk: 0.35818 ns (at most 0.6)
   OPEN  routing      5 of 6 items passed        (the tool row of the bond pads)
   PASS  lvs          26 of 26 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed

Func setup reads +0.034 ns at slow (``u_merge_engine.track_link[14]``) and hold +0.027 ns at fast. The
rest of sign-off (bench, mutants, coverage, power and drop, the shift workload) reads the RTL or changes by
two clock buffers, and was not run again on this database. Neither were the project's own scripts.

Own scripts of layout_union
---------------------------

Every part of ``make signoff`` other than the sign-off run's verdict passed (``make signoff: 1 of 14 parts
failed, 4 h 45 min in all``):

.. code-block:: text

   PASS step G0 -> G1 at fast_1p32V_m40C: 1.004 ns, at least 1.0 ns
   PASS step G1 -> G2 at fast_1p32V_m40C: 1.061 ns, at least 1.0 ns
   PASS step G2 -> G3 at fast_1p32V_m40C: 1.029 ns, at least 1.0 ns
   STAGGER PASS
   clock groups at slow: 19068 endpoints, 38136 slacks equal within 1 ps, 0 worse
   check floorplan: chain lengths 1096 to 1097 (0.09%)
   ROUTING LAYERS PASS: 66743 signal nets ... none above Metal5

The stagger step from G2 to G3, 0.802 ns in layout_enclosure_3, passes. The drop of the shift workload is
0.245% at 65.14 mW. ``make handoff`` was not run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - layout_enclosure_3
     - layout_union
     - layout_union_eco
   * - func setup at slow
     - -0.479 ns (pixel pads)
     - +0.069 ns
     - +0.034 ns
   * - hold at fast
     - +0.042 ns
     - +0.017 ns
     - +0.027 ns
   * - capture port skew at slow
     - 0.860 ns
     - 0.260 ns
     - 0.358 ns
   * - clock pin slew at typical
     - 139.96 ps
     - 199.17 ps
     - 129.24 ps
   * - stagger step G2 to G3 at fast
     - 0.802 ns
     - 1.029 ns
     - not run
   * - standard cells, area
     - 63,782, 1,117,553 um2
     - 67,214, 1,157,086 um2
     - 67,215, 1,157,110 um2
   * - die
     - 6,245,001 um2
     - 6,245,001 um2
     - 6,245,001 um2
