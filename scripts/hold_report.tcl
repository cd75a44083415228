set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set report_dir [expr {[info exists ::env(CHECK_REPORT_DIR)] ? $::env(CHECK_REPORT_DIR) : "$build_dir/reports"}]

# PARASITICS
# The sign-off run's extraction of each corner, so that these figures and
# the sign-off slack rest on the same wires
proc spef_of {corner} {
  if {![info exists ::env(CHECK_SPEF_DIR)]} {
    error "CHECK_SPEF_DIR names no folder of extracted parasitics"
  }
  set file $::env(CHECK_SPEF_DIR)/$corner.spef
  if {![file exists $file]} {
    error "missing $file"
  }
  return $file
}
set fragment_dir $report_dir/hold
set modes {func shift}
set corners {SS TT FF}
set share_limit 7.0
set near_limit 10.0
set fragment_header "mode,corner,row,launch,capture,endpoints,failing,near,worst_ps,worst_endpoint,worst_startpoint,worst_start_kind,lead_mean_ps,lead_worst_ps,buffers,buffer_area_um2"

foreach file [list $build_dir/final/$design.odb] {
  if {![file exists $file]} {
    error "missing $file"
  }
}

# USED SPARES
# The connection list of a metal-only change (SPARE_USED) names the spares
# that it puts to use
set used_list [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : ""}]
set used_spares [dict create]
if {$used_list ne ""} {
  set stream [open $used_list]
  set lines [split [string trimright [read $stream]] "\n"]
  close $stream
  if {[string trim [lindex $lines 0]] ne "instance,pin,net,function" || [llength $lines] < 2} {
    error "$used_list: no connections under the header instance,pin,net,function"
  }
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set fields [split [string trimright $line "\r"] ,]
    if {[llength $fields] < 4 || [lindex $fields 0] eq "" || [lindex $fields 1] eq "" || [lindex $fields 2] eq ""} {
      error "$used_list line $number: unparsed '$line'"
    }
    if {[string match spare_* [lindex $fields 0]]} {
      dict set used_spares [lindex $fields 0] 1
    }
  }
}

# HOLD BUFFERS
# A hold buffer is an instance that a repair named hold*, or any instance of
# a hold buffer master (HB*), whatever its name. The standard-cell area
# counts every core cell but fill, decap and well taps, which are spacers and
# taps in the LEF, and but the free spare cells (spare_NN_*), which are
# counted apart. Used spares are logic of the design and count as cells.
proc hold_buffers {block} {
  global spare_cells spare_area used_spares used_spare_cells used_spare_area used_list
  set dbu [$block getDbUnitsPerMicron]
  set buffers {}
  set cell_area 0.0
  set cells 0
  set spare_cells 0
  set spare_area 0.0
  set used_spare_cells 0
  set used_spare_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set name [$inst getName]
    if {[dict exists $used_spares $name]} {
      incr used_spare_cells
      set used_spare_area [expr {$used_spare_area + $area}]
    } elseif {[regexp {^spare_[0-9]+_} $name]} {
      incr spare_cells
      set spare_area [expr {$spare_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match hold* $name] || [string match HB* [$master getName]]} {
      lappend buffers [list $inst $area]
    }
  }
  if {$used_spare_cells != [dict size $used_spares]} {
    error "$used_list uses [dict size $used_spares] spares, of which the layout holds $used_spare_cells"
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
  read_spef [spef_of $corner]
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

  # FORMER DOMAINS
  # The former domain of a register or macro is the functional clock whose
  # root mux drives its clock pin. The pin is followed back one driver at a
  # time, through the one input of each tree cell that has an arc to its
  # output (the CLK of a clock gate), to the first root mux. A pin that
  # reaches no root mux is left unknown.
  set root_pattern {^u_clock_reset/u_(dsp|slv|orx)_mux/}
  array set net_domain {}
  proc trace_domain {pin} {
    global root_pattern net_domain
    set nets {}
    set domain unknown
    while {[llength $nets] < 100} {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL"} {
        break
      }
      set net_name [$net getName]
      if {[info exists net_domain($net_name)]} {
        set domain $net_domain($net_name)
        break
      }
      lappend nets $net_name
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [sta::db_to_sta_pin $iterm]
          break
        }
      }
      if {$driver eq ""} {
        break
      }
      set inst [get_property $driver instance]
      if {[regexp $root_pattern [get_full_name $inst] -> root]} {
        set domain clk_$root
        break
      }
      set inputs [get_pins -of_objects $inst -filter "direction == input"]
      set arc_inputs [lmap input $inputs {expr {[llength [get_timing_edges -from $input -to $driver]] ? $input : [continue]}}]
      if {[llength $arc_inputs] != 1} {
        break
      }
      set pin [lindex $arc_inputs 0]
    }
    foreach net_name $nets {
      set net_domain($net_name) $domain
    }
    return $domain
  }

  array set pin_domain {}
  proc clock_pin_domain {pin} {
    global pin_domain
    set pin_name [get_full_name $pin]
    if {![info exists pin_domain($pin_name)]} {
      set pin_domain($pin_name) [trace_domain $pin]
    }
    return $pin_domain($pin_name)
  }

  # Macros have a write and a read clock, so the domain belongs to a clock
  # pin, not to an instance. In functional mode the trace must name the
  # clock that the constraints bring to every register and macro clock pin,
  # or the shift rows by former domain would rest on a wrong partition.
  set sink_pins [all_registers -clock_pins]
  if {$mode eq "func"} {
    set mismatches {}
    foreach pin $sink_pins {
      set traced [clock_pin_domain $pin]
      set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
      if {$clocks ne [expr {$traced eq "unknown" ? {} : $traced}]} {
        lappend mismatches "[get_full_name $pin] traced to $traced, clocked by [expr {[llength $clocks] ? [join $clocks ,] : {none}}]"
      }
    }
    if {[llength $mismatches]} {
      error "[llength $mismatches] clock pins trace to another root mux than their clock:\n[join [lrange $mismatches 0 9] \n]"
    }
    puts "hold_report: $mode $corner former domains traced at [llength $sink_pins] clock pins agree with the clocks"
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

  # HOLD BY FORMER DOMAIN PAIR
  # In shift mode every register is on scan_clk, so its capture paths are
  # also taken per former launch domain and split by the former domain of
  # the endpoint. Only functional inputs count: scan inputs and scan enables
  # belong to the shift itself, and the lockup latches to the chains.
  array set domain_worst {}
  if {$mode eq "shift"} {
    set domain_groups {}
    foreach pin $sink_pins {
      dict lappend domain_groups [clock_pin_domain $pin] $pin
    }
    foreach capture [all_clocks] {
      dict for {launch_domain objects} $domain_groups {
        set ends [find_timing_paths -path_delay min -from $objects -to $capture \
          -group_path_count 1000000 -endpoint_path_count 1]
        foreach end $ends {
          set slack [get_property $end slack]
          if {![string is double -strict $slack] || abs($slack) > 1e6} {
            continue
          }
          set endpoint [get_property $end endpoint]
          set end_kind [pin_kind $endpoint]
          if {$end_kind ni {register macro} || [get_property $endpoint lib_pin_name] in {SI SE}} {
            continue
          }
          set row [expr {$end_kind eq "macro" ? "domain_macro" : "domain"}]
          set capture_domain [clock_pin_domain [get_property $end endpoint_clock_pin]]
          set key "$row,$launch_domain,$capture_domain"
          set end_name [get_full_name $endpoint]
          if {[info exists row_ends($key)] && [dict exists $row_ends($key) $end_name]
              && [lindex [dict get $row_ends($key) $end_name] 0] <= $slack} {
            continue
          }
          set start [get_property $end startpoint]
          dict set row_ends($key) $end_name [list $slack [get_full_name $start] [pin_kind $start] ""]
          if {![info exists domain_worst($end_name)] || $slack < [lindex $domain_worst($end_name) 0]} {
            set domain_worst($end_name) [list $slack $key]
          }
        }
      }
    }
    puts "hold_report: $mode $corner former domains of [llength $sink_pins] clock pins:\
      [join [lmap domain [lsort [dict keys $domain_groups]] {format "%s %d" $domain [llength [dict get $domain_groups $domain]]}] {, }]"
  }

  # BUFFERS BY ROW
  # A hold buffer counts in the row of the worst endpoint that it reaches,
  # which is the path that it was put in for. One that reaches no timed
  # endpoint is listed by the input ports behind it. In shift mode a buffer
  # counts once more, in the former domain pair of its worst endpoint.
  array set row_buffers {}
  array set row_buffer_area {}
  lassign [hold_buffers $block] buffers
  foreach entry $buffers {
    lassign $entry inst area
    set key ""
    set worst ""
    set domain_key ""
    set domain_slack ""
    set sta_inst [sta::db_to_sta_inst $inst]
    set outputs [get_pins -of_objects $sta_inst -filter "direction == output"]
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
      set name [get_full_name $pin]
      if {[info exists end_worst($name)] && ($worst eq "" || [lindex $end_worst($name) 0] < $worst)} {
        lassign $end_worst($name) worst key
      }
      if {[info exists domain_worst($name)] && ($domain_slack eq "" || [lindex $domain_worst($name) 0] < $domain_slack)} {
        lassign $domain_worst($name) domain_slack domain_key
      }
    }
    if {$domain_key ne ""} {
      incr row_buffers($domain_key)
      set row_buffer_area($domain_key) [expr {[info exists row_buffer_area($domain_key)] ? $row_buffer_area($domain_key) + $area : $area}]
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
puts $stream [format "spare cells,all,%d,%.2f" $spare_cells $spare_area]
if {$used_list ne ""} {
  puts $stream [format "used spare cells,all,%d,%.2f" $used_spare_cells $used_spare_area]
}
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

# FORMER DOMAIN PAIRS
# Every shift-mode capture path must fall in a pair of known former
# domains, and each crossing of the functional clocks must be found again
# at every corner. A pair that is missing means the trace failed, not that
# the crossing has no paths.
set required_pairs {
  clk_dsp clk_dsp  clk_slv clk_slv  clk_orx clk_orx
  clk_orx clk_dsp  clk_dsp clk_orx  clk_dsp clk_slv  clk_slv clk_dsp
}
set domain_misses {}
foreach corner $corners {
  set found {}
  foreach fields $rows {
    lassign $fields field_mode field_corner row launch capture endpoints
    if {$field_mode ne "shift" || $field_corner ne $corner || $row ni {domain domain_macro}} {
      continue
    }
    if {$launch ni {clk_dsp clk_slv clk_orx} || $capture ni {clk_dsp clk_slv clk_orx}} {
      lappend domain_misses "MISS shift $corner: $endpoints endpoints of $row from $launch to $capture have no former domain"
    }
    if {$row eq "domain" && $endpoints > 0} {
      lappend found "$launch $capture"
    }
  }
  foreach {launch capture} $required_pairs {
    if {"$launch $capture" ni $found} {
      lappend domain_misses "MISS shift $corner: no capture paths found from former $launch to $capture"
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
set columns {6 6 12 8 8 9 7 6 10 7}
set rule [join [lmap width $columns {string repeat = $width}]]
set line_format "%-6s %-6s %-12s %-8s %-8s %9s %7s %6s %10s %7s"
puts $stream $rule
puts $stream [format $line_format Mode Corner Row Launch Capture Endpoints Failing Near "Worst (ps)" Buffers]
puts $stream $rule
foreach row $rows {
  puts $stream [format $line_format {*}[lrange $row 0 8] [lindex $row 14]]
}
puts $stream $rule
puts $stream ""
puts $stream "Rows domain and domain_macro are the shift-mode capture paths into"
puts $stream "registers and macros, by the former domains of launch and capture."
if {[llength $domain_misses]} {
  puts $stream ""
  foreach line $domain_misses {
    puts $stream "- $line"
  }
}
close $stream

if {$used_list eq ""} {
  puts [format "hold buffers: %d named hold*, %d of HB* masters, %d in all, %.1f of %.1f um2, share %.2f%%; %d spare cells of %.1f um2 apart" \
    $named $by_master $hold_cells $hold_area $cell_area $share $spare_cells $spare_area]
} else {
  puts [format "hold buffers: %d named hold*, %d of HB* masters, %d in all, %.1f of %.1f um2, share %.2f%%; %d free spare cells of %.1f um2 apart, %d used spares of %.1f um2 among the cells" \
    $named $by_master $hold_cells $hold_area $cell_area $share $spare_cells $spare_area $used_spare_cells $used_spare_area]
}
puts [format $line_format mode corner row launch capture endpoints failing near worst_ps buffers]
foreach row $rows {
  puts [format $line_format {*}[lrange $row 0 8] [lindex $row 14]]
}
puts "hold_report: written to $report_dir/hold.rst"
set failed 0
if {$share > $share_limit} {
  puts [format "MISS hold buffer share %.2f%% over %.0f%%" $share $share_limit]
  set failed 1
}
foreach line $domain_misses {
  puts $line
  set failed 1
}
if {$failed} {
  exit 1
}
