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

![Placed design](runs/flow_04_placement.png)

The design is **not signed off**. It has been placed, the bench passes on the RTL, and the clock trees
are built; detailed routing has not converged yet, so there is no final database, GDS or full sign-off
run. Every open item stands in `signoff/pending`.

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner, func | 8.6956 ns | `core_clk` paths +0.906 ns at detailed placement, ideal clocks | flow_04, 6b7415b |
| Pixel and SPI clocks | 10 ns, 40 ns | +3.722 ns, +8.103 ns at detailed placement | flow_04, 6b7415b |
| Output bus against `out_clk` | 7.0 ns | -4.19 ns with ideal clocks, which leave out the forwarded clock's own path | flow_04, 6b7415b |
| Output bus after the clock tree | 7.0 ns | +0.839 ns with the slow corner alone; -3.87 ns in the flow's two-corner report, whose `out_clk` latency leaves out its pad; sign-off timing not run | backend_03, 6b7415b |
| Link and merge of a column | 512 core cycles or less | 138 (`FIGURE column_cycles`, full-rate workload) | make bench, 9c496c8 |
| Placed standard cells | about 32,000 | 33,315 | flow_04, 6b7415b |
| Synthesized cells | at most 96,000 (1.5 times 64,000) | 33,254, of which 29,795 without ABC buffers; 7,493 flip-flops | flow_04, 6b7415b |
| `PEAKS` | 16 (12 to 18) | 16 | |
| Utilization of the L-shaped core | 52% at RTL freeze | 49.4% at synthesis, 55.5% at detailed placement | flow_04, 6b7415b |
| Die | square | 2,409 um by 2,409 um, core rectangle 1,648.32 um by 1,648.08 um | flow_04, 6b7415b |
| Scan chains | eight, equal length | 936 to 937 flip-flops (0.11%), order G3, G2, G1, G0 | flow_04, 6b7415b |
| Floorplan and scan targets | own check | pass, and the check names all five planted faults | flow_04, 6b7415b |
| Constraints (`signoff --early`) | every mode and corner | lock, constrained (33 of 33), exceptions, sdc (40 of 40) pass | flow_04, 6b7415b |
| Mutants | 85% of 30, 70% of 20 in control | 20 of 30 caught (66.7%); control 16 of 20 (80%) | make mutants, 4c2aea8 |
| Coverage on RTL | 90% of lines and branches | 97.97% of lines, 96.84% of branches | signoff --only coverage, 9c496c8 |
| Static IR drop | 1.6% at measured power | not run | |
| Shift stagger and group skew | 1.0 ns per step, 0.6 ns within a group, fast corner | steps of 1.40, 1.43 and 1.36 ns, group skew 0.137 ns or less, after the clock tree with estimated parasitics; not yet measured on a routed database | backend_03, 6b7415b |
| Hold after the clock tree | 0 ns or more | func +0.045 ns fast, +0.107 ns slow; shift +0.042 ns fast, +0.156 ns slow | backend_03, 6b7415b |
| Placed cells after the clock tree and hold repair | | 41,969, utilization 64.0% | backend_03, 6b7415b |
| Global route | no overflow | 0 overflow | backend_03, 6b7415b |
| Detailed route, DRC, LVS, antennas | clean | detailed routing stopped with 71 markers after 54 iterations; DRC and LVS not run | backend_03, 6b7415b |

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
`make four-state` (no unknown control output after reset).

Tools needed: Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3,
GNU make, the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, and the `signoff` command, which is the project's
sign-off tool. Only `SIGNOFF PASS` from `signoff run signoff/clownfish.toml` counts as signed off.

There is one level, the flat chip, so flat timing across a hierarchy does not apply.

The kit has no bond-pad abstract and no parasitic extraction rules for OpenROAD, so the flow reads the
bond pad and the extraction rules of the IHP SG13G2 platform under `$FLOW_HOME` in place, without copying
them. The bench's eleven runs take about 50 s together, above the 40 s that `signoff` suggests for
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
