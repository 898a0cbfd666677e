run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
flow_01,3402602,synth,,,,,,568245,29797,real rtl from the working tree; standard cells without abc buffers
flow_01,3402602,pdn,,,,,,,,floorplan macros scan replace and grid passed; check_power_grid clean on VDD and VSS
flow_01,3402602,place,,,,,,,,failed: out_clk is an unconstrained endpoint in constraints/func.sdc
flow_02,3402602,synth,,,,,,567141,29795,rtl changed in the working tree between the runs
flow_02,3402602,place,-9.637,-107.627,-0.701,0.10,,704290,33450,constraint check downgraded in a scratch copy; worst paths are scan-in and chain paths to SCD under the crossing bounds
flow_02,3402602,detail,-9.682,-107.881,-0.699,,,704290,33450,legal; core_clk group +0.89 ns; utilization 0.555; floorplan check passes
flow_03,4554573,detail,-4.175,-36.439,-0.706,,,703552,33204,SCD false paths in func; core_clk +1.057 ns; out_clk misses only by the forwarded clock's ideal latency; early run failed constrained
flow_04,6b7415b,detail,-4.194,-36.494,-0.709,,,704421,33315,scan-in branches bounded by the shift period; core_clk +0.906 ns pix_clk +3.722 ns spi_sclk +8.103 ns; early run partial with lock constrained exceptions sdc passing
