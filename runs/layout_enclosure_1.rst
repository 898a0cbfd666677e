layout_enclosure_1: make signoff of 67bd857, stopped in detailed routing
========================================================================

The tree after release 1.5 mends the order of fragments after an enclosure in the merge engine and the
line assigner (fa656f5, 67bd857; the specification's List places). This record covers the one attempt to
lay that RTL out, and what it showed. No layout of it was finished; the last finished layout is release
1.5's (6c65b8f, ``runs/release_1.5.rst``).

The run
-------

``make signoff`` was started in an empty clone of 67bd857 on eight threads. Synthesis through global
routing took about 18 minutes; detailed routing then ran three iterations of about ten minutes each, and
the run was stopped in its fourth, together with a second ``make signoff`` of 64388b1 on six threads that
had reached clock tree synthesis. Neither reached the repair rounds after routing, the final stage or the
sign-off.

.. list-table:: 67bd857, stage by stage (the flow's own reports; slow corner in func unless named)
   :header-rows: 1

   * - stage
     - figures
   * - synthesis
     - 51,218 standard cells, of them 44,883 without buffers (release 1.5: 34,289 and 30,700), 8,707
       flip-flops
   * - detailed placement
     - 51,858 standard cells, 931,577 um2, 59.4% of the L-shaped core (release 1.5: 34,934 and 56.5%);
       worst setup -4.312 ns (the output bus against ``out_clk``, as at every release's placement), total
       -74.1 ns
   * - clock trees
     - 59,602 standard cells with 1,643 hold delay cells and 2,999 clock tree buffers
   * - global routing and its repair
     - no overflowed gcell (18.6% of the routing resources used); worst setup -4.886 ns (the output bus),
       the worst inside the core -0.535 ns: from ``u_line_assigner.pending_pair`` through hold delay cells
       of the shift groups and the merge engine's pass to ``u_merge_engine.track_link[95]``; hold +0.042 ns
       at slow and +0.018 ns at fast
   * - detailed routing
     - 26,620 violations after iteration 0, 10,003 after iteration 1, 9,058 after iteration 2 (Metal2:
       5,170 shorts and 3,158 spacing; Metal3 526, Metal4 178, Metal5 26), about ten minutes an iteration;
       stopped in iteration 3 of at most 30

What it showed
--------------

The new peak registers of the merge engine, with their compare and select paths, add 14,183 standard
cells without buffers to the netlist (44,883 against release 1.5's 30,700). Placement stays below 60%, but detailed routing converges slowly, with
Metal2 shorts and spacing violations in the thousands; the run was stopped then, taken to be one that
would not end clean. The next layout (``runs/layout_enclosure_2.rst``) showed that this was too early: the same
stage on 64388b1 went from 26,716, 10,260 and 9,436 violations after iterations 0 to 2 to 328 after
iteration 3 and to none after iteration 11. Where the violations of iteration 1 lie was read in a scratch
rerun of this route stage on the 67bd857 database (10,039 after iteration 1): spread over the whole core,
more in the east half of the body, mostly 0.2 um markers on Metal2 between two nets.

The worst path inside the core after global routing ran through the merge engine's pass to the enables
of the peak registers' links. 64388b1 takes it off the pass: a request's changes to the peak registers
are made from registered copies in the cycle after it passes, and the next request waits for them. On
64388b1, synthesis gives 51,714 standard cells (45,421 without buffers), and the flow through detailed
placement in a scratch clone (six threads) 52,481 cells at 59.4%, worst setup -4.306 ns on the output bus
and -0.414 ns inside the core (``u_out_formatter``), total -67.3 ns; it was not routed.

The peak registers were not made smaller. In a scratch synthesis of each module alone (a plain mapping to
the kit's cells, without buffers), the merge engine has 2,456 cells in release 1.5 and 14,441 in 64388b1.
