# RESET RELEASE WINDOW
# For one corner (CHECK_CORNER), on the final layout and the sign-off
# parasitics of that corner: the clk_dsp arrival at the first stage of the
# clk_dsp reset synchronizer, the path from rst_dsp_n to its clear, and the
# recovery and removal checks of that stage, timed with the derates and
# clock uncertainty of the functional constraints. rst_dsp_n is given an
# input delay of 0 on clk_dsp, so a release coincides with a port edge, and
# the project's reset exceptions are left out, so that both checks are
# timed. If the release rises r before a clk_dsp edge E at the port, E takes
# it for
#   T - recovery slack < r < T + removal slack
# where T is the clk_dsp period. A negative r is a release after E.
set flow_dir [file normalize flow]
source $flow_dir/settings.tcl
set corner $::env(CHECK_CORNER)
if {$corner ni {SS TT FF}} {
  error "unknown corner $corner"
}
if {![info exists ::env(CHECK_SPEF_DIR)]} {
  error "CHECK_SPEF_DIR names no folder of extracted parasitics"
}
set spef_file $::env(CHECK_SPEF_DIR)/$corner.spef
foreach file [list $build_dir/final/$design.odb $spef_file] {
  if {![file exists $file]} {
    error "missing $file"
  }
}

set first_stage {u_clock_reset/u_dsp_reset_sync/stage_q[0]$_DFF_PP0_}

set lib_corners [list $corner]
source $flow_dir/libraries.tcl
read_db $build_dir/final/$design.odb
set ::clock_tree_built 1
source constraints/clocks_func.sdc
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
source constraints/environment.sdc
set_propagated_clock [all_clocks]
read_spef $spef_file
if {[llength [get_cells -quiet $first_stage]] != 1} {
  error "missing in the layout: $first_stage"
}
set_input_delay 0 -clock clk_dsp [get_ports rst_dsp_n]
if {[info exists ::env(CHECK_PERTURB)]} {
  puts "perturbing the design by $::env(CHECK_PERTURB)"
  source $::env(CHECK_PERTURB)
}
set period [get_property [get_clocks clk_dsp] period]

# The worst check of the given kind from rst_dsp_n into the first stage,
# with its slack and the figures of its report
proc reset_check {kind} {
  global first_stage
  set name [dict get {max recovery min removal} $kind]
  set pin [get_pins $first_stage/RESETN]
  set path [lindex [find_timing_paths -path_delay $kind -from [get_ports rst_dsp_n] -to $pin -group_path_count 1] 0]
  if {$path eq ""} {
    error "no $name check from rst_dsp_n to $first_stage"
  }
  with_output_to_variable text {
    report_checks -path_delay $kind -from [get_ports rst_dsp_n] -to $pin -format full_clock_expanded -digits 1
  }
  if {![regexp "\\($name check against rising-edge clock clk_dsp\\)" $text]} {
    error "the $kind path to $first_stage is no $name check against clk_dsp:\n$text"
  }
  set figures [dict create slack [get_property $path slack]]
  foreach {key pattern} [list \
      arrival {(-?[0-9.]+)\s+data arrival time} \
      clock {-?[0-9.]+\s+(-?[0-9.]+) \^ [^\n]*/CLK \(} \
      edge {(-?[0-9.]+)\s+-?[0-9.]+\s+clock clk_dsp \(rise edge\)\n[^\n]*clock source latency} \
      uncertainty {(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} \
      library "(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+library $name time"] {
    if {![regexp -- $pattern $text -> value]} {
      error "no $key figure in the $name report:\n$text"
    }
    dict set figures $key $value
  }
  dict set figures latency [expr {[dict get $figures clock] - [dict get $figures edge]}]
  return $figures
}

set recovery [reset_check max]
set removal [reset_check min]

# The slacks give the window; the figures are printed beside them
set after [expr {[dict get $recovery slack] - $period}]
set before [expr {$period + [dict get $removal slack]}]
# The report adds the library recovery figure to the required time, so the
# recovery time is its negative.
puts [format "reset window %s: period %.1f ps, clk_dsp at the first stage %.1f ps (recovery) and %.1f ps (removal),\
  rst_dsp_n to its clear %.1f to %.1f ps, recovery time %.1f ps, removal time %.1f ps, uncertainty %.1f and %.1f ps" \
  $corner $period [dict get $recovery latency] [dict get $removal latency] [dict get $removal arrival] \
  [dict get $recovery arrival] [expr {-[dict get $recovery library]}] [dict get $removal library] \
  [expr {-[dict get $recovery uncertainty]}] [dict get $removal uncertainty]]
puts [format "reset window %s: slack %.1f ps (recovery) and %.1f ps (removal)" \
  $corner [dict get $recovery slack] [dict get $removal slack]]
if {$before <= -$after} {
  error [format "reset window %s: no release is taken by a known edge (%.1f ps after to %.1f ps before)" $corner $after $before]
}
puts [format "reset window %s: a clk_dsp edge takes a release from %.1f ps after it to %.1f ps before it" $corner $after $before]
