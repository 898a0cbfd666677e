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

![Routed design, backend_07](runs/backend_07_final.png)

The design is **not signed off**, and release 1.0 has not been made. The RTL is frozen at 794210f
(`runs/rtl_freeze.rst`). The full design was rebuilt from the committed files by `make gds timing` at
f7965e1, routed with no router marker and no antenna violation, and repaired by three ECO rounds on the
routed database with the parasitics that sign-off extracts (`runs/backend_07.rst`). Sign-off of that
database passes 21 checks, among them slack in shift and capture, power and drop; it leaves open func and
bist setup on eight pixel inputs (-0.135 ns at slow), port skew in shift (the stagger) and of the pixel
input registers in func (0.503 ns against 0.5), one pin over capacitance, and the routing tool row. lvs
passes and the bench passes on both netlists in gate simulation; drc of the new GDS and the whole sign-off
run in one piece had not completed when this was written. Every open item stands in `signoff/pending`:

| Pending row | In plain words |
|---|---|
| `clownfish:slack` | eight functional pixel inputs miss setup by up to 0.135 ns, because shift hold delay sits on their pad nets |
| `clownfish:clocks` | the stagger puts the shift port registers far from the mean clock arrival; the pixel input registers spread 0.503 ns in func |
| `clownfish:electrical` | one register output drives 337.6 fF against 300 fF at slow |
| `clownfish:routing` | tool row: the check counts bond-pad pins as wires above Metal5; `make check-routing-layers` stands in and passes |
| `clownfish:drc` | the last finished drc is of backend_06 (local metal density, one TopMetal1 spacing); both causes are changed in backend_07 |
| `clownfish:mutants:all` | 20 of 30 mutants caught against 85%; the survivors change nothing at the ports under allowed stimulus |
| `sort_key_s2` | review case S2: a short line above a long one on a tilted surface stays unassigned |

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, func, sign-off | 8.6956 ns | setup -0.135 ns at slow (8 pixel-input endpoints, TNS 0.493 ns), +1.049 ns fast (flow); hold +0.046 ns worst | backend_07 part a, f7965e1 |
| Shift and capture | 20 ns | shift setup +0.584 ns, hold +0.049 ns; capture setup +0.361 ns, hold and removal +0.051 ns (flow, one corner a session); met in sign-off | backend_07 part a, f7965e1 |
| Flow against sign-off timing | same figures | -0.968 ns, 9.620 ns TNS, 125 endpoints at slow and +0.075 ns hold at fast, equal to sign-off | backend_06 database, flow/timing.tcl at ac2525c |
| Link and merge of a column | 512 core cycles or less | 138 (`FIGURE column_cycles`) | backend_07 part a (bench) |
| Synthesized cells | at most 96,000 | 33,290, 29,768 without ABC buffers, 7,516 flip-flops | flow_05, 794210f; unchanged in backend_07 |
| Placed standard cells | about 32,000 | 33,991 at detailed placement; 43,661 routed, 4,718 of them hold cells | backend_07 |
| `PEAKS` | 16 | 16 | rtl_freeze |
| Utilization of the L-shaped core | 52% at RTL freeze | 49.5% at floorplan (flow_05), 55.8% placed, 63.5% routed | backend_07 |
| Die (outline fixed at RTL freeze) | at most 5,803,281 um2 | 2,409 um by 2,409 um, 5,803,281 um2 (`goals` passes) | backend_07 part a |
| Scan chains | eight, within 1% | 939 to 940 flip-flops, order G3, G2, G1, G0 | backend_07, make check-floorplan |
| Shift stagger | 1.0 ns per step at fast, group skew 0.6 ns | steps 1.426, 1.156, 1.259 ns at fast; group skew at most 0.197 ns at fast and 0.473 ns at slow | make stagger, backend_07 |
| Clock pin slew | 150 ps at typical | 127.2 ps | backend_07 part a |
| Routing | no marker, no antenna violation | 0 markers, 0 antenna violations; no signal wire above Metal5 (make check-routing-layers) | backend_07 |
| DRC, LVS | clean | lvs passes (25 items); drc not completed on backend_07 (backend_06: 4 rules failed) | backend_07 part b |
| Static IR drop | 1.6% | 0.154% (1.84 mV) at 38.03 mW, full-rate workload; 0.217% (2.61 mV) at 54.53 mW, shift workload | backend_07 part a, shift run |
| Mutants | 85% of 30, 70% of 20 in control | 20 of 30 (66.7%); control 16 of 20 (80%) | mutants run on the bench of ef6fbab, RTL of 794210f |
| Coverage on RTL | 90% | 98.92% lines, 97.69% branches | backend_07 part a, bench of ef6fbab |
| Gate simulation | bench on both netlists | every run passes on the synthesized and the final netlist (22 items, 31.6 min) | backend_07 gatesim, bench of ef6fbab |
| Scan shift simulation | every chain | 3,120 to 3,122 bits through each chain of the final netlist, none wrong | make shift-sim, backend_07 |
| Four-state simulation | no unknown control output after reset | FOUR-STATE PASS | make four-state, backend_07 |

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-check, checks that the committed test cases are what the generator writes, runs
`signoff` on the sources and the bench (lock, design, bench, and the mutants), runs the flow through
detailed placement, runs `signoff --early` on the placed database, and runs the floorplan and scan check
with its fault test. The last line counts the steps that passed and failed.

Other targets: `make place` (flow through detailed placement), `make cts`, `make route`, `make eco` (four
repair rounds on the routed database: group balance in shift, func, shift, and a last round with every
mode at both corners in one session), `make final` and `make gds`
(the stages after it), `make timing` (every mode at the slow and fast corner, one a session, with the
flow's extraction), `make cases` (regenerate `tests/cases` from the model), `make bench`, `make mutants`,
`make early`, `make shift-sim` (scan shift through every chain of a netlist), `make four-state` (no
unknown control output after reset), `make coverage`, `make stagger` (shift stagger and group skew on the
routed database at fast and slow; `make stagger-faults` is its fault test), `make check-routing-layers`
(no signal wire above Metal5; `make check-routing-layers-fault` is its fault test), `make handoff` (GDS,
LEF abstract, Liberty at each corner, netlists, SPEF per corner and SDC per mode under
`build/flow/handoff`) and `make signoff`, which rebuilds everything from a clean checkout, runs both
sign-off configurations and the project's own scripts, and ends with one line per part. `make signoff`
has not yet been run in one piece. In backend_07 the route stage took 35 min, the three ECO rounds about
50 min, final stage and GDS 11 min, and sign-off without drc, lvs, gatesim and mutants 13 min on five jobs.

Tools needed: Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3,
GNU make, the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, and the `signoff` command, which is the project's
sign-off tool. Only `SIGNOFF PASS` from `signoff run signoff/clownfish.toml` counts as signed off.

There is one level, the flat chip, so flat timing across a hierarchy does not apply.

The kit has no bond-pad abstract, so the flow reads the bond pad of the IHP SG13G2 platform under
`$FLOW_HOME` in place. Timing reads that platform's copies of the kit's standard-cell Liberty, which are
the views that `signoff` reads, and the estimates before routing read its layer values; extraction uses
the kit's OpenRCX rules. None of these files is copied. The bench's runs take about 49 s together, above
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
