set top_layer_name Metal5

proc fail {message} {
  puts "ROUTING LAYERS FAIL: $message"
  exit 1
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no database loaded (openroad -db FILE)"
}
set top_layer [[ord::get_db_tech] findLayer $top_layer_name]
if {$top_layer eq "NULL"} {
  fail "the technology has no layer $top_layer_name"
}
set top_level [$top_layer getRoutingLevel]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc above {layer} {
  return [expr {[$layer getRoutingLevel] > $::top_level}]
}

proc um {args} {
  return [lmap value $args {format %.3f [expr {$value / $::micron}]}]
}

proc offend {net message} {
  puts "routing layers: net [$net getName] $message"
  incr ::offences
  dict set ::offending_nets [$net getName] 1
}

# cut layer of a tech or block via
proc cut_name {via} {
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
      return [$layer getName]
    }
  }
  return [$via getName]
}

set decoder [odb::dbWireDecoder]
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set signal_nets 0
set routed_nets 0
set segments 0
set vias 0
set patches 0
set offences 0
set offending_nets {}

# Supply nets and all special wiring are left out. Bond pad pins are terminal shapes, not wires, so a
# port's own net is read like any other signal net.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_nets
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed_nets

  # The path iterator skips patches, which are drawn around the point before them, so the decoder finds them.
  set high_patches {}
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_RECT} {
      incr patches
      if {[above [$decoder getLayer]]} {
        lappend high_patches [$decoder getJunctionId] [[$decoder getLayer] getName]
      }
    }
  }

  set anchors {}
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    set point [$path cget -point]
    lappend anchors [$path cget -junction_id] [$point getX] [$point getY]
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set point [$path_shape cget -point]
      lappend anchors [$path_shape cget -junction_id] [$point getX] [$point getY]
      if {[$shape isVia]} {
        incr vias
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {[above [$via getTopLayer]]} {
          lassign [um [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]] x y
          offend $net "via [cut_name $via] ([$via getName]) at ($x, $y) um"
        }
      } else {
        incr segments
        set layer [$shape getTechLayer]
        if {[above $layer]} {
          lassign [um [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
          offend $net "wire on [$layer getName] from ($x0, $y0) to ($x1, $y1) um"
        }
      }
    }
  }

  foreach {patch layer_name} $high_patches {
    set x ""
    set y ""
    foreach {id anchor_x anchor_y} $anchors {
      if {$id < $patch} {
        lassign [um $anchor_x $anchor_y] x y
      }
    }
    offend $net "patch on $layer_name at ($x, $y) um"
  }
}

if {$routed_nets == 0} {
  fail "none of $signal_nets signal nets has a wire, the database is not routed"
}
set figures "$signal_nets signal nets, $routed_nets with wires, $segments wire segments, $vias vias, $patches patches read"
if {$offences > 0} {
  fail "$offences shapes above $top_layer_name on [dict size $offending_nets] signal nets ($figures)"
}
puts "ROUTING LAYERS PASS: $figures, none above $top_layer_name"
exit 0
