set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set report_dir [expr {[info exists ::env(CHECK_REPORT_DIR)] ? $::env(CHECK_REPORT_DIR) : "$build_dir/reports"}]
set fragment_dir $report_dir/hold
set modes {func shift}
set corners {SS TT FF}
set share_limit 7.0
set near_limit 10.0
set fragment_header "mode,corner,row,launch,capture,endpoints,failing,near,worst_ps,worst_endpoint,worst_startpoint,worst_start_kind,lead_mean_ps,lead_worst_ps,buffers,buffer_area_um2"

foreach file [list $build_dir/final/$design.odb $build_dir/final/$design.spef] {
  if {![file exists $file]} {
    error "missing $file"
  }
}

# HOLD BUFFERS
# A hold buffer is an instance that a repair named hold*, or any instance of
# a hold buffer master (HB*), whatever its name. The standard-cell area
# counts every core cell but fill, decap and well taps, which are spacers and
# taps in the LEF.
proc hold_buffers {block} {
  set dbu [$block getDbUnitsPerMicron]
  set buffers {}
  set cell_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    set name [$inst getName]
    if {[string match hold* $name] || [string match HB* [$master getName]]} {
      lappend buffers [list $inst $area]
    }
  }
  return [list $buffers $cells $cell_area]
}

# One session times one mode at one corner, and a last session without
# CHECK_MODE counts the hold buffers and writes the report
if {[info exists ::env(CHECK_MODE)]} {
  set mode $::env(CHECK_MODE)
  set corner $::env(CHECK_CORNER)
  if {[lsearch -exact $modes $mode] < 0 || [lsearch -exact $corners $corner] < 0} {
    error "unknown mode $mode or corner $corner"
  }

  # DESIGN
  foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  read_db $build_dir/final/$design.odb
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  read_spef $build_dir/final/$design.spef
  if {[info exists ::env(CHECK_PERTURB)]} {
    puts "perturbing the design by $::env(CHECK_PERTURB)"
    source $::env(CHECK_PERTURB)
  }
  set block [ord::get_db_block]

  # START GROUPS
  # Registers are taken per launch clock, so that an endpoint reached from
  # two clocks counts in both pairs. Macros, whose LEF masters are blocks,
  # and input ports each have one clock per mode.
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [sta::db_to_sta_inst $inst]
    }
  }
  set groups {}
  foreach clock [all_clocks] {
    set registers [all_registers -cells -clock $clock]
    if {[llength $registers] > 0} {
      lappend groups [list register $registers]
    }
  }
  if {[llength $macros] > 0} {
    lappend groups [list macro $macros]
  }
  lappend groups [list port [all_inputs]]

  proc pin_kind {pin} {
    if {[$pin is_top_level_port]} {
      return port
    }
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master isBlock]} {
      return macro
    }
    if {[regexp {^D[HL]Lx} [$master getName]]} {
      return latch
    }
    return register
  }

  # CLOCK ARRIVALS
  # The mean of early and late arrival of the rising edge, as the clock
  # report takes it, for the macros' lead over the flops that drive them
  array set clock_pin {}
  foreach pin [all_registers -clock_pins] {
    set clock_pin([get_full_name [get_property $pin instance]]) $pin
  }
  proc mean_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      return ""
    }
    return [expr {($early + $late) / 2.0}]
  }

  # WORST HOLD BY ROW
  # A row is a launch and capture clock with the kind of path: between
  # registers (lockup latches apart), into a latch, into a macro, from an
  # input port or to an output port. Each endpoint counts once in a row.
  array set row_ends {}
  array set end_worst {}
  foreach capture [all_clocks] {
    foreach group $groups {
      lassign $group start_kind objects
      set ends [find_timing_paths -path_delay min -from $objects -to $capture \
        -group_path_count 1000000 -endpoint_path_count 1]
      foreach end $ends {
        set slack [get_property $end slack]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
          continue
        }
        set launch [get_property $end startpoint_clock]
        set launch_name [expr {$launch eq "" ? "none" : [get_name $launch]}]
        set endpoint [get_property $end endpoint]
        set end_kind [pin_kind $endpoint]
        if {$start_kind eq "port"} {
          set row input
        } elseif {$end_kind eq "port"} {
          set row output
        } else {
          set row [dict get {register pair latch latch macro macro} $end_kind]
        }
        set key "$row,$launch_name,[get_name $capture]"
        set end_name [get_full_name $endpoint]
        if {[info exists row_ends($key)] && [dict exists $row_ends($key) $end_name]
            && [lindex [dict get $row_ends($key) $end_name] 0] <= $slack} {
          continue
        }
        set start [get_property $end startpoint]
        set lead ""
        if {$row eq "macro"} {
          set start_inst [get_full_name [get_property $start instance]]
          if {[info exists clock_pin($start_inst)]} {
            set launch_arrival [mean_arrival $clock_pin($start_inst)]
            set capture_arrival [mean_arrival [get_property $end endpoint_clock_pin]]
            if {$launch_arrival ne "" && $capture_arrival ne ""} {
              set lead [expr {$launch_arrival - $capture_arrival}]
            }
          }
        }
        dict set row_ends($key) $end_name [list $slack [get_full_name $start] $start_kind $lead]
        if {![info exists end_worst($end_name)] || $slack < [lindex $end_worst($end_name) 0]} {
          set end_worst($end_name) [list $slack $key]
        }
      }
    }
  }
  if {[array size row_ends] == 0} {
    error "no hold paths in mode $mode at $corner"
  }

  # BUFFERS BY ROW
  # A hold buffer counts in the row of the worst endpoint that it reaches,
  # which is the path that it was put in for. One that reaches no timed
  # endpoint is listed by the input ports behind it.
  array set row_buffers {}
  array set row_buffer_area {}
  lassign [hold_buffers $block] buffers
  foreach entry $buffers {
    lassign $entry inst area
    set key ""
    set worst ""
    set sta_inst [sta::db_to_sta_inst $inst]
    set outputs [get_pins -of_objects $sta_inst -filter "direction == output"]
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
      set name [get_full_name $pin]
      if {[info exists end_worst($name)] && ($worst eq "" || [lindex $end_worst($name) 0] < $worst)} {
        lassign $end_worst($name) worst key
      }
    }
    if {$key eq ""} {
      set inputs [get_pins -of_objects $sta_inst -filter "direction == input"]
      set ports {}
      foreach pin [get_fanin -to $inputs -startpoints_only -flat -trace_arcs all] {
        if {[$pin is_top_level_port]} {
          lappend ports [regsub {\[[0-9]+\]$} [get_full_name $pin] {[*]}]
        }
      }
      set ports [lsort -unique $ports]
      set key "untimed,[expr {[llength $ports] ? [join $ports { }] : {registers}}],none"
    }
    incr row_buffers($key)
    set row_buffer_area($key) [expr {[info exists row_buffer_area($key)] ? $row_buffer_area($key) + $area : $area}]
  }

  # FRAGMENT
  file mkdir $fragment_dir
  set fragment [open $fragment_dir/${mode}_$corner.csv w]
  puts $fragment $fragment_header
  foreach key [lsort [array names row_ends]] {
    set failing 0
    set near 0
    set worst ""
    set leads {}
    dict for {end_name entry} $row_ends($key) {
      lassign $entry slack start start_kind lead
      if {$slack < 0} {
        incr failing
      }
      if {$slack < $near_limit} {
        incr near
      }
      if {$lead ne ""} {
        lappend leads $lead
      }
      if {$worst eq "" || $slack < $worst} {
        lassign $entry worst worst_start worst_start_kind worst_lead
        set worst_end $end_name
      }
    }
    set lead_mean [expr {[llength $leads] ? [format %.1f [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]] : ""}]
    set lead_worst [expr {$worst_lead ne "" ? [format %.1f $worst_lead] : ""}]
    set buffer_count [expr {[info exists row_buffers($key)] ? $row_buffers($key) : 0}]
    set buffer_area [expr {[info exists row_buffer_area($key)] ? $row_buffer_area($key) : 0.0}]
    puts $fragment [format "%s,%s,%s,%d,%d,%d,%.1f,%s,%s,%s,%s,%s,%d,%.2f" $mode $corner $key \
      [dict size $row_ends($key)] $failing $near $worst $worst_end $worst_start $worst_start_kind \
      $lead_mean $lead_worst $buffer_count $buffer_area]
  }
  foreach key [lsort [array names row_buffers untimed,*]] {
    puts $fragment [format "%s,%s,%s,0,0,0,,,,,,,%d,%.2f" $mode $corner $key $row_buffers($key) $row_buffer_area($key)]
  }
  close $fragment
  puts "hold_report: $mode $corner timed, [array size row_ends] rows, [llength $buffers] hold buffers placed in rows"
  exit 0
}

# BUFFER SHARE
read_db $build_dir/final/$design.odb
if {[info exists ::env(CHECK_PERTURB)]} {
  puts "perturbing the design by $::env(CHECK_PERTURB)"
  source $::env(CHECK_PERTURB)
}
lassign [hold_buffers [ord::get_db_block]] buffers cells cell_area
if {$cells == 0} {
  error "no standard cells in $build_dir/final/$design.odb"
}
set hold_area 0.0
set named 0
set by_master 0
array set kinds {}
foreach entry $buffers {
  lassign $entry inst area
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match hold* $name]} {
    incr named
    set origin hold
  } else {
    regsub {_?[0-9]+$} [lindex [split $name /] end] {} origin
  }
  incr by_master [string match HB* $master]
  set hold_area [expr {$hold_area + $area}]
  set kind $master,$origin
  if {![info exists kinds($kind)]} {
    set kinds($kind) [list 0 0.0]
  }
  lassign $kinds($kind) count kind_area
  set kinds($kind) [list [incr count] [expr {$kind_area + $area}]]
}
set hold_cells [llength $buffers]
set share [expr {100.0 * $hold_area / $cell_area}]

file mkdir $report_dir
set stream [open $report_dir/hold_buffers.csv w]
puts $stream "master,origin,cells,area_um2"
foreach kind [lsort [array names kinds]] {
  lassign $kinds($kind) count kind_area
  puts $stream [format "%s,%d,%.2f" $kind $count $kind_area]
}
puts $stream [format "all,all,%d,%.2f" $hold_cells $hold_area]
puts $stream [format "standard cells,all,%d,%.2f" $cells $cell_area]
close $stream

# TIMING BY ROW
set rows {}
foreach mode $modes {
  foreach corner $corners {
    set file $fragment_dir/${mode}_$corner.csv
    if {![file exists $file]} {
      error "missing $file: mode $mode at $corner was not timed"
    }
    set stream [open $file]
    set lines [split [string trim [read $stream]] "\n"]
    close $stream
    if {[lindex $lines 0] ne $fragment_header || [llength $lines] < 2} {
      error "$file has no rows or an unknown header"
    }
    foreach line [lrange $lines 1 end] {
      set fields [split $line ,]
      lassign $fields field_mode field_corner row launch capture endpoints failing near worst
      if {[llength $fields] != 16 || $field_mode ne $mode || $field_corner ne $corner
          || ![string is integer -strict $endpoints] || ![string is integer -strict $failing]
          || ($row ne "untimed" && ![string is double -strict $worst])} {
        error "$file: unparsed line '$line'"
      }
      lappend rows $fields
    }
  }
}

# REPORT
set verdict [expr {$share <= $share_limit ? "pass" : "fail"}]
set stream [open $report_dir/hold.rst w]
puts $stream "Hold report"
puts $stream "==========="
puts $stream ""
puts $stream "Hold is timed on the final layout with its extracted parasitics and"
puts $stream "propagated clocks, in each mode at each corner. A slack is the worst over"
puts $stream "the endpoints of a row, and an endpoint fails when its slack is negative."
puts $stream "The buffer share counts every instance named hold* by the repair or built"
puts $stream "from an HB* master, against all standard cells but fill, decap and taps."
puts $stream ""
puts $stream "Hold buffers"
puts $stream "------------"
puts $stream ""
set rule [string repeat = 26]
puts $stream "$rule [string repeat = 30]"
puts $stream [format "%-26s %s" Figure Value]
puts $stream "$rule [string repeat = 30]"
foreach {name value} [list \
  "Instances named hold*" $named \
  "Instances of HB* masters" $by_master \
  "Hold buffers, either rule" $hold_cells \
  "Hold buffer area" [format "%.1f um2" $hold_area] \
  "Standard cells" $cells \
  "Standard-cell area" [format "%.1f um2" $cell_area] \
  "Share" [format "%.2f%% (limit %.0f%%, %s)" $share $share_limit $verdict]] {
  puts $stream [format "%-26s %s" $name $value]
}
puts $stream "$rule [string repeat = 30]"
puts $stream ""
puts $stream "Worst hold slack by row"
puts $stream "-----------------------"
puts $stream ""
set columns {6 6 7 8 8 9 7 6 10 7}
set rule [join [lmap width $columns {string repeat = $width}]]
set line_format "%-6s %-6s %-7s %-8s %-8s %9s %7s %6s %10s %7s"
puts $stream $rule
puts $stream [format $line_format Mode Corner Row Launch Capture Endpoints Failing Near "Worst (ps)" Buffers]
puts $stream $rule
foreach row $rows {
  puts $stream [format $line_format {*}[lrange $row 0 8] [lindex $row 14]]
}
puts $stream $rule
close $stream

puts [format "hold buffers: %d named hold*, %d of HB* masters, %d in all, %.1f of %.1f um2, share %.2f%%" \
  $named $by_master $hold_cells $hold_area $cell_area $share]
puts [format $line_format mode corner row launch capture endpoints failing near worst_ps buffers]
foreach row $rows {
  puts [format $line_format {*}[lrange $row 0 8] [lindex $row 14]]
}
puts "hold_report: written to $report_dir/hold.rst"
if {$share > $share_limit} {
  puts [format "MISS hold buffer share %.2f%% over %.0f%%" $share $share_limit]
  exit 1
}
