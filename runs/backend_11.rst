backend_11: first build of the reversed shift-group order
=========================================================

This run built the RTL of 4b6eef0, whose units run against the data flow in shift (``runs/rtl_freeze.rst``),
with the flow of a597595, in a fresh clone, on eight threads. ``make signoff`` was
started in the empty clone at 4b6eef0 and stopped after 18 min in the clock tree stage: the tree builder's
clock net repair took the 600 um wire from the core clock pad to the clock control for a long wire and
could not buffer it, since its loads are kept (RSZ-3006). a597595 puts one buffer beside the loads, and
``make gds timing`` then ran from the clock tree stage on in the same clone, the earlier stages being found
up to date by content: 1 h 42 min (6,148 s) to GDS and the timing of every mode. This is a development
build, not the release run of 1.1, and sign-off was not run on it.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - backend_11
   * - hold cells after the clock tree (``5_cts_cells.txt``)
     - 4,247
     - 2,167
   * - func slow setup, core clock, global-route estimate
     - -1.46 ns
     - +0.21 ns
   * - func slow setup, core clock, extracted, same route before the ECO rounds
     - -3.22 ns
     - -0.36 ns
   * - router markers, overflowed gcells
     - 0, 0
     - 0, 0
   * - func and bist setup at slow (``make timing``)
     - +0.163 ns
     - -0.065 ns, 4 endpoints
   * - hold at fast, func and bist
     - +0.057 ns
     - +0.055 ns
   * - shift and capture hold at slow
     - met
     - -0.202 ns, 8 endpoints (``pix_data`` pads into ``u_pix_if.data_pad``)
   * - shift and capture hold at fast
     - +0.057 ns
     - -0.024 ns, 3 endpoints
   * - shift setup at slow
     - +0.337 ns
     - +0.543 ns
   * - standard cells, routed
     - 43,676
     - 41,780
   * - standard-cell area, routed utilization
     - 885,113 um2, 63.5%
     - 857,489 um2, 62.2%
   * - hold cells and their area (``make hold-cells``)
     - 4,717, 76,678 um2
     - 3,138, 50,707 um2 (66%)
   * - stagger steps at fast (``make stagger``)
     - 1.423, 1.185, 1.263 ns
     - 1.072, 1.077, 1.045 ns (pass)
   * - group skew, fast and slow
     - 0.193 and 0.477 ns at most
     - 0.270 and 0.407 ns at most (pass)

The global-route estimate now lies 0.57 ns from the extraction of the same route, against 1.75 ns in
1.0, with the routing-layer values fitted in ``runs/correlation_1.0.rst``.

Shift groups in flip-flops, from the chain report (eight chains of 941): G3 1,646, G2 1,879, G1 2,815,
G0 1,188.

Hold cells
----------

.. code-block:: text

   hold cells 3138, area 50707.0 um2

   binding scene             cells   area_um2
   func fast                  2064    33704.3
   shift fast                  976    15692.7
   capture slow                 97     1293.7
   capture fast                  1       16.3

   launch                   capture                  scene           cells   area_um2
   g2 linker                g0 out_formatter         func fast         357     5829.7
   g3 peak_finder           g2 linker                func fast         250     4082.4
   g2 linker                g2 linker                func fast         184     3004.6
   g1 frag_port0            g1 frag0                 func fast         182     2972.0
   g1 merge_engine          g1 merge_engine          func fast         181     2955.7
   g1 line_assigner         g0 out_formatter         func fast         150     2449.4
   g1 pix_if                g2 pix_if                shift fast        140     2286.1
   g0 out_formatter         g0 out_formatter         func fast         138     2253.5
   g0 pix_if                g1 pix_if                shift fast        132     2155.5
   g2 pix_if                g3 pix_if                shift fast        131     2139.2

The cells that shift needs fell from 3,838 (62,325 um2) to 976 (15,693 um2), as the plan expected: the
datapath and SPI crossings are gone, and the pixel relays take about 130 cells a step. The cells that the
functional modes need at fast rose from 879 (14,354 um2) to 2,064 (33,704 um2), on plain register copies
between the core-clock trees (linker and line assigner into the output formatter, peak finder into the
linker) and on macro pins. In 1.0 the peak list's 2,060 shift cells also covered its functional hold, so
part of this was hidden there; the rest follows the trees of this build, whose insertion rose by 0.56 ns
and whose groups lie 0.355 ns apart at fast in func (``make stagger``). The total is 66% of 1.0's area,
not the half that release 1.1 needs.

A count over the census files of both databases (a one-off reading, not a committed script) found 1,349
of this build's hold cells (22,029 um2) whose endpoints all keep more than 0.30 ns of hold slack in every
mode at both corners, and 2,127 (34,633 um2) in release 1.0. The repairs before routing insert them on
estimated parasitics, and no round takes back what the extracted ones do not need. Whether one cell of such
a chain can go depends on its delay at each corner (about 0.25 ns fast and 0.6 ns slow for a
``dlygate4sd3_1``), which this count does not weigh.

Open
----

- Hold-cell area at 66% of 1.0's: the functional hold at fast between the core-clock trees is now the
  larger part, and its cause was not found in this run.
- The pixel input registers: func setup at slow and shift and capture hold at slow on the ``pix_data``
  pads conflict again (-0.065 and -0.202 ns), as before the multi-mode round of 1.0; the balance cell on
  the pixel input tree was sized for 1.0's trees.
- Four func endpoints at slow (``u_merge_engine.known_root_b``, -0.04 ns) and three shift hold endpoints at
  fast.
- The scan-in bound of 34.4 ns was derived from 1.0's earliest G3 arrival in shift at slow (15.0 ns); it was
  not measured again on this build.
- Not run on this build: sign-off, drc, lvs, the shift simulation, gate simulation, the IR checks.
