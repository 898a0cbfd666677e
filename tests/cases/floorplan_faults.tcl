set block [ord::get_db_block]

# row S macro turned so that its pins face the die edge
set frag1 [$block findInst u_core.u_frag1.u_macro]
$frag1 setPlacementStatus PLACED
$frag1 setOrient R0
$frag1 setPlacementStatus FIRM

# an output pad and an spi pad change places
set miso [$block findInst u_pad_spi_miso]
set data [$block findInst u_pad_out_data_0]
set miso_location [$miso getLocation]
set miso_orient [$miso getOrient]
$miso setPlacementStatus PLACED
$data setPlacementStatus PLACED
$miso setOrient [$data getOrient]
$miso setLocation {*}[$data getLocation]
$data setOrient $miso_orient
$data setLocation {*}$miso_location
$miso setPlacementStatus FIRM
$data setPlacementStatus FIRM

# an output pad moved up its edge into the last slot under the northeast corner
set valid [$block findInst u_pad_out_valid]
set corner_y 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_Corner"} {
    set corner_y [expr {max($corner_y, [[$inst getBBox] yMin])}]
  }
}
set box [$valid getBBox]
$valid setPlacementStatus PLACED
$valid setLocation [$box xMin] [expr {$corner_y - ([$box yMax] - [$box yMin])}]
$valid setPlacementStatus FIRM

# twenty flops of chain 0 cut out of it
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return [$iterm getInst]
    }
  }
  error "no scan input on [$net getName]"
}
set net [[[$block findInst u_pad_pix_data_0] findITerm p2c] getNet]
set first ""
while {$first eq ""} {
  set next ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set first [$iterm getInst]
    } elseif {[string match sg13g2_dlygate* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      set next [[[$iterm getInst] findITerm X] getNet]
    }
  }
  if {$first eq "" && $next eq ""} {
    error "chain 0 has no scan-in branch"
  }
  set net $next
}
set flop $first
for {set count 0} {$count < 21} {incr count} {
  set flop [next_flop [[$flop findITerm Q] getNet]]
}
[[next_flop [[$first findITerm Q] getNet]] findITerm SCD] disconnect
set scan_data [$flop findITerm SCD]
$scan_data disconnect
$scan_data connect [[$first findITerm Q] getNet]

file mkdir build/scan/check
write_db build/scan/check/floorplan_faults.odb
