set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# a 20 um TopMetal1 wire added to the net that drives the out_valid pad
set pin [[$block findInst u_pad_out_valid] findITerm c2p]
set net [$pin getNet]
set box [$pin getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 20 * 10}]
set y0 [expr {([$box yMin] + [$box yMax]) / 20 * 10}]
set y1 [expr {$y0 + 20 * $micron}]
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [[ord::get_db_tech] findLayer TopMetal1] ROUTED
$encoder addPoint $x $y0
$encoder addPoint $x $y1
$encoder end
puts "routing layer fault: net [$net getName] on TopMetal1 at x [expr {$x / double($micron)}] um"

file mkdir [file dirname $::env(ROUTING_FAULT_DB)]
write_db $::env(ROUTING_FAULT_DB)
