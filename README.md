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

![Routed design](runs/backend_06_final.png)

The design is **not signed off**. The RTL is frozen at 794210f (`runs/rtl_freeze.rst`). The full design
is routed and repaired by two ECO rounds on the routed database with no router marker and no antenna
violation, and a GDS with seal ring and fill exists. Sign-off of that design (`runs/backend_06.rst`) still
fails slack (func setup -0.968 ns at slow, capture), clocks (shift port skew of the staggered groups),
electrical, drc (local metal density, one spacing marker) and routing (the bond-pad pins on TopMetal2);
lvs, gate simulation and both drop checks pass. Every open item stands
in `signoff/pending`.

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, func, sign-off | 8.6956 ns | setup -0.968 ns at slow (125 endpoints), +0.978 ns typical, +1.007 ns fast; hold +0.075 ns at fast, met at every corner | backend_06 part a, 1e959eb |
| Shift and capture | 20 ns | shift setup -0.162 ns at slow (2 endpoints), shift hold +0.097 ns at fast; capture setup -1.103 ns (7 scan-in branches), removal -2.476 ns at slow from `spi_cs_n` | backend_06 part a |
| Link and merge of a column | 512 core cycles or less | 138 (`FIGURE column_cycles`) | backend_06 part a (bench) |
| Synthesized cells | at most 96,000 | 33,290, 29,768 without ABC buffers, 7,516 flip-flops | flow_05, 794210f; unchanged in backend_06 |
| Placed standard cells | about 32,000 | 33,872 at detailed placement; 43,941 routed | backend_06 |
| `PEAKS` | 16 | 16 | rtl_freeze |
| Utilization of the L-shaped core | 52% at RTL freeze | 49.5% at floorplan (flow_05), 55.7% placed, 63.7% routed | backend_06 |
| Die (outline fixed at RTL freeze) | at most 5,803,281 um2 | 2,409 um by 2,409 um, 5,803,281 um2 | flow_05 |
| Scan chains | eight, within 1% | 939 to 940 flip-flops, order G3, G2, G1, G0 | backend_06 placement |
| Shift stagger | 1.0 ns per step at fast, group skew 0.6 ns | steps 1.306, 1.080, 1.161 ns at fast; group skew 0.295 ns at fast, 0.699 ns at slow (fails) | make stagger, backend_06 |
| Routing | no marker, no antenna violation | 0 markers, 0 antenna violations, no short or open; signoff top_layer counts the bond-pad pins | backend_06 |
| DRC, LVS | clean | lvs passes (25 items); drc fails 4 rules: local Metal2 to Metal4 density in 13 windows, one TM1.b marker | backend_06 part b |
| Static IR drop | 1.6% | 0.154% (1.85 mV) at 38.11 mW, full-rate workload; 0.217% (2.60 mV) at 54.86 mW, shift workload | backend_06 part a, shift run |
| Mutants | 85% of 30, 70% of 20 in control | 20 of 30 (66.7%); control 15 of 20 (75%) | backend_06 mutants run, RTL of 794210f |
| Coverage on RTL | 90% | 98.38% lines, 97.27% branches | backend_06 part a |
| Gate simulation | bench on both netlists | every run passes on the synthesized and the final netlist (22 items) | backend_06 gatesim |
| Scan shift simulation | every chain | 3,120 to 3,122 bits through each chain of the final netlist, none wrong | make shift-sim, backend_06 |

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-check, checks that the committed test cases are what the generator writes, runs
`signoff` on the sources and the bench (lock, design, bench, and the mutants), runs the flow through
detailed placement, runs `signoff --early` on the placed database, and runs the floorplan and scan check
with its fault test. The last line counts the steps that passed and failed.

Other targets: `make place` (flow through detailed placement), `make cts`, `make route`, `make eco` (two
repair rounds on the routed database with extracted parasitics), `make final` and `make gds` (the stages
after it), `make cases` (regenerate `tests/cases` from the model), `make bench`,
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
