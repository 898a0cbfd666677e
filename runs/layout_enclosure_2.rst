layout_enclosure_2: make gds of 3ec868a and f16d6bd, the layout of the enclosure mend
=====================================================================================

The RTL of 64388b1 (the order of fragments after an enclosure; the specification's List places) laid out
with the flow of 3ec868a and f16d6bd. ``make gds`` was run in an empty clone of 64388b1 on eight threads,
with the two flow changes below copied in as they were made and committed; make compared each stage's
input hashes, so each restart ran from the stage that had changed.

Restarts
--------

* The route stage stopped in its repair after global routing (``make gds`` from the clone, synthesis to
  the route stage in 17 minutes):

  .. code-block:: text

     [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
     [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_core.u_limit_port.window\[3\].upper\[2\]_reg/Q'.
     Error: route.tcl, 77 RSZ-3009

  The driver's loads are a hold delay cell of the shift groups (``hold25785``), an ``a221oi`` and an
  inverter; the endpoint that needed delay lies behind the delay cell, which the stage held untouchable,
  so hold repair was left with an empty list of loads. 3ec868a repairs setup first with every kept cell
  untouchable and hold then with the hold delay cells free, as the ECO rounds already did. The stage then
  found 61 hold endpoints and repaired them.

* Group balance (``7_0_balance``) stopped at its bound: ``group balance needs more than 600 delay cells``.
  On the drawn wires the shift groups spread at slow over:

  .. code-block:: text

     group    flops   late_min   late_max     spread
     g1        4053      8.429      9.262      0.833
     g2        1881     11.996     13.400      1.404
     g0        1188      4.892      5.395      0.503
     g3        1647     15.837     16.429      0.592

  The late end of G2 is 45 registers of ``u_limit_port``'s gated window clocks (13.0 to 13.4 ns), whose
  leaves spread over about 300 um; the bulk of G2 arrives between 12.4 and 12.8 ns. The first round took
  668 cells. f16d6bd sets the bound to 1,500. The three rounds then took 668, 233 and 22 cells, and the
  spread after the stage is 0.367 ns (G1), 0.428 ns (G2), 0.329 ns (G0) and 0.356 ns (G3) at slow.

Detailed routing
----------------

The route stage converged without a change to placement or routing settings:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 26716.
   [INFO DRT-0199]   Number of violations = 10260.
   [INFO DRT-0199]   Number of violations = 9436.
   [INFO DRT-0199]   Number of violations = 328.
   [INFO DRT-0199]   Number of violations = 9.
   ...
   [INFO DRT-0199]   Number of violations = 0.

(iterations 0 to 4, and 11; about ten minutes for each of the first three). Two scratch reruns were made
while it ran, to judge settings had it not converged, and neither was taken into the flow:

* on the clock tree database of 67bd857, ``set_placement_padding -global -left 1 -right 1`` before the
  legalisation of the route stage: 25,502 violations after iteration 0 against 26,578 without it;
* on 64388b1 from global placement, with ``-routability_driven`` global placement and the same padding in
  every later stage: 25,657, 8,266 and 7,383 violations after iterations 0 to 2 (this run: 26,716, 10,260
  and 9,436). Global placement's own estimate kept 17% of its tiles overflowed through every
  routability iteration.

Stages
------

.. list-table:: the flow's own reports (slow corner, func, unless named)
   :header-rows: 1

   * - stage
     - figures
   * - synthesis
     - 51,714 standard cells, 45,421 without buffers, 8,769 flip-flops (release 1.5: 34,289, 30,700 and
       7,641)
   * - detailed placement
     - 52,481 standard cells, 940,603 um2, 59.4% of the L-shaped core (release 1.5: 34,934 and 56.5%);
       worst setup -4.306 ns (the output bus against ``out_clk``), total -67.3 ns
   * - clock trees
     - 61,064 standard cells: 2,435 hold delay cells, 3,120 clock tree buffers, 516 balance cells, 2,035
       scan enable tree buffers; 65.6% of the core
   * - global routing and its repair
     - no overflowed gcell; worst setup -5.598 ns (output bus), hold -0.239 ns before and +0.024 ns after
       the repair
   * - detailed routing
     - 0 markers; 61,383 standard cells without filler; inside the core setup +0.24 ns
       (``u_frag_port1.sram_wdata[30]``), the output bus -5.615 ns and the pixel inputs -2.39 ns, which
       the ECO rounds take on as in every release
   * - group balance
     - 923 delay cells, 62,351 standard cells, 0 markers
   * - functional ECO round (``7_1_eco_func``)
     - 510 cells added (477 hold buffers) and 88 resized, 0 markers; on the extracted wires func setup
       -0.604 ns at slow, total -99.4 ns, hold -0.022 ns at slow and -0.032 ns at fast. The worst path runs
       inside ``u_out_formatter`` (``byte_index[0]`` to ``storage[33].entry_data[0]``), whose launch clock
       arrives 0.6 ns after its capture clock (5.255 against 4.649 ns; launch on G0's register tree, capture
       behind the entry's clock gate). Whether the group balance's delay cells cause that skew was not
       traced.
   * - shift ECO round (``7_2_eco_shift``)
     - 866 cells added, 0 markers, 63,741 standard cells; in shift on the extracted wires setup +0.157 ns at
       slow and hold +0.065 ns at fast
   * - hold trim (``7_3_trim``)
     - 2,522 hold cells swapped for smaller ones, 0 markers. Read before it, over every scene: func setup
       -1.261 ns at slow (total -315.2 ns), hold -0.008 ns at fast; capture hold -3.222 ns at slow and
       -1.423 ns at fast, and the scan-in bound of 33.2 ns missed by 0.653 ns on ``pix_data[5]``, whose
       delay line the shift round had lengthened with hold cells. The round's own figures are read by the
       next stage, which repairs every mode on the parasitics extracted after it.

Where it stands
---------------

When this tree landed the run had passed the functional and shift ECO rounds and the hold trim, and was in
the repair round of every mode (``7_4_eco_modes``). It had not reached the final stage, and no sign-off ran
on it. The last finished layout is release 1.5's (6c65b8f). A build folder that holds the run's stages
resumes at the first stage that has not finished, since make keeps each stage by the hash of its inputs,
the thread count (eight) among them.

``runs/layout_enclosure_2_placement.png`` is the flow's picture of the detailed placement of this run.
