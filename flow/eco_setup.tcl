source flow/settings.tcl
source flow/reports.tcl
source flow/eco.tcl
source flow/modes.tcl
file mkdir $report_dir
set_thread_count $thread_count

# setup round on the drawn wires of the electrical round, every mode at both corners in one session
# In the layout of 64388b1 without this round, sign-off read the recovery of rst_n at the SPI slave 0.314 ns
# short of its 8.6956 ns bound at slow, behind a chain of sg13g2_buf_1 on the slave's reset net.
# The last repair round meets setup on its estimates of the wires that it draws again, and those wires can
# take a near-critical path below zero once extracted: on the RTL of 363f278 the linker's start key
# (request_key[13:12], behind the pick of the peak to label, its depth multiplexer and a 14-bit subtraction)
# read +0.010 ns after that round and -0.152 ns at slow once extracted (release_1.4 attempt 1). This round
# times the extracted wires of 7_5. A weak gate that drives a far buffer gets a buffer beside it (below), and
# then cells on the paths short of the margin are sized up: no other buffer is added or removed and no gate is
# cloned, so no net is split on an estimate, and a resized cell keeps its nets, which are routed again where
# its pins moved. On attempt 1's database sizing alone left -0.008 ns in this session and -0.182 ns once
# extracted, because the o21ai_1 below has no larger size; with its buffer the session read -0.071 ns and the
# extracted final +0.141 ns.
# A gate of the smallest drive whose only load is a buffer far away drives that wire alone: on attempt 1 an
# sg13g2_o21ai_1 took 0.86 ns at slow over 0.069 pF to the sg13g2_buf_8 ahead of request_key[13]. Each such
# gate on a path short of the margin gets a buffer beside it, which then drives the wire.
proc eco_buffer_far_loads {slack_ns distance_um buffer} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set nets {}
  set count 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $slack_ns] {
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm == "NULL" || [$iterm getIoType] != "OUTPUT"} {
        continue
      }
      set driver [$iterm getInst]
      set net [$iterm getNet]
      if {$net == "NULL" || ![string match *_1 [[$driver getMaster] getName]] || [$net getName] in $nets} {
        continue
      }
      set loads {}
      foreach other [$net getITerms] {
        if {[$other getIoType] == "INPUT"} {
          lappend loads $other
        }
      }
      if {[llength $loads] != 1} {
        continue
      }
      set load [lindex $loads 0]
      set load_inst [$load getInst]
      if {![string match sg13g2_buf_* [[$load_inst getMaster] getName]]} {
        continue
      }
      lassign [$driver getLocation] driver_x driver_y
      lassign [$load_inst getLocation] load_x load_y
      set distance [expr {(abs($driver_x - $load_x) + abs($driver_y - $load_y)) / $dbu}]
      if {$distance < $distance_um} {
        continue
      }
      lappend nets [$net getName]
      puts [format "far load: %s (%s) to %s over %.0f um" [$driver getName] [[$driver getMaster] getName] \
        [$load_inst getName] $distance]
      insert_buffer -load_pins [get_pins [$load_inst getName]/[[$load getMTerm] getName]] -buffer_cell $buffer \
        -location [list [expr {$driver_x / $dbu}] [expr {$driver_y / $dbu}]] -buffer_name far_load_$count \
        -net_name far_load_${count}_net
      incr count
    }
  }
  return $count
}

read_scene_libraries
read_db $flow_dir/7_5_electrical.odb
set output_bus {set_false_path -setup -to [get_ports {out_data* out_valid}]}
define_mode_scenes $flow_dir/7_5_electrical [dict create func $output_bus bist $output_bus]
set_scene_estimate_rc
set_dont_use $dont_use_cells
report_scene_timing 7_6_setup_before

eco_begin
# Delay cells and registers keep their masters. A register that is sized is placed again, and one that
# lands away from its clock leaf takes a long clock wire whose slew no later round sees.
set kept [get_cells {u_core.u_clock_ctrl.u_stagger.*.u_delay *.u_mux *.u_gate clock_balance_* clkbuf_* clock_slew_*}]
set kept [concat $kept [get_cells -filter "ref_name =~ sg13g2_dlygate4sd*" *] [all_registers -cells]]
set_dont_touch $kept
set far_loads [eco_buffer_far_loads 0.1 150 sg13g2_buf_4]
repair_timing -setup -setup_margin 0.1 -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_size_down \
  -repair_tns 100 -max_passes 50
unset_dont_touch $kept
report_scene_timing 7_6_setup_repaired
eco_end 7_6_setup

set handle [open $report_dir/7_6_setup.txt w]
puts $handle [format "%-36s %8s" item value]
puts $handle [format "%-36s %8d" "buffers beside far loads" $far_loads]
close $handle
puts [exec cat $report_dir/7_6_setup.txt]

write_db $flow_dir/7_6_setup.odb
