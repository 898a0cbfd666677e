set block [ord::get_db_block]

set scan_enable_pad [$block findInst u_pad_scan_en]
if {$scan_enable_pad eq "NULL"} {
  error "scan replace: no pad u_pad_scan_en"
}
set scan_enable [[$scan_enable_pad findITerm p2c] getNet]
if {$scan_enable eq "NULL"} {
  error "scan replace: u_pad_scan_en/p2c drives no net"
}

# every flop gets its scan twin
# dbInst swapMaster refuses masters with more pins (ODB-0045), so each flop is rebuilt under its own name
# with the same connections, place and orientation
set swapped [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_df} $master_name]} {
    continue
  }
  if {![regexp {^sg13g2_dfrbpq?_[12]$} $master_name]} {
    error "scan replace: $master_name ([$inst getName]) has no scan twin"
  }
  set twin_name [regsub {^sg13g2_d} $master_name sg13g2_sd]
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan replace: master $twin_name is not loaded"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set group [$inst getGroup]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  if {$status ne "NONE"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  [$scan_inst findITerm SCE] connect $scan_enable

  # scan input holds the flop's own value until the chains are stitched after placement,
  # so that no constant net of thousands of pins pulls the placement together
  set hold_net [[$scan_inst findITerm Q] getNet]
  if {$hold_net eq "NULL" && [$scan_inst findITerm Q_N] ne "NULL"} {
    set hold_net [[$scan_inst findITerm Q_N] getNet]
  }
  if {$hold_net eq "NULL"} {
    error "scan replace: $name drives nothing"
  }
  [$scan_inst findITerm SCD] connect $hold_net

  dict incr swapped "$master_name -> $twin_name"
}

# report
set total 0
dict for {pair count} $swapped {
  puts [format "scan replace: %6d %s" $count $pair]
  incr total $count
}
puts "scan replace: $total flops on scan enable net [$scan_enable getName]"
if {$total == 0} {
  error "scan replace: no flop found"
}
