backend_06: estimates from the extraction rules, ECO rounds on the routed database, full sign-off
===================================================================================================

The frozen RTL of 794210f was taken from synthesis to GDS by ``make gds`` on eight threads with the flow
of 1e959eb, in a new build folder. Sign-off ran in parts with their own output folders, each with
``--record``: all checks but mutants, gatesim, drc and lvs (part a, 11.6 min on six jobs), drc and lvs
(part b), gatesim (23.4 min on four jobs), and mutants (18.5 min on four jobs, without ``--record``), then
the shift-workload power and drop run of ``signoff/clownfish_shift.toml``.

Causes and fixes
----------------

In backend_05 the func setup misses appeared only under extracted parasitics. The placement, tree and
route stages estimated wires with the tech LEF's layer values, which give Metal3 0.49 ohm and 0.092 fF a
micron, against about 1.5 ohm and 0.18 fF in the extraction rules. The stages now read the flow
platform's correlated layer values in place (``set_estimate_rc`` in ``flow/setup.tcl``).

With the new estimates placement repair filled the channel between limit and equiv0, through which every
wire across row N passes, and global routing overflowed::

    Metal2          357334        100236           28.05%             0 /  3 / 47
    Metal4          659925         62130            9.41%             0 /  3 / 119
    Total          2540915        354198           13.94%             2 /  7 / 179

A soft placement blockage keeps the channel free of logic, and Metal2 and Metal3 lose 0.45 and 0.3 of
their capacity (0.5 and 0.35 before). One gcell at the edge of limit kept an overflow of 1 for a clock
net through 50 iterations (capacity 0); up to three such gcells are now let through to detailed routing,
which ended with 0 markers. A region adjustment over the channel was tried first and made it worse
(3,158).

Repair after the tree stopped on a net that ended on a clock gate (RSZ-3006), so clock gates are no longer
kept cells. Eight delay cells between the ``rst_n`` pad and its loads move the test-mode release past the
capture clock. The pad links of the power grid are split into fingers clear of the other net's straps,
and the reserved corner is filled.

Two ECO rounds on the routed database repair with parasitics extracted in a session of their own, since
extraction rewrites the wires it reads and detailed routing then stopped on them (DRT-1010). The
functional round freed the hold cells for setup repair, because shift hold repair had put nine delay
cells on a pixel input.

.. list-table:: Flow, slow setup and worst hold in ns (flow's own timing; the output bus reads about -4.7
   in every session with two corners loaded and is not a sign-off figure)
   :header-rows: 1

   * - stage
     - setup, slow, worst other than the output bus
     - hold, worst corner
     - cells
   * - tree and shift hold repair (placement estimate)
     - +0.04 (func), -0.16 (shift)
     - +0.045 (func), +0.018 (shift)
     - 43,119, 4,555 hold cells
   * - global route, after repair
     - -0.02
     - +0.012
     -
   * - routed, extracted
     - -1.59 (142 endpoints)
     - -0.101
     - 43,299
   * - functional ECO round
     - -0.33 (1 endpoint)
     - -0.009
     - 136 added, 68 resized
   * - shift ECO round (shift mode)
     - +0.257
     - +0.074
     - 501 added
   * - final
     - -0.33
     - +0.049
     - 43,941, 5,213 hold cells, 108 diodes, 63.7%

Detailed routing: 0 markers after routing (48 min for the route stage), and 0 after each ECO round.
Layout picture: ``backend_06_final.png``.

Sign-off
--------

.. list-table:: Part a (build/signoff/clownfish)
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, size, equiv, rtl, structure, crossings, placement, macros, grid,
       antenna, power, ir, corners, parasitics, constrained, exceptions, sdc, goals
     - pass; power 38.11 mW, drop 0.154% on VDD (1.85 mV) and 0.121% on VSS
   * - slack
     - open, 71 of 78 (64 in backend_05): func and bist setup -0.968 ns at slow on 125 endpoints (-3.545 on
       1,233 before), +0.98 typical, +1.01 fast; hold met in every mode but capture; shift setup -0.162
       ns at slow (2 endpoints), shift hold met (-0.416 before); capture setup -1.103 ns on seven
       scan-in branches; capture removal -2.476 ns at slow from ``spi_cs_n`` (44 endpoints; the
       ``rst_n`` removal of -3.07 ns is gone)
   * - clocks
     - open, 29 of 32: clock pin slew 133.9 ps passes (249 before); shift port skew 8.40 ns at slow over
       the 37 port registers of the staggered groups
   * - electrical
     - open, 13 of 37: 23 pins over slew at slow (worst 3.56 ns on a 344 um two-pin net), 8 over 300 fF,
       fanout 16 on the spi clock root buffer
   * - routing
     - open, 5 of 6: no short and no open (one VDD to VSS short before); top_layer counts the 37 signal
       ports' bond-pad pins on TopMetal2
   * - record
     - failed on the stale pending row for record, which is removed; 17 figures were written to
       ``runs/signoff.csv``

.. list-table:: Part b (build/signoff/decks, 72 min on five jobs)
   :header-rows: 1

   * - check
     - result
   * - lvs
     - every item passes (25); the one VDD to VSS short of backend_05 is gone, and the check failed only
       on its stale pending row, which is removed
   * - drc
     - open, 3 of 7 (12 rules failed in backend_05): local density under 25% in 800 um windows of Metal2
       (7), Metal3 (5) and Metal4 (1), and one TM1.b marker at (1066.58, 2040.86) um by the north VSS pad
       link; the slits, the TopVia2 widths, Activ, Metal1 and Metal5 and every global density pass

.. list-table:: Other parts
   :header-rows: 1

   * - run
     - result
   * - gatesim
     - every bench run passes on the synthesized and the final netlist (22 items); the check failed
       only on its stale pending row, which is removed
   * - mutants
     - 20 of 30 caught (66.7%, bar 85%), control 15 of 20 (75%, bar 70%), as at 7d55227
   * - shift workload (``clownfish_shift.toml``, power and ir)
     - pass: 54.86 mW, drop 0.217% (2.60 mV), limit 1.6%

The shift workload is the bench's new ``scan_power`` run: random data through every chain for 4,096
tester cycles of 20 ns, then a flush that checks ``out_data`` stays 0 once zeros fill the chains. The
bench's ``shift`` run could not serve, since it returns to functional operation, where the core clock
runs at 8.6956 ns (sign-off refused the period), and at 20 ns it fails on throughput.

Own scripts
-----------

``make shift-sim SHIFT_ODB=build/flow/final.odb``: 3,120 to 3,122 bits through each of the eight chains
of the final netlist, none wrong (``SHIFT PASS``), and 100% of pins annotated with shift activity.

``make stagger`` on ``final.odb`` with the sign-off parasitics: steps at the fast corner 1.306, 1.080 and
1.161 ns (bar 1.0), group skew at fast 0.295 ns at most; at slow the skew of G0, G2 and G3 is 0.699, 0.616
and 0.640 ns, over the 0.6 ns bar, so the script fails.

Not done
--------

The fill leaves routed windows of Metal2 to Metal4 under 25%, since its squares of 2.4 um 1.2 um apart do
not fit between the wires; a finer pattern in those windows was not tried.

The last functional setup misses, the ``spi_cs_n`` removal in capture, the scan-in branch setup in
capture and the slew, capacitance and fanout items need a further ECO round that this run did not make.
