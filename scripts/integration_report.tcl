set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set report_dir $::env(CHECK_REPORT_DIR)/integration
set chain_file $::env(CHAIN_FILE)
foreach file [list $build_dir/final/$design.odb $build_dir/final/$design.spef $chain_file] {
  if {![file exists $file]} {
    error "missing $file"
  }
}
file mkdir $report_dir

# DESIGN
foreach lib [concat $::env(LIBS_TT) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $build_dir/final/$design.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final/$design.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set stream [open $report_dir/outline.csv w]
puts $stream "box,x_min_um,y_min_um,x_max_um,y_max_um"
foreach {name box} [list die $die core $core] {
  puts $stream "$name,[microns [$box xMin]],[microns [$box yMin]],[microns [$box xMax]],[microns [$box yMax]]"
}
close $stream

# PINS BY EDGE
# A bus is one row with the span of its bits along the edge; the position
# counts from the west edge for north and south pins and from the south
# edge for west and east pins
array set buses {}
set supplies {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bus [regsub {\[[0-9]+\]$} $name {[*]}]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict incr supplies "$name,[[$box getTechLayer] getName]"
      }
    }
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  set along [expr {$edge in {north south} ? $x : $y}]
  set layer [[[lindex [$bterm getBPins] 0] getBoxes] getTechLayer]
  lappend buses($bus) [list $edge $along [$layer getName] [$bterm getIoType]]
  set pin_position($name) [microns $along]
}
set stream [open $report_dir/pins.csv w]
puts $stream "port,direction,bits,edge,from_um,to_um,layer"
foreach bus [lsort [array names buses]] {
  set pins $buses($bus)
  set edges [lsort -unique [lmap pin $pins {lindex $pin 0}]]
  set layers [lsort -unique [lmap pin $pins {lindex $pin 2}]]
  set positions [lsort -integer [lmap pin $pins {lindex $pin 1}]]
  puts $stream [join [list $bus [string tolower [lindex $pins 0 3]] [llength $pins] [join $edges " "] \
    [microns [lindex $positions 0]] [microns [lindex $positions end]] [join $layers " "]] ,]
}
close $stream

# SUPPLY PINS AND STRAPS OVER THE MACROS
set stream [open $report_dir/supply.csv w]
puts $stream "item,net,layer,count"
dict for {key count} $supplies {
  lassign [split $key ,] net layer
  puts $stream "pin shapes,$net,$layer,$count"
}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [list [$inst getName] [$inst getBBox]]
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  array unset over
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      foreach entry $macro_boxes {
        lassign $entry macro box
        if {[$wire xMax] > [$box xMin] && [$wire xMin] < [$box xMax] && [$wire yMax] > [$box yMin] && [$wire yMin] < [$box yMax]} {
          incr over($macro,$layer)
        }
      }
    }
  }
  set counts {}
  foreach key [array names over] {
    lassign [split $key ,] macro layer
    dict lappend counts $layer $over($key)
  }
  dict for {layer values} $counts {
    puts $stream "straps over each macro (fewest),[$net getName],$layer,[tcl::mathfunc::min {*}$values]"
    puts $stream "macros crossed,[$net getName],$layer,[llength $values]"
  }
}
close $stream

# REGISTERS BEHIND THE PORTS
# Bits of one register are collapsed as the ports are
proc register_names {pins} {
  set names {}
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      continue
    }
    set instance [get_full_name [get_property $pin instance]]
    lappend names [regsub -all {\[[0-9]+\]} [regsub {\$_[A-Z0-9_]+_$} $instance {}] {[*]}]
  }
  return [lsort -unique $names]
}
set stream [open $report_dir/port_registers.csv w]
puts $stream "port,direction,registers"
foreach bus [lsort [array names buses]] {
  if {[regexp {^(clk_|scan_clk|scan_mode|scan_en)} $bus]} {
    continue
  }
  set ports [get_ports $bus]
  if {[lindex $buses($bus) 0 3] eq "INPUT"} {
    set found [register_names [get_fanout -from $ports -endpoints_only -flat]]
    set direction input
  } else {
    set found [register_names [get_fanin -to $ports -startpoints_only -flat]]
    set direction output
  }
  puts $stream "$bus,$direction,[join $found { }]"
}
close $stream

# SCAN CHAINS
# The clock of each flop in functional mode, and the lockup latches on the
# way, for the chains that the scan check traced
array set flop_clocks {}
foreach pin [all_registers -clock_pins] {
  set flop_clocks([get_full_name [get_property $pin instance]]) [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
}
set chains {}
set stream [open $chain_file]
foreach line [split [string trim [read $stream]] "\n"] {
  set fields [split $line]
  if {[lindex $fields 0] eq "chain"} {
    dict set chains [lindex $fields 1] length [lindex $fields 2]
    dict set chains [lindex $fields 1] latches [lindex $fields 4]
  } elseif {[lindex $fields 0] eq "flop"} {
    set name [string trimleft [lindex $fields 4] "\\"]
    if {[lindex $fields 2] == 0} {
      dict set chains [lindex $fields 1] first $name
    }
    dict set chains [lindex $fields 1] last $name
    set clocks [expr {[info exists flop_clocks($name)] ? [join $flop_clocks($name) +] : "unknown"}]
    dict update chains [lindex $fields 1] chain {
      dict incr chain $clocks
    }
  }
}
close $stream
set stream [open $report_dir/chains.csv w]
puts $stream "chain,length,lockup_latches,flops_by_clock,scan_in_um,scan_out_um,first_flop,last_flop"
dict for {index chain} $chains {
  set domains {}
  dict for {key value} $chain {
    if {$key ni {length latches first last}} {
      lappend domains "$key $value"
    }
  }
  puts $stream [join [list $index [dict get $chain length] [dict get $chain latches] [join $domains { }] \
    $pin_position(scan_in\[$index\]) $pin_position(scan_out\[$index\]) [dict get $chain first] [dict get $chain last]] ,]
}
close $stream
puts "integration_report: tables written to $report_dir"
