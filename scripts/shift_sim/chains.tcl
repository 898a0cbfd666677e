source flow/settings.tcl

foreach name {SHIFT_NETLIST SHIFT_CHAINS} {
  if {![info exists ::env($name)]} {
    puts "shift chains: $name is not set"
    exit 1
  }
}

# netlist, whose cells need no timing here
suppress_message ORD 2011
read_lef $tech_lef
read_lef $stdcell_lef
read_lef $io_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_verilog $::env(SHIFT_NETLIST)
link_design $design
set block [ord::get_db_block]

set faults 0
proc fault {message} {
  puts "shift chains: fault: $message"
  incr ::faults
}

proc scan_flop {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# each chain is followed back from its scan-out mux to its scan-in pad
set chain_count 8
set on_chain [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops($chain) {}
  set inverted($chain) 0
  set mux [$block findInst u_core.u_scan_out_$chain.u_mux]
  if {$mux eq "NULL"} {
    fault "chain $chain has no scan-out mux u_core.u_scan_out_$chain.u_mux"
    continue
  }
  set net [[$mux findITerm A1] getNet]
  while {1} {
    if {$net eq "NULL"} {
      fault "chain $chain is open after [llength $flops($chain)] flops"
      break
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      fault "chain $chain: net [$net getName] has no driving cell"
      break
    }
    set inst [$driver getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {$name eq "u_pad_pix_data_$chain"} {
      break
    }
    if {[scan_flop $inst] && ($pin eq "Q" || $pin eq "Q_N")} {
      if {[dict exists $on_chain $name]} {
        fault "chain $chain reaches $name a second time (chain [dict get $on_chain $name])"
        break
      }
      dict set on_chain $name $chain
      lappend flops($chain) $name
      if {$pin eq "Q_N"} {
        set inverted($chain) [expr {1 - $inverted($chain)}]
      }
      set net [[$inst findITerm SCD] getNet]
    } elseif {[regexp {^sg13g2_(buf|dlygate4sd[123])_} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set inverted($chain) [expr {1 - $inverted($chain)}]
      set net [[$inst findITerm A] getNet]
    } else {
      fault "chain $chain passes through $master $name"
      break
    }
  }
  set flops($chain) [lreverse $flops($chain)]
}

# every scan flop is on one chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[scan_flop $inst]} {
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
      fault "scan flop [$inst getName] is on no chain"
    }
  }
}

# lengths stated by the flow's chain report
if {[info exists ::env(SHIFT_CHAIN_REPORT)] && $::env(SHIFT_CHAIN_REPORT) ne ""} {
  set handle [open $::env(SHIFT_CHAIN_REPORT)]
  set stated 0
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^([0-9]+)\s+([0-9]+)\s+g3:} $line -> chain length]} {
      incr stated
      if {$chain >= $chain_count} {
        fault "chain report lists chain $chain"
      } elseif {[llength $flops($chain)] != $length} {
        fault "chain $chain has [llength $flops($chain)] flops in the netlist and $length in the chain report"
      }
    }
  }
  close $handle
  if {$stated != $chain_count} {
    fault "chain report lists $stated chains"
  }
}

# chain table for the testbench, with the polarity in bit 16 above the length
file mkdir [file dirname $::env(SHIFT_CHAINS)]
set table [open $::env(SHIFT_CHAINS) w]
set listing [open [file rootname $::env(SHIFT_CHAINS)].txt w]
puts $listing [format "%-6s %7s %9s  %-50s %s" chain length inverted first last]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [llength $flops($chain)]
  puts $table [format "%05x" [expr {($inverted($chain) << 16) | $length}]]
  puts $listing [format "%-6d %7d %9d  %-50s %s" $chain $length $inverted($chain) [lindex $flops($chain) 0] [lindex $flops($chain) end]]
}
close $table
close $listing
puts [exec cat [file rootname $::env(SHIFT_CHAINS)].txt]
puts "shift chains: $scan_flops scan flops, [dict size $on_chain] on the chains"

if {$faults > 0} {
  puts "shift chains: FAIL, $faults faults"
  exit 1
}
puts "shift chains: PASS"
