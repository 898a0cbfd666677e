backend_07: flow timing correlated with sign-off, clock groups balanced at slow, test-mode constraints
=========================================================================================================

The frozen RTL of 794210f was taken from synthesis to GDS by ``make gds timing`` on eight threads with
the flow of f7965e1, in the existing build folder; synthesis gave the same netlist as in backend_06. The
route stage was started four times (the three stopped runs are described below), and the ECO rounds
twice, the second time without the last functional round.

Flow against sign-off
---------------------

The ECO rounds of backend_06 read -0.33 ns of slow setup, and sign-off read -0.968 ns on the same
database. Timing that database again with flow/timing.tcl, one mode and one corner a session, isolated
two causes. The flow read the kit's Liberty (revision 0.1.4) while sign-off reads the flow platform's
copy (revision 0.1.3, other pin capacitances), and the flow gave both corners the typical extraction,
while sign-off scales the extracted capacitance by 1.12 at slow and 0.88 at fast. With sign-off's cell
views and corner files the flow's figures equal sign-off's.

.. list-table:: backend_06 database, func, one corner a session
   :header-rows: 1

   * - timing
     - slow setup WNS
     - slow setup TNS
     - failing endpoints
     - fast hold WNS
   * - flow, kit Liberty, corner SPEF
     - -1.073
     - -41.704
     - 231
     - +0.016
   * - flow, sign-off's Liberty and corner SPEF
     - -0.968
     - -9.620
     - 125
     - +0.075
   * - sign-off, backend_06 part a
     - -0.968
     - -9.62
     - 125
     - +0.075

The corner SPEFs that the flow now writes (``extract_corners`` in flow/setup.tcl) differ from sign-off's
only in their date line. The ECO rounds read them at each corner, and the final stage writes
``final_typ``, ``final_slow`` and ``final_fast``, which ``make stagger``, ``make timing`` and ``make
handoff`` read.

Clock tree and route
--------------------

The tree is now balanced on slow-corner late arrivals with delay steps of the slow corner, and a tree
net with more than eight loads gets a level of its own (the spi root had 16). On placement estimates
the groups spread 0.26 to 0.44 ns at slow (0.34 to 0.55 in backend_06) and 0.10 to 0.19 ns at fast.
A version that also gave early registers beside tree buffers a shared delay cell spread 0.24 to 0.29 ns,
but left four gcells with an overflow of 1 at the foot of the row N channel, and with those the repair on
the global routes rerouted the channel for every repeater and had not ended after half an hour; it was
stopped and left out. Lower capacity adjustments over the channel alone overflowed 4,123 times.

The route stage now buffers slew and capacitance with 20% margin on placement estimates before global
routing (41 buffers), and repairs only timing on the global routes, since repair_design there again ran
for over half an hour. Global routing ended with a total overflow of 0 (four entries of 1 in the congestion report,
which the stage lets through), detailed routing with 0 markers; the stage took 35 min.

.. list-table:: Func at slow after routing
   :header-rows: 1

   * - timing
     - setup WNS, output bus aside
     - failing endpoints
   * - global route after repair, estimate
     - -1.46 (linker ``request_depth``)
     - 28 reported by repair, output bus included
   * - routed, extracted, one corner a session
     - -3.212 (``request_depth[3]``), TNS -56.59
     - 90

The estimate missed the extracted slack by 1.75 ns on the worst path, all of it on weak gates driving
long nets through the row N channel (up to 4.5 ns of slew at slow, 15 such nets), which the estimate
routed shorter and the repair on global routes no longer buffered. The functional ECO round buffers them.

ECO rounds
----------

Four rounds run on the drawn wires, each in a session of its own, reading the parasitics that the
previous one extracted at each corner.

- 7_0, shift constraints: group balance at the slow corner. Before it the groups spread 0.41, 0.52, 0.46
  and 0.40 ns (G0 to G3, flow session); 19 delay cells went on early registers of G1.
- 7_1, func constraints: ``repair_design``, a buf_8 beside the driver of each of 15 nets that still broke
  a slew or capacitance limit, then setup (margin 0.15 ns) and hold repair; 98 cells added, 98 resized.
- 7_2, shift constraints: a balance cell of 7_0 whose registers came out more than 0.1 ns after the rest
  of their group takes the smallest step (none did after 7_1), then shift setup and hold repair; 393 cells
  added, shift hold from -0.227 ns to +0.059 ns.
- A last functional round after 7_2 was tried and dropped: its ``repair_design`` mended a fanout of 15
  with a chain of ``buf_1`` fanout buffers, which its session judged on placement estimates, and func at
  slow fell from -0.135 ns on 8 endpoints to -1.389 ns (208 ns TNS) once routed and extracted. The final
  stage reads 7_2.

Every round ended with 0 router markers and no antenna violation. After 7_1 the flow read func setup
+0.153 ns at slow in one-corner sessions; the shift round's hold cells on the pixel inputs then took 8 of
their paths under zero.

.. list-table:: Final database, ``make timing`` (one mode and one corner a session, flow extraction)
   :header-rows: 1

   * - mode
     - setup slow
     - setup fast
     - hold slow
     - hold fast
   * - func, bist
     - -0.135 (8 endpoints, TNS -0.493)
     - +1.049
     - +0.201
     - +0.061
   * - shift
     - +0.584
     - +6.099
     - +0.064
     - +0.049
   * - capture
     - +0.361
     - +7.290
     - +0.089
     - +0.051

The eight func misses are all pixel inputs into ``u_pix_if.data_in`` (-0.13 to 0.00 ns): shift hold repair
puts its delay cells on the pad net that the functional input shares, because in shift the pixel input
registers are clocked on G0 while the tester changes the pins at its clock edge. In shift those registers
take ``SCD``, so their ``D`` pins capture nothing; a shift constraint that says so, with that proof, would
keep the delay off the functional path. It needs a rebuild from placement and was not made in this run.

Stagger and skew
----------------

``make stagger`` on the final database with the flow's corner files (``build/stagger/stagger.txt``)::

    PASS step G0 -> G1 at fast_1p32V_m40C: 1.426 ns, at least 1.0 ns
    PASS step G1 -> G2 at fast_1p32V_m40C: 1.156 ns, at least 1.0 ns
    PASS step G2 -> G3 at fast_1p32V_m40C: 1.259 ns, at least 1.0 ns
    PASS skew of G2 in shift at slow_1p08V_125C: 0.473 ns, at most 0.6 ns
    STAGGER PASS

.. list-table:: Group skew in shift, ns
   :header-rows: 1

   * - corner
     - G0
     - G1
     - G2
     - G3
   * - fast, backend_06
     - 0.295
     - 0.176
     - 0.225
     - 0.227
   * - slow, backend_06
     - 0.699
     - 0.477
     - 0.616
     - 0.640
   * - fast, backend_07
     - 0.157
     - 0.160
     - 0.197
     - 0.137
   * - slow, backend_07
     - 0.323
     - 0.328
     - 0.473
     - 0.354

The earliest G3 arrival in shift at slow is 15.099 ns, so the scan-in bound of 34.4 ns, derived from
15.0 ns, still lies within the shift budget.

Hold cells
----------

``openroad -db build/flow/7_2_eco_shift.odb scripts/hold_cells.tcl`` follows each chain of hold delay
cells to the registers at both ends. Of 4,718 hold cells (10.8% of the 43,661 standard cells), the
crossings that carry most are::

    hold   2060  u_peak_finder g1 -> u_linker g2 D
    hold    550  u_linker g2 -> u_merge_engine g3 D
    hold    214  u_spi_slave spi -> u_reg_file g1 D
    hold    208  u_reg_file g2 -> u_reg_file g3 D
    hold    192  u_reg_file g1 -> u_reg_file g2 D
    hold    160  u_pix_if pixin -> u_pix_if pix D
    hold    151  u_line_assigner g3 -> u_out_formatter g0 D
    hold    139  u_pad_pix_data_  -> u_pix_if pixin D

The peak batch from the peak finder (G1) to the linker (G2) carries 44% of them. Shifting puts one
stagger step between those groups, and the batch's 240 bits need about 1.2 ns each at the fast corner.
No area was recovered in this run.

Own checks on the final database
--------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make shift-sim SHIFT_ODB=build/flow/final.odb``
     - SHIFT PASS, 3,120 to 3,122 bits through each of the eight chains, none wrong
   * - ``make stagger``
     - STAGGER PASS at fast and slow
   * - ``make four-state``
     - FOUR-STATE PASS
   * - ``make check-floorplan``
     - pass, chains 939 to 940 (0.11%), order G3, G2, G1, G0
   * - ``make check-routing-layers``
     - ROUTING LAYERS PASS, 43,336 signal nets, none above Metal5

Final figures: 43,661 standard cells, 4,718 hold cells, 158 antenna diodes, 884,995 um2 of standard cells,
utilization 63.5% of the L-shaped core, 0 router markers. Layout picture: ``runs/backend_07_final.png``.

Sign-off
--------

``signoff run signoff/clownfish.toml --only lock,design,bench,coverage,size,equiv,rtl,structure,crossings,
frozen,placement,macros,grid,routing,antenna,power,ir,corners,parasitics,slack,clocks,electrical,sdc,
constrained,exceptions,rebuilt,levels,goals,faults -j 5 --record --out build/signoff/clownfish`` took
13 min::

    OPEN  routing      5 of 6 items passed, 357 s
    OPEN  electrical   29 of 37 items passed, 561 s
    OPEN  slack        76 of 78 items passed, 564 s
    OPEN  clocks       27 of 32 items passed, 733 s
    PASS  ir           2 of 2 items passed, 794 s
    SIGNOFF PARTIAL clownfish (not signed off): 21 passed; open: routing, slack, clocks, electrical;
    not applicable: frozen, rebuilt, levels, faults, record; not run: mutants, gatesim, drc, lvs

.. list-table:: Sign-off, backend_06 against backend_07
   :header-rows: 1

   * - item
     - backend_06
     - backend_07
   * - func and bist setup, slow
     - -0.968 ns, 125 endpoints
     - -0.135 ns, 8 endpoints (pixel inputs)
   * - shift setup, slow
     - -0.162 ns
     - met
   * - capture setup, slow
     - -1.103 ns (scan-in bound 33 ns)
     - met (bound 34.4 ns)
   * - capture removal, slow
     - -2.476 ns from ``spi_cs_n``
     - met
   * - hold, worst
     - met
     - +0.046 ns
   * - slew pins over, slow
     - 23
     - 0
   * - capacitance pins over, slow
     - 8
     - 1 (337.6 fF)
   * - fanout over
     - spi clock root, 16
     - none
   * - clock slew, typical
     - 133.9 ps
     - 127.2 ps
   * - pix_clk port skew, func, slow
     - passes
     - 0.503 ns against 0.5
   * - shift port skew, slow
     - 8.40 ns
     - 8.19 ns
   * - power, full-rate workload
     - 38.11 mW, drop 0.154%
     - 38.03 mW, drop 0.154% (1.84 mV)
   * - power, shift workload
     - 54.86 mW, drop 0.217%
     - 54.53 mW, drop 0.217% (2.61 mV)

The shift workload run (``signoff run signoff/clownfish_shift.toml --only power,ir -j 2 --out
build/signoff/clownfish_shift``) passed both items. Port skew in shift counts from the mean arrival of all
``scan_clk`` registers, 12.0 ns at slow, which G3's 3,620 registers dominate. The 29 G0 port registers
lie about 8 ns before it by the stagger. This run listed the chains' first registers (G3) as
``[[timing.offset]]``; that took only them out of the count, and it would also have taken them out of
func port skew, so the entry was removed again and the item stays pending. The pix_clk port skew in func
comes from the balance round, which counted the pixel input registers with G0, as they are in shift, and
delayed 12 of them; the round must leave the pixel and spi registers alone.

Gate simulation (``--only gatesim -j 3 --out build/signoff/gatesim``) passed 22 of 22 items in 31.6 min,
every bench run on both netlists; its ``--record`` item failed only because a run of that check alone
writes no figure. In ``--only drc,lvs -j 5 --out build/signoff/decks`` lvs passed 25 of 25 items; drc had
not finished when this record was written; the mutants check was not run on this database (the RTL and bench are
those of the mutants run of ef6fbab: 20 of 30, control 16 of 20). The density rules alone were run on a GDS
of the backend_06 DEF with the new fill and reported no item.

Open after this run
-------------------

- Func setup on the eight pixel inputs: a shift constraint that keeps hold repair off the ``D`` pins of the
  pixel input registers, which take ``SCD`` while shifting, with that proof. It changes the constraints and
  so needs a rebuild from placement.
- The balance round must skip the pixel and spi registers, and a shift round that adds hold cells must
  buffer the nets they overload (the 337.6 fF pin).
- A last functional round needs repair that is judged on routes, not on placement estimates.
- drc of the backend_07 GDS and the whole sign-off run in one piece, then ``make signoff`` from a clean
  checkout. doc/scan.rst still gives the chains, stagger and scan-in figures of backend_06.
