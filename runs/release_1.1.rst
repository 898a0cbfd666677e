release_1.1: release run of 1.1, make signoff from an empty clone of fea9fcb
============================================================================

``make signoff`` was started in an empty clone of fea9fcb, on eight threads, with the installed tools, and
ran in one piece from synthesis to its last part without a change or a restart: 2 h 28 min 12 s by the wall clock
(``/usr/bin/time``), of which the build (``make gds``, then ``make timing``) took 1 h 31 min, the sign-off run
of ``signoff/clownfish.toml`` 43 min, and the shift workload and the project's own scripts the rest. Its last
lines (the list of checks that the shift workload run leaves out is cut short here):

.. code-block:: text

   PASS gds
   PASS timing
   SIGNOFF OPEN clownfish (not signed off): 25 passed; open: mutants, routing, clocks; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PARTIAL clownfish_shift (not signed off): 2 passed; not run: lock, design, bench, ...
   PASS shift-sim
   PASS stagger
   PASS four-state
   PASS check-floorplan
   PASS check-routing-layers
   make signoff: 1 of 9 parts failed, 2 h 28 min in all

Release 1.1 is the tree of fea9fcb. It is not signed off: the verdict is open on the three rows that release
1.0 left open (``signoff/pending``), and on no other. A clone of cf03cfb (the same tree but for the scan-in
bound, see below) ran ``make signoff`` beside it, started 31 min earlier; the two final databases are the
same (``final.def`` and ``final.v`` have the same checksums, and every ``make timing`` figure is equal), and
so are its verdict, sign-off's figures and the logs of the own scripts. ``make hold-cells`` and ``make
handoff`` (65 s) ran on that clone's final database. Every other figure below is the release run's. The
clone has no lock folder beside it, so ``lock`` had nothing to compare there; ``record`` wrote its 17
figures to the clone's ``runs/signoff.csv``, which the repository now holds.

Build
-----

.. code-block:: text

   make timing (reports/final_timing_modes.txt)
   mode     corner       wns_ns     tns_ns    hold_ns hold_tns_ns setup_fail hold_fail
   func     slow          0.116      0.000      0.061      0.000        0        0
   func     fast          1.035      0.000      0.050      0.000        0        0
   bist     slow          0.116      0.000      0.061      0.000        0        0
   bist     fast          1.035      0.000      0.050      0.000        0        0
   shift    slow          1.106      0.000      0.075      0.000        0        0
   shift    fast          7.154      0.000      0.052      0.000        0        0
   capture  slow          1.106      0.000      0.061      0.000        0        0
   capture  fast          7.155      0.000      0.050      0.000        0        0

   7_0_balance (reports/7_0_balance_spread.txt, late arrival at slow in shift)
   group    flops   late_min   late_max     spread
   g1        2815      7.871      8.212      0.341
   g2        1879     11.695     12.044      0.349
   g0        1188      4.292      4.638      0.346
   g3        1647     15.353     15.702      0.349

   7_3_trim (reports/7_3_trim_trim.txt)
   margin_ns                                 0.060
   hold cells before                          2510
   hold cell area before um2               40700.6
   swapped for sg13g2_buf_1                   1196
   swapped for sg13g2_dlygate4sd1_1            224
   hold cell area after um2                29444.1

   7_5_electrical (reports/7_5_electrical.txt): strong drivers added 1

Cells: 33,353 synthesized (29,803 logic cells, 7,529 registers), 33,960 at detailed placement (55.9% of the
L-shaped core), 41,461 routed with 838,852 um2 of standard cells (61.4%; sign-off's utilisation, which counts
the macros over the whole core, 51.1%); 0 router markers and 0 overflowed gcells at global route. Global
route against extraction, core clock at slow, same route: +0.15 ns estimated after the repair at global
route, -0.21 ns extracted after the balance round (1.0: -1.46 against -3.22 ns; backend_11: +0.21 against
-0.36 ns).

Hold cells
----------

``make hold-cells`` on the final database (the clone of cf03cfb, the same database):

.. code-block:: text

   hold cells 2525, area 29689.0 um2

   master                    cells   area_um2
   sg13g2_dlygate4sd3_1       1069    17456.3
   sg13g2_buf_1               1224     8883.3
   sg13g2_dlygate4sd1_1        224     3251.4
   sg13g2_buf_2                  5       45.4
   sg13g2_buf_4                  2       29.0
   sg13g2_buf_8                  1       23.6

   placement                 cells   area_um2
   ahead of a fan-out          224     2892.2
   one endpoint               2301    26796.9

   binding scene             cells   area_um2
   shift fast                 1016    14907.1
   func fast                  1482    14477.1
   capture slow                 10      143.3
   capture fast                 13      132.5
   func slow                     4       29.0

   launch                   capture                  scene           cells   area_um2
   g1 frag_port0            g1 frag0                 func fast         178     2529.3
   g2 pix_if                g3 pix_if                shift fast        146     2211.8
   g1 pix_if                g2 pix_if                shift fast        135     2112.0
   g0 pix_if                g1 pix_if                shift fast        132     2092.0
   port port                g0 pix_if                shift fast        131     1870.6
   g2 linker                g0 out_formatter         func fast         245     1778.1

29,689 um2 is 38.7% of release 1.0's 76,678 um2 by the same script, within the half (38,339 um2).

Sign-off
--------

``signoff run signoff/clownfish.toml -j 10 --record`` inside ``make signoff`` (the ``lock`` line, not
applicable in a clone, left out):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  placement    3 of 3 items passed, 25 s
   PASS  structure    6 of 6 items passed, 29 s
   PASS  equiv        6 of 6 items passed, 100 s
   PASS  bench        16 of 16 items passed, 101 s
   PASS  grid         11 of 11 items passed, 104 s
   PASS  crossings    14 of 14 items passed, 113 s
   PASS  antenna      1 of 1 items passed, 118 s
   PASS  parasitics   3 of 3 items passed, 140 s
   PASS  electrical   37 of 37 items passed, 144 s
   PASS  corners      18 of 18 items passed, 148 s
   PASS  slack        78 of 78 items passed, 157 s
   PASS  coverage     3 of 3 items passed, 226 s
   OPEN  clocks       29 of 32 items passed, 319 s
   PASS  constrained  33 of 33 items passed, 319 s
   PASS  exceptions   3 of 3 items passed, 319 s
   PASS  sdc          40 of 40 items passed, 319 s
   PASS  macros       15 of 15 items passed, 410 s
   PASS  power        5 of 5 items passed, 532 s
   OPEN  routing      5 of 6 items passed, 631 s
   PASS  ir           2 of 2 items passed, 674 s
   PASS  gatesim      22 of 22 items passed, 1227 s
   PASS  rtl          6 of 6 items passed, 1230 s
   OPEN  mutants      1 of 2 items passed, 1533 s
   PASS  lvs          25 of 25 items passed, 1574 s
   PASS  drc          3 of 3 items passed, 2613 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN clownfish (not signed off): 25 passed; open: mutants, routing, clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

``routing`` and ``clocks`` are open on the pending rows of 1.0 alone: the bond pads counted as wires above
Metal5 (the tool row, tried again by this run with signoff 1.6d: the same 37 ports), and the shift port skew,
5.462 ns at slow (3.433 typical, 2.346 fast; 1.0: 8.28 ns). ``mutants``: 21 of 30 caught (1.0: 20), control
17 of 20 (85%, passes). Func port skew at slow: core_clk 0.062 ns, pix_clk 0.356 ns, spi_sclk 0.033 ns (bar
0.5, 0.5, 1.2). Clock pin slew at typical 129.5 ps. Coverage 98.94% of lines, 97.72% of branches. Power at
the full-rate workload 38.344 mW; static drop 0.140% on VDD (1.68 mV) and 0.131% on VSS (1.57 mV).
Sign-off's setup slack 0.1157 ns (func at slow), hold slack 0.0500 ns (fast). drc ran 863 rules with 0
markers counted (894 Pad.fR markers inside the kit's pad cells are noted and not counted, as in 1.0).

The other parts of ``make signoff``:

.. list-table::
   :header-rows: 1

   * - part
     - result
   * - shift workload, ``signoff/clownfish_shift.toml --only power,ir``
     - ``SIGNOFF PARTIAL`` with power and ir passing: 53.74 mW at the shift workload (``+test=scan_power`` at 20 ns, mode shift, typical corner); drop 0.172% on VDD (2.06 mV), 0.216% on VSS (2.59 mV)
   * - ``make shift-sim``
     - SHIFT PASS: 3,118 bits through each chain of 941 and 3,116 through the chain of 942, none wrong
   * - ``make stagger``
     - STAGGER PASS: steps 1.027, 1.119, 1.141 ns at fast (bar 1.0 ns); group skew at most 0.247 ns at fast and 0.371 ns at slow (bar 0.6 ns)
   * - ``make four-state``
     - FOUR-STATE PASS
   * - ``make check-floorplan``
     - pass: chains of 941 to 942 (0.11%), each in the order G3, G2, G1, G0
   * - ``make check-routing-layers``
     - ROUTING LAYERS PASS: 41,198 signal nets, 316,409 vias, none above Metal5

Scan-in bound: ``make stagger`` reads the earliest G3 arrival in shift at slow as 13.908 ns, above the 13.8 ns
from which fea9fcb derives the bound of 33.2 ns (``doc/scan.rst``).

Attempts before the release run
-------------------------------

Each attempt is ``make signoff`` from an empty clone of main on eight threads, with the installed tools.

.. list-table::
   :header-rows: 1

   * - attempt
     - commit
     - how it ended
     - change that followed
   * - 1
     - 5e5802c
     - ran through the build and sign-off (build 2 h 43 min, sign-off 1 h 38 min on the machine of that
       session); ``SIGNOFF FAIL``: ``crossings`` on the SPI write word; every mode met, hold cells 3,141
       of 36,959 um2; the session's end stopped it in its shift-workload part (section below)
     - 3655c91: the SPI write word loaded under its synchronized toggle (design review H18)
   * - 2
     - c82c726
     - stopped after 37 min in ``7_1_eco_func``: 344 clock pins over the round's 0.2 ns slew bound
     - 7da5ef0: balance delay cells ahead of a leaf buffer or on clusters of four
   * - 3
     - 7da5ef0
     - ran through in 2 h 00 min 45 s; every mode met (func slow +0.069 ns), crossings pass;
       ``SIGNOFF FAIL``: ``electrical``, three pins of one net at 2.534 ns of slew against 2.507 ns;
       ``make stagger`` read the earliest G3 arrival as 13.908 ns, below the 14.0 ns of the scan-in bound
     - cf03cfb: electrical round ``7_5_electrical``; fea9fcb: scan-in bound 33.2 ns

Attempt 2. The RTL change of 3655c91 gave a new netlist and so a new placement and tree. On its route the
shift balance round (``7_0_balance``) found the groups spread 0.341, 0.537, 0.398 and 0.493 ns at slow (G1,
G2, G0, G3) and hung 81 delay cells on early clock pins, most of them one ``sg13g2_dlygate4sd1_1`` on all
eight pins of a leaf net (0.21 to 0.29 ns of slew at slow), and four ``sg13g2_dlygate4sd2_1`` on two pins up
to 190 um apart (0.25 to 0.42 ns). The functional round that follows stops when more than 64 clock pins
exceed 0.2 ns, since its local fix cannot serve them, and it found 344. The fix (7da5ef0) puts the delay cell
ahead of the tree buffer when every load of the net is early, so that the buffer keeps driving the pins, and
otherwise gives each cluster of at most four pins within 30 um a cell of its own. On the same route the
groups then spread 0.341 to 0.349 ns at slow after the round (102 cells) and two clock pins exceeded 0.2 ns,
both on tree buffers, which the functional round's local fix took.

Attempt 3 (7da5ef0). The build took 1 h 08 min to GDS on this session's machine and ``make timing`` met
every mode:

.. code-block:: text

   mode     corner       wns_ns     tns_ns    hold_ns hold_tns_ns setup_fail hold_fail
   func     slow          0.069      0.000      0.061      0.000        0        0
   func     fast          1.035      0.000      0.050      0.000        0        0
   bist     slow          0.069      0.000      0.061      0.000        0        0
   bist     fast          1.035      0.000      0.050      0.000        0        0
   shift    slow          1.106      0.000      0.075      0.000        0        0
   shift    fast          7.154      0.000      0.052      0.000        0        0
   capture  slow          1.106      0.000      0.061      0.000        0        0
   capture  fast          7.155      0.000      0.050      0.000        0        0

Sign-off ended ``SIGNOFF FAIL clownfish (not signed off): 24 passed; failed: electrical; open: mutants,
routing, clocks``: ``crossings`` passed (14 of 14), and ``electrical`` found ``_48941_`` (an
``sg13g2_a221oi_1``) driving 290 um to ``_48942_/D`` and an antenna diode at 2.534 ns at slow, against
Liberty's 2.507 ns, in every mode. The last repair round had judged slew on the parasitics from before its
own edits; the flow's final report shows the same three pins. The shift workload, shift simulation, stagger,
four-state, floorplan and routing-layer checks passed inside the run. ``make stagger`` read the earliest G3
arrival in shift at slow as 13.908 ns, under the 14.0 ns from which the scan-in bound of 33.4 ns was derived
(``doc/scan.rst``), so capture would have allowed a branch up to 0.09 ns longer than shift allows.

cf03cfb adds ``7_5_electrical``: the last round's database is extracted in a session of its own, and each
pin over a slew or capacitance limit in any mode at either corner gets an ``sg13g2_buf_8`` beside its net's
driver. On a copy of attempt 3's database it added one buffer, on that net, and ``make timing`` then read
func slow +0.116 ns with hold unchanged and no pin over a limit in any of its sessions. fea9fcb derives the
scan-in bound again from 13.8 ns (33.2 ns); it is an input of placement, and the rebuild gave the same
detailed placement and clock tree databases as cf03cfb, byte for byte.

Attempt 1: build
~~~~~~~~~~~~~~~~

The stages up to ``7_2_eco_shift`` gave the same database as backend_11 (the same 3,127 hold cells of
50,687.1 um2 entered the trim), so the new scan-in bound, an input of placement, changed no cell.

.. code-block:: text

   7_3_trim (reports/7_3_trim_trim.txt)
   margin_ns                                 0.060
   hold cells before                          3127
   hold cell area before um2               50687.1
   swapped for sg13g2_buf_1                   1459
   swapped for sg13g2_dlygate4sd1_1            377
   hold cell area after um2                36767.0

   make timing (reports/final_timing_modes.txt)
   mode     corner       wns_ns     tns_ns    hold_ns hold_tns_ns setup_fail hold_fail
   func     slow          0.003      0.000      0.056      0.000        0        0
   func     fast          1.084      0.000      0.054      0.000        0        0
   bist     slow          0.003      0.000      0.056      0.000        0        0
   bist     fast          1.084      0.000      0.054      0.000        0        0
   shift    slow          0.799      0.000      0.075      0.000        0        0
   shift    fast          7.031      0.000      0.054      0.000        0        0
   capture  slow          0.798      0.000      0.056      0.000        0        0
   capture  fast          7.032      0.000      0.054      0.000        0        0

The worst func path at slow is the merge engine's ``known_root_b[4]`` (+0.003 ns), behind five hold cells
that the linker's ``pair_held_seen`` needs in shift (``runs/backend_12.rst``); the pixel inputs keep
+0.03 ns. Router markers 0 after every ECO round.

Attempt 1: hold cells
~~~~~~~~~~~~~~~~~~~~~

``make hold-cells`` on the final database (the clone of cf03cfb, the same database):

.. code-block:: text

   hold cells 3141, area 36959.3 um2

   master                    cells   area_um2
   sg13g2_dlygate4sd3_1       1249    20395.7
   sg13g2_buf_1               1506    10929.9
   sg13g2_dlygate4sd1_1        377     5472.2
   sg13g2_buf_8                  4       94.3
   sg13g2_buf_4                  4       58.1
   sg13g2_buf_2                  1        9.1

   binding scene             cells   area_um2
   func fast                  1952    19709.8
   shift fast                 1064    15672.8
   func slow                   113     1400.7
   capture fast                 12      176.0

   launch                   capture                  scene           cells   area_um2
   g1 frag_port0            g1 frag0                 func fast         186     2688.9
   g2 linker                g0 out_formatter         func fast         357     2591.0
   port port                g0 pix_if                shift fast        175     2402.3
   g1 pix_if                g2 pix_if                shift fast        140     2179.1
   g2 pix_if                g3 pix_if                shift fast        131     2108.3
   g0 pix_if                g1 pix_if                shift fast        132     2101.1

36,959.3 um2 is 48.2% of release 1.0's 76,678 um2 by the same script, within the half (38,339 um2) that
1.1 asks for.

Attempt 1: sign-off
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/clownfish.toml -j 10 --record`` inside ``make signoff``, item by item as reported:

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  grid         11 of 11 items passed
   FAIL  crossings    13 of 14 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   37 of 37 items passed
   PASS  corners      18 of 18 items passed
   PASS  slack        78 of 78 items passed
   PASS  coverage     3 of 3 items passed
   OPEN  routing      5 of 6 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  macros       15 of 15 items passed
   PASS  constrained  33 of 33 items passed
   OPEN  clocks       29 of 32 items passed
   PASS  sdc          40 of 40 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  rtl          6 of 6 items passed
   OPEN  mutants      1 of 2 items passed
   PASS  lvs          25 of 25 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL clownfish (not signed off): 24 passed; failed: crossings; open: mutants, routing, clocks

``crossings`` failed on the SPI write word: ``write_word_g3``, the first core register of each of the 23
bits, fed the register file, and the entry listed them as synchronizers. ``routing`` and ``clocks`` are open
on the pending rows of 1.0 alone: the bond pads counted as wires above Metal5, and the shift port skew,
now 5.47 ns at slow (3.45 typical, 2.36 fast; 1.0: 8.28 ns). ``mutants``: 21 of 30 caught (1.0: 20), the
control passes. Static drop at the full-rate workload: 0.15% on VDD (1.81 mV) and 0.14% on VSS, from the
run's ``ir`` logs; power 38.558 mW. Sign-off's own figures: setup slack 0.00341 ns, hold slack 0.0516 ns.

Beside the run, in the same clone and on its final database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - shift workload, ``signoff run signoff/clownfish_shift.toml --only power,ir`` (own ``--out``)
     - power 53.915 mW, drop 0.17% on VDD (2.05 mV) and 0.22% on VSS (2.60 mV); power and ir pass
   * - ``make shift-sim``
     - SHIFT PASS, 3,118 bits through each of the eight chains of 941, none wrong
   * - ``make stagger``
     - STAGGER PASS: steps 1.070, 1.073, 1.044 ns at fast; group skew at most 0.271 ns at fast and
       0.407 ns at slow; earliest G3 arrival in shift at slow 14.113 ns, above the 14.0 ns that the
       scan-in bound of 33.4 ns assumes
   * - ``make four-state``
     - FOUR-STATE PASS
   * - ``make check-floorplan``
     - pass, chains of 941 in the order G3, G2, G1, G0
   * - ``make check-routing-layers``
     - ROUTING LAYERS PASS, 41,557 signal nets, none above Metal5


Open
----

- Not signed off: mutants (21 of 30 against 85%), the routing tool row and the shift port skew, as in 1.0.
- The functional round ``7_1_eco_func`` still splits nets by ``repair_design`` on the session's wire-load
  estimates: in this run one of its ``sg13g2_buf_1`` drove 0.325 pF once routed, and func setup at slow read
  -1.323 ns on the extraction after the round. The last round repaired it (func slow -1.344 ns before,
  +0.116 ns at the end), but the estimate of that round's repair is not to be trusted for new nets.
