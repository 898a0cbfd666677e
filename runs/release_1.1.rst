release_1.1: first release run of 1.1, make signoff from an empty clone
=========================================================================

``make signoff`` was started in an empty clone of 5e5802c (RTL of 4b6eef0, flow with the hold-cell trim
stage, the pixel input balance cell ``sg13g2_dlygate4sd3_1`` and the scan-in bound of 33.4 ns), on eight
threads, with the installed tools, and ran without a change or a restart. The build (``make gds`` from
synthesis, then ``make timing``) took 2 h 43 min. The sign-off run itself took 1 h 38 min and ended ``SIGNOFF FAIL clownfish (not signed off): 24 passed; failed: crossings; open: mutants, routing, clocks``; the session's end then stopped ``make signoff`` in its next part, the shift workload's power and drop, so its own scripts did not run inside it; they and the shift workload were run beside it in the same clone, on the same final database, and are given below as such. No file of the clone's repository was changed;
the checks run beside it wrote only their own output folders.

The run met every mode at slow and fast and halved the hold-cell area, but sign-off's ``crossings`` check
failed on the SPI write word, a row that release 1.0 passed, so 5e5802c is not released as 1.1. The RTL fix
is 3655c91 (design review H18); it needs the next release run.

The clone has no lock folder beside it, so ``lock`` had nothing to compare there (the bench and its cases
are unchanged since the lock; ``make bench`` in the project folder passes ``lock``, 3 of 3, on 3655c91).

Build
-----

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

Hold cells
----------

``make hold-cells`` on the run's final database:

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

Sign-off
--------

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

- ``crossings``: the SPI write word (23 bits from ``u_spi_slave.write_address`` and ``write_data`` into
  ``u_reg_file.write_word_g3``) had neither a synchronizer's structure nor a qualifier; fixed in the RTL at
  3655c91, not yet through a release run.
- Func setup at slow is met by +0.003 ns only; the relocation of hold delay (00af82d) gave +0.034 ns on the
  same database in backend_12c but came after this run's commit.
