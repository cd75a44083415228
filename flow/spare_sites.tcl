# SPARE ISLAND SITES
# A regular grid of columns x rows over the core. A site that falls on a
# macro or its halo moves to the nearest free point beside it, which puts
# islands into the channels and along the macro rows, and is dropped only
# where that point lies outside the core or next to another island. Returns
# {x y} centres in database units.
proc spare_grid_sites {block columns rows keepouts} {
  global macro_halo spare_island_width
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set step_x [expr {double([$core dx]) / $columns}]
  set step_y [expr {double([$core dy]) / $rows}]
  set half_width [expr {$spare_island_width * $dbu / 2.0}]
  set clearance [expr {$macro_halo * $dbu + $half_width}]

  set sites {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + ($column + 0.5) * $step_x}]
      set y [expr {[$core yMin] + ($row + 0.5) * $step_y}]
      foreach box $keepouts {
        lassign $box lx ly ux uy
        if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} {
          set moves [list [list $lx $y [expr {$x - $lx}]] [list $ux $y [expr {$ux - $x}]] \
            [list $x $ly [expr {$y - $ly}]] [list $x $uy [expr {$uy - $y}]]]
          lassign [lindex [lsort -real -index 2 $moves] 0] x y
          break
        }
      }
      set free [expr {$x - $half_width >= [$core xMin] && $x + $half_width <= [$core xMax] &&
                      $y - $clearance >= [$core yMin] && $y + $clearance <= [$core yMax]}]
      foreach box $keepouts {
        lassign $box lx ly ux uy
        if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} {
          set free 0
        }
      }
      if {!$free} {
        continue
      }
      set crowded 0
      foreach site $sites {
        lassign $site other_x other_y
        if {hypot($x - $other_x, $y - $other_y) < 0.5 * min($step_x, $step_y)} {
          set crowded 1
        }
      }
      if {!$crowded} {
        lappend sites [list [expr {round($x)}] [expr {round($y)}]]
      }
    }
  }
  return $sites
}

# The island count is spare_cells over the size of an island. Of the grids
# with steps within a third of square, the one with the fewest sites over
# that count is used, the squarest among equals, so the count holds on any
# outline. Surplus sites go from where the islands crowd most.
proc spare_island_sites {block} {
  global spare_cells spare_island macro_halo spare_island_width
  set island_size 1
  foreach {cell count} $spare_island {
    incr island_size $count
  }
  if {$spare_cells % $island_size != 0} {
    error "$spare_cells spare cells do not make whole islands of $island_size"
  }
  set target [expr {$spare_cells / $island_size}]

  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set clearance [expr {$macro_halo * $dbu + $spare_island_width * $dbu / 2.0}]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
  }

  set best {}
  set best_surplus 0
  set best_skew 0
  for {set columns 1} {$columns <= 2 * $target} {incr columns} {
    for {set rows 1} {$columns * $rows <= 2 * $target} {incr rows} {
      set skew [expr {abs(log(double([$core dx]) / $columns / ([$core dy] / double($rows))))}]
      if {$columns * $rows < $target || $skew > log(4.0 / 3)} {
        continue
      }
      set sites [spare_grid_sites $block $columns $rows $keepouts]
      set surplus [expr {[llength $sites] - $target}]
      if {$surplus < 0 || ([llength $best] > 0 &&
          ($surplus > $best_surplus || ($surplus == $best_surplus && $skew >= $best_skew)))} {
        continue
      }
      set best $sites
      set best_surplus $surplus
      set best_skew $skew
      set grid [format "%d x %d, steps %.2f x %.2f um" $columns $rows \
        [expr {[$core dx] / double($columns * $dbu)}] [expr {[$core dy] / double($rows * $dbu)}]]
    }
  }
  if {[llength $best] == 0} {
    error "no grid over the core gives $target spare island sites"
  }

  while {[llength $best] > $target} {
    set closest 1e30
    set crowded 0
    for {set index 0} {$index < [llength $best]} {incr index} {
      lassign [lindex $best $index] x y
      foreach other [lreplace $best $index $index] {
        set distance [expr {hypot($x - [lindex $other 0], $y - [lindex $other 1])}]
        if {$distance < $closest} {
          set closest $distance
          set crowded $index
        }
      }
    }
    set best [lreplace $best $crowded $crowded]
  }
  puts "spare islands: $target sites on a grid of $grid, $best_surplus surplus sites dropped"
  return $best
}
