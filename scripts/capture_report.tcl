set flow_dir [file normalize flow]
source $flow_dir/settings.tcl
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
if {$mode ni {shift func} || $corner ni {SS TT FF}} {
  error "unknown mode $mode or corner $corner"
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

set pointer_flop {u_orx_fifo/u_write_pointer_sync/stage_q[1]$_DFF_P_}
set solver_gate u_solver_cg/u_cell
set reset_flop {u_clock_reset/u_slv_reset_sync/stage_q[2]$_DFF_PP0_}

# LIBERTY
# The scan flops and clock gates of the kit, read as text, since the timing
# graph gives a condition by its sdf name only
proc check_groups {file} {
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream
  set groups [dict create]
  set depth 0
  set cell ""
  set pin ""
  set group ""
  foreach line $lines {
    if {$depth == 1 && [regexp {^\s*cell \((\S+)\)} $line -> name]} {
      set cell $name
    } elseif {$depth == 2 && [regexp {^\s*pin \((\S+)\)} $line -> name]} {
      set pin $name
    } elseif {$depth == 3 && [regexp {^\s*timing \(\)} $line]} {
      set group [dict create type "" when always]
    } elseif {$group ne "" && $depth == 4} {
      if {[regexp {timing_type : "?(\w+)"?} $line -> type]} {
        dict set group type $type
      } elseif {[regexp {when : "([^"]*)"} $line -> when]} {
        dict set group when $when
      }
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$group ne "" && $depth == 3} {
      if {[regexp {^(SDFH|SDFL|ICG)} $cell] && $pin in {D ENA} && [regexp {^(setup|hold)_} [dict get $group type]]} {
        dict lappend groups $cell "$pin [dict get $group type] [dict get $group when]"
      }
      set group ""
    }
  }
  return $groups
}

# DESIGN
set lib_corners [list $corner]
source $flow_dir/libraries.tcl
read_db $build_dir/final/$design.odb
if {[info exists ::env(CHECK_PERTURB)]} {
  puts "perturbing the design by $::env(CHECK_PERTURB)"
  source $::env(CHECK_PERTURB)
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef_file

set missing {}
foreach cell [list $pointer_flop $solver_gate $reset_flop] {
  if {[llength [get_cells -quiet $cell]] == 0} {
    lappend missing $cell
  }
}
if {[llength $missing] > 0} {
  error "missing in the layout: [join $missing {, }]"
}

proc worst_path {kind args} {
  set path [lindex [find_timing_paths -path_delay $kind {*}$args -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} {
    error "no $kind path $args"
  }
  with_output_to_variable text {
    report_checks -path_delay $kind {*}$args -digits 1
  }
  set clock [get_property $path startpoint_clock]
  set start [get_property $path startpoint]
  if {![$start is_top_level_port]} {
    set start [get_property $start instance]
  }
  return [dict create slack [get_property $path slack] start [get_full_name $start] \
    clock [expr {$clock eq "" ? "none" : [get_name $clock]}] text $text]
}

proc library_time {path kind} {
  if {![regexp "(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+library $kind time" [dict get $path text] -> value]} {
    error "no library $kind time in the report"
  }
  return $value
}

proc endpoint_kind {path} {
  if {![regexp {Endpoint: \S+\s+\(([^)]*)\)} [dict get $path text] -> kind]} {
    error "no endpoint kind in the report"
  }
  return $kind
}

# Each check arc of report_edges as a list: role, condition, enabled, and
# the delays of each transition
proc check_edges {from to} {
  with_output_to_variable text {
    report_edges -from [get_pins $from] -to [get_pins $to]
  }
  set edges {}
  set edge ""
  foreach line [split $text "\n"] {
    if {[regexp {^\S+ -> \S+ (setup|hold)$} $line -> role]} {
      if {$edge ne ""} {
        lappend edges $edge
      }
      set edge [dict create role $role condition always enabled 1 delays {}]
    } elseif {$edge eq ""} {
      continue
    } elseif {[regexp {Disabled by constant} $line]} {
      dict set edge enabled 0
    } elseif {[regexp {Condition: (\S+)} $line -> condition]} {
      dict set edge condition $condition
    } elseif {[regexp {^\s+(\S+ -> \S+) (\S+)$} $line -> transition delays]} {
      dict lappend edge delays "$transition $delays"
    }
  }
  if {$edge ne ""} {
    lappend edges $edge
  }
  if {[llength $edges] == 0} {
    error "report_edges lists no check from $from to $to"
  }
  return $edges
}

if {$mode eq "shift"} {

  # LIBERTY GROUPS
  foreach vt $vt_flavors {
    set tag [dict get {R RVT L LVT SL SLVT} $vt]
    set file $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
    set groups [check_groups $file]
    foreach cell [list SDFHx1_ASAP7_75t_$vt SDFLx1_ASAP7_75t_$vt ICGx1_ASAP7_75t_$vt] {
      if {![dict exists $groups $cell]} {
        error "$file has no setup or hold group on D or ENA of $cell"
      }
      if {$vt eq "R"} {
        puts "capture: liberty $cell: [join [lsort [dict get $groups $cell]] {, }]"
      }
    }
    set families [dict create]
    dict for {cell list} $groups {
      regexp {^(SDFH|SDFL|ICG)} $cell family
      dict lappend families [list $family [lsort $list]] $cell
    }
    dict for {key cells} $families {
      lassign $key family list
      puts "capture: liberty $tag $corner $family: [llength $cells] cells with [llength $list] groups: [join [lsort -dictionary $cells] { }]"
    }
  }

  # POINTER FLOP, SCAN_EN FREE
  set hold [worst_path min -to [get_pins $pointer_flop/D]]
  set setup [worst_path max -from [get_cells [dict get $hold start]] -to [get_pins $pointer_flop/D]]
  puts [format "capture: shift %s scan_en free, hold to %s/D from %s on %s: slack %.1f ps, library hold time %s ps" \
    $corner $pointer_flop [dict get $hold start] [dict get $hold clock] [dict get $hold slack] [library_time $hold hold]]
  puts [format "capture: shift %s scan_en free, setup on the same path: slack %.1f ps, library setup time %.1f ps" \
    $corner [dict get $setup slack] [expr {-[library_time $setup setup]}]]
  set gate_free [worst_path min -to [get_pins $solver_gate/ENA]]
  puts [format "capture: shift %s scan_en free, hold to %s/ENA: slack %.1f ps" $corner $solver_gate [dict get $gate_free slack]]

  # The synchronizer's output is overridden by scan_mode, so nothing it
  # launches is timed here
  set reset_paths [find_timing_paths -path_delay min -from [get_cells $reset_flop] -group_path_count 1000 -endpoint_path_count 1]
  puts "capture: shift $corner hold paths from $reset_flop: [llength $reset_paths]"

  # SCAN_EN HELD AT 1
  set_case_analysis 1 [get_ports scan_en]
  foreach edge [check_edges $pointer_flop/CLK $pointer_flop/D] {
    puts [format "capture: shift %s scan_en 1, report_edges CLK -> D %s %s: %s, %s" $corner [dict get $edge role] \
      [dict get $edge condition] [expr {[dict get $edge enabled] ? "enabled" : "disabled by constant"}] [join [dict get $edge delays] {, }]]
  }
  set held [worst_path min -to [get_pins $pointer_flop/D]]
  puts [format "capture: shift %s scan_en 1, hold to %s/D from %s: slack %.1f ps, library hold time %s ps" \
    $corner $pointer_flop [dict get $held start] [dict get $held slack] [library_time $held hold]]
  set gate [worst_path min -to [get_pins $solver_gate/ENA]]
  puts [format "capture: shift %s scan_en 1, hold to %s/ENA from %s on %s: slack %.1f ps, endpoint %s" \
    $corner $solver_gate [dict get $gate start] [dict get $gate clock] [dict get $gate slack] [endpoint_kind $gate]]

} else {

  # CLK_SLV TO CLK_DSP
  # Endpoints are taken once from the reset synchronizer and once from every
  # other clk_slv register, so that those it launches alone stand apart
  set slv_registers [all_registers -cells -clock [get_clocks clk_slv]]
  set other_registers [lsearch -all -inline -not -exact [lmap cell $slv_registers {get_full_name $cell}] $reset_flop]
  if {[llength $other_registers] != [llength $slv_registers] - 1} {
    error "$reset_flop is not a clk_slv register"
  }
  proc dsp_endpoints {from} {
    set ends [dict create]
    foreach path [find_timing_paths -path_delay min -from $from -to [get_clocks clk_dsp] -group_path_count 1000000 -endpoint_path_count 1] {
      dict set ends [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]
    }
    return $ends
  }
  set from_reset [dsp_endpoints [get_cells $reset_flop]]
  set from_others [dsp_endpoints [get_cells $other_registers]]
  if {[dict size $from_reset] == 0 || [dict size $from_others] == 0} {
    error "no clk_slv to clk_dsp hold path from $reset_flop or from the other clk_slv registers"
  }
  set reset_alone [lsort -dictionary [lmap end [dict keys $from_reset] {expr {[dict exists $from_others $end] ? [continue] : $end}}]]
  set all_ends [lsort -unique [concat [dict keys $from_reset] [dict keys $from_others]]]
  puts "capture: func $corner clk_slv to clk_dsp: [llength $all_ends] endpoints, [dict size $from_others] launched by\
    [llength $other_registers] other clk_slv registers, [dict size $from_reset] by $reset_flop, [llength $reset_alone] by it alone"
  foreach end $reset_alone {
    puts "capture: func $corner launched by $reset_flop alone: $end"
  }
  set starts [dict create]
  dict for {end start} $from_others {
    dict incr starts [regsub -all {\[[0-9]+\]} [regsub {/[A-Z]+$} $start {}] {[*]}]
  }
  set counts [lmap {start count} $starts {list $start $count}]
  puts "capture: func $corner worst startpoints of the others: [join [lmap pair [lsort -integer -decreasing -index 1 $counts] {join $pair { }}] {, }]"
}
