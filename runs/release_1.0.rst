release_1.0: make signoff from a clean checkout
==============================================

The release run rebuilt the design from a clean clone of the repository with the installed tools, on eight
threads, and signed it off with ``make signoff``.

Steps
-----

#. Clone of 170b8fc into an empty folder, ``make gds timing``. Synthesis, floorplan, macros, scan, grid,
   placement and the clock tree ran in 14 min 29 s. The route stage then stopped: with no overflowed
   gcell the router writes no congestion report, and the stage opened it anyway (in the old build folder it
   had read a report of an earlier run). The fix, 9abfd77, was committed in the clone.
#. ``make gds timing`` again in the same clone at 9abfd77: make found every stage up to the clock tree up
   to date by the content of its inputs and started at the route stage. Route, the four ECO rounds, the
   final stage, GDS and ``make timing`` took 2 h 4 min 55 s.
#. The clone was moved to 4e776fa, which changes only the pending rows, the scan and clocking documents
   and the backend_08 record, none of them an input of a flow stage. ``make handoff`` (2 min 21 s) and
   ``make signoff`` then ran in it. ``make signoff`` found the GDS and the timing reports up to date and
   ran both sign-off configurations and the project's own scripts.

The database equals that of backend_08, built in the old build folder from the same route: the final
DEF and the final netlist have the same checksum, and the stage reports of the clock tree, route, every
ECO round, the final stage and the scan chains are identical. Thread counts are pinned (``NUM_THREADS``
is part of every stage's input hash).

Sign-off
--------

``signoff run signoff/clownfish.toml -j 10 --record --out build/signoff/clownfish`` (part of ``make
signoff``, 1 h 17 min)::

    PASS  slack        78 of 78 items passed, 289 s
    PASS  electrical   37 of 37 items passed, 269 s
    OPEN  clocks       29 of 32 items passed, 616 s
    OPEN  routing      5 of 6 items passed, 709 s
    PASS  gatesim      22 of 22 items passed, 1619 s
    OPEN  mutants      1 of 2 items passed, 2478 s
    PASS  lvs          25 of 25 items passed, 2492 s
    PASS  drc          3 of 3 items passed, 4654 s
            note: not counted: 894 markers inside black boxes, where a bond pad meets its I/O cell
            (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    SIGNOFF OPEN clownfish (not signed off): 25 passed; open: mutants, routing, clocks; not applicable:
    lock, frozen, rebuilt, levels, faults, record

The clone has no lock folder beside it, so ``lock`` had nothing to compare there; in the project's own
folder ``lock`` passes (2 of 2, run b08a of backend_08). ``record`` wrote its 17 figures to
``runs/signoff.csv``.

.. list-table:: Figures of the release run
   :header-rows: 1

   * - item
     - value
   * - setup, slow (func and bist; shift; capture)
     - +0.163 ns (``pix_data[15]``); +0.337 ns; +0.322 ns
   * - setup, fast (func)
     - +1.069 ns
   * - hold, worst (fast, every mode)
     - +0.057 ns
   * - port skew, func at slow
     - core_clk 0.200 ns, pix_clk 0.228 ns, spi_sclk 0.014 ns
   * - port skew, shift at slow (open)
     - 8.28 ns (typical 5.11, fast 3.41)
   * - clock pin slew, typical
     - 125.9 ps
   * - slew, capacitance, fanout
     - no pin over in any mode or corner
   * - power and drop, full-rate workload
     - 38.03 mW; 0.154% (1.85 mV) on VDD, 0.117% on VSS
   * - coverage on RTL
     - 98.92% lines, 97.69% branches
   * - mutants
     - 20 of 30 (66.7%, open), control 16 of 20 (80%)
   * - bench
     - 16 of 16; the runs took 61 s under the load of the other checks (47 s alone in b08a)
   * - cells, area
     - 43,676 standard cells, 885,113 um2; die 5,803,281 um2

``signoff run signoff/clownfish_shift.toml --only power,ir -j 3 --out build/signoff/clownfish_shift``
(7 min): power 54.53 mW at the shift workload (random data through every chain at 20 ns), drop 0.171%
(2.05 mV) on VDD and 0.217% (2.6 mV) on VSS against 1.6%; ``SIGNOFF PARTIAL`` with power and ir passed.

Own scripts and the end of ``make signoff``
-------------------------------------------

``make signoff`` took 1 h 38 min after the build and ended::

    PASS gds
    PASS timing
    SIGNOFF OPEN clownfish (not signed off): 25 passed; open: mutants, routing, clocks; not applicable: ...
    SIGNOFF PARTIAL clownfish_shift (not signed off): 2 passed; not run: ...
    PASS shift-sim
    PASS stagger
    PASS four-state
    PASS check-floorplan
    PASS check-routing-layers
    make signoff: 1 of 9 parts failed, 1 h 38 min in all

The failed part is the whole sign-off run, whose verdict is ``SIGNOFF OPEN`` and not ``SIGNOFF PASS``, so
the release is not signed off. The own scripts gave: SHIFT PASS with 3,120 to 3,122 bits through each
chain and none wrong; STAGGER PASS with ``build/stagger/stagger.txt`` identical to backend_08's (steps
1.423, 1.185, 1.263 ns at fast, group skew at most 0.193 ns at fast and 0.477 ns at slow); FOUR-STATE
PASS; the floorplan and scan check passes; ROUTING LAYERS PASS on 43,338 signal nets and 329,934 vias,
none above Metal5.

``make handoff`` wrote the GDS, the LEF abstract, Liberty at slow, typical and fast (each in a session of
its own), the netlists with and without physical cells, SPEF at each corner and the SDC of each mode, in
2 min 21 s.

What is open
------------

- ``clownfish:clocks``: shift port skew, the stagger by design (``signoff/pending``).
- ``clownfish:routing``: the tool counts the bond pads as signal wires on TopMetal2; ``make
  check-routing-layers`` stands in.
- ``clownfish:mutants:all``: 20 of 30; each survivor's reason is in ``doc/verification.rst``.
- Review case S2.
- ``make signoff`` did not run in one uninterrupted piece from an empty clone: the route fix came between
  the first build and the rest, and the clone was moved to a commit with new pending rows before the
  sign-off part. No flow input changed between 9abfd77 and 4e776fa.
