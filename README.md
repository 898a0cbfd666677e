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

![Routed design, release run](runs/release_1.0_final.png)

Release 1.0 is the tree of commit 4e776fa, which the release run built and signed; commit c317d58 records
it and changes only records and documents. It is **not signed off**: the whole sign-off run of the release,
`make signoff` from a clean checkout (`runs/release_1.0.rst`), ends with `SIGNOFF OPEN clownfish (not signed off): 25 passed; open: mutants, routing, clocks`, which is open only on
rows that `signoff/pending` lists. In that run every
mode (func, bist, shift, capture) meets setup and hold at the slow and the fast corner, drc and lvs pass on
the GDS with seal ring and fill, the bench passes on the RTL and on both netlists in gate simulation,
static drop is 0.154% at the full-rate workload and 0.217% at the shift workload, and the project's own
scripts pass on the final database: scan shift through all eight chains, stagger and group skew at fast
and slow, four-state reset, floorplan and scan check, and the routing-layer check. 1.0 stays buildable from
its commit.

**Release 1.1 is in progress and main does not hold a released design.** From 4b6eef0 on, the RTL runs the
units against the data flow in shift, to recover the area of the shift hold repair (reason and reviews in
`runs/rtl_freeze.rst`, `runs/hold_cells_1.0.rst` and the design review, H1 to H18), and the flow's wire
estimates take values fitted to the extraction (`runs/correlation_1.0.rst`). A trim stage on the routed
database swaps hold cells for smaller ones where every mode at both corners keeps its margin
(`flow/eco_trim.tcl`, `runs/backend_12.rst`). The first release run of 1.1, `make signoff` from an empty
clone of 5e5802c (`runs/release_1.1.rst`; its build and sign-off run ran through, and the session's end
stopped it before its shift-workload part and own scripts, which were run beside it), halved the hold-cell
area and met every mode at slow and fast, but sign-off's `crossings` failed on the SPI write word, so that
commit is not released. 3655c91
changes the RTL for it (design review H18) and 00af82d adds the relocation of hold delay off functional
paths; neither has been through a release run.

| Figure | Release 1.0 (4e776fa, release run) | 1.1 candidate (5e5802c, release run, not released) |
|---|---|---|
| Hold cells, area (`make hold-cells`) | 4,717, 76,678 um2 | 3,141, 36,959 um2 (48.2%) |
| Standard cells, area, routed utilization | 43,676, 885,113 um2, 63.5% | 41,786, 843,776 um2, 61.6% |
| Func setup at slow | +0.163 ns | +0.003 ns (sign-off +0.00341 ns) |
| Hold at fast | +0.057 ns in every mode | +0.054 ns in every mode |
| Func and shift power, drop | 38.03 mW, 0.154%; 54.53 mW, 0.217% | 38.56 mW, 0.15%; 53.92 mW, 0.22% (shift workload run beside the release run) |
| Shift port skew at slow | 8.28 ns (open row) | 5.47 ns (open row) |
| `column_cycles` | 138 | 138 (bench on the RTL) |
| Sign-off verdict | `SIGNOFF OPEN`: mutants, routing, clocks | `SIGNOFF FAIL`: crossings (fixed in RTL at 3655c91); open: mutants, routing, clocks |

The open rows of release 1.0 are:

| Pending row | In plain words |
|---|---|
| `clownfish:clocks` | in shift, the stagger puts the port registers of G0 and the chains' first registers in G3 far from the mean clock arrival, which the port skew bar counts; func, bist and capture port skew pass |
| `clownfish:routing` | tool row: the check counts the bond pads, which are the signal ports' pins on TopMetal2, as wires above Metal5; `make check-routing-layers` stands in and passes |
| `clownfish:mutants:all` | 20 of 30 mutants caught against 85%; the survivors change nothing at the ports under allowed stimulus |
| `sort_key_s2` | review case S2: a short line above a long one on a tilted surface stays unassigned |

## Targets and measured results

Every figure below is of the release run (`runs/release_1.0.rst`) at commit 4e776fa, whose database is that
of backend_08 (`runs/backend_08.rst`), unless the row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, func and bist, sign-off | 8.6956 ns | setup +0.163 ns at slow (`pix_data[15]`), +1.069 ns at fast; hold +0.057 ns at fast | release run, `slack` |
| Shift and capture | 20 ns | shift setup +0.337 ns at slow, capture +0.322 ns; hold +0.057 ns at fast in both; capture removal met | release run, `slack` |
| Flow against sign-off timing | same figures | func slow setup +0.163 ns in `make timing` and in sign-off; backend_06 database: -0.968 ns, 9.620 ns TNS, 125 endpoints and +0.075 ns fast hold, equal to sign-off | release run; backend_07 |
| Global route against extraction | close | -1.46 ns estimated at global route against -3.212 ns extracted (func slow, before the ECO rounds); not met | backend_07 (same route) |
| Link and merge of a column | 512 core cycles or less | 138 (`FIGURE column_cycles`) | release run, `bench` |
| Synthesized cells | at most 96,000 | 33,327, 29,748 without ABC buffers, 7,516 flip-flops | release run, `size` |
| Placed standard cells | about 32,000 | 33,991 at detailed placement; 43,676 routed, 4,717 of them hold cells | release run |
| `PEAKS` | 16 | 16 | rtl_freeze |
| Utilization of the L-shaped core | 52% at RTL freeze | 49.5% at floorplan, 55.8% placed, 63.5% routed | release run |
| Die (outline fixed at RTL freeze) | at most 5,803,281 um2 | 2,409 um by 2,409 um, 5,803,281 um2 (`goals` passes) | release run |
| Scan chains | eight, within 1% | 939 to 940 flip-flops, order G3, G2, G1, G0 | release run, `make check-floorplan` |
| Shift stagger | 1.0 ns per step at fast, group skew 0.6 ns | steps 1.423, 1.185, 1.263 ns at fast; group skew at most 0.193 ns at fast and 0.477 ns at slow | release run, `make stagger` |
| Port skew | 0.5 ns (2% or 300 ps; 3% or 500 ps with macros) | func pix_clk 0.228 ns, core_clk 0.200 ns at slow; shift 8.28 ns at slow (open, the stagger) | release run, `clocks` |
| Clock pin slew | 150 ps at typical | 125.9 ps | release run, `clocks` |
| Slew, capacitance, fanout | Liberty's, fanout 8 | no pin over in any mode or corner | release run, `electrical` |
| Routing | no marker, no antenna violation | 0 markers, 0 antenna violations; no signal wire above Metal5 (`make check-routing-layers`) | release run |
| DRC, LVS | clean | drc passes every rule of the kit's decks on the GDS with seal ring and fill (894 Pad.fR markers where the kit's bond pad meets its I/O cell are noted and not counted by `signoff`); lvs 25 of 25 | release run |
| Static IR drop | 1.6% | 0.154% (1.85 mV) at 38.03 mW, full-rate workload; 0.217% (2.6 mV) at 54.53 mW, shift workload | release run, `ir` and shift run |
| Mutants | 85% of 30, 70% of 20 in control | 20 of 30 (66.7%, 3 proved equivalent, 1 set aside); control 16 of 20 (80%, passes); the whole draw is open | release run, `mutants` |
| Coverage on RTL | 90% | 98.92% lines, 97.69% branches | release run, `coverage` |
| Gate simulation | bench on both netlists | every run passes on the synthesized and the final netlist from four initial states each (22 items) | release run, `gatesim` |
| Scan shift simulation | every chain | 3,120 to 3,122 bits through each chain of the final netlist, none wrong | release run, `make shift-sim` |
| Four-state simulation | no unknown control output after reset | FOUR-STATE PASS | release run, `make four-state` |
| Hand-off views | GDS, LEF, Liberty per corner, netlists, SPEF, SDC per mode | all written by `make handoff` in 2 min 21 s | release run |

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
(no signal wire above Metal5; `make check-routing-layers-fault` is its fault test), `make hold-cells` (every hold cell by the crossing, mode and corner that need it, with its master and area), `make handoff` (GDS,
LEF abstract, Liberty at each corner, netlists, SPEF per corner and SDC per mode under
`build/flow/handoff`) and `make signoff`, which rebuilds everything from a clean checkout, runs both
sign-off configurations and the project's own scripts, and ends with one line per part. In the release
run, synthesis to the clock tree took 14 min 29 s, route to GDS and `make timing` 2 h 4 min 55 s (route
35 min, the four ECO rounds with their extraction 77 min, final stage and GDS 12 min), and `make signoff` 1 h 38 min after them (sign-off
1 h 17 min, shift workload 7 min, own scripts 14 min), all on eight threads. `make signoff` ended with
`make signoff: 1 of 9 parts failed`, the failed part being the sign-off run's verdict `SIGNOFF OPEN`.
`make handoff` took 2 min 21 s in the same clone.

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
