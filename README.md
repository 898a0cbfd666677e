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

![Routed design, release 1.2 run](runs/release_1.2_final.png)

Release 1.2 is the tree of commit 390e7b9. `make signoff`, run from an empty clone of that commit on eight
threads in one piece from start to end (`runs/release_1.2.rst`, run release_1.2), took 2 h 13 min 4 s and ended with
`SIGNOFF OPEN clownfish (not signed off): 25 passed; open: mutants, routing, sdc`, open only on rows of `signoff/pending`, so it is **not signed off**. In that run every mode (func,
bist, shift, capture) meets setup and hold at the slow and the fast corner, drc and lvs pass on the GDS with
seal ring and fill, the bench passes on the RTL and on both netlists in gate simulation, BIST included,
static drop is 0.140% at the full-rate workload and 0.216% at the shift workload, and the project's own
scripts pass on the final database: scan shift through all eight chains, stagger and group skew at fast and
slow, the comparison of the shift group clocks with the tester clock alone, four-state reset, floorplan and
scan check, and the routing-layer check.

1.2 changes no RTL, outline, limit or flow result: its final database is that of release 1.1, byte for byte
(`final.def` and `final.v`). In shift each clock group is now a clock of its own (`scan_clk_g0` to
`scan_clk_g3`, generated at the group multiplexers), so sign-off measures shift port skew within each
group: 0.179 ns at slow where one clock gave 5.46 ns, and the `clocks` row is closed. `make clock-groups`
shows that the group clocks time every register and endpoint exactly as the tester clock alone did
(`runs/clock_groups_1.2.rst`). The testbench compares every output in every cycle where the interface fixes
its value, the third attempt at the mutants bar, which remains missed (`doc/verification.rst`).

Release 1.1 is the tree of commit fea9fcb (`runs/release_1.1.rst`) and release 1.0 that of 4e776fa
(`runs/release_1.0.rst`); both stay buildable from their commits. Before and after, each figure from the
release run of its commit:

| Figure | Release 1.0 (4e776fa, release run of 1.0) | Release 1.1 (fea9fcb, release_1.1) | Release 1.2 (390e7b9, release_1.2) |
|---|---|---|---|
| Hold cells, area (`make hold-cells` on the final database) | 4,717, 76,678 um2 | 2,525, 29,689 um2 (38.7%) | 2,525, 29,689 um2 (the same cells) |
| Standard cells, area, routed utilization of the L-shaped core | 43,676, 885,113 um2, 63.5% | 41,461, 838,852 um2, 61.4% | 41,461, 838,852 um2, 61.4% |
| Func setup at slow (sign-off) | +0.163 ns | +0.116 ns | +0.116 ns |
| Hold at fast (sign-off) | +0.057 ns in every mode | +0.050 ns in every mode | +0.050 ns in every mode |
| Func power, drop (full-rate workload) | 38.03 mW, 0.154% | 38.34 mW, 0.140% | 38.34 mW, 0.140% |
| Shift power, drop (shift workload) | 54.53 mW, 0.217% | 53.74 mW, 0.216% | 53.74 mW, 0.216% |
| Shift port skew at slow | 8.28 ns (one clock, open) | 5.46 ns (one clock, open) | 0.179 ns in G0, 0.120 ns in G3 (group clocks, passes) |
| Mutants, whole draw and control | 20 of 30, 16 of 20 | 21 of 30, 17 of 20 | 21 of 30, 18 of 20 |
| `column_cycles` (bench) | 138 | 138 | 138 |
| Sign-off verdict | `SIGNOFF OPEN`: mutants, routing, clocks | `SIGNOFF OPEN`: mutants, routing, clocks | `SIGNOFF OPEN`: mutants, routing, sdc |

The open rows of release 1.2 are:

| Pending row | In plain words |
|---|---|
| `clownfish:mutants:all` | 21 of 30 mutants caught against 85%, after three attempts; every survivor leaves the ports as they are at every instant, or sends the same bytes at other times, which the interface leaves free |
| `clownfish:routing` | tool row: the check counts the bond pads, which are the signal ports' pins on TopMetal2, as wires above Metal5; `make check-routing-layers` stands in and passes |
| `clownfish:sdc:input_delay/shift`, `clownfish:sdc:output_delay/shift` | tool rows: the check reads the shift port delays, given against `scan_clk` at the `core_clk` pad, against the group clock's edge at its multiplexer output, 0.948 ns later at slow; `make clock-groups` stands in (every endpoint timed as with the tester clock alone, under which the same delays passed in 1.1) |

## Targets and measured results

Every figure below is of release 1.2's release run (`runs/release_1.2.rst`, run release_1.2) at commit
390e7b9, unless the row names another run. Earlier releases' figures are in `runs/release_1.2.rst` and
`runs/release_1.0.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, func and bist, sign-off | 8.6956 ns | setup +0.116 ns at slow, +1.035 ns at fast; hold +0.050 ns at fast | release_1.2, `slack` |
| Shift and capture | 20 ns | shift setup +1.106 ns at slow, capture +1.106 ns; hold +0.052 ns at fast in shift, +0.050 ns in capture; capture removal met | release_1.2, `slack` |
| Flow against sign-off timing | same figures | `make timing` reads func slow setup +0.116 ns and fast hold +0.050 ns, as sign-off does | release_1.2 |
| Global route against extraction | close | core clock at slow, same route: +0.15 ns estimated at global route, -0.21 ns extracted after the balance round (1.0: -1.46 against -3.212 ns) | release_1.2; backend_07 for 1.0 |
| Link and merge of a column | 512 core cycles or less | 138 (`FIGURE column_cycles`) | release_1.2, `bench` |
| Synthesized cells | at most 96,000 | 33,353, 29,803 logic cells, 7,529 flip-flops | release_1.2, `size` |
| Placed standard cells | about 32,000 | 33,960 at detailed placement; 41,461 routed, 2,525 of them hold cells | release_1.2 |
| `PEAKS` | 16 | 16 | rtl_freeze |
| Utilization of the L-shaped core | 52% at RTL freeze | 49.5% at floorplan, 55.9% placed, 61.4% routed | release_1.2 |
| Die (outline fixed at RTL freeze) | at most 5,803,281 um2 | 2,409 um by 2,409 um, 5,803,281 um2 (`goals` passes) | release_1.2 |
| Scan chains | eight, within 1% | 941 to 942 flip-flops (0.11%), order G3, G2, G1, G0 | release_1.2, `make check-floorplan` |
| Shift stagger | 1.0 ns per step at fast, group skew 0.6 ns | steps 1.027, 1.119, 1.141 ns at fast; group skew at most 0.247 ns at fast and 0.371 ns at slow | release_1.2, `make stagger` |
| Port skew | 0.5 ns (2% or 300 ps; 3% or 500 ps with macros) | func at slow: pix_clk 0.356 ns, core_clk 0.062 ns, spi_sclk 0.033 ns (bar 1.2); shift by group clock at slow: G0 0.179 ns, G3 0.120 ns (bar 0.6), capture 0.291 ns | release_1.2, `clocks` |
| Clock pin slew | 150 ps at typical | 129.5 ps | release_1.2, `clocks` |
| Slew, capacitance, fanout | Liberty's, fanout 8 | no pin over in any mode or corner | release_1.2, `electrical` |
| Routing | no marker, no antenna violation | 0 markers, 0 antenna violations; no signal wire above Metal5 (`make check-routing-layers`) | release_1.2 |
| DRC, LVS | clean | drc passes every rule of the kit's decks on the GDS with seal ring and fill (894 Pad.fR markers where the kit's bond pad meets its I/O cell are noted and not counted by `signoff`); lvs 25 of 25 | release_1.2 |
| Shift group clocks against the tester clock alone | no register or endpoint timed more kindly | arrivals within 0.1 ps, 32,780 slacks equal at slow and at fast, stagger report equal (`make clock-groups`); stands in for the two `sdc` tool rows | release_1.2 |
| Static IR drop | 1.6% | 0.140% (1.68 mV) at 38.34 mW, full-rate workload; 0.216% (2.59 mV) at 53.74 mW, shift workload | release_1.2, `ir` and the shift run |
| Mutants | 85% of 30, 70% of 20 in control | 21 of 30 (70%, 3 proved equivalent, 1 set aside), the whole draw open after three attempts; control 18 of 20 (90%, passes) | release_1.2, `mutants` |
| Coverage on RTL | 90% | 98.94% lines, 97.72% branches | release_1.2, `coverage` |
| Gate simulation | bench on both netlists | every run passes on the synthesized and the final netlist from four initial states each (22 items) | release_1.2, `gatesim` |
| Scan shift simulation | every chain | 3,116 to 3,118 bits through each chain of the final netlist, none wrong | release_1.2, `make shift-sim` |
| Four-state simulation | no unknown control output after reset | FOUR-STATE PASS | release_1.2, `make four-state` |
| Hand-off views | GDS, LEF, Liberty per corner, netlists, SPEF, SDC per mode | all written by `make handoff` after `make signoff` in the release clone; the shift SDC declares the group clocks | release_1.2 |

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-check, checks that the committed test cases are what the generator writes, runs
`signoff` on the sources and the bench (lock, design, bench, and the mutants), runs the flow through
detailed placement, runs `signoff --early` on the placed database, and runs the floorplan and scan check
with its fault test. The last line counts the steps that passed and failed.

Other targets: `make place` (flow through detailed placement), `make cts`, `make route`, `make eco` (six
rounds on the routed database: group balance in shift, func, shift, a trim of hold cells that no mode
needs whole, a last repair round, and an electrical round that gives a strong driver to any pin the last
round's wires leave over Liberty's slew or capacitance limit, the last three with every mode at both
corners in one session), `make final` and `make gds`
(the stages after it), `make timing` (every mode at the slow and fast corner, one a session, with the
flow's extraction), `make cases` (regenerate `tests/cases` from the model), `make bench`, `make mutants`,
`make early`, `make shift-sim` (scan shift through every chain of a netlist), `make four-state` (no
unknown control output after reset), `make coverage`, `make stagger` (shift stagger and group skew on the
routed database at fast and slow; `make stagger-faults` is its fault test), `make check-routing-layers`
(no signal wire above Metal5; `make check-routing-layers-fault` is its fault test), `make hold-cells` (every hold cell by the crossing, mode and corner that need it, with its master and area), `make clock-groups` (shift timed on the routed database under the tester clock alone and under the group clocks, compared register by register and endpoint by endpoint; `make clock-groups-fault` is its fault test), `make port-budgets` (worst slack of each port budget's ports in every mode at both corners), `make scan-in-cells` (cells on each chain's scan-in path), `make handoff` (GDS,
LEF abstract, Liberty at each corner, netlists, SPEF per corner and SDC per mode under
`build/flow/handoff`) and `make signoff`, which rebuilds everything from a clean checkout, runs both
sign-off configurations and the project's own scripts, and ends with one line per part. In release 1.2's release
run, `make gds` took 1 h 22 min, `make timing` under a minute, the sign-off run 37 min, the shift workload
4 min and the own scripts about 7 min: 2 h 13 min 4 s on eight threads. `make signoff` ended with
`make signoff: 1 of 13 parts failed`, the failed part being the sign-off run's verdict `SIGNOFF OPEN`.
`make handoff` took 43 s after it in the same clone.

Tools needed: Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3,
GNU make, the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, and the `signoff` command, which is the project's
sign-off tool. Only `SIGNOFF PASS` from `signoff run signoff/clownfish.toml` counts as signed off.

There is one level, the flat chip, so flat timing across a hierarchy does not apply.

The kit has no bond-pad abstract, so the flow reads the bond pad of the IHP SG13G2 platform under
`$FLOW_HOME` in place. Timing reads that platform's copies of the kit's standard-cell Liberty, which are
the views that `signoff` reads, and the estimates before routing read its wire values, with routing-layer values fitted to the extraction; extraction uses
the kit's OpenRCX rules. None of these files is copied. The bench's runs take about 47 s together, above
the 40 s that `signoff` suggests for gate-level simulation and mutants.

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
