source flow/setup.tcl
read_db $flow_dir/2_3_scan.odb
set block [ord::get_db_block]
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid over the l-shaped core
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_core_offset
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 2.0}] \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 2.0}] \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# sram supply pins run upright on Metal4 and are crossed by Metal5 straps
define_pdn_grid -name sram -macro -cells $sram_masters -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 2.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# links from the core supply pads to the ring
# the pads' supply bands lie at these depths from the bond edge: vdd on TopMetal2 and vss on TopMetal1,
# with the VDD ring outside the VSS ring so that a TopMetal2 link from a VDD pad crosses nothing
set tech [ord::get_db_tech]
set top_metal(1) [$tech findLayer TopMetal1]
set top_metal(2) [$tech findLayer TopMetal2]
set top_via [$tech findVia TopVia2EWNS]
set dbu [$block getDbUnitsPerMicron]
set pad_pin_depth(VDD) 141.5
set pad_pin_depth(VSS) 160.0

proc pad_side {pad} {
  set box [$pad getBBox]
  set core [[ord::get_db_block] getCoreArea]
  if {[$box yMax] <= [$core yMin]} {
    return south
  } elseif {[$box yMin] >= [$core yMax]} {
    return north
  } elseif {[$box xMax] <= [$core xMin]} {
    return west
  }
  return east
}

# a rectangle given along the pad's edge and in depth from its bond edge, in database units
proc pad_rect {pad side along0 along1 depth0 depth1} {
  set box [$pad getBBox]
  switch $side {
    south {
      return [list $along0 [expr {[$box yMin] + $depth0}] $along1 [expr {[$box yMin] + $depth1}]]
    }
    north {
      return [list $along0 [expr {[$box yMax] - $depth1}] $along1 [expr {[$box yMax] - $depth0}]]
    }
    west {
      return [list [expr {[$box xMin] + $depth0}] $along0 [expr {[$box xMin] + $depth1}] $along1]
    }
    east {
      return [list [expr {[$box xMax] - $depth1}] $along0 [expr {[$box xMax] - $depth0}] $along1]
    }
  }
}

# depth range of a ring shape as seen from the pad
proc ring_depth {pad side shape} {
  set box [$pad getBBox]
  switch $side {
    south {
      return [list [expr {[$shape yMin] - [$box yMin]}] [expr {[$shape yMax] - [$box yMin]}]]
    }
    north {
      return [list [expr {[$box yMax] - [$shape yMax]}] [expr {[$box yMax] - [$shape yMin]}]]
    }
    west {
      return [list [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape xMax] - [$box xMin]}]]
    }
    east {
      return [list [expr {[$box xMax] - [$shape xMax]}] [expr {[$box xMax] - [$shape xMin]}]]
    }
  }
}

# the ring segment of a net that runs along the pad, between it and the core
proc ring_segment {net_name pad side along0 along1} {
  set found {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getWireShapeType] != "RING"} {
        continue
      }
      if {$side == "south" || $side == "north"} {
        set parallel [expr {[$shape getDX] > [$shape getDY]}]
        set covers [expr {[$shape xMin] <= $along0 && [$shape xMax] >= $along1}]
      } else {
        set parallel [expr {[$shape getDY] > [$shape getDX]}]
        set covers [expr {[$shape yMin] <= $along0 && [$shape yMax] >= $along1}]
      }
      lassign [ring_depth $pad $side $shape] depth0 depth1
      if {$parallel && $covers && $depth0 > 0} {
        if {$found == {} || $depth0 < [lindex $found 1]} {
          set found [list $shape $depth0 $depth1]
        }
      }
    }
  }
  if {$found == {}} {
    error "no $net_name ring segment faces [$pad getName]"
  }
  return $found
}

# TopVia2 cuts over the whole overlap of two rectangles
proc via_array {swire rect} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pitch [expr {round(1.96 * $dbu)}]
  set margin [expr {round(0.95 * $dbu)}]
  lassign $rect x0 y0 x1 y1
  # cuts of the grid's own vias in the same place would merge with these into wider cuts
  set keep_out [expr {round(1.06 * $dbu)}]
  set taken {}
  foreach box [via_boxes [$swire getNet] $rect] {
    lassign $box bx0 by0 bx1 by1
    lappend taken [list [expr {$bx0 - $keep_out}] [expr {$by0 - $keep_out}] [expr {$bx1 + $keep_out}] [expr {$by1 + $keep_out}]]
  }
  set half [expr {round(0.45 * $dbu)}]
  set count 0
  for {set x [expr {$x0 + $margin}]} {$x <= $x1 - $margin} {incr x $pitch} {
    for {set y [expr {$y0 + $margin}]} {$y <= $y1 - $margin} {incr y $pitch} {
      set free 1
      foreach box $taken {
        lassign $box bx0 by0 bx1 by1
        if {$x + $half > $bx0 && $x - $half < $bx1 && $y + $half > $by0 && $y - $half < $by1} {
          set free 0
          break
        }
      }
      if {$free} {
        odb::dbSBox_create $swire $::top_via $x $y STRIPE
        incr count
      }
    }
  }
  if {$count == 0} {
    error "no room for a via in $rect"
  }
}

# outlines of the TopVia2 arrays that the grid already has on a net and that touch a rectangle
proc via_boxes {net rect} {
  lassign $rect x0 y0 x1 y1
  set boxes {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        continue
      }
      set via [$shape getTechVia]
      if {$via == "NULL"} {
        set via [$shape getBlockVia]
      }
      if {[[$via getBottomLayer] getName] != "TopMetal1"} {
        continue
      }
      if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $boxes
}

# the parts of the span along a pad's edge that a link may use: the other net's straps on the link's
# layers are kept clear by the spacing, and no part is wider than the width above which TopMetal needs slits
# Straps of the link's own net that cross the span or run just beside it are kept clear too, since a finger
# beside one leaves a notch below the spacing rule (TM1.b at the north VSS pad in backend_06, and TM2.b where
# a VSS strap ran into the gap between two fingers of a side pad).
proc link_fingers {own_net other_net layers rects side along0 along1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set clearance [expr {round(2.5 * $dbu)}]
  set blocked {}
  set shapes {}
  foreach swire [[[ord::get_db_block] findNet $other_net] getSWires] {
    foreach shape [$swire getWires] {
      lappend shapes $shape
    }
  }
  foreach swire [[[ord::get_db_block] findNet $own_net] getSWires] {
    foreach shape [$swire getWires] {
      set across [expr {[$shape yMax] - [$shape yMin] > [$shape xMax] - [$shape xMin]}]
      if {$side == "east" || $side == "west"} {
        set across [expr {!$across}]
      }
      if {$across} {
        lappend shapes $shape
      }
    }
  }
  foreach shape $shapes {
    if {[$shape isVia]} {
      continue
    }
    foreach layer $layers rect $rects {
      if {[[$shape getTechLayer] getName] != [$layer getName]} {
        continue
      }
      lassign $rect x0 y0 x1 y1
      if {$side == "south" || $side == "north"} {
        set x0 [expr {$x0 - $clearance}]
        set x1 [expr {$x1 + $clearance}]
      } else {
        set y0 [expr {$y0 - $clearance}]
        set y1 [expr {$y1 + $clearance}]
      }
      if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
        if {$side == "south" || $side == "north"} {
          lappend blocked [list [expr {[$shape xMin] - $clearance}] [expr {[$shape xMax] + $clearance}]]
        } else {
          lappend blocked [list [expr {[$shape yMin] - $clearance}] [expr {[$shape yMax] + $clearance}]]
        }
      }
    }
  }
  set free [list [list $along0 $along1]]
  foreach cut $blocked {
    lassign $cut c0 c1
    set next {}
    foreach span $free {
      lassign $span s0 s1
      if {$c1 <= $s0 || $c0 >= $s1} {
        lappend next $span
        continue
      }
      if {$c0 > $s0} {
        lappend next [list $s0 $c0]
      }
      if {$c1 < $s1} {
        lappend next [list $c1 $s1]
      }
    }
    set free $next
  }
  # fingers are wider than 5.0 um and run more than 50.0 um side by side, so the gap between two is
  # the space of TM2.bR (and of the TopMetal1 links, kept the same)
  set max_width [expr {round(28.0 * $dbu)}]
  set gap [expr {round(5.0 * $dbu)}]
  set min_width [expr {round(5.0 * $dbu)}]
  set fingers {}
  foreach span [lsort -integer -index 0 $free] {
    lassign $span s0 s1
    set pieces [expr {int(ceil(double($s1 - $s0 + $gap) / ($max_width + $gap)))}]
    set width [expr {($s1 - $s0 - ($pieces - 1) * $gap) / $pieces}]
    for {set i 0} {$i < $pieces} {incr i} {
      set f0 [expr {$s0 + $i * ($width + $gap)}]
      if {$width >= $min_width} {
        lappend fingers [list $f0 [expr {$f0 + $width}]]
      }
    }
  }
  if {$fingers == {}} {
    error "no room for a supply link between the $other_net straps at $side"
  }
  return $fingers
}

proc overlap {a b} {
  return [list [expr {max([lindex $a 0], [lindex $b 0])}] [expr {max([lindex $a 1], [lindex $b 1])}] \
    [expr {min([lindex $a 2], [lindex $b 2])}] [expr {min([lindex $a 3], [lindex $b 3])}]]
}

proc add_rect {swire layer rect} {
  odb::dbSBox_create $swire $layer {*}$rect STRIPE
}

# one finger of a link from a core supply pad to its ring
proc add_link {swire pad side net_name ring_layer along0 along1 pin_depth pad_depth step target_depth0 target_depth1 \
  other_depth0} {
  set top_metal(1) $::top_metal(1)
  set top_metal(2) $::top_metal(2)
  set target_rect [pad_rect $pad $side $along0 $along1 $target_depth0 $target_depth1]
  if {$net_name == "VDD"} {
    if {$other_depth0 < $target_depth0} {
      error "the VDD ring must lie outside the VSS ring"
    }
    set link [pad_rect $pad $side $along0 $along1 $pin_depth $target_depth1]
    add_rect $swire $top_metal(2) $link
    if {$ring_layer == 1} {
      via_array $swire [overlap $link $target_rect]
    }
  } elseif {$ring_layer == 2} {
    set link [pad_rect $pad $side $along0 $along1 $pin_depth $target_depth1]
    add_rect $swire $top_metal(1) $link
    via_array $swire [overlap $link $target_rect]
  } else {
    # TopMetal1 out of the pad, then TopMetal2 over the VDD ring
    set inner [pad_rect $pad $side $along0 $along1 $pin_depth $step]
    set bridge [pad_rect $pad $side $along0 $along1 $pad_depth $target_depth1]
    add_rect $swire $top_metal(1) $inner
    add_rect $swire $top_metal(2) $bridge
    via_array $swire [overlap $inner $bridge]
    via_array $swire [overlap $bridge $target_rect]
  }
}

set link_count 0
foreach {net_name pattern} {VDD u_pad_vdd_* VSS u_pad_vss_*} {
  foreach pad [$block getInsts] {
    if {![string match $pattern [$pad getName]]} {
      continue
    }
    set side [pad_side $pad]
    set box [$pad getBBox]
    if {$side == "south" || $side == "north"} {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set ring_layer 2
    } else {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      set ring_layer 1
    }
    set along0 [expr {$centre - round($pad_link_width / 2.0 * $dbu)}]
    set along1 [expr {$centre + round($pad_link_width / 2.0 * $dbu)}]
    lassign [ring_segment $net_name $pad $side $along0 $along1] target target_depth0 target_depth1
    set other_name [expr {$net_name == "VDD" ? "VSS" : "VDD"}]
    lassign [ring_segment $other_name $pad $side $along0 $along1] other other_depth0 other_depth1
    set pin_depth [expr {round($pad_pin_depth($net_name) * $dbu)}]
    set pad_depth [expr {round($pad_length * $dbu)}]
    set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    set step [expr {($pad_depth + $other_depth0) / 2}]
    if {$net_name == "VDD"} {
      set layers [list $top_metal(2)]
      set spans [list [list $pin_depth $target_depth1]]
    } elseif {$ring_layer == 2} {
      set layers [list $top_metal(1)]
      set spans [list [list $pin_depth $target_depth1]]
    } else {
      set layers [list $top_metal(1) $top_metal(2)]
      set spans [list [list $pin_depth $step] [list $pad_depth $target_depth1]]
    }
    set rects {}
    foreach span $spans {
      lappend rects [pad_rect $pad $side $along0 $along1 {*}$span]
    }
    foreach finger [link_fingers $net_name $other_name $layers $rects $side $along0 $along1] {
      lassign $finger along0 along1
      add_link $swire $pad $side $net_name $ring_layer $along0 $along1 $pin_depth $pad_depth $step \
        $target_depth0 $target_depth1 $other_depth0
    }
    incr link_count
  }
}
if {$link_count != 10} {
  error "linked $link_count core supply pads, expected ten"
}

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/power_grid_$net.rpt
}

write_db $flow_dir/2_4_pdn.odb
