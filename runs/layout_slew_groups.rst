layout_slew_groups: one clock slew buffer level per group, and the shift stagger step met again
===============================================================================================

``make signoff`` of 3824574 on eight threads, 3 h 04 min in all, in a clone whose build folder was a copy
of run layout_wide_space's. The stages through ``6_route`` kept their inputs and were not run again; every
ECO stage from ``eco_balance`` on, the GDS, sign-off and the project's own scripts ran. The RTL is that
of layout_wide_space (5f55209).

Cause
-----

In layout_wide_space ``make stagger`` read ``FAIL step G0 -> G1 at fast_1p32V_m40C: 0.958 ns``. The latest
G0 clock pins at fast were five ``u_out_formatter`` registers at 2.091 to 2.161 ns, against 2.067 ns for
the next G0 pins, and their clock came through two buffers in series:

.. code-block:: text

   u_core.u_out_formatter.write_pointer[0]_reg/CLK   early 1.955  late 2.161
     clock_slew_133222 <- clock_slew_032132 <- clkbuf_3_1_1_u_core.clk_g0_regs <- ...

The functional ECO round had put one buffer at the centre of the five pins, which lie 1,180 um apart on
one tree net. Their slew stayed over 0.2 ns at slow, so the electrical round (f792a82) put one buffer for
each group within 100 um below the first. The second level delayed them by about 0.09 ns.

Fix
---

Both rounds call one procedure in ``flow/eco.tcl``. It groups the slow clock pins of each net within
100 um, and where a slow pin hangs below an earlier round's slew buffer it removes that buffer and groups
all of its loads again on the buffer's input net, so that a pin never has two slew buffers. Each buffer
sits halfway between the net's driver and its group. On the 7_4 database of layout_wide_space, the
electrical round with the buffers at the group centres gave 1.001 ns for G0 to G1, and halfway 1.048 ns,
because the driver no longer charges the whole wire to the far group (0.047 ns earlier on
``write_pointer``). In this run the functional round makes two groups on that net and one on a leaf net,
and the electrical round adds none:

.. code-block:: text

   clock slew: buffer clock_slew_0 on clknet_3_1_1_u_core.clk_g0_regs for 3 clock pins at 965 847 um
   clock slew: buffer clock_slew_1 on clknet_leaf_16_u_core.clk_g0 for 1 clock pins at 865 932 um
   clock slew: buffer clock_slew_2 on clknet_3_1_1_u_core.clk_g0_regs for 2 clock pins at 1553 799 um
   clock slew buffers added                    0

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

Func setup +0.0098 ns at slow (``u_merge_engine.tidy_step[2]`` to ``track_link[14]``), hold +0.033 ns at
slow and +0.049 ns at fast in func, +0.056 ns in shift at fast; clock pin slew 129.23 ps at typical;
capture port skew 0.254 ns at slow; drop 0.190% on VDD and 0.180% on VSS at 49.63 mW, 0.245% on VSS at
65.15 mW in the shift workload; coverage 98.84% lines, 97.35% branches. Final: 67,213 standard cells,
3,472 hold delay cells, 67.9% of the L-shaped core.

Own scripts
-----------

``make signoff: 1 of 15 parts failed, 3 h 04 min in all``, the failed part being the sign-off verdict
(OPEN, not PASS). ``make stagger`` and ``make clock-groups`` pass:

.. code-block:: text

   PASS step G0 -> G1 at fast_1p32V_m40C: 1.040 ns, at least 1.0 ns
   PASS step G1 -> G2 at fast_1p32V_m40C: 1.064 ns, at least 1.0 ns
   PASS step G2 -> G3 at fast_1p32V_m40C: 1.029 ns, at least 1.0 ns
   STAGGER PASS
   clock groups at slow: 19068 endpoints, 38136 slacks equal within 1 ps, 0 worse; ...
   clock groups at fast: 19068 endpoints, 38136 slacks equal within 1 ps, 0 worse; ...
   clock groups stagger: 56 rows of the stagger report equal within 1 ps, last STAGGER PASS

Group skew in shift is at most 0.229 ns at fast (G2) and 0.351 ns at slow (G1). The latest G0 pins at fast
are now the ``write_pointer`` registers and the ``storage[36]`` registers of ``u_out_formatter``, both at
about 2.07 ns, so the G0 to G1 step rests on the tree itself.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - layout_wide_space
     - layout_slew_groups
   * - Stagger G0 to G1, G1 to G2, G2 to G3 at fast
     - **0.958**, 1.062, 1.027 ns
     - 1.040, 1.064, 1.029 ns
   * - Latest G0 clock arrival at fast, G0 skew at fast and slow
     - 2.160 ns, 0.236 ns, 0.411 ns
     - 2.077 ns, 0.151 ns, 0.309 ns
   * - ``make clock-groups``
     - stops at its stagger step
     - passes
   * - Func setup at slow, hold at fast
     - +0.064 ns, +0.025 ns
     - +0.0098 ns, +0.049 ns
   * - Standard cells, hold delay cells
     - 67,207, 3,462
     - 67,213, 3,472

``make handoff`` ran after it in the same clone and wrote every view (GDS, LEF, Liberty at three corners,
netlists, SPEF per corner, SDC per mode).

Not done here: the order miss of the merge engine (``make union-order`` fails on this RTL, as it did
before). Func setup at slow keeps only 0.0098 ns.
