set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/lefs.tcl
set lib_corners {SS TT FF}
source $flow_dir/scenes.tcl

set metal_dir $::env(METAL_DIR)
set final_dir $::env(FINAL_DIR)
read_def $metal_dir/spliced.def
set block [ord::get_db_block]

# CONNECTIVITY
# Every net with two or more pins must be routed
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "unrouted nets: [lrange $unrouted 0 19]"
}
check_antennas -report_file $metal_dir/antenna.rpt

# SPARES
# The DEF carries no dont_touch, so the free spares and every island's tie
# net are kept again, as the start database kept them
set stream [open $::env(METAL_CONNECTIONS)]
gets $stream
set used [dict create]
while {[gets $stream line] >= 0} {
  dict set used [lindex [split $line ,] 0] 1
}
close $stream
set kept 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_} [$inst getName]] && ![dict exists $used [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
foreach net [$block getNets] {
  if {[regexp {^spare_[0-9]+_tie_net$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "metal: $kept free spare cells kept"

# SAVE
file mkdir $final_dir
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog $final_dir/$design.v

# EXTRACTION AND TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$design.spef
read_spef -name final $final_dir/$design.spef
define_timing_scenes final
set report_file $final_dir/timing.rpt
source $flow_dir/timing_report.tcl
report_check_types -max_slew -max_capacitance -violators

# CHANGED PATHS
# Setup and hold at the pins that the change drives, in every scene
set stream [open $::env(METAL_CONNECTIONS)]
gets $stream
set endpoints {}
while {[gets $stream line] >= 0} {
  lassign [split $line ,] instance pin
  set inst [$block findInst $instance]
  if {$pin eq "D" && $inst ne "NULL"} {
    lappend endpoints [get_pins $instance/D]
  }
}
close $stream
set report [open $final_dir/changed_paths.rpt w]
foreach scene $timing_scenes {
  foreach delay {max min} {
    foreach endpoint $endpoints {
      set path [lindex [find_timing_paths -corner $scene -path_delay $delay -to $endpoint] 0]
      if {$path eq ""} {
        error "no $delay path to [get_full_name $endpoint] in $scene"
      }
      set line [format "%s %s %s from %s: %s ps" $scene $delay [get_full_name $endpoint] \
        [get_full_name [get_property $path startpoint]] [sta::format_time [$path slack] 1]]
      puts $report $line
      puts $line
    }
  }
}

# REROUTED NETS
# Every old branch of a changed net has new wiring, so the worst path
# through each one is reported too
set stream [open $metal_dir/changed_nets.txt]
set changed_nets [split [string trim [read $stream]] \n]
close $stream
foreach scene $timing_scenes {
  foreach delay {max min} {
    foreach name $changed_nets {
      if {[string match spare_*_tie_net $name]} {
        continue
      }
      set path [lindex [find_timing_paths -corner $scene -path_delay $delay -through [get_nets $name]] 0]
      if {$path eq ""} {
        puts $report "$scene $delay through $name: no path"
        continue
      }
      set line [format "%s %s through %s to %s: %s ps" $scene $delay $name \
        [get_full_name [get_property $path endpoint]] [sta::format_time [$path slack] 1]]
      puts $report $line
    }
  }
}
close $report
