set design $::env(DESIGN)
set view_dir $::env(VIEW_DIR)
set platform_dir $::env(PLATFORM_DIR)
set what $::env(VIEW_READ)

proc require {file} {
  if {![file exists $file] || [file size $file] == 0} {
    error "missing or empty $file"
  }
  return $file
}

# LIBERTY
# Each model must hold exactly one cell, the block, with every port of the
# netlist as a pin
if {$what eq "liberty"} {
  foreach mode {func shift} {
    foreach corner {SS TT FF} {
      set name ${design}_${mode}_$corner
      read_liberty [require $view_dir/$name.lib]
      set cells [get_lib_cells $name/*]
      if {[llength $cells] != 1 || [get_name [lindex $cells 0]] ne $design} {
        error "$name.lib holds [llength $cells] cells, not only $design"
      }
      set pins [get_lib_pins $name/$design/*]
      puts "read back $name.lib: library $name, cell $design, [llength $pins] pins"
    }
  }
  exit 0
}

# ABSTRACT
if {$what eq "lef"} {
  read_lef [require $platform_dir/lef/asap7_tech_1x_201209.lef]
  read_lef [require $view_dir/$design.lef]
  set master ""
  foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster $design]
    if {$found ne "NULL"} {
      set master $found
    }
  }
  if {$master eq ""} {
    error "$design.lef holds no macro $design"
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set signals 0
  array set supply_layers {}
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type in {POWER GROUND}} {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set supply_layers([$mterm getName],[[$box getTechLayer] getName]) 1
        }
      }
    } else {
      incr signals
    }
  }
  set obstructions [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
  puts [format "read back %s.lef: macro %s, %.3f by %.3f um, %d signal pins, supply pins %s, obstructions on %s" \
    $design $design [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
    $signals [lsort [array names supply_layers]] $obstructions]

  # SUPPLY ACCESS
  # The share of the length of each horizontal supply pin that no
  # obstruction on the layer above covers, where the parent can drop vias
  set tech [[ord::get_db] getTech]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set length 0
    set free 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set above [$tech findRoutingLayer [expr {[[$box getTechLayer] getRoutingLevel] + 1}]]
        set spans {}
        foreach obstruction [$master getObstructions] {
          if {[$obstruction getTechLayer] eq $above && [$obstruction yMax] > [$box yMin] && [$obstruction yMin] < [$box yMax]
              && [$obstruction xMax] > [$box xMin] && [$obstruction xMin] < [$box xMax]} {
            lappend spans [list [expr {max([$obstruction xMin], [$box xMin])}] [expr {min([$obstruction xMax], [$box xMax])}]]
          }
        }
        set covered 0
        set reach [$box xMin]
        foreach span [lsort -integer -index 0 $spans] {
          lassign $span low high
          if {$high > $reach} {
            incr covered [expr {$high - max($low, $reach)}]
            set reach $high
          }
        }
        incr length [expr {[$box xMax] - [$box xMin]}]
        incr free [expr {[$box xMax] - [$box xMin] - $covered}]
      }
    }
    if {$length == 0} {
      error "supply pin [$mterm getName] has no shapes"
    }
    puts [format "read back %s.lef: %s pins %.0f um long, %.0f%% of it free of obstructions on %s" \
      $design [$mterm getName] [expr {double($length) / $dbu}] [expr {100.0 * $free / $length}] [$above getName]]
  }
  exit 0
}

# NETLIST, CONSTRAINTS AND PARASITICS
# The hand-off SDC of one mode is read on the final netlist with the typical
# libraries, and the SPEF is annotated onto it
if {$what eq "netlist"} {
  set mode $::env(VIEW_MODE)
  read_lef [require $platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach lef [concat [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef] \
      [glob $platform_dir/lef/fakeregfile_*x64.lef]] {
    read_lef $lef
  }
  foreach lib [concat $::env(LIBS_TT) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  read_verilog [require $view_dir/$design.v]
  link_design $design
  read_sdc [require $view_dir/${design}_$mode.sdc]
  read_spef [require $view_dir/$design.spef]
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  if {[llength $clocks] == 0} {
    error "${design}_$mode.sdc defines no clock"
  }
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  puts [format "read back %s.v, %s_%s.sdc and %s.spef: %d instances, clocks %s, worst setup %.1f ps, worst hold %.1f ps at TT" \
    $design $design $mode $design [llength [get_cells *]] $clocks $setup $hold]
  exit 0
}

error "unknown view kind $what to read back"
