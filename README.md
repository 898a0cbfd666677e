# Clownfish-SLP

Clownfish-SLP is a laser profile processor. It sits between a CMOS sensor and the host, takes two 8-bit
pixels per 100 MHz pixel clock, finds up to 16 intensity peaks in each 1,024-pixel readout line (one
profile column), links them column to column into fragments with a streaming union-find, and at the end
of each frame assigns every fragment to one of eight projected laser lines with a Viterbi pass. Column
points and the fragment-to-line map leave on an 8-bit bus with a forwarded clock, and an SPI slave
carries the registers, the depth-limit table and memory BIST.

The chip is implemented in IHP SG13G2 as one flat core at 115 MHz inside a 64-pad ring, with six SRAM
macros, an L-shaped core whose northeast corner is kept empty, full scan on eight chains with staggered
shift clocks, and the project's own Yosys and OpenROAD flow. The sign-off level is `clownfish`.

![Routed design, run layout_slew_groups of 3824574 (the RTL before the carry)](runs/layout_slew_groups_final.png)

Release 1.5 is the tree of commit 6c65b8f. Its release run (`runs/release_1.5.rst`, run release_1.5) was
`make signoff` in a clone of that commit on eight threads. It ended with `SIGNOFF OPEN clownfish (not signed
off): 25 passed; open: mutants, routing, sdc`, open only on rows of `signoff/pending`, so release 1.5 is
**not signed off**. In that run every mode met setup and hold at the slow and the fast corner, drc and lvs
passed on the GDS with seal ring and fill, and the bench passed on the RTL and on both netlists. The
release record lists its thin margins and what it left open.

The tree after release 1.5 keeps the fragments of a frame in depth order in the cases that release missed.
The merge engine keeps, for each labelled peak of the previous column, its fragment and a list place; each
fragment's node sits at one of its peaks and moves to the fragment's next peak when that peak ends; a union
makes the later fragment's joined peak cross the ended nodes between the joined peaks; and a node that
moves up past live peaks carries with it the ended nodes that must stay before it (specification, Merge
engine, List places). The line assigner raises each candidate's start key to the largest key of the
candidates before it in the list that share a column with it. Of two fragments that share columns where
one lies above the other in every column that they share, the upper one reaches the pass first: the bench's
enclosure, union and forked-union frames give the expected code bytes on the RTL, and
`make order-check` finds no pair out of order in 12,000 model frames of lines that fork once and 8,000 in
which lines fork in every column. The carry reads every node between the last place passed and the moving
node, so its cycles are not bounded by `PEAKS` (known issues below). The flow gives each group of slow clock
pins one buffer (`flow/eco.tcl`), sets 5.0 um between the TopMetal2 rings and between the fingers of each
supply pad link, and sizes the core for 53.4% at synthesis.

Run layout_slew_groups (`runs/layout_slew_groups.rst`) is `make signoff` of 3824574 on eight threads, on the
routed stages of run layout_wide_space, whose RTL is that of 5f55209, the tree's RTL before the carry. Its
sign-off reads `SIGNOFF OPEN`, open only on the pending rows: every timing item passes (func setup +0.0098
ns at slow, hold +0.033 ns), drc 3 of 3, lvs 26 of 26, gatesim 24 of 24, and every other part of `make
signoff` passes, the shift stagger (1.040, 1.064 and 1.029 ns at fast) and `make clock-groups` included.

Run layout_carry (`runs/layout_carry.rst`) is `make signoff` of 5c37457, the current RTL, from synthesis on
eight threads. It was stopped in the hold-cell trim round, after routing with no marker and before the
GDS: no sign-off check has read the layout of the carry. Synthesis gives 50,500 standard cells without
buffers (48,990 on 5f55209), and the floorplan, which sizes the core for 53.4% at synthesis, grows the die
to 2,511 um (2,499 um before). The figures in the table below are those of layout_slew_groups unless a row
names another run. **This RTL has not been signed off**.

Known issues:

- The carry's walk is not bounded by `PEAKS`. It takes five cycles for each node between the place of the
  first peak that a moving node passes and the node, so a column next to the heaviest known one (358 cycles
  at `PEAKS` 16) passes the 512-cycle budget with a walk of 30 nodes, and a column that does little else
  with about 84: `make column-walk WALK_PIECES=100` reads 601 cycles and fails. Such walks need ended
  fragments, candidates or not, piled between two lines that a fragment's node later passes.
- The layout of the carry is unfinished (run layout_carry): its ECO rounds, GDS, sign-off and the
  project's own scripts have not run. In its functional ECO round func setup read -0.036 ns at slow on the
  round's estimates (`u_merge_engine.track_link[98]`); layout_slew_groups kept only +0.0098 ns.
- Mutant 28 of the draw of 5c37457, the place that a union's crossing moves read at peak 7, survives: with
  the carry, `union_passed_deep` comes out in order even when that crossing fails. Frames of the forks
  generator in which the crossing changes the map exist with the union at other peaks, none was found at
  peak 7 (`signoff/pending`).
- TM2.bR is not read by sign-off's drc nor, as installed, by the kit's deck for two wide lines;
  `make check-wide-space` stands in for it.

Releases 1.4 (bea2e1e, `runs/release_1.4.rst`), 1.3 (8168de4, `runs/release_1.3.rst`), 1.2 (390e7b9,
`runs/release_1.2.rst`), 1.1 (fea9fcb, `runs/release_1.1.rst`) and 1.0 (4e776fa, `runs/release_1.0.rst`)
stay buildable from their commits. The last four side by side, each figure from the release run of its
commit (1.1 and 1.0 in their records):

| Figure | Release 1.2 (390e7b9, release_1.2) | Release 1.3 (8168de4, release_1.3) | Release 1.4 (bea2e1e, release_1.4) | Release 1.5 (6c65b8f, release_1.5) |
|---|---|---|---|---|
| Hold cells, area (`make hold-cells` on the final database) | 2,525, 29,689 um2 (the same cells) | 2,716, 31,278 um2 | 2,924, 34,067 um2 | 2,851, 31,064 um2 |
| Standard cells, area, routed utilization of the L-shaped core | 41,461, 838,852 um2, 61.4% | 41,007, 835,849 um2, 61.3% | 42,562, 852,108 um2, 62.0% | 42,877, 855,851 um2, 62.2% |
| Func setup at slow (sign-off) | +0.116 ns | +0.074 ns | +0.141 ns | +0.218 ns |
| Hold at fast (sign-off) | +0.050 ns in every mode | +0.050 ns in every mode | +0.055 ns in every mode | +0.051 ns in shift, +0.054 ns in func, bist and capture |
| Func power, drop (full-rate workload) | 38.34 mW, 0.140% | 38.76 mW, 0.151% | 38.42 mW, 0.130% | 38.85 mW, 0.172% |
| Shift power, drop (shift workload) | 53.74 mW, 0.216% | 53.94 mW, 0.218% | 54.08 mW, 0.211% | 54.33 mW, 0.209% |
| Port skew at slow, pix_clk in func; shift | 0.356 ns; 0.179 ns in G0, 0.120 ns in G3 | 0.126 ns; 0.312 ns in G0, 0.112 ns in G3 | 0.309 ns; 0.065 ns in G0, 0.092 ns in G3 | 0.123 ns; 0.216 ns in G0, 0.059 ns in G3 |
| Mutants, whole draw and control | 21 of 30, 18 of 20 | 21 of 30, 17 of 20 | 21 of 30, 18 of 20 | 21 of 30, 18 of 20 |
| `column_cycles`, `assigner_cycles` (bench) | 138, not measured | 138, 53,365 | 149, 46,928 | 150, 46,928 |
| Review case S2 and frames with a side piece (code bytes) | 0x08 | 0x89 | 0x89; also 0x89 for S2 on a falling surface and for a steep start (0x08 on 1.3) | 0x89, also for S2 on a falling surface and for a steep start; 0x88 0x90 for the three frames with a side piece (1.4: 0x00 0x80, 0x00 0x80, 0x99 0x80) |
| Sign-off verdict | `SIGNOFF OPEN`: mutants, routing, sdc | `SIGNOFF OPEN`: mutants, routing, sdc | `SIGNOFF OPEN`: mutants, routing, sdc | `SIGNOFF OPEN`: mutants, routing, sdc |

The open rows of release 1.5 are:

| Pending row | In plain words |
|---|---|
| `clownfish:mutants:all` | 21 of 30 mutants caught against 85%, after three attempts; every survivor leaves the ports as they are at every instant, or sends the same bytes at other times, which the interface leaves free; the nine survivors are the faults of 1.4's draw; the control draw passes (18 of 20), and its survivors 92 and 97 are traced to the ports in the verification plan |
| `clownfish:routing` | tool row: the check counts the bond pads, which are the signal ports' pins on TopMetal2, as wires above Metal5; `make check-routing-layers` stands in and passes |
| `clownfish:sdc:input_delay/shift`, `clownfish:sdc:output_delay/shift` | tool rows: the check reads the shift port delays, given against `scan_clk` at the `core_clk` pad, against the group clock's edge at its multiplexer output, 0.928 ns later at slow in release 1.5; `make clock-groups` stands in (every endpoint timed as with the tester clock alone, under which the same delays passed in 1.1) |

On the tree, the mutants row states the draw of 5c37457: 20 of 30 caught in the whole design and 18 of 20
in control logic (passes), in the CI dry runs of c78ac69 and 2ea21a2. Survivor 28 of that draw, the place that a union
moves read at peak 7, was caught on 5f55209 by `union_passed_deep`; with the carry that frame comes out in
order even when the union's crossing fails, and no frame with the crossing at peak 7 that changes the map
has been found yet.

The tree's pending list adds one row, a miss with its figure:

| Pending row | In plain words |
|---|---|
| `clownfish:goals:die_area_um2` | not met, 6,305,121 um2 (2,511 um square) against 5,803,281: the netlist of 64388b1 would already have filled 65.9% of the frozen core at placement, above the floorplan check's 65%, and the netlist of 5c37457 is larger |

## Targets and measured results

Each row gives the figure of the run that its last column names: layout_slew_groups (`make signoff` of
3824574, whose RTL is that of 5f55209, before the carry; `runs/layout_slew_groups.rst`), layout_carry (the
unfinished layout of 5c37457, the current RTL; `runs/layout_carry.rst`), the CI dry run of 2ea21a2 or of an
earlier commit named, or the target named on the tree. Misses are marked. Earlier figures are in the run
and release records.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, func and bist, sign-off | 8.6956 ns | setup +0.0098 ns at slow (`u_merge_engine.track_link[14]`); hold +0.033 ns at slow, +0.049 ns at fast (func, capture), +0.056 ns in shift at fast. layout_wide_space: setup +0.064 ns, hold +0.025 ns | layout_slew_groups, `slack` |
| Shift and capture | 20 ns | shift and capture setup +0.236 ns at slow (`out_clk` output), register paths +1.484 ns (shift) and +3.636 ns (capture); hold +0.038 ns at typical in shift and capture, +0.056 ns at fast in shift; capture removal +0.283 ns | layout_slew_groups, `slack` |
| Flow against sign-off timing | same figures | `make timing` reads func slow setup +0.010 ns and hold +0.033 ns, fast hold +0.049 ns, as sign-off does on the same database | layout_slew_groups |
| Link and merge of a column | 512 core cycles or less at `PEAKS` 12 to 18 | 170 in the bench (`FIGURE column_cycles`), the heaviest known column 266 at `PEAKS` 12 to 404 at 18 (`make column-budget`); **missed** where the carry walks many nodes: 151, 301, 501 and 601 cycles with 10, 40, 80 and 100 pieces (`make column-walk`) | `make bench`, `make column-budget` and `make column-walk` on c78ac69 |
| Line assigner pass | 120,000 core cycles or less at 512 candidates | 55,121 (`FIGURE assigner_cycles`, case `labels`, measured at the ports) | layout_slew_groups, `bench` |
| Fragments in depth order | of two fragments that share columns where one lies above the other in every column that they share, the upper one first (requirements, line assigner; review cases 2 and S2) | code byte 0x89 for `case2`, `s2`, `s2_falling` and `steep_start`, 0x88 0x90 for the three side-piece frames, 0x89 0xA0 and 0xA8 0x90 for the enclosure frames, 0x89 0xAA 0xB0 for `union_passed`, `union_passed_wide`, `union_passed_deep`, `union_forked` and `union_forked_wide` (0787a6c: 0x80 0xAA 0xB0 and 0x8A 0x99 0xA0 for the last two), and `forks_walk` as the model gives it, on the RTL; none of 12,000 branching and 8,000 forks model frames out of order (`make order-check`). On both netlists only in layout_slew_groups, without the forked-union frames and the carry | `make bench` on 2ea21a2, `make order-check` in its CI dry run |
| Synthesized cells | at most 96,000 | 94,541 standard cells in the netlist, 50,500 without buffers, 8,913 flip-flops (layout_slew_groups: 91,767, 48,970 buffers and ties aside by `size`) | layout_carry, synthesis |
| Placed standard cells | about 32,000 | 58,678 at detailed placement, 67,046 after the clock trees (layout_slew_groups: 67,213 routed, 3,472 of them hold delay cells) | layout_carry |
| `PEAKS` | 16 | 16 | rtl_freeze |
| Utilization of the L-shaped core | 52% at RTL freeze | 53.4% at floorplan, 61.2% placed, 67.2% after the clock trees (layout_slew_groups: 67.9% routed) | layout_carry |
| Die (outline fixed at RTL freeze) | at most 5,803,281 um2 | **missed**: 2,511 um by 2,511 um, 6,305,121 um2 (pending row); 2,499 um in layout_slew_groups | layout_carry, floorplan |
| Scan chains | eight, within 1% | 1,096 to 1,097 flip-flops (0.09%), order G3, G2, G1, G0 | layout_slew_groups, `make check-floorplan` |
| Shift stagger | 1.0 ns per step at fast, group skew 0.6 ns | steps 1.040 (G0 to G1), 1.064 and 1.029 ns at fast; group skew at most 0.229 ns at fast and 0.351 ns at slow. layout_wide_space **missed**: 0.958 ns (G0 to G1) | layout_slew_groups, `make stagger` |
| Port skew | 0.5 ns (2% or 300 ps; 3% or 500 ps with macros) | func at slow: pix_clk 0.321 ns, core_clk 0.080 ns, spi_sclk 0.106 ns (bar 1.2); shift at slow: G0 0.130 ns, G3 0.139 ns (bar 0.6); capture 0.254 ns (bar 0.6) | layout_slew_groups, `clocks` |
| Clock pin slew | 150 ps at typical | 129.23 ps (layout_union **missed**, 199.17 ps) | layout_slew_groups, `clocks` |
| Slew, capacitance, fanout | Liberty's, fanout 8 | no pin over in any mode or corner | layout_slew_groups, `electrical` |
| Routing | no marker, no antenna violation | 0 violations, 0 antenna violations; no signal wire above Metal5 (`make check-routing-layers`) | layout_slew_groups |
| DRC, LVS | clean | drc 3 of 3 (the kit's decks on the GDS with seal ring and fill), lvs 26 of 26; TM2.bR by `make check-wide-space`: 0 places (8 on the grid before ce339c8) | layout_slew_groups |
| Shift group clocks against the tester clock alone | no register or endpoint timed more kindly | passes: all 38,136 slacks of 19,068 endpoints equal within 1 ps at slow and at fast, and the stagger report the same within 1 ps; stands in for the two `sdc` tool rows. layout_wide_space: not judged | layout_slew_groups, `make clock-groups` |
| Static IR drop | 1.6% | 0.190% (2.28 mV) on VDD, 0.180% on VSS, at 49.63 mW, full-rate workload; 0.245% on VSS (2.94 mV), 0.237% on VDD, at 65.15 mW, shift workload | layout_slew_groups, `ir` and the shift run |
| Mutants | 85% of 30, 70% of 20 in control | **missed**: 20 of 30 (67%, 1 proved equivalent, 1 set aside), the whole draw open (pending row); control 18 of 20 (90%, passes). layout_slew_groups: 21 of 30 | CI dry runs of c78ac69 and 2ea21a2, `mutants` |
| Coverage on RTL | 90% | 98.70% lines, 96.53% branches | `make coverage` on 2ea21a2 |
| Gate simulation | bench on both netlists | every run passes on the synthesized and the final netlist from four initial states each (24 items), the three union cases included | layout_slew_groups, `gatesim` |
| Scan shift simulation | every chain | 2,808 bits through each chain of the final netlist, none wrong | layout_slew_groups, `make shift-sim` |
| Four-state simulation | no unknown control output after reset | FOUR-STATE PASS | layout_slew_groups, `make four-state` |
| Hand-off views | GDS, LEF, Liberty per corner, netlists, SPEF, SDC per mode | written by `make handoff` in the clone of layout_slew_groups after its `make signoff`: GDS, LEF, Liberty at slow, typical and fast, the logical and physical netlists, SPEF per corner, SDC for func, bist, shift and capture | layout_slew_groups |

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-check and its order check on random frames of both kinds (`make order-check`), checks that the committed test cases are what the generator writes, runs
`signoff` on the sources and the bench (lock, design, bench, and the mutants), runs `make column-budget`
(the heaviest known column at every `PEAKS` from 12 to 18), runs the flow through detailed placement, runs `signoff --early` on the placed database, runs the floorplan and scan check
with its fault test, and runs the fault test of the TopMetal2 wide-line space check (`make check-wide-space-fault`). The last line counts the steps that passed and failed.

Other targets: `make place` (flow through detailed placement), `make cts`, `make route`, `make eco` (seven
rounds on the routed database: group balance in shift, func, shift, a trim of hold cells that no mode
needs whole, a last repair round, an electrical round that gives a strong driver to any pin the last
round's wires leave over Liberty's slew or capacitance limit and a buffer to each group of clock pins
over 0.2 ns at slow within 100 um, and a setup round that sizes gates on paths short of 0.1 ns on the electrical round's extracted
wires, the last four with every mode at both corners in one session), `make final` and `make gds`
(the stages after it), `make timing` (every mode at the slow and fast corner, one a session, with the
flow's extraction), `make cases` (regenerate `tests/cases` from the model), `make bench`, `make mutants`,
`make early`, `make shift-sim` (scan shift through every chain of a netlist), `make four-state` (no
unknown control output after reset), `make column-walk` (cycles of a column whose move walks the nodes of many ended pieces, at `PEAKS` 16; `WALK_PIECES` sets the counts and `WALK_BUDGET` the bound, and 100 pieces fail), `make column-budget` (link and merge of the heaviest known column at
every `PEAKS` from 12 to 18 on the RTL; `make column-budget-fault` is its fault test), `make coverage`, `make stagger` (shift stagger and group skew on the
routed database at fast and slow; `make stagger-faults` is its fault test), `make check-routing-layers`
(no signal wire above Metal5; `make check-routing-layers-fault` is its fault test), `make check-wide-space` (the kit's rule TM2.bR as the kit states it, on the streamed die: 5.0 um of space beside TopMetal2 wider than 5.0 um over a run of more than 50.0 um; `make check-wide-space-fault` is its fault test), `make hold-cells` (every hold cell by the crossing, mode and corner that need it, with its master and area), `make clock-groups` (shift timed on the routed database under the tester clock alone and under the group clocks, compared register by register and endpoint by endpoint; `make clock-groups-fault` is its fault test), `make port-budgets` (worst slack of each port budget's ports in every mode at both corners), `make scan-in-cells` (cells on each chain's scan-in path), `make handoff` (GDS,
LEF abstract, Liberty at each corner, netlists, SPEF per corner and SDC per mode under
`build/flow/handoff`) and `make signoff`, which rebuilds everything from a clean checkout, runs both
sign-off configurations and the project's own scripts, and ends with one line per part. In release 1.5's release
run, which began on attempt 1's stages through `7_5_electrical` (that attempt's `make signoff` from an empty
clone reached the end of `7_5_electrical` in 1 h 27 min), the final stage and `make gds` took 7 min, `make
timing` under a minute, the sign-off run 47 min, the shift workload 4 min and the own scripts about 13 min,
`make column-budget` 2 min of them: 1 h 13 min on eight threads. `make signoff` ended with `make signoff: 1
of 14 parts failed`, the failed part being the sign-off run's verdict `SIGNOFF OPEN`. `make hold-cells` and
`make handoff` ran after it in the same clone.

Tools needed: Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3,
GNU make, the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, and the `signoff` command, which is the project's
sign-off tool. Only `SIGNOFF PASS` from `signoff run signoff/clownfish.toml` counts as signed off.

Sign-off's drc passed the layout of run layout_union, whose TopMetal2 rings stood 4 um apart, and the kit's deck, run alone on its TopMetal2 table with the recommended rules on, flags TM2.bR only where a line of 5.0 um or less stands beside a wider one (two 10 um lines 4 um apart over 100 um pass it). `make check-wide-space` (`scripts/check_wide_space.py`, in `make signoff`) stands in for that rule: it counts every space or notch under 5.0 um between TopMetal2 edges that face each other over more than 50.0 um where one edge belongs to metal wider than 5.0 um.

There is one level, the flat chip, so flat timing across a hierarchy does not apply.

The kit has no bond-pad abstract, so the flow reads the bond pad of the IHP SG13G2 platform under
`$FLOW_HOME` in place. Timing reads that platform's copies of the kit's standard-cell Liberty, which are
the views that `signoff` reads, and the estimates before routing read its wire values, with routing-layer values fitted to the extraction; extraction uses
the kit's OpenRCX rules. None of these files is copied. The bench's twelve runs took 73 s together in the sign-off run of layout_enclosure_3 (75 s in the release run of 1.5), above the 40 s that `signoff` suggests for gate-level simulation and mutants.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | Verilog, one module per file; top `clownfish` with the pads, core `clownfish_core` |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model and the generator of `tests/cases/` |
| `tests/cases/` | generated test cases and the floorplan check's fault test |
| `constraints/` | SDC by mode: `func`, `bist`, `shift`, `capture` |
| `flow/` | Yosys and OpenROAD stage scripts and settings |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, microarchitecture, clocking, scan, floorplan, verification, review, integration |
| `runs/` | the runs table, run records and the layout picture |
