source flow/setup.tcl
read_db $flow_dir/2_1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [core_outline] core_x0 core_y0 core_x1 core_y1 notch_x notch_y

proc find_macro {name master_pattern} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst == "NULL"} {
    error "macro $name not found"
  }
  if {![string match $master_pattern [[$inst getMaster] getName]]} {
    error "macro $name is a [[$inst getMaster] getName]"
  }
  return $inst
}
proc width {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc height {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set limit [find_macro u_core.u_limit.u_macro RM_IHPSG13_1P_512x32_*]
set equiv0 [find_macro u_core.u_equiv0.u_macro RM_IHPSG13_1P_512x16_*]
set frag0 [find_macro u_core.u_frag0.u_macro RM_IHPSG13_1P_512x64_*]
set trace [find_macro u_core.u_trace.u_macro RM_IHPSG13_1P_512x32_*]
set equiv1 [find_macro u_core.u_equiv1.u_macro RM_IHPSG13_1P_512x16_*]
set frag1 [find_macro u_core.u_frag1.u_macro RM_IHPSG13_1P_512x64_*]

# row N hangs under the notch with its pins facing south
set row_n_y [expr {$notch_y - [height $frag0]}]
set placements [list \
  $limit [list $core_x0 $row_n_y R0] \
  $equiv0 [list [expr {$core_x0 + [width $limit] + $macro_gap_west}] $row_n_y R0] \
  $frag0 [list [expr {$core_x1 - [width $frag0]}] $row_n_y R0]]

# row S sits on the south edge with its pins facing north
lappend placements \
  $trace [list $core_x0 $core_y0 MX] \
  $equiv1 [list [expr {$core_x0 + [width $trace] + $macro_gap_west}] $core_y0 MX] \
  $frag1 [list [expr {$core_x1 - [width $frag1]}] $core_y0 MX]

foreach {inst placement} $placements {
  lassign $placement x y orientation
  set x [expr {floor($x / 0.005 + 0.5) * 0.005}]
  set y [expr {floor($y / 0.005 + 0.5) * 0.005}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# legality: inside the l-shaped core, apart from each other, on the manufacturing grid
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 6} {
  error "expected six macros, found [llength $macros]"
}
set spacing [expr {round($macro_spacing_min * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  if {$x0 < round($core_x0 * $dbu) || $y0 < round($core_y0 * $dbu) || $x1 > round($core_x1 * $dbu) || $y1 > round($core_y1 * $dbu)} {
    error "macro [$inst getName] leaves the core"
  }
  if {$x1 > round($notch_x * $dbu) && $y1 > round($notch_y * $dbu)} {
    error "macro [$inst getName] enters the reserved corner"
  }
  if {$x0 % 5 != 0 || $y0 % 5 != 0} {
    error "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other == $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < $x1 + $spacing && [$other_box xMax] + $spacing > $x0 \
        && [$other_box yMin] < $y1 + $spacing && [$other_box yMax] + $spacing > $y0} {
      error "macros [$inst getName] and [$other getName] are closer than $macro_spacing_min um"
    }
  }
}

# no rows under the macros and their halo
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The gap between equiv0 and frag0 lies under the reserved corner. Wires from the north-west arm to cells
# in it drop past the corner of the notch over equiv0, where detailed routing kept Metal5 shorts, so it
# gets no cells.
set pocket [list [expr {[[$equiv0 getBBox] xMax] / double($dbu)}] $row_n_y \
  [expr {[[$frag0 getBBox] xMin] / double($dbu)}] $notch_y]
create_blockage -region $pocket

set handle [open $report_dir/macros.txt w]
puts $handle [format "%-26s %-34s %10s %10s %6s" instance master x_um y_um orient]
foreach inst $macros {
  lassign [$inst getLocation] x y
  puts $handle [format "%-26s %-34s %10.3f %10.3f %6s" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
}
close $handle
puts [exec cat $report_dir/macros.txt]

write_db $flow_dir/2_2_macros.odb
