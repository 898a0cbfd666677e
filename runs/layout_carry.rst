layout_carry: the layout of the carry, stopped in the ECO rounds
================================================================

``make signoff`` of 5c37457 from synthesis on eight threads, in a clone with an empty build folder. 5c37457
adds the carry to the merge engine's column end (a node that moves up takes the ended nodes that must stay
before it; specification, Merge engine, List places). The run was stopped in the hold-cell trim round
(``7_3_trim``), after about 4 h 50 min, so that the session could end between runs; the routed stages
stay in that clone's build folder, and a later ``make signoff`` there keeps every stage whose inputs are
unchanged. No sign-off check read this layout, and none of its figures below is a sign-off figure.

Stages
------

.. list-table:: the flow's own reports, slow corner unless named
   :header-rows: 1

   * - stage
     - figures
   * - synthesis
     - 50,500 standard cells without buffers, 812,132 um2 (5f55209: 48,990, 793,893 um2); 94,541 standard
       cells with buffers, 8,913 flip-flops
   * - floorplan
     - core 1,750.08 um by 1,750.14 um for 53.4% at synthesis, die 2,511 um (2,499 um before), notch at
       1,255.68 um and 1,546.02 um
   * - detailed placement
     - 58,678 standard cells, 61.2% of the L-shaped core; func at slow -4.308 ns on estimates with ideal
       clocks, as the flow leaves it for the rounds after the clock trees
   * - clock trees, shift groups
     - 67,046 standard cells (2,152 hold delay cells, 3,001 clock tree buffers, 464 clock balance cells),
       67.2%; after ``cts_shift``: +0.587 ns setup and +0.093 ns hold at slow, +0.047 ns hold at fast in
       the stage's report
   * - ``6_route``
     - global route with 0 overflowed gcells; 31,360 router violations after iteration 0, 583 after the
       third, 5 after the seventh, none after the tenth; 51 antenna diodes, after which an incremental pass
       went from 977 violations to none; 0 router markers; 67,778 standard cells without filler
   * - ``7_0_balance``
     - 303 group balance cells; late arrival spread of the shift groups 0.538 to 0.593 ns at slow
   * - ``7_1_eco_func``
     - before the round -5.002 ns setup at slow on the routed estimates; after it (243 cells added, 118
       resized) -0.036 ns at ``u_merge_engine.track_link[98]``, +2.987 ns at fast, hold +0.051 ns at slow
       and +0.050 ns at fast.
   * - ``7_2_eco_shift``
     - written; the run was stopped in the next round, ``7_3_trim``.

The placement picture is ``runs/layout_carry_placement.png``.

The stage times on eight threads: synthesis to detailed placement 7 min, clock trees 10 min, routing
1 h 35 min, the group balance round 50 min, the functional round 45 min, the shift round 55 min.
The two ECO rounds alone took longer than the remaining time of the session allowed for the rounds
after them, the GDS and sign-off.

Not done in this run
--------------------

The ECO rounds from ``7_3_trim`` on, ``make gds``, ``make timing``, both sign-off configurations and the
project's own scripts. The sign-off figures of the tree therefore remain those of layout_slew_groups, whose
RTL has the merge engine of 5f55209 without the carry. The shift stagger, clock pin slew, hold, IR drop,
drc, lvs and gate simulation of this RTL are not measured.

Checks of the same commits that did run
---------------------------------------

``env -u HOME .ci/run`` in fresh clones: c78ac69 gave ``ci: 11 passed, 1 failed``, the failure being
``make check-floorplan`` on this run's floorplan, which the check misread (155 rows reported in the
reserved corner because the corner was computed off the database grid; mended in 392d3aa); 392d3aa gave
``ci: 12 passed, 0 failed`` in 57 min, and 2ea21a2 (with ``forks_walk``) the same in 49 min. The mutants of c78ac69's run: 20 of 30 in the whole draw (21 on
5f55209; survivor 28 is discussed in ``signoff/pending``), 18 of 20 in control logic.
