source flow/settings.tcl
read_lef $tech_lef
read_lef $stdcell_lef
read_lef $io_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_lef $bondpad_lef
source flow/setup.tcl

read_verilog $flow_dir/synth.v
link_design $design
set block [ord::get_db_block]

# synthesis buffers go, the stagger delay lines stay
set delay_cells [get_cells -filter "ref_name =~ sg13g2_dlygate4sd*" *]
set_dont_touch $delay_cells
remove_buffers
unset_dont_touch $delay_cells

# standard cell and macro area
set standard_area 0.0
set standard_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master getType] == "CORE" || [string match CORE_* [$master getType]]} {
    set standard_area [expr {$standard_area + $area}]
    incr standard_count
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  }
}

# macro row width sets the least core width
proc macro_master {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst == "NULL"} {
    error "macro instance $name not found"
  }
  return [$inst getMaster]
}
set site_width 0.48
set row_height 3.78
set macro_row_width [expr {([[macro_master u_core.u_limit.u_macro] getWidth] + [[macro_master u_core.u_equiv0.u_macro] getWidth] \
  + [[macro_master u_core.u_frag0.u_macro] getWidth]) / 1000.0 + $macro_gap_west + $macro_spacing_min}]

# square core rectangle, with the reserved corner cut from it
set l_fraction [expr {1.0 - $reserved_width_fraction * $reserved_height_fraction}]
set core_side [expr {sqrt(($standard_area + $macro_area) / ($core_utilization * $l_fraction))}]
set core_side [expr {max($core_side, $macro_row_width)}]
set core_width [expr {ceil($core_side / $site_width) * $site_width}]
set core_height [expr {ceil($core_side / $row_height) * $row_height}]

# die from the core and the ring, and the pad pitch that it leaves
set ring_depth [expr {$sealring_offset + $bondpad_size + $pad_length}]
set die_side [expr {ceil(max($core_width, $core_height) + 2.0 * ($core_to_pad + $ring_depth))}]
set pad_pitch [expr {($die_side - 2.0 * $ring_depth) / $pad_slots_per_side}]
if {$pad_pitch < $pad_pitch_min} {
  set die_side [expr {ceil($pad_pitch_min * $pad_slots_per_side + 2.0 * $ring_depth)}]
  set pad_pitch [expr {($die_side - 2.0 * $ring_depth) / $pad_slots_per_side}]
}
set core_x0 [expr {round(($die_side - $core_width) / 2.0 / $site_width) * $site_width}]
set core_y0 [expr {round(($die_side - $core_height) / 2.0 / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
# the notch snaps west and south, so the reserved corner is never smaller than its share
set notch_x [expr {$core_x0 + floor($core_width * (1.0 - $reserved_width_fraction) / $site_width) * $site_width}]
set notch_y [expr {$core_y0 + floor($core_height * (1.0 - $reserved_height_fraction) / $row_height) * $row_height}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_side 0 $die_side $die_side 0 $die_side] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y0 $core_x1 $notch_y $notch_x $notch_y $notch_x $core_y1 $core_x0 $core_y1]

set l_area [expr {$core_width * $core_height - ($core_x1 - $notch_x) * ($core_y1 - $notch_y)}]
set handle [open $report_dir/floorplan.txt w]
puts $handle [format "%-36s %12s" item value]
puts $handle [format "%-36s %12d" "standard cells" $standard_count]
puts $handle [format "%-36s %12.1f" "standard cell area um2" $standard_area]
puts $handle [format "%-36s %12.1f" "macro area um2" $macro_area]
puts $handle [format "%-36s %12.2f" "core width um" $core_width]
puts $handle [format "%-36s %12.2f" "core height um" $core_height]
puts $handle [format "%-36s %12.2f" "least width for macro row N um" $macro_row_width]
puts $handle [format "%-36s %12.1f" "l-shaped core area um2" $l_area]
puts $handle [format "%-36s %12.3f" "utilization" [expr {($standard_area + $macro_area) / $l_area}]]
puts $handle [format "%-36s %12.2f" "die side um" $die_side]
puts $handle [format "%-36s %12.2f" "pad pitch um" $pad_pitch]
puts $handle [format "%-36s %12.2f" "notch x um" $notch_x]
puts $handle [format "%-36s %12.2f" "notch y um" $notch_y]
close $handle
puts [exec cat $report_dir/floorplan.txt]

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# pad ring
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite -corner_site sg13g2_cornerSite \
  -offset [expr {$sealring_offset + $bondpad_size}]

set side_row(south) IO_SOUTH
set side_row(east) IO_EAST
set side_row(north) IO_NORTH
set side_row(west) IO_WEST
foreach side {south east north west} {
  if {[llength $pad_slots($side)] != $pad_slots_per_side} {
    error "$side side lists [llength $pad_slots($side)] slots"
  }
  set slot 0
  foreach name $pad_slots($side) {
    if {$name != "-"} {
      if {[$block findInst $name] == "NULL"} {
        error "pad $name not found"
      }
      set location [expr {$ring_depth + $slot * $pad_pitch + ($pad_pitch - $pad_width) / 2.0}]
      place_pad -row $side_row($side) -location $location $name
    }
    incr slot
  }
}

# every pad of the netlist has a slot
foreach inst [$block getInsts] {
  if {[string match PAD* [[$inst getMaster] getType]] && [$inst getPlacementStatus] != "FIRM"} {
    error "pad [$inst getName] has no slot"
  }
}

# a slot faces the reserved corner when its centre lies beyond the notch
for {set slot 0} {$slot < $pad_slots_per_side} {incr slot} {
  set centre [expr {$ring_depth + ($slot + 0.5) * $pad_pitch}]
  set facing_north [expr {$centre > $notch_x}]
  set facing_east [expr {$centre > $notch_y}]
  if {$facing_north && [lindex $pad_slots(north) $slot] != "-"} {
    error "north slot $slot faces the reserved corner"
  }
  if {$facing_east && [lindex $pad_slots(east) $slot] != "-"} {
    error "east slot $slot faces the reserved corner"
  }
}

place_corners sg13g2_Corner
foreach side {south east north west} {
  place_io_fill -row $side_row($side) sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 \
    sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
place_bondpad -bond $bondpad_master u_pad_* -offset [list 5.0 [expr {-$bondpad_size}]]
remove_io_rows


# reserved corner, out to the pad ring
set reserved_x1 [expr {$die_side - $ring_depth}]
set reserved_y1 $reserved_x1
set reserved [list $notch_x $notch_y $reserved_x1 $reserved_y1]
create_blockage -region $reserved
set dbu [$block getDbUnitsPerMicron]
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer {*}[lmap value $reserved {expr {round($value * $dbu)}}]
}

# tracks on the cells' own grid
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}

# supply layers need tracks for the grid to snap to
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

write_db $flow_dir/2_1_floorplan.odb
