# SCAN ENABLE FIGURES
# One session a corner, in shift mode, where scan_en is free within the scan
# input budget
set flow_dir [file normalize flow]
source $flow_dir/settings.tcl
set corner $::env(CHECK_CORNER)
set report_dir $::env(CHECK_REPORT_DIR)/integration
foreach file [list $build_dir/final/$design.odb $build_dir/final/$design.spef] {
  if {![file exists $file]} {
    error "missing $file"
  }
}
file mkdir $report_dir
set lib_corners [list $corner]
source $flow_dir/libraries.tcl
read_db $build_dir/final/$design.odb
if {[info exists ::env(CHECK_PERTURB)]} {
  puts "perturbing the design by $::env(CHECK_PERTURB)"
  source $::env(CHECK_PERTURB)
}
read_spef $build_dir/final/$design.spef
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]

# TREE
# Walk the buffers and inverters from the port, which the placement built as
# a buffer tree and the later repairs resized and reshaped; a load is any
# other pin. Each load's level and the parity of the inverters on its way
# are taken, and an inverted load would be a wiring fault.
set block [ord::get_db_block]
set port_net [$block findNet $scan_enable_port]
set frontier [list [list $port_net 0]]
set level 0
set depth 0
set tree_cells 0
set loads {}
set inverted 0
array set tree_kinds {}
while {[llength $frontier] > 0} {
  set next {}
  foreach entry $frontier {
    lassign $entry net parity
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master kind]} {
        incr tree_cells
        regsub {_ASAP7_75t_.*$} $master {} size
        incr tree_kinds($size)
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] [expr {$parity ^ ($kind eq "INV")}]]
          }
        }
      } else {
        lappend loads [list "[$inst getName]/[[$iterm getMTerm] getName]" $master]
        set depth [expr {max($depth, $level)}]
        incr inverted $parity
      }
    }
  }
  set frontier $next
  incr level
  if {$level > 64} {
    error "the scan_en tree loops"
  }
}
if {[llength $loads] == 0} {
  error "scan_en reaches no load"
}
set faults {}
if {$inverted} {
  lappend faults "$inverted loads of scan_en see an odd number of inverters"
}
set se_pins 0
set test_enables 0
set other_loads {}
foreach load $loads {
  lassign $load pin master
  if {[string match ICG* $master] && [string match */SE $pin]} {
    incr test_enables
  } elseif {[string match SDF* $master] && [string match */SE $pin]} {
    incr se_pins
  } else {
    lappend other_loads $pin
  }
}
if {[llength $other_loads] > 0} {
  lappend faults "scan_en reaches pins that are neither SE nor a clock gate's test enable: [lrange $other_loads 0 9]"
}

# Every clock gate's test enable must hang on the tree, since the synthesis
# ties those of the gates that it infers low
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates [$inst getName]
  }
}
if {[llength $gates] != $test_enables} {
  set reached {}
  foreach load $loads {
    dict set reached [lindex $load 0] 1
  }
  set missing [lsearch -all -inline -not -exact [lmap gate $gates {expr {[dict exists $reached $gate/SE] ? "" : $gate}}] ""]
  lappend faults "[llength $gates] clock gates, of which [llength $missing] have a test enable off the scan_en tree: [lrange $missing 0 9]"
}
if {[llength $faults] > 0} {
  error [join $faults "\n"]
}
set kinds {}
foreach size [lsort [array names tree_kinds]] {
  lappend kinds "$size $tree_kinds($size)"
}

# SLACK AND TRANSITION
proc worst_slack {kind} {
  set path [lindex [find_timing_paths -from [get_ports scan_en] -path_delay $kind -group_path_count 1] 0]
  if {$path eq ""} {
    error "no $kind path from scan_en at this corner"
  }
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
lassign [worst_slack max] setup setup_end
lassign [worst_slack min] hold hold_end
set worst_slew 0.0
foreach load $loads {
  set pin [get_pins [lindex $load 0]]
  foreach rf {rise fall} {
    set slew [get_property $pin slew_max_$rf]
    if {$slew > $worst_slew} {
      set worst_slew $slew
    }
  }
}

set stream [open $report_dir/scan_en_$corner.csv w]
puts $stream "corner,loads,se_pins,test_enables,tree_cells,tree_kinds,depth,setup_ps,setup_endpoint,hold_ps,hold_endpoint,worst_load_slew_ps"
puts $stream [format "%s,%d,%d,%d,%d,%s,%d,%.1f,%s,%.1f,%s,%.1f" $corner [llength $loads] $se_pins $test_enables \
  $tree_cells [join $kinds { }] $depth $setup $setup_end $hold $hold_end $worst_slew]
close $stream
puts [format "scan_en %s: %d loads (%d SE pins, %d clock-gate test enables), %d tree cells (%s) in up to %d levels, setup %+.1f ps at %s, hold %+.1f ps at %s, worst load transition %.1f ps" \
  $corner [llength $loads] $se_pins $test_enables $tree_cells [join $kinds {, }] $depth $setup $setup_end $hold $hold_end $worst_slew]
