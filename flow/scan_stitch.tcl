set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set chain_count 8

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2 / $::micron}]]
}

# group roots
# a flop's clock is followed up through buffers and clock gates to a net that the clock control drives
set clock_ctrl_prefix u_core.u_clock_ctrl.

proc scan_clock_root {net} {
  set path {}
  while {![info exists ::scan_root_of($net)]} {
    lappend path $net
    set driver [scan_driver $net]
    if {$driver eq ""} {
      error "scan stitch: clock net [$net getName] has no driving cell"
    }
    set inst [$driver getInst]
    if {[string match $::clock_ctrl_prefix* [$inst getName]]} {
      set ::scan_root_of($net) $net
      break
    }
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_slgcp_* {
        set net [[$inst findITerm CLK] getNet]
      }
      sg13g2_buf_* -
      sg13g2_dlygate* {
        set net [[$inst findITerm A] getNet]
      }
      default {
        error "scan stitch: clock net [$net getName] is driven by $master [$inst getName]"
      }
    }
  }
  foreach step $path {
    set ::scan_root_of($step) $::scan_root_of($net)
  }
  return $::scan_root_of($net)
}

# delay cells of the stagger line ahead of a root
proc scan_stagger_cells {net} {
  if {[info exists ::scan_cells_of($net)]} {
    return $::scan_cells_of($net)
  }
  set ::scan_cells_of($net) 0
  set driver [scan_driver $net]
  if {$driver eq ""} {
    return 0
  }
  set inst [$driver getInst]
  if {![string match $::clock_ctrl_prefix* [$inst getName]]} {
    return 0
  }
  set own [string match sg13g2_dlygate* [[$inst getMaster] getName]]
  set cells $own
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set cells [expr {max($cells, $own + [scan_stagger_cells [$iterm getNet]])}]
    }
  }
  set ::scan_cells_of($net) $cells
  return $cells
}

# scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {[llength $flops] == 0} {
  error "scan stitch: no scan flop, scan replace has not run"
}

set roots {}
foreach flop $flops {
  set root [scan_clock_root [[$flop findITerm CLK] getNet]]
  set flop_root($flop) $root
  if {[lsearch -exact $roots $root] < 0} {
    lappend roots $root
  }
}

# roots are ranked by their delay cells, from no step (g0) to three (g3)
set depths {}
foreach root $roots {
  lappend depths [scan_stagger_cells $root]
}
set depths [lsort -integer -unique $depths]
if {[llength $depths] != 4 || [lindex $depths 0] != 0} {
  foreach root $roots {
    puts "scan stitch: root [$root getName] behind [scan_stagger_cells $root] delay cells"
  }
  error "scan stitch: expected four shift groups, found stagger depths $depths"
}
foreach root $roots {
  set root_group($root) [lsearch -exact $depths [scan_stagger_cells $root]]
}
foreach flop $flops {
  set flop_group($flop) $root_group($flop_root($flop))
}

# synchronizers
# a first stage travels with the stages it feeds, so that its output reaches no other flop
# and no chain ends on it
set first_stage_pattern *first_stage*

proc scan_next_stage {flop} {
  set net [[$flop findITerm Q] getNet]
  set loads {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
        lappend loads [$iterm getInst]
      }
    }
  }
  if {[llength $loads] != 1} {
    error "scan stitch: synchronizer stage [$flop getName] feeds [llength $loads] flops"
  }
  return [lindex $loads 0]
}

set items {}
foreach flop $flops {
  if {[info exists item_of($flop)] || ![string match $first_stage_pattern [$flop getName]]} {
    continue
  }
  set members [list $flop]
  set stage $flop
  while {[string match $first_stage_pattern [$stage getName]]} {
    set stage [scan_next_stage $stage]
    lappend members $stage
  }
  set item [llength $items]
  lappend items $item
  set members_of($item) $members
  foreach member $members {
    if {$flop_group($member) != $flop_group($flop)} {
      error "scan stitch: synchronizer [$flop getName] spans two shift groups"
    }
    set item_of($member) $item
  }
}
foreach flop $flops {
  if {![info exists item_of($flop)]} {
    set item [llength $items]
    lappend items $item
    set members_of($item) [list $flop]
    set item_of($flop) $item
  }
}
foreach item $items {
  set x 0.0
  set y 0.0
  foreach member $members_of($item) {
    lassign [scan_center $member] member_x member_y
    set x [expr {$x + $member_x}]
    set y [expr {$y + $member_y}]
  }
  set count [llength $members_of($item)]
  set item_x($item) [expr {$x / $count}]
  set item_y($item) [expr {$y / $count}]
  set item_weight($item) $count
  lappend group_items($flop_group([lindex $members_of($item) 0])) $item
}
foreach group {0 1 2 3} {
  if {![info exists group_items($group)]} {
    error "scan stitch: shift group g$group has no flop"
  }
}

# split by location
# recursive cuts across the longer side give parts of exactly the given flop counts
proc scan_split {items sizes} {
  if {[llength $sizes] == 1} {
    return [list $items]
  }
  set half [expr {[llength $sizes] / 2}]
  set left_sizes [lrange $sizes 0 $half-1]
  set right_sizes [lrange $sizes $half end]
  set target [tcl::mathop::+ {*}$left_sizes]

  set xs {}
  set ys {}
  foreach item $items {
    lappend xs $::item_x($item)
    lappend ys $::item_y($item)
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed {}
  foreach item $items {
    if {$width >= $height} {
      lappend keyed [list $::item_x($item) $item]
    } else {
      lappend keyed [list $::item_y($item) $item]
    }
  }

  set left {}
  set right {}
  set filled 0
  foreach pair [lsort -real -index 0 $keyed] {
    set item [lindex $pair 1]
    if {$filled + $::item_weight($item) <= $target} {
      lappend left $item
      incr filled $::item_weight($item)
    } else {
      lappend right $item
    }
  }
  if {$filled != $target} {
    error "scan stitch: cannot cut $target flops from a part"
  }
  return [concat [scan_split $left $left_sizes] [scan_split $right $right_sizes]]
}

proc scan_centroid {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + $::item_x($item)}]
    set y [expr {$y + $::item_y($item)}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

proc scan_weight {items} {
  set weight 0
  foreach item $items {
    incr weight $::item_weight($item)
  }
  return $weight
}

proc scan_equal_sizes {total parts} {
  set sizes {}
  for {set part 0} {$part < $parts} {incr part} {
    lappend sizes [expr {$total / $parts + ($part < $total % $parts)}]
  }
  return $sizes
}

# parts to chains, nearest pairs first
proc scan_match {parts ends} {
  set pairs {}
  set part 0
  foreach items $parts {
    lassign [scan_centroid $items] x y
    set chain 0
    foreach end $ends {
      lappend pairs [list [expr {abs($x - [lindex $end 0]) + abs($y - [lindex $end 1])}] $part $chain]
      incr chain
    }
    incr part
  }
  set chain_of {}
  set part_of {}
  foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair distance part chain
    if {![dict exists $chain_of $part] && ![dict exists $part_of $chain]} {
      dict set chain_of $part $chain
      dict set part_of $chain $part
    }
  }
  return $part_of
}

# order within a part by nearest neighbour from the chain's end, then 2-opt over a short window
proc scan_distance {a b} {
  return [expr {abs($::item_x($a) - $::item_x($b)) + abs($::item_y($a) - $::item_y($b))}]
}

proc scan_order {items entry} {
  lassign $entry x y
  set order {}
  set left $items
  while {[llength $left] > 0} {
    set best 0
    set best_distance Inf
    set index 0
    foreach item $left {
      set distance [expr {abs($::item_x($item) - $x) + abs($::item_y($item) - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend order $item
    set x $::item_x($item)
    set y $::item_y($item)
  }

  set window 25
  set count [llength $order]
  for {set pass 0} {$pass < 10} {incr pass} {
    set improved 0
    for {set i 1} {$i < $count - 2} {incr i} {
      set before [lindex $order $i-1]
      set first [lindex $order $i]
      for {set j [expr {$i + 1}]} {$j < min($count - 1, $i + $window)} {incr j} {
        set last [lindex $order $j]
        set after [lindex $order $j+1]
        set gain [expr {[scan_distance $before $first] + [scan_distance $last $after] \
          - [scan_distance $before $last] - [scan_distance $first $after]}]
        if {$gain > 1e-6} {
          set order [lreplace $order $i $j {*}[lreverse [lrange $order $i $j]]]
          set first $last
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return $order
}

# heads and tails
set test_mode [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set pad [$block findInst u_pad_pix_data_$chain]
  if {$pad eq "NULL"} {
    error "scan stitch: no pad u_pad_pix_data_$chain"
  }
  set head_net($chain) [[$pad findITerm p2c] getNet]
  set head_pad($chain) $pad
  set chain_end($chain) [scan_center $pad]

  # the scan-out mux is the kit mux that drives the output pad, selected by test_mode
  # Timing-driven placement can leave a buffer between the two, which is passed.
  set pad [$block findInst u_pad_out_data_$chain]
  if {$pad eq "NULL"} {
    error "scan stitch: no pad u_pad_out_data_$chain"
  }
  set driver [scan_driver [[$pad findITerm c2p] getNet]]
  while {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set driver [scan_driver [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver eq "" || ![string match sg13g2_mux2_* [[[$driver getInst] getMaster] getName]]} {
    error "scan stitch: u_pad_out_data_$chain is not driven by a kit mux"
  }
  set tail_mux($chain) [$driver getInst]
  if {[[$tail_mux($chain) findITerm S] getNet] ne $test_mode} {
    error "scan stitch: [$tail_mux($chain) getName] is not selected by test_mode"
  }
  set chain_items($chain) {}
  set chain_groups($chain) {}
}

# each chain ends on the g0 flop nearest its scan-out mux, so that the scan-out path stays short
set pairs {}
foreach item $group_items(0) {
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [scan_center $tail_mux($chain)] x y
    lappend pairs [list [expr {abs($item_x($item) - $x) + abs($item_y($item) - $y)}] $item $chain]
  }
}
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair distance item chain
  if {![info exists tail_item($chain)] && ![info exists tail_chain($item)]} {
    set tail_item($chain) $item
    set tail_chain($item) $chain
  }
}
set group_items(0) [lmap item $group_items(0) {
  if {[info exists tail_chain($item)]} {
    continue
  }
  set item
}]

# chains visit g3, g2, g1, then g0
set ends [lmap chain [lsort -integer [array names chain_end]] {set chain_end($chain)}]
set total [llength $flops]
foreach group {3 2 1 0} {
  set group_total [scan_weight $group_items($group)]
  if {$group_total < $chain_count} {
    error "scan stitch: shift group g$group has $group_total flops for $chain_count chains"
  }
  set parts [scan_split $group_items($group) [scan_equal_sizes $group_total $chain_count]]
  set part_of [scan_match $parts $ends]

  # the last group takes up the difference, so that chains differ by one flop at most
  if {$group == 0} {
    set sums {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
      lappend sums [list $chain [expr {[scan_weight $chain_items($chain)] + $item_weight($tail_item($chain))}]]
    }
    set rank 0
    foreach pair [lsort -integer -decreasing -index 1 $sums] {
      lassign $pair chain sum
      set length [expr {$total / $chain_count + ($rank < $total % $chain_count)}]
      set part_size([dict get $part_of $chain]) [expr {$length - $sum}]
      incr rank
    }
    set sizes [lmap part [lsort -integer [array names part_size]] {set part_size($part)}]
    if {[tcl::mathfunc::min {*}$sizes] < 1} {
      error "scan stitch: shift group g0 is too small to even out the chains"
    }
    set parts [scan_split $group_items($group) $sizes]
    array unset part_size
  }

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [scan_order [lindex $parts [dict get $part_of $chain]] $chain_end($chain)]
    if {$group == 0} {
      lappend order $tail_item($chain)
    }
    lappend chain_items($chain) {*}$order
    lappend chain_groups($chain) [list $group [scan_weight $order]]
    set last [lindex $order end]
    set chain_end($chain) [list $item_x($last) $item_y($last)]
    set ends [lreplace $ends $chain $chain $chain_end($chain)]
  }
}

# connect
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set delay_cells [lindex $depths end]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $micron}]
set core_y0 [expr {[$core yMin] / $micron}]
set core_x1 [expr {[$core xMax] / $micron}]
set core_y1 [expr {[$core yMax] / $micron}]
set stitched 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set chain_flops($chain) {}
  foreach item $chain_items($chain) {
    lappend chain_flops($chain) {*}$members_of($item)
  }
  set first [lindex $chain_flops($chain) 0]

  # the scan-in branch gets as many delay cells as the stagger line holds ahead of g3, spread from the pad
  # to the first flop, so that its hold delay tracks the stagger at every corner
  lassign [scan_center $head_pad($chain)] pad_x pad_y
  lassign [scan_center $first] flop_x flop_y
  set net $head_net($chain)
  for {set cell 0} {$cell < $delay_cells} {incr cell} {
    set delay [odb::dbInst_create $block $delay_master scan_in_delay_${chain}_$cell]
    if {$delay eq "NULL"} {
      error "scan stitch: scan_in_delay_${chain}_$cell exists, the chains are stitched already"
    }
    set scan_in [odb::dbNet_create $block scan_in_${chain}_$cell]
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $scan_in
    set share [expr {($cell + 1.0) / ($delay_cells + 1.0)}]
    set x [expr {min(max($pad_x + $share * ($flop_x - $pad_x), $core_x0), $core_x1 - 5.0)}]
    set y [expr {min(max($pad_y + $share * ($flop_y - $pad_y), $core_y0), $core_y1 - 5.0)}]
    $delay setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
    $delay setPlacementStatus PLACED
    set net $scan_in
  }

  set index 0
  foreach flop $chain_flops($chain) {
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $net
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_chain_${chain}_$index]
      [$flop findITerm Q] connect $net
    }
    incr index
    incr stitched
  }

  # the tie that held the scan-out mux input goes once nothing else uses it
  set scan_tail [$tail_mux($chain) findITerm A1]
  set tie_net [$scan_tail getNet]
  $scan_tail disconnect
  $scan_tail connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $tie_net
  }
}
if {$stitched != $total} {
  error "scan stitch: $stitched of $total flops on chains"
}
global_connect

# report
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [llength $chain_flops($chain)]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $shortest}]

file mkdir $::report_dir
set report [open $::report_dir/scan_chains.rpt w]
puts $report "flops $total, chains $chain_count, length $shortest to $longest ([format %.2f $spread]%)"
puts $report ""
foreach line [lsort [lmap root $roots {format "root g%d %-28s %3d delay cells" $root_group($root) [$root getName] [scan_stagger_cells $root]}]] {
  puts $report $line
}
puts $report ""
puts $report "wire_um runs from the pad to the scan-out mux, tail_um from the last flop to the mux"
puts $report [format "%-5s %6s %-28s %8s %7s %-34s %-40s %-40s %-30s" chain length groups wire_um tail_um head first last tail]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set wire 0.0
  lassign [scan_center $head_pad($chain)] x y
  foreach flop [concat $chain_flops($chain) [list $tail_mux($chain)]] {
    lassign [scan_center $flop] next_x next_y
    set step [expr {abs($next_x - $x) + abs($next_y - $y)}]
    set wire [expr {$wire + $step}]
    set x $next_x
    set y $next_y
  }
  set groups [join [lmap pair $chain_groups($chain) {format g%d:%d {*}$pair}]]
  puts $report [format "%-5d %6d %-28s %8.0f %7.0f %-34s %-40s %-40s %-30s" $chain [llength $chain_flops($chain)] $groups $wire $step \
    "[$head_pad($chain) getName] $delay_cells delays" [[lindex $chain_flops($chain) 0] getName] \
    [[lindex $chain_flops($chain) end] getName] "[$tail_mux($chain) getName]/A1"]
}
close $report
puts [exec cat $::report_dir/scan_chains.rpt]

if {$spread > 1.0} {
  error "scan stitch: chain lengths differ by [format %.2f $spread]%"
}
