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

![Routed design, run layout_slew_groups of 3824574](runs/layout_slew_groups_final.png)

Release 1.5 is the tree of commit 6c65b8f. Its release run (`runs/release_1.5.rst`, run release_1.5) was
`make signoff` in a clone of that commit on eight threads, whose build folder held the stages of attempt 1,
a `make signoff` from an empty clone of bec4ab3 stopped in the setup round after the electrical round. The
flow inputs through `7_5_electrical` are the same in both (same RTL, scripts, constraints and thread count),
so make kept those stages by their hashes and ran the final stage, `make gds`, `make timing`, both sign-off
configurations and the project's own scripts. The sign-off run ended with `SIGNOFF OPEN clownfish (not signed off): 25
passed; open: mutants, routing, sdc`, open only on
rows of `signoff/pending`, so it is **not signed off**. In that run every mode (func, bist, shift, capture)
meets setup and hold at the slow and the fast corner, drc and lvs pass on the GDS with seal ring and fill,
the bench passes on the RTL and on both netlists in gate simulation, static drop is 0.172% at the
full-rate workload and 0.209% at the shift workload, and the project's own scripts pass on the final
database.

1.5 mends the order of fragments made by unions in the line assigner (bec4ab3). An allocation in the merge
engine now finds the fragments (roots) of the nearest labelled peaks above and below it and is keyed and
linked against them, and a fragment made by unions keeps the key and list place of the one that started
first. Candidates sort by key and then list place, so of two fragments that share columns where one lies
above the other in every column that they share, the upper one reaches the pass first, whatever their
first columns, their labels and the windows, also where a long line has joined a side piece, with one
exception that the specification states under Merge engine: where a fragment has lain between two
branches of another, so that their order is free, a fragment that starts later next to one of the two
can come on the wrong side of the other. Three frames with a side piece joined to a long line gave code
bytes 0x00 0x80, 0x00 0x80 and 0x99 0x80 on 1.4 and give 0x88 0x90 now, on the RTL and on both netlists;
review cases S2 and 2, S2 on a falling surface and the steep start still give 0x89. The bench gained those
frames (e2ac019) and a two-frame case that catches control mutant 109 of the new draw (64c0e42), and `make
column-budget` (69bcf83) shows the heaviest known column within 512 core cycles at every `PEAKS` from 12
to 18 (449 at 18). The setup round `7_6_setup` that release 1.4 added found nothing to change in that
layout, so it left the build at 6c65b8f; it is back in the build since bdea999. No metal patch is in the
tree. Thin margins and what release 1.5 left open are listed in its release record.

The tree after release 1.5 mends the order of fragments after an enclosure (commits fa656f5, 6ab3e34,
67bd857, f0c9671 and 64388b1). The merge engine keeps, for each labelled peak of the previous column, its fragment and a list
place, where a fragment that starts directly below it is linked; each fragment's node sits at one of its
peaks, and when that peak ends the node goes to the fragment's next peak, moving past the peaks of other
fragments that the ended branch enclosed. The line assigner raises each candidate's start key to the
largest key of the candidates before it in the list that share a column with it. Of two fragments that
share columns where one lies above the other in every column that they share, the upper one now reaches
the pass first also after an enclosure, except where a node moved to a peak that came from a union, which
the tree mends since (below). The four enclosure frames give 0x89 0xA0,
0x89 0xA0, 0xA8 0x90 and 0xA8 0x90 in the bench on the RTL (release 1.5: 0x80 0x90, 0x8A 0x90, 0xA0 0x00,
0x89 0xA0), and the earlier review cases keep their code bytes. `make order-check` runs the model on
random branching frames (none out of order in 12,000), and `make order-check-forks` found 44 of 4,000
frames with forks in every column out of order on 64388b1. The new registers cost area: synthesis of 64388b1 gives
45,421 standard cells without buffers (release 1.5: 30,700), and its placement 52,481 cells at 59.4%
utilization (release 1.5: 34,934 at 56.5%). A `make signoff` of 67bd857 (`runs/layout_enclosure_1.rst`)
was stopped in detailed routing after three iterations, too early as the next layout showed. That layout,
`make gds` of 64388b1 with the flow of 3ec868a and f16d6bd (`runs/layout_enclosure_2.rst`), routed with
no marker left (26,716, 10,260 and 9,436 violations after iterations 0 to 2, 328 after iteration 3, none
after iteration 11), once the route stage repaired hold with the hold delay cells free (3ec868a), and it
balanced the shift groups with 923 delay cells once the bound of that stage was raised (f16d6bd).
That layout was not finished.

The layout of 64388b1 was finished and run through sign-off in run layout_enclosure_3 (`runs/layout_enclosure_3.rst`),
`make signoff` of b03bc40 on eight threads, whose stages through `7_3_trim` came from run
layout_enclosure_3_base (`make gds` of 1e4d948) with the same input hashes. The base run repeated the
misses that `make signoff` of 6f63f4e had read, and the tree since mends five of them: the supply links'
fingers keep clear of their own net's TopMetal2 straps (1e4d948, `drc` passes), the last repair round may
not put hold delay on the `rst_n` trunk, where a cell had delayed the functional release at every
register (b03bc40, recovery met), the pixel input registers' functional clock is moved 0.87 ns later at
slow so that capture hold and shift hold on the pixel pads are met (934a003), the electrical round buffers
clock pins over 0.2 ns at slow (bdea999, clock pin slew met), and the setup round is back in the build.
Three misses were left there, each in `signoff/pending` with its figure: func and bist setup on six pixel pads
(-0.479 ns at slow), port skew in capture (0.860 ns against 0.6, the G2 registers of `u_limit_port` and
`u_linker`), and the die, 2,499 um square (6,245,001 um2) against the 2,409 um outline of the RTL freeze,
since this netlist would fill 65.9% of the frozen core at placement, above the floorplan check's 65%.
The bench gained a case (`merge_reset`, b601ca1) in which the core-datapath soft reset comes while the
merge engine's request queue holds requests; it catches a fault that leaves the queue's count as it is on
that reset, which every earlier run missed.

The tree since mends the order of fragments after a union (9fb9a11, 5f55209). In a union the later
fragment's joined peak, with its peaks on the far side at the same place, crosses the nodes of the ended
fragments between the two joined peaks, and places at the joined-away root's node go to the node before
it. A frame in which a forked line joins a line below an ended one and then encloses a new line gave code
bytes 0x80 0xAA 0xB0 on 64388b1, with the ended line unassigned, and 0x8A 0x99 0xA0 with open windows,
with two lines swapped. It gives 0x89 0xAA 0xB0 in both now, in the bench cases `union_passed`,
`union_passed_wide` and `union_passed_deep` on the RTL and on both netlists. `make order-check-forks` finds
1 of 4,000 frames out of order (44 on 64388b1), a union whose later fragment had peaks at more than one
place, which the specification lists under List places as a miss. The union logic adds about 39,600 um2
of cells (48,990 without buffers), and the floorplan now sizes the core for 53.4% at synthesis so that the
die stays at 2,499 um (a50585d).

Run layout_union (`runs/layout_union.rst`) is `make signoff` of e71d58b from synthesis on eight threads.
Every timing item of sign-off passes in it: func setup +0.069 ns at slow, hold +0.017 ns at fast, capture
port skew 0.260 ns. The pixel pad setup and capture port skew misses of layout_enclosure_3 are gone, and
their pending rows were removed. It missed the clock pin slew at typical on five registers of
`u_out_formatter` (199.17 ps against 150), because the electrical round's one buffer served registers
1,180 um apart. The round now gives each group of slow clock pins within 100 um a buffer (f792a82). Run
layout_union_eco, `make gds` of f792a82 on layout_union's stages through `7_4_eco_modes`, and a
`signoff run` of the checks that read the layout, reads 129.24 ps, and every timing item passes there (func setup +0.034 ns at slow, hold +0.027 ns at fast); its drc (3 of 3), lvs (26 of 26) and gatesim (24 of 24) pass. Every part of the `make signoff` of layout_union other than the sign-off verdict passes, the shift
stagger included (G2 to G3 1.029 ns at fast, 0.802 ns in layout_enclosure_3). Every ECO stage of
layout_enclosure_3 stays in the build, and no metal patch is in the tree. The die miss stays, at the same
6,245,001 um2. **This RTL has not been signed off**.

Run layout_wide_space (`runs/layout_wide_space.rst`) is `make signoff` of ce339c8 from synthesis on eight
threads, 4 h 15 min. ce339c8 sets 5.0 um between the TopMetal2 core rings (4 um before) and between the
fingers of each supply pad link (3 um before), the space that TM2.bR asks beside TopMetal2 wider than 5.0 um
over a run of more than 50.0 um; `make check-wide-space` found 8 such places on the grid of the earlier
setting and finds none on this run's final GDS. Sign-off reads `SIGNOFF OPEN` (open only on the pending
rows mutants, routing, sdc and goals); every timing item passes (func setup +0.064 ns at slow, hold
+0.025 ns at fast, clock pin slew 129.23 ps), drc 3 of 3, lvs 26 of 26, gatesim 24 of 24.

Run layout_slew_groups (`runs/layout_slew_groups.rst`) is `make signoff` of 3824574 on eight threads,
3 h 04 min, in a clone whose build folder was a copy of layout_wide_space's, so that the stages through
`6_route` were kept and every ECO stage ran again. It is the layout of the current tree's RTL and flow. In
layout_wide_space the shift stagger step G0 to G1 read 0.958 ns at fast, because five `u_out_formatter`
registers had two clock slew buffers in series, one from the functional ECO round and one from the
electrical round below it. Both rounds now share one procedure (3824574) that gives each group of slow
clock pins within 100 um one buffer, halfway between the net's driver and the group, and removes an
earlier round's buffer before it groups that buffer's loads again. `make stagger` reads 1.040, 1.064 and
1.029 ns at fast and passes, and `make clock-groups` runs through and passes. Sign-off reads
`SIGNOFF OPEN`, open only on the pending rows; every timing item passes (func setup +0.0098 ns at slow,
hold +0.033 ns), drc 3 of 3, lvs 26 of 26, gatesim 24 of 24. Every other part of `make signoff` passes.

Known issues (run layout_slew_groups):

- The merge engine still misses the depth order where the later fragment of a union had peaks at more
  than one place (specification, List places). `make union-order` plays two frames of it at the chip's
  ports and fails: `union_forked` gives 0x80 0xAA 0xB0 (X unassigned) and `union_forked_wide` 0x8A 0x99
  0xA0 (X after B), against 0x89 0xAA 0xB0 or 0x89 0xBB 0xA0. The frames are not in CI or the sign-off
  bench while the miss stands.
- Func setup at slow keeps 0.0098 ns (`u_merge_engine.tidy_step[2]` to `track_link[14]`).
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

On the tree, the mutants row states the draw of 5f55209: 21 of 30 caught in the whole design and 18 of 20 in
control logic (passes), in run layout_union, with the case `union_passed_deep` that catches survivor 28 of
that draw, a fault in the place that a union moves (20 of 30 without it, CI run of ed6f8c6).

The tree's pending list adds one row, a miss of run layout_union with its figure:

| Pending row | In plain words |
|---|---|
| `clownfish:goals:die_area_um2` | not met, 6,245,001 um2 against 5,803,281: the netlist of 64388b1 would already have filled 65.9% of the frozen core at placement, above the floorplan check's 65%, and the netlist of 5f55209 is larger |

## Targets and measured results

Each row gives the figure of the run that its last column names: layout_slew_groups (`make signoff` of
3824574, the layout of the current tree's RTL and flow; `runs/layout_slew_groups.rst`), layout_wide_space
(`runs/layout_wide_space.rst`), layout_union_eco or layout_union (`runs/layout_union.rst`), whose RTL is the
same. Misses are marked. Earlier figures are in the run and release records.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, func and bist, sign-off | 8.6956 ns | setup +0.0098 ns at slow (`u_merge_engine.track_link[14]`); hold +0.033 ns at slow, +0.049 ns at fast (func, capture), +0.056 ns in shift at fast. layout_wide_space: setup +0.064 ns, hold +0.025 ns | layout_slew_groups, `slack` |
| Shift and capture | 20 ns | shift and capture setup +0.236 ns at slow (`out_clk` output), register paths +1.484 ns (shift) and +3.636 ns (capture); hold +0.038 ns at typical in shift and capture, +0.056 ns at fast in shift; capture removal +0.283 ns | layout_slew_groups, `slack` |
| Flow against sign-off timing | same figures | `make timing` reads func slow setup +0.010 ns and hold +0.033 ns, fast hold +0.049 ns, as sign-off does on the same database | layout_slew_groups |
| Link and merge of a column | 512 core cycles or less at `PEAKS` 12 to 18 | 170 in the bench (`FIGURE column_cycles`), the heaviest known column 266 at `PEAKS` 12 to 404 at 18 (`make column-budget`) | layout_slew_groups, `bench` and `make column-budget` |
| Line assigner pass | 120,000 core cycles or less at 512 candidates | 55,121 (`FIGURE assigner_cycles`, case `labels`, measured at the ports) | layout_slew_groups, `bench` |
| Fragments in depth order | of two fragments that share columns where one lies above the other in every column that they share, the upper one first (requirements, line assigner; review cases 2 and S2) | code byte 0x89 for `case2`, `s2`, `s2_falling` and `steep_start`, 0x88 0x90 for the three side-piece frames, 0x89 0xA0 and 0xA8 0x90 for the enclosure frames, and 0x89 0xAA 0xB0 for `union_passed`, `union_passed_wide` and `union_passed_deep` (64388b1: 0x80 0xAA 0xB0 and 0x8A 0x99 0xA0), on the RTL and on both netlists; **missed** in 1 of 4,000 model frames with forks in every column (`make order-check-forks`), none of 12,000 branching frames, and in the frames `union_forked` (0x80 0xAA 0xB0, X unassigned) and `union_forked_wide` (0x8A 0x99 0xA0, X after B) of `make union-order` | layout_union, `bench` and `gatesim`; order check on 5f55209 |
| Synthesized cells | at most 96,000 | 48,970 buffers and ties aside (`size`); 91,767 standard cells in the netlist, 8,769 flip-flops | layout_slew_groups, `size` |
| Placed standard cells | about 32,000 | 57,140 at detailed placement; 67,213 routed, 3,472 of them hold delay cells | layout_slew_groups |
| `PEAKS` | 16 | 16 | rtl_freeze |
| Utilization of the L-shaped core | 52% at RTL freeze | 53.4% at floorplan (sized to hold the die at 2,499 um), 61.2% placed, 67.9% routed | layout_slew_groups |
| Die (outline fixed at RTL freeze) | at most 5,803,281 um2 | **missed**: 2,499 um by 2,499 um, 6,245,001 um2 (pending row), as since layout_enclosure_3 | layout_slew_groups, `goals` |
| Scan chains | eight, within 1% | 1,096 to 1,097 flip-flops (0.09%), order G3, G2, G1, G0 | layout_slew_groups, `make check-floorplan` |
| Shift stagger | 1.0 ns per step at fast, group skew 0.6 ns | steps 1.040 (G0 to G1), 1.064 and 1.029 ns at fast; group skew at most 0.229 ns at fast and 0.351 ns at slow. layout_wide_space **missed**: 0.958 ns (G0 to G1) | layout_slew_groups, `make stagger` |
| Port skew | 0.5 ns (2% or 300 ps; 3% or 500 ps with macros) | func at slow: pix_clk 0.321 ns, core_clk 0.080 ns, spi_sclk 0.106 ns (bar 1.2); shift at slow: G0 0.130 ns, G3 0.139 ns (bar 0.6); capture 0.254 ns (bar 0.6) | layout_slew_groups, `clocks` |
| Clock pin slew | 150 ps at typical | 129.23 ps (layout_union **missed**, 199.17 ps) | layout_slew_groups, `clocks` |
| Slew, capacitance, fanout | Liberty's, fanout 8 | no pin over in any mode or corner | layout_slew_groups, `electrical` |
| Routing | no marker, no antenna violation | 0 violations, 0 antenna violations; no signal wire above Metal5 (`make check-routing-layers`) | layout_slew_groups |
| DRC, LVS | clean | drc 3 of 3 (the kit's decks on the GDS with seal ring and fill), lvs 26 of 26; TM2.bR by `make check-wide-space`: 0 places (8 on the grid before ce339c8) | layout_slew_groups |
| Shift group clocks against the tester clock alone | no register or endpoint timed more kindly | passes: all 38,136 slacks of 19,068 endpoints equal within 1 ps at slow and at fast, and the stagger report the same within 1 ps; stands in for the two `sdc` tool rows. layout_wide_space: not judged | layout_slew_groups, `make clock-groups` |
| Static IR drop | 1.6% | 0.190% (2.28 mV) on VDD, 0.180% on VSS, at 49.63 mW, full-rate workload; 0.245% on VSS (2.94 mV), 0.237% on VDD, at 65.15 mW, shift workload | layout_slew_groups, `ir` and the shift run |
| Mutants | 85% of 30, 70% of 20 in control | 21 of 30 (70%, 1 proved equivalent, 1 set aside), the whole draw open (pending row); control 18 of 20 (90%, passes) | layout_slew_groups, `mutants` |
| Coverage on RTL | 90% | 98.84% lines, 97.35% branches | layout_slew_groups, `coverage` |
| Gate simulation | bench on both netlists | every run passes on the synthesized and the final netlist from four initial states each (24 items), the three union cases included | layout_slew_groups, `gatesim` |
| Scan shift simulation | every chain | 2,808 bits through each chain of the final netlist, none wrong | layout_slew_groups, `make shift-sim` |
| Four-state simulation | no unknown control output after reset | FOUR-STATE PASS | layout_slew_groups, `make four-state` |
| Hand-off views | GDS, LEF, Liberty per corner, netlists, SPEF, SDC per mode | written by `make handoff` in the clone of layout_slew_groups after its `make signoff`: GDS, LEF, Liberty at slow, typical and fast, the logical and physical netlists, SPEF per corner, SDC for func, bist, shift and capture | layout_slew_groups |

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-check and its order check on random branching frames (`make order-check`), checks that the committed test cases are what the generator writes, runs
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
unknown control output after reset), `make order-check-forks` (the model's order on frames with forks in every column; exits 1 on the miss that the specification lists under List places), `make union-order` (the two frames of that miss at the chip's ports, in the generator and the testbench; fails until it is mended), `make column-budget` (link and merge of the heaviest known column at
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
