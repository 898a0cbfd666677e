source flow/settings.tcl

set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "check floorplan: no database loaded (openroad -db FILE)"
  exit 1
}
set micron [expr {double([$block getDbUnitsPerMicron])}]
set misses 0

proc miss {message} {
  puts "check floorplan: miss: $message"
  incr ::misses
}

proc box_um {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $::micron}}]
}

# true when two boxes share area, not only an edge
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# core rectangle and reserved corner
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
# on the database grid, as every box read here is, so that an edge on the corner's edge compares equal
set corner_x [expr {round(($core_x0 + $core_width / 2.0) * $micron) / $micron}]
set corner_y [expr {round(($core_y0 + 2.0 * $core_height / 3.0) * $micron) / $micron}]
set reserved [list $corner_x $corner_y $core_x1 $core_y1]
puts [format "check floorplan: core %.2f x %.2f um, reserved corner from (%.2f, %.2f)" $core_width $core_height $corner_x $corner_y]

# utilization of the l-shaped core
foreach name {utilization_min utilization_max} {
  if {![info exists $name]} {
    miss "flow settings lack $name"
    set $name 0.0
  }
}
set standard_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
  if {[string match CORE* [$master getType]]} {
    set standard_area [expr {$standard_area + $area}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  }
}
set l_area [expr {$core_width * $core_height - ($core_x1 - $corner_x) * ($core_y1 - $corner_y)}]
set utilization [expr {($standard_area + $macro_area) / $l_area}]
puts [format "check floorplan: utilization %.3f (standard cells %.0f um2, macros %.0f um2, l-shaped core %.0f um2)" \
  $utilization $standard_area $macro_area $l_area]
if {$utilization < $utilization_min || $utilization > $utilization_max} {
  miss [format "utilization %.3f outside %.3f to %.3f" $utilization $utilization_min $utilization_max]
}

# nothing in the reserved corner
foreach row [$block getRows] {
  if {[overlaps [box_um [$row getBBox]] $reserved]} {
    miss "row [$row getName] enters the reserved corner"
  }
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [box_um [$inst getBBox]] $reserved]} {
    miss "cell [$inst getName] enters the reserved corner"
  }
}
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[overlaps [box_um $sbox] $reserved]} {
        miss "strap of [$net getName] on [[$sbox getTechLayer] getName] enters the reserved corner"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set entered 0
  set layers {}
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {expr {$value / $micron}}]
      if {[overlaps $box $reserved]} {
        set entered 1
      }
      set layer [[$path_shape cget -layer] getName]
      if {[lsearch -exact $signal_layers $layer] < 0 && [lsearch -exact $layers $layer] < 0} {
        lappend layers $layer
      }
    }
  }
  if {$entered} {
    miss "wire of [$net getName] enters the reserved corner"
  }
  if {[llength $layers] > 0} {
    miss "signal [$net getName] is routed on [join $layers {, }]"
  }
}

# routing layer setting
if {![info exists max_routing_layer] || $max_routing_layer ne "Metal5"} {
  miss "flow settings give no max_routing_layer of Metal5"
}
if {![info exists min_routing_layer] || [lsearch -exact {Metal1 Metal2} $min_routing_layer] < 0} {
  miss "flow settings give no min_routing_layer of Metal1 or Metal2"
}
set top_level [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]
if {[$block getMaxRoutingLayer] > 0 && [$block getMaxRoutingLayer] != $top_level} {
  miss "database routes signals up to routing level [$block getMaxRoutingLayer], Metal5 is $top_level"
}

# pad edges and reserved slots
set pad_count 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    continue
  }
  incr pad_count
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  set edge west
  set distance [expr {$x - $die_x0}]
  foreach {side gap} [list east [expr {$die_x1 - $x}] south [expr {$y - $die_y0}] north [expr {$die_y1 - $y}]] {
    if {$gap < $distance} {
      set edge $side
      set distance $gap
    }
  }
  # a slot faces the reserved corner when its centre lies beyond the corner's edge
  if {($edge eq "north" && $x > $corner_x) || ($edge eq "east" && $y > $corner_y)} {
    miss "pad [$inst getName] faces the reserved corner"
  }

  set port ""
  set pad_pin [$inst findITerm pad]
  if {$pad_pin ne "NULL" && [$pad_pin getNet] ne "NULL"} {
    set bterms [[$pad_pin getNet] getBTerms]
    if {[llength $bterms] == 1} {
      set port [[lindex $bterms 0] getName]
    }
  }
  if {$port eq ""} {
    if {[$inst findITerm p2c] ne "NULL" || [$inst findITerm c2p] ne "NULL"} {
      miss "signal pad [$inst getName] reaches no port"
    }
    continue
  }
  switch -glob $port {
    pix_* {
      set allowed [expr {$edge eq "west" || ($edge eq "north" && $x <= $corner_x)}]
      set rule "west or the west end of north"
    }
    out_* {
      set allowed [expr {$edge eq "east"}]
      set rule east
    }
    spi_* -
    core_clk -
    rst_n -
    test_mode -
    scan_en {
      set allowed [expr {$edge eq "south"}]
      set rule south
    }
    default {
      set allowed 0
      set rule "no edge"
    }
  }
  if {!$allowed} {
    miss "pad [$inst getName] of port $port is on the $edge edge, its place is $rule"
  }
}
puts "check floorplan: $pad_count pads"

# macro rows and pin sides
set macro_rows {
  u_limit north u_equiv0 north u_frag0 north
  u_trace south u_equiv1 south u_frag1 south
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 6} {
  miss "[llength $macros] macros, six expected"
}
set row_n_bottom $die_y1
set row_s_top $die_y0
foreach {wrapper row} $macro_rows {
  set found [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] *.$wrapper.*]
  if {[llength $found] != 1} {
    miss "[llength $found] macros in $wrapper"
    continue
  }
  set inst [$block findInst [lindex $found 0]]
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set pins_low $y1
  set pins_high $y0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
    set pins_low [expr {min($pins_low, $py0)}]
    set pins_high [expr {max($pins_high, $py1)}]
  }
  set middle [expr {($y0 + $y1) / 2.0}]
  if {$row eq "north"} {
    set row_n_bottom [expr {min($row_n_bottom, $y0)}]
    if {$pins_high > $middle} {
      miss "pins of [$inst getName] ([$inst getOrient]) do not face south"
    }
  } else {
    set row_s_top [expr {max($row_s_top, $y1)}]
    if {$pins_low < $middle} {
      miss "pins of [$inst getName] ([$inst getOrient]) do not face north"
    }
  }
}
if {$row_s_top >= $row_n_bottom} {
  miss "macro row S reaches macro row N, no channel between them"
} else {
  puts [format "check floorplan: channel between the macro rows %.1f um" [expr {$row_n_bottom - $row_s_top}]]
}

# scan chains
# a chain is followed from its pixel pad through buffers and delay cells to each flop's scan input,
# and a flop's group is read from the name of the clock control mux that roots its clock
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc group_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {[info exists ::group_of_net($net)]} {
    return $::group_of_net($net)
  }
  set clock $net
  set ::group_of_net($clock) ""
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[regexp {^u_core\.u_clock_ctrl\.u_mux_(g[0-3]|pix|pix_relay1|pix_relay2|pix_in|spi|spi_receive)\.} [$inst getName] match root]} {
      set ::group_of_net($clock) [dict get {g0 0 g1 1 g2 2 g3 3 pix 3 pix_relay1 1 pix_relay2 2 pix_in 0 spi 0 spi_receive 3} $root]
      break
    }
    switch -glob [[$inst getMaster] getName] {
      sg13g2_buf_* -
      sg13g2_dlygate* {
        set net [[$inst findITerm A] getNet]
      }
      sg13g2_slgcp_* {
        set net [[$inst findITerm CLK] getNet]
      }
      default {
        break
      }
    }
  }
  return $::group_of_net($clock)
}

# scan inputs and scan-out mux inputs reached from a net, and whether a delay cell lies on the way
proc scan_loads {net tail} {
  set found {}
  set queue [list $net 0]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net delayed]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD" && [string match sg13g2_sdf* $master]} {
        lappend found [list $inst $delayed]
      } elseif {$pin eq "A1" && $inst eq $tail} {
        lappend found [list tail $delayed]
      } elseif {$pin eq "A" && ([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])} {
        set next [[$inst findITerm X] getNet]
        if {$next ne "NULL"} {
          lappend queue $next [expr {$delayed || [string match sg13g2_dlygate* $master]}]
        }
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan_flops
  } elseif {[string match sg13g2_df* $master]} {
    miss "flop [$inst getName] has no scan"
  }
}

set test_mode [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]
set lengths {}
set on_chains 0
for {set chain 0} {$chain < 8} {incr chain} {
  set head [$block findInst u_pad_pix_data_$chain]
  set out_pad [$block findInst u_pad_out_data_$chain]
  if {$head eq "NULL" || $out_pad eq "NULL"} {
    miss "chain $chain has no pad u_pad_pix_data_$chain or u_pad_out_data_$chain"
    continue
  }
  # a buffer that placement put ahead of the pad is passed, as the stitching passes it
  set driver [driver_of [[$out_pad findITerm c2p] getNet]]
  while {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
  }
  set tail ""
  if {$driver ne "" && [string match sg13g2_mux2_* [[[$driver getInst] getMaster] getName]] \
      && [[[$driver getInst] findITerm S] getNet] eq $test_mode} {
    set tail [$driver getInst]
  } else {
    miss "chain $chain: u_pad_out_data_$chain is not driven by a scan-out mux on test_mode"
  }

  set net [[$head findITerm p2c] getNet]
  set groups {}
  set length 0
  set last ""
  set ended 0
  set rootless {}
  while {1} {
    set loads [scan_loads $net $tail]
    if {[llength $loads] != 1} {
      miss "chain $chain: [llength $loads] scan inputs after [expr {$last eq {} ? {the pad} : [$last getName]}]"
      break
    }
    lassign [lindex $loads 0] next delayed
    if {$last eq "" && !$delayed} {
      miss "chain $chain: no delay cell on the scan-in branch"
    }
    if {$next eq "tail"} {
      set ended 1
      break
    }
    incr length
    set group [group_of $next]
    if {$group eq ""} {
      lappend rootless [$next getName]
    } elseif {[llength $groups] == 0 || [lindex $groups end] != $group} {
      lappend groups $group
    }
    if {$length > $scan_flops} {
      miss "chain $chain loops"
      break
    }
    set last $next
    set net [[$next findITerm Q] getNet]
    if {$net eq "NULL"} {
      miss "chain $chain: [$next getName] has no Q net"
      break
    }
  }
  if {[llength $rootless] > 0} {
    miss "chain $chain: [llength $rootless] flops clocked from no group root, [lindex $rootless 0] first"
  }
  if {$ended && $last ne "" && [string match *first_stage* [$last getName]]} {
    miss "chain $chain ends on synchronizer stage [$last getName]"
  }
  if {$ended && $groups ne {3 2 1 0}} {
    miss "chain $chain visits groups [join [lmap group $groups {format g%d $group}] {, }], not g3, g2, g1, g0"
  }
  if {$ended} {
    lappend lengths $length
    incr on_chains $length
  }
  puts "check floorplan: chain $chain length $length groups [join [lmap group $groups {format g%d $group}]]"
}
if {[llength $lengths] == 8} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set spread [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
  puts [format "check floorplan: chain lengths %d to %d (%.2f%%)" $shortest $longest $spread]
  if {$spread > 1.0} {
    miss [format "chain lengths differ by %.2f%%, 1%% allowed" $spread]
  }
}
if {$on_chains != $scan_flops} {
  miss "$on_chains of $scan_flops scan flops on the chains"
}

if {$misses > 0} {
  puts "check floorplan: FAIL, $misses misses"
  exit 1
}
puts "check floorplan: pass"
exit 0
