set design clownfish
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set flow_dir build/flow
if {[info exists ::env(FLOW_DIR)]} {
  set flow_dir $::env(FLOW_DIR)
}
set report_dir $flow_dir/reports

set thread_count 8
if {[info exists ::env(NUM_THREADS)]} {
  set thread_count $::env(NUM_THREADS)
}

# libraries
set sram_masters {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x16_c2_bm_bist
}
set corners {slow typ fast}
set synth_stdcell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Timing reads the cell views that sign-off reads, the flow platform's copies of the kit's Liberty (revision
# 0.1.3, whose pin capacitances differ from the kit's 0.1.4). With the kit's, the flow read slow setup
# 0.1 ns worse than sign-off on the same parasitics (backend_06).
set stdcell_lib(slow) $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set stdcell_lib(typ) $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set stdcell_lib(fast) $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set io_lib(slow) $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
set io_lib(typ) $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
set io_lib(fast) $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
set sram_corner(slow) slow_1p08V_125C
set sram_corner(typ) typ_1p20V_25C
set sram_corner(fast) fast_1p32V_m55C
foreach corner $corners {
  set sram_lib($corner) {}
  foreach master $sram_masters {
    lappend sram_lib($corner) $kit/sg13g2_sram/lib/${master}_$sram_corner($corner).lib
  }
}

set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set stdcell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set io_lef $kit/sg13g2_io/lef/sg13g2_io.lef
set sram_lefs {}
foreach master $sram_masters {
  lappend sram_lefs $kit/sg13g2_sram/lef/$master.lef
}

# extraction
# The kit's OpenRCX rules are read in place. Sign-off scales the extracted capacitance by these factors at its
# slow and fast corners, so the flow times each corner with the same parasitics.
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
array set capacitance_factor {slow 1.12 typ 1.0 fast 0.88}

# the kit has no bond pad abstract, so the flow's own platform view is read in place
set bondpad_master bondpad_70x70
set bondpad_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/$bondpad_master.lef

# synthesis
set clock_period_ps 8695
set dont_use_cells {
  sg13g2_IOPad*
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
}

# delay cells are kept out of mapping, so that only the stagger lines and hold repair use them
set synth_dont_use_cells [concat $dont_use_cells {sg13g2_dlygate4sd* sg13g2_antennanp}]
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set buffer_cell {sg13g2_buf_1 A X}

# floorplan
# the core is sized for 53.4% at synthesis, which holds the die at 2,499 um for this netlist; a placed
# design with scan flops and repair stays in the band below
set core_utilization 0.534
set utilization_min 0.50
set utilization_max 0.65
set reserved_width_fraction 0.5
set reserved_height_fraction [expr {1.0 / 3.0}]
set site CoreSite
set pad_slots_per_side 21
set pad_pitch_min 80.0
set pad_length 180.0
set pad_width 80.0
set bondpad_size 70.0
set sealring_offset 70.0
set core_to_pad 60.0
set reserved_north_slots 11
set reserved_east_slots 7

# macros
set macro_gap_west 170.0
set macro_spacing_min 40.0
set macro_halo 10.0

# routing
set min_routing_layer Metal2
set max_routing_layer Metal5
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# placement
set place_density 0.62

# pad slots, from the west end on the north and south sides and from the south end on the east and west sides
# a dash is a slot with I/O filler only
set pad_slots(south) {
  u_pad_iovdd_0 u_pad_iovss_0 u_pad_rst_n u_pad_vdd_0 u_pad_test_mode u_pad_scan_en u_pad_core_clk
  u_pad_iovdd_1 u_pad_iovss_1 u_pad_spi_sclk u_pad_vss_0 u_pad_spi_cs_n u_pad_spi_mosi u_pad_spi_miso
  u_pad_iovdd_2 u_pad_iovss_2 u_pad_vdd_1 - - u_pad_iovdd_3 u_pad_iovss_3
}
set pad_slots(east) {
  u_pad_out_data_0 u_pad_out_data_1 u_pad_vss_1 u_pad_out_data_2 u_pad_out_data_3 u_pad_out_clk u_pad_out_valid
  u_pad_out_data_4 u_pad_out_data_5 u_pad_vdd_2 u_pad_out_data_6 u_pad_out_data_7 u_pad_iovdd_4 u_pad_iovss_4
  - - - - - - -
}
set pad_slots(north) {
  u_pad_pix_clk u_pad_vdd_3 u_pad_pix_data_12 u_pad_pix_data_13 u_pad_pix_data_14 u_pad_pix_data_15 u_pad_pix_fval
  u_pad_pix_lval u_pad_vss_2 u_pad_iovdd_5 - - - -
  - - - - - - -
}
set pad_slots(west) {
  u_pad_iovdd_8 u_pad_iovss_7 u_pad_vss_4 u_pad_iovdd_7 u_pad_iovss_6 u_pad_pix_data_0 u_pad_pix_data_1
  u_pad_pix_data_2 u_pad_pix_data_3 u_pad_vdd_4 u_pad_pix_data_4 u_pad_pix_data_5 u_pad_pix_data_6 u_pad_pix_data_7
  u_pad_iovdd_6 u_pad_iovss_5 u_pad_vss_3 u_pad_pix_data_8 u_pad_pix_data_9 u_pad_pix_data_10 u_pad_pix_data_11
}

# power grid
# The rings run on TopMetal2 along the south and north edges, where their space is that beside a line
# wider than 5.0 um over a run of more than 50.0 um (TM2.bR): 5.0 um at least.
set ring_width 10.0
set ring_spacing 5.0
set ring_core_offset 6.0
set pad_link_width 60.0
set rail_width 0.44
set strap_width 6.0
set strap_pitch 60.0
set macro_strap_width 3.0
set macro_strap_pitch 20.0

# cells placed by hand in rtl, which repair leaves alone
# Clock gates are left out: repair stops (RSZ-3006) when a net it must buffer ends on a kept pin, as the
# enable of a clock gate did once wires were estimated with the extraction rules' values. Repair neither
# sizes nor removes a clock gate, and leaves its clock nets to the tree.
set kept_masters {sg13g2_dlygate4sd*}
# Clock tree cells are kept too, as timing repair at global route moved loads of a balancing buffer onto its
# tree buffer (13 loads on one, backend_06).
set kept_names {*.u_mux clkbuf_* clock_balance_* clock_slew_* *_tree_*}

# wire estimates
# The routing layers take the resistance and capacitance (typical) that the extraction gives a routed
# design, fitted per layer over 23,242 nets of release 1.0's route (runs/correlation_1.0.rst). With the
# platform's values Metal5 had half its extracted capacitance and every layer two to six times its
# resistance, and global route read the worst func setup slack at slow 1.6 ns better than extraction.
set estimate_layer_rc {
  Metal2 {4.4E-04 1.44E-04}
  Metal3 {4.4E-04 1.64E-04}
  Metal4 {4.4E-04 1.56E-04}
  Metal5 {4.4E-04 1.72E-04}
}

# layer and wire values for set_layer_rc and set_wire_rc: the platform's, with the fitted routing layers
proc estimate_values {} {
  set handle [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]
  set text [read $handle]
  close $handle
  set layers {}
  foreach {line layer resistance capacitance} \
    [regexp -all -inline -line {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $text] {
    if {[dict exists $::estimate_layer_rc $layer]} {
      lassign [dict get $::estimate_layer_rc $layer] resistance capacitance
    }
    lappend layers $layer $resistance $capacitance
  }
  set wires {}
  foreach {line kind resistance capacitance} \
    [regexp -all -inline -line {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $text] {
    lappend wires $kind $resistance $capacitance
  }
  if {[llength $layers] != 15 || [llength $wires] != 6} {
    error "setRC.tcl: expected five layer and two wire values"
  }
  return [list $layers $wires]
}
