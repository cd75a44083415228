set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_root {net} {
  global clock_mux_pattern
  for {set level 0} {$level < 32} {incr level} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp $clock_mux_pattern [$inst getName]]} {
      return [$inst getName]
    }
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return [$net getName]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SCAN FLOPS AND DOMAINS
set flops {}
array set domain {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    lappend flops $inst
    set domain($inst) [clock_root [[$inst findITerm CLK] getNet]]
  }
}

# SYNCHRONIZER PAIRS
# A synchronizer's first stage is followed in its chain by its own second
# stage, so that no chain ends on it and its output reaches no other clock.
# The stages of a synchronizer share one flattened index, so a first stage is
# found by structure: its D input comes from no stage of its own synchronizer.
proc neighbour_flops {inst direction} {
  set start [expr {$direction eq "in" ? "D" : "QN"}]
  set frontier [list [[$inst findITerm $start] getNet]]
  set found {}
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        set master [$other getMaster]
        set is_flop [regexp {^(SDF|DFF)} [$master getName]]
        if {$direction eq "in" && [$iterm isOutputSignal]} {
          if {$is_flop} {
            lappend found $other
          } elseif {![$master isBlock]} {
            foreach input [$other getITerms] {
              if {[$input isInputSignal]} {
                lappend next [$input getNet]
              }
            }
          }
        } elseif {$direction eq "out" && [$iterm isInputSignal]} {
          if {$is_flop && [[$iterm getMTerm] getName] eq "D"} {
            lappend found $other
          } elseif {!$is_flop && ![$master isBlock]} {
            lappend next [output_net $other]
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

proc sync_prefix {inst} {
  global sync_stage_pattern
  if {[regexp $sync_stage_pattern [$inst getName] -> prefix]} {
    return $prefix
  }
  return ""
}

array set follower {}
set followers {}
foreach inst $flops {
  set prefix [sync_prefix $inst]
  if {$prefix eq ""} {
    continue
  }
  set first 1
  foreach source [neighbour_flops $inst in] {
    if {[sync_prefix $source] eq $prefix} {
      set first 0
    }
  }
  if {!$first} {
    continue
  }
  foreach load [neighbour_flops $inst out] {
    if {[sync_prefix $load] eq $prefix && [regexp {^SDF} [[$load getMaster] getName]]} {
      set follower($inst) $load
      lappend followers $load
      break
    }
  }
}

# ORDER
# Flops of one clock root are ordered in bands across the core, alternating
# in direction. A unit is one flop or a synchronizer pair, which stays whole.
set core [$block getCoreArea]
set core_height [expr {[$core yMax] - [$core yMin]}]

proc band_units {members bands} {
  global core core_height follower
  set band_height [expr {double($core_height) / $bands}]
  set keyed {}
  foreach inst $members {
    lassign [location $inst] x y
    set band [expr {min($bands - 1, int(($y - [$core yMin]) / $band_height))}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set units {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set inst [lindex $item 2]
    if {[info exists follower($inst)]} {
      lappend units [list $inst $follower($inst)]
    } else {
      lappend units [list $inst]
    }
  }
  return $units
}

# Roots that are asynchronous to the others get chains of their own, so that
# no scan path crosses between them in functional mode
set roots {}
foreach inst $flops {
  dict lappend roots $domain($inst) $inst
}
set own_groups {}
set shared_group {}
foreach root [dict keys $roots] {
  set members {}
  foreach inst [dict get $roots $root] {
    if {[lsearch -exact $followers $inst] < 0} {
      lappend members $inst
    }
  }
  set entry [list $root [llength [dict get $roots $root]] $members]
  if {[regexp $scan_own_chain_pattern $root]} {
    lappend own_groups [list $entry]
  } else {
    lappend shared_group $entry
  }
}
set groups [concat [list [lsort -integer -decreasing -index 1 $shared_group]] $own_groups]

set chain_counts {}
foreach group $groups {
  set size [tcl::mathop::+ 0 {*}[lmap entry $group {lindex $entry 1}]]
  lappend chain_counts [expr {max(1, round(double($scan_chain_count) * $size / [llength $flops]))}]
}
lset chain_counts 0 [expr {$scan_chain_count - [tcl::mathop::+ 0 {*}[lrange $chain_counts 1 end]]}]

# CHAINS
# Each group is cut into chains of equal length, and a chain runs towards
# the south so that it ends near the scan pins
set chains {}
foreach group $groups count $chain_counts {
  set units {}
  set size [tcl::mathop::+ 0 {*}[lmap entry $group {lindex $entry 1}]]
  foreach entry $group {
    lassign $entry root root_size members
    set bands [expr {max(1, round(double($count) * $root_size / $size))}]
    set units [concat $units [band_units $members $bands]]
  }
  set target [expr {double($size) / $count}]
  set chain_units {}
  set length 0
  set made 0
  foreach unit $units {
    lappend chain_units $unit
    incr length [llength $unit]
    if {$length >= ($made + 1) * $target - 0.5 && $made < $count - 1} {
      lappend chains $chain_units
      set chain_units {}
      incr made
    }
  }
  lappend chains $chain_units
}
set chains [lmap chain_units $chains {
  set first_y [lindex [location [lindex $chain_units 0 0]] 1]
  set last_y [lindex [location [lindex $chain_units end 0]] 1]
  if {$last_y > $first_y} {
    set chain_units [lreverse $chain_units]
  }
  concat {*}$chain_units
}]
puts "scan order: [llength $flops] flops, [dict size $roots] clock roots, chains per group $chain_counts, [llength $followers] synchronizer pairs"

# STITCH
# A DLLx1 lockup latch, clocked like the flop before it, is inserted wherever
# a chain passes from one clock tree to another. The kit's scan flops have QN
# only, so every chain inverts from stage to stage.
set lockup_master [$db findMaster $lockup_cell]
set lockups 0
set old_outputs {}
for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain [lindex $chains $index]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }

  set previous ""
  foreach inst $chain {
    if {$previous ne "" && $domain($previous) ne $domain($inst)} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$lockups"]
      set latch_net [odb::dbNet_create $block "scan_lockup_${lockups}_q"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      lassign [location $previous] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      set net $latch_net
      incr lockups
    }
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $net
    }
    set previous $inst
  }

  # A buffer at the chain end keeps the port wire off the functional net.
  # New nets never take the name of their instance, because SPEF readers
  # take a node name such as NAME:3 for a pin of the instance NAME.
  set buffer [odb::dbInst_create $block [$db findMaster $scan_enable_buffer] "scan_out_buffer_$index"]
  set out_net [odb::dbNet_create $block "scan_out_buffer_${index}_y"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  lassign [location $previous] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    lappend old_outputs $old_net
  }
  $scan_out connect $out_net
}

# TIE-OFF CLEANUP
# The scan outputs were tied low through buffers, which now drive nothing
set removed 0
set pending [lsort -unique $old_outputs]
while {[llength $pending] > 0} {
  set next {}
  foreach net $pending {
    set loads [expr {[llength [$net getBTerms]] + [llength [$net getITerms]] - 1}]
    set driver [driver_of $net]
    if {$loads > 0 || $driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  set pending [lsort -unique $next]
}
puts "scan chains: [llength $chains] of [lmap chain $chains {llength $chain}] flops, $lockups lockup latches, $removed tie-off cells removed"
