backend_08: a last ECO round with every mode at both corners, and the pixel input registers' clock
=====================================================================================================

backend_07 left func and bist setup at -0.135 ns on eight pixel inputs, the pixel input registers 0.503 ns
from their domain's mean clock arrival, and one pin at 337.6 fF. This run rebuilt the ECO rounds 7_0 to
7_3 and the final stages with the flow of 170b8fc on the routed database of backend_07 (the route stage
was not changed; a clean build of the same flow gave identical route, clock tree and 7_0 reports), in the
existing build folder, on eight threads. The figures here are what the release run repeats from a clean
checkout (``runs/release_1.0.rst``).

Causes
------

**Pixel inputs.** ``make timing`` on the backend_07 database, one mode and one corner a session:

.. list-table:: ``pix_data[6]`` into ``u_pix_if.data_in[6]_reg``, backend_07 final database
   :header-rows: 1

   * - check
     - slack, ns
     - clock at the register, ns
   * - func setup, slow
     - -0.135
     - 0.833
   * - shift hold, fast
     - +0.280
     - 1.653
   * - capture hold, fast
     - +0.283
     - 1.651
   * - shift hold, slow
     - +0.613
     - 4.015

The path carries eight ``dlygate4sd3`` and three buffers of hold repair after the pad. Shift and capture
need them (the register is on G0 in test mode, 1.65 ns after the tester's edge at fast, and the tester may
change the pin at its edge), but they kept 0.28 ns of hold to spare, because each round repaired one mode
and could not see what its cells cost in the others.

**Port skew of the pixel input registers.** Sign-off measures port skew from the mean arrival of all
registers of the clock. The 18 pixel input registers hang from their own short tree behind
``u_mux_pix_in`` and were clocked at 0.88 ns at slow against a pixel-domain mean of 1.38 ns (0.503 ns, bar
0.5). The shift balance round had not moved them, as the backend_07 record had supposed.

**One pin over capacitance.** ``eco_drive_long_nets`` looked each violating net up in the database by the
timer's name. The database escapes the brackets of arrayed instance names and the timer does not, so
``u_core.u_linker.bank[9].previous_labelled_slot`` was not found and was skipped without a word.

Fixes
-----

- ``flow/eco_modes.tcl`` and ``flow/modes.tcl``: a last ECO round, 7_3, defines func, bist, shift and
  capture at slow and fast as eight scenes of one OpenSTA session, each scene with its corner's cell
  views and extracted parasitics. Setup repair (margin 0.1 ns) and hold repair (margin 0.05 ns) then see
  every mode at once. With two corners of one mode loaded the forwarded ``out_clk`` reads the output bus
  about 4.5 ns short, so the session excludes the output bus from setup repair; sign-off times it with one
  corner loaded.
- The same round puts one ``sg13g2_dlygate4sd2_1`` (``clock_balance_pixin``) on the ``pix_clk`` input of
  ``u_mux_pix_in``, so the pixel input registers move toward the pixel domain's mean in functional mode,
  and their input setup gains the same time; test modes take the mux's ``clk_g0`` input.
- ``eco_drive_long_nets`` takes the net from the timer's object and names its buffers with a prefix of
  each round.

First try of 7_3, stopped
-------------------------

The first version of 7_3 (5fb067a) also ran ``repair_design``. This session counts a fanout of 15 on
``place12214/X``, where sign-off counts 8, and ``repair_design`` split that net with two ``sg13g2_buf_1``.
The session read func slow setup +0.104 ns after repair, on wire-load estimates for the new nets (EST-0027),
and once routed and extracted the two buffers drove 0.21 and 0.16 pF at 1.3 ns of slew: func slow setup
-1.374 ns on 322 endpoints (``out_formatter.storage[*].entry_data[4]``). This is the same failure as the
last functional round dropped in backend_07. The round now gives violating pins a strong driver only.

ECO rounds
----------

.. list-table:: Rounds on the drawn wires (flow sessions; 7_0 to 7_2 report two corners of one mode)
   :header-rows: 1

   * - round
     - constraints
     - changes
     - after the round
   * - 7_0
     - shift, balance
     - 19 delay cells on early registers
     - as backend_07
   * - 7_1
     - func
     - 17 strong drivers on long nets (backend_07: 15), 100 cells added, 98 resized
     - func slow setup -0.037 ns (TNS -0.272)
   * - 7_2
     - shift
     - 391 cells added
     - shift hold from -0.241 to +0.025 ns at slow
   * - 7_3
     - all four modes at slow and fast
     - the pixel clock delay cell, one hold cell, one cell resized
     - func slow setup -0.120 ns before, +0.122 ns after repair (session estimate)

Every round ended with 0 router markers and no antenna violation.

.. list-table:: Final database, ``make timing`` (one mode and one corner a session, flow extraction)
   :header-rows: 1

   * - mode
     - setup slow
     - setup fast
     - hold slow
     - hold fast
   * - func, bist
     - +0.163
     - +1.069
     - +0.194
     - +0.057
   * - shift
     - +0.337
     - +6.090
     - +0.191
     - +0.057
   * - capture
     - +0.322
     - +7.281
     - +0.191
     - +0.057

Final figures: 43,676 standard cells, 4,717 hold cells, 171 antenna diodes, 885,113 um2 of standard cells,
utilization 63.5% of the L-shaped core, 0 router markers.

Sign-off of this database
-------------------------

``signoff run signoff/clownfish.toml --only lock,design,bench,coverage,size,equiv,rtl,structure,crossings,
frozen,placement,macros,grid,routing,antenna,power,ir,corners,parasitics,slack,clocks,electrical,sdc,
constrained,exceptions,rebuilt,levels,goals,faults -j 4 --out build/signoff/b08a`` (13 min)::

    OPEN  routing      5 of 6 items passed, 437 s
    FAIL  electrical   37 of 38 items passed, 588 s
            fail pending/*: nothing fails under the pending row clownfish:electrical: remove the row
    FAIL  slack        78 of 79 items passed, 592 s
            fail pending/*: nothing fails under the pending row clownfish:slack: remove the row
    OPEN  clocks       29 of 32 items passed, 779 s
    SIGNOFF FAIL clownfish (not signed off): 21 passed; failed: slack, electrical; open: routing, clocks

Slack and electrical pass in every mode and corner; they failed only on their pending rows, which were
then removed. Clocks leave only the shift port skew open (the stagger; ``signoff/pending``).

.. list-table:: Sign-off, backend_07 against backend_08
   :header-rows: 1

   * - item
     - backend_07
     - backend_08
   * - func and bist setup, slow
     - -0.135 ns, 8 endpoints
     - +0.163 ns (``pix_data[15]``)
   * - shift and capture setup, slow
     - +0.58, +0.36 ns
     - +0.337, +0.322 ns
   * - hold, worst (fast)
     - +0.046 ns
     - +0.057 ns
   * - pix_clk port skew, slow
     - 0.503 ns
     - 0.228 ns (1.174 against a mean of 1.402 ns)
   * - capacitance pins over
     - 1 (337.6 fF)
     - 0
   * - clock pin slew, typical
     - 127.2 ps
     - 125.9 ps
   * - power, drop (full-rate workload)
     - 38.03 mW, 0.154%
     - 38.03 mW, 0.154% (1.85 mV)

``signoff run signoff/clownfish.toml --only drc,lvs -j 5 --out build/signoff/b08_decks`` (74 min)::

    PASS  lvs          25 of 25 items passed, 2065 s
    FAIL  drc          3 of 4 items passed, 4452 s
            fail pending/*: nothing fails under the pending row clownfish:drc: remove the row
            note: not counted: 894 markers inside black boxes, where a bond pad meets its I/O cell
            (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

Every rule of the kit's main, density and extra decks passes on the GDS with seal ring and fill: the
1 um fill bars and the TopMetal1 change of backend_07 cleared the density and TM1.b items of backend_06.
The run had read the pending list before the drc row was removed; the release run reads it without.

Own checks on the final database: ``make stagger`` STAGGER PASS (steps 1.423, 1.185 and 1.263 ns at
fast; group skew at most 0.193 ns at fast and 0.477 ns at slow), ``make check-routing-layers`` ROUTING
LAYERS PASS (43,338 signal nets, none above Metal5), ``make four-state`` FOUR-STATE PASS.
``make shift-sim SHIFT_ODB=build/flow/final.odb`` ended with SHIFT PASS: 3,120 bits through each chain of
940 and 3,122 through each of 939, none wrong, 148,865 of 148,865 pins annotated with the shift activity.
``make check-floorplan`` (placed database) passes.

Hold cells
----------

``openroad -db build/flow/final.odb scripts/hold_cells.tcl``: 4,717 hold cells (10.8% of 43,676), of
which 2,060 on the peak batch from the peak finder (G1) to the linker (G2), 550 from the linker (G2) to
the merge engine (G3), and 138 between the pixel pads and the pixel input registers. Most of them exist
for shift, where one stagger step separates launch and capture. In shift every scan flip-flop takes
``SCD``, so the hold checks on ``D`` pins there guard paths that a shift does not capture; the kit's
Liberty checks ``D`` whatever the scan enable, so the timer keeps them. Taking them out would need a
shift-mode exception on the ``D`` pins with its proof, which is a weaker constraint, and no area was
recovered in this run.
