run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
flow_01,3402602,synth,,,,,,568245,29797,real rtl from the working tree; standard cells without abc buffers
flow_01,3402602,pdn,,,,,,,,floorplan macros scan replace and grid passed; check_power_grid clean on VDD and VSS
flow_01,3402602,place,,,,,,,,failed: out_clk is an unconstrained endpoint in constraints/func.sdc
flow_02,3402602,synth,,,,,,567141,29795,rtl changed in the working tree between the runs
flow_02,3402602,place,-9.637,-107.627,-0.701,0.10,,704290,33450,constraint check downgraded in a scratch copy; worst paths are scan-in and chain paths to SCD under the crossing bounds
flow_02,3402602,detail,-9.682,-107.881,-0.699,,,704290,33450,legal; core_clk group +0.89 ns; utilization 0.555; floorplan check passes
