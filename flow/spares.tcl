source $flow_dir/spare_sites.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# DOMAIN ROOTS
# A spare flop is clocked from the ungated root of the domain of the nearest
# register, so that a metal change can use it without touching the tree.
proc root_clock_net {net} {
  global clock_mux_pattern
  for {set level 0} {$level < 16} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [regexp $clock_mux_pattern [$driver getName]]} {
      return $net
    }
    if {![regexp {^(ICG|BUF)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm [expr {[regexp {^ICG} [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
  return $net
}

set registers {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL" && ![regexp {^ICG} [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend registers [list $x $y [$clock_pin getNet]]
  }
}

# ISLANDS
# Each island is one row of spare cells, centred on its site, with a tie
# cell of its own that holds every spare input
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tie_master [$db findMaster ${spare_tie}_ASAP7_75t_$spare_flavour]
set islands 0
set spare_count 0
foreach site [spare_island_sites $block] {
  lassign $site center_x center_y
  set prefix [format "spare_%02d" $islands]

  set masters [list $tie_master]
  foreach {cell count} $spare_island {
    for {set index 0} {$index < $count} {incr index} {
      lappend masters [$db findMaster ${cell}_ASAP7_75t_$spare_flavour]
    }
  }
  set width 0
  foreach master $masters {
    incr width [$master getWidth]
  }
  set y [expr {[$core yMin] + round(double($center_y - [$core yMin]) / $row_height) * $row_height}]
  set x [expr {[$core xMin] + round(double($center_x - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
  set orientation R0
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      set orientation [$row getOrient]
    }
  }

  set nearest ""
  set best 1e30
  foreach register $registers {
    lassign $register register_x register_y net
    set distance [expr {hypot($register_x - $center_x, $register_y - $center_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $net
    }
  }
  set clock_net [root_clock_net $nearest]

  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_net]
  [$tie findITerm L] connect $tie_net
  set members [list $tie]
  set kinds [dict create]
  foreach master [lrange $masters 1 end] {
    set kind [string tolower [regsub {_ASAP7_75t_.*$} [$master getName] ""]]
    dict incr kinds $kind
    set inst [odb::dbInst_create $block $master ${prefix}_${kind}_[expr {[dict get $kinds $kind] - 1}]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect $tie_net
      }
    }
    lappend members $inst
    incr spare_count
  }

  foreach inst $members {
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      set_dont_touch [$inst getName]
    }
  }
  set_dont_touch [get_nets ${prefix}_tie_net]
  incr islands
}
puts "spare cells: [expr {$spare_count + $islands}] in $islands islands, each with a tie cell of its own among them"
