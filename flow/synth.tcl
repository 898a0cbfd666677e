yosys -import
source flow/settings.tcl
file mkdir $report_dir

set liberty_args {}
foreach lib [concat [list $synth_stdcell_lib $io_lib(slow)] $sram_lib(slow)] {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell $synth_dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

# kit cells as black boxes
foreach lib [concat [list $synth_stdcell_lib $io_lib(slow)] $sram_lib(slow)] {
  read_liberty -lib -overwrite $lib
}

read_slang -D SYNTHESIS --ignore-assertions --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design

# pads, stagger lines, clock muxes, clock gates and macros instantiated in rtl stay as written
setattr -set keep 1 t:sg13g2_* t:RM_IHPSG13_*

synth -top $design -run :fine
synth -top $design -run fine:check -noabc -extra-map +/choices/kogge-stone.v

# flops take the name of the register they drive, before flattening adds the instance path
yosys rename -wire -suffix _reg {t:$_*DFF*}
flatten
opt -full -purge

dfflibmap -liberty $synth_stdcell_lib {*}$dont_use_args
opt

setundef -zero
abc -script flow/abc.script -D $clock_period_ps {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell

tee -o $report_dir/synth_check.txt check -mapped
tee -o $report_dir/synth_stat.txt stat {*}$liberty_args
tee -q -o $flow_dir/synth_stat.json stat -json {*}$liberty_args

write_verilog -noattr -noexpr -nohex -nodec $flow_dir/synth.v.tmp

# summary
set cell_area [dict create]
foreach lib [concat [list $synth_stdcell_lib $io_lib(slow)] $sram_lib(slow)] {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  foreach {range name_range} [regexp -all -inline -indices {\mcell\s*\(\s*"?(\w+)"?\s*\)} $text] {
    set name [string range $text {*}$name_range]
    if {[regexp -start [lindex $range 1] {\marea\s*:\s*([0-9.eE+-]+)} $text match value]} {
      dict set cell_area $name $value
    }
  }
}
set handle [open $flow_dir/synth_stat.json]
set text [read $handle]
close $handle
set by_type [regexp -all -inline {"(sg13g2_\w+|RM_IHPSG13_\w+)":\s*(\d+)} [lindex [regexp -inline {"num_cells_by_type":\s*\{[^\}]*\}} [lindex [regexp -inline {"design":\s*\{.*} $text] 0]] 0]]
foreach key {cells buffers flops pads macros logic} {
  set count($key) 0
  set area($key) 0.0
}
foreach {match type number} $by_type {
  if {![dict exists $cell_area $type]} {
    error "no area for cell $type"
  }
  set cell [dict get $cell_area $type]
  if {[string match sg13g2_IOPad* $type]} {
    set kind pads
  } elseif {[string match RM_IHPSG13_* $type]} {
    set kind macros
  } elseif {[string match sg13g2_buf_* $type]} {
    set kind buffers
  } elseif {[regexp {^sg13g2_s?df} $type]} {
    set kind flops
  } else {
    set kind logic
  }
  incr count($kind) $number
  set area($kind) [expr {$area($kind) + $number * $cell}]
}
set standard_count [expr {$count(buffers) + $count(flops) + $count(logic)}]
set standard_area [expr {$area(buffers) + $area(flops) + $area(logic)}]
set handle [open $report_dir/synth_summary.txt w]
puts $handle [format "%-34s %8s %12s" item cells area_um2]
puts $handle [format "%-34s %8d %12.1f" "standard cells" $standard_count $standard_area]
puts $handle [format "%-34s %8d %12.1f" "standard cells without buffers" [expr {$standard_count - $count(buffers)}] [expr {$standard_area - $area(buffers)}]]
puts $handle [format "%-34s %8d %12.1f" "buffers" $count(buffers) $area(buffers)]
puts $handle [format "%-34s %8d %12.1f" "flops" $count(flops) $area(flops)]
puts $handle [format "%-34s %8d %12.1f" "macros" $count(macros) $area(macros)]
puts $handle [format "%-34s %8d %12.1f" "pads" $count(pads) $area(pads)]
close $handle
puts [exec cat $report_dir/synth_summary.txt]

if {$count(macros) != 6} {
  error "expected six sram macros, found $count(macros)"
}
file rename -force $flow_dir/synth.v.tmp $flow_dir/synth.v
