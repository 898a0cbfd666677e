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

![Routed design](runs/backend_05_final.png)

The design is **not signed off**. The RTL is frozen at 794210f (`runs/rtl_freeze.rst`). The full design
is routed with no router marker and no antenna violation, and a GDS with seal ring and fill exists, but
sign-off fails slack, clocks, electrical, routing, drc and lvs (`runs/backend_05.rst`). Every open item
stands in `signoff/pending`.

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, func, sign-off | 8.6956 ns | setup -3.545 ns at slow (1,233 endpoints), +1.061 ns typical, +1.052 ns fast; hold -0.017 ns at slow | backend_05, 794210f |
| Shift and capture | 20 ns | shift setup +0.065 ns slow, shift hold -0.416 ns slow; capture setup -1.355 ns, removal -3.068 ns | backend_05 |
| Link and merge of a column | 512 core cycles or less | 138 (`FIGURE column_cycles`) | signoff bench, backend_05 |
| Synthesized cells | at most 96,000 | 33,290, 29,768 without ABC buffers, 7,516 flip-flops | flow_05, 794210f |
| Placed standard cells | about 32,000 | 33,433 at detailed placement; 41,888 routed | flow_05, backend_05 |
| `PEAKS` | 16 | 16 | rtl_freeze |
| Utilization of the L-shaped core | 52% at RTL freeze | 49.5% at floorplan, 55.5% placed, 62.4% routed | flow_05, backend_05 |
| Die | square | 2,409 um by 2,409 um | flow_05 |
| Scan chains | eight, within 1% | 939 to 940 flip-flops, order G3, G2, G1, G0 | check-floorplan, 794210f |
| Shift stagger | 1.0 ns per step at fast | 1.408, 1.411, 1.380 ns (early arrivals, placement parasitics); `make stagger` on the routed database not run | flow_05 cts |
| Routing | no marker, no antenna violation | 0 markers, 0 antenna violations; signoff routing finds one supply short on TopMetal1 | backend_05 |
| DRC, LVS | clean | drc fails 12 rules (density windows, slits, TopVia2); lvs fails on one VDD to VSS short | backend_05 |
| Static IR drop | 1.6% | 0.125% (1.50 mV) at 37.12 mW, full-rate workload; shift workload not run | backend_05 |
| Mutants | 85% of 30, 70% of 20 in control | 20 of 30 (66.7%); control 15 of 20 (75%) | make mutants, 7d55227 |
| Coverage on RTL | 90% | 98.38% lines, 97.27% branches | make coverage, 794210f |
| Gate simulation | bench on both netlists | 22 of 22 on the clock-tree netlist; not run on the routed netlist | gatesim, 794210f |

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-check, checks that the committed test cases are what the generator writes, runs
`signoff` on the sources and the bench (lock, design, bench, and the mutants), runs the flow through
detailed placement, runs `signoff --early` on the placed database, and runs the floorplan and scan check
with its fault test. The last line counts the steps that passed and failed.

Other targets: `make place` (flow through detailed placement), `make cts`, `make route`, `make final` and
`make gds` (the stages after it), `make cases` (regenerate `tests/cases` from the model), `make bench`,
`make mutants`, `make early`, `make shift-sim` (scan shift through every chain of a netlist) and
`make four-state` (no unknown control output after reset), `make coverage` and `make stagger` (shift stagger and group skew on the routed database; `make stagger-faults` is its fault test).

Tools needed: Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3,
GNU make, the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, and the `signoff` command, which is the project's
sign-off tool. Only `SIGNOFF PASS` from `signoff run signoff/clownfish.toml` counts as signed off.

There is one level, the flat chip, so flat timing across a hierarchy does not apply.

The kit has no bond-pad abstract and no parasitic extraction rules for OpenROAD, so the flow reads the
bond pad and the extraction rules of the IHP SG13G2 platform under `$FLOW_HOME` in place, without copying
them. The bench's eleven runs take about 40 to 50 s together, above the 40 s that `signoff` suggests for
gate-level simulation and mutants.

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
