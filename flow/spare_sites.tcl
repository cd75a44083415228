# SPARE ISLAND SITES
# A regular grid over the core, about spare_pitch apart each way. A site
# that falls on a macro or its halo moves to the nearest free point beside
# it, which puts islands into the channels and along the macro rows, and is
# dropped only where that point lies outside the core or next to another
# island. Returns {x y} centres in database units.
proc spare_island_sites {block} {
  global spare_pitch macro_halo spare_island_width
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set columns [expr {int(ceil([$core dx] / ($spare_pitch * $dbu)))}]
  set rows [expr {int(ceil([$core dy] / ($spare_pitch * $dbu)))}]
  set step_x [expr {double([$core dx]) / $columns}]
  set step_y [expr {double([$core dy]) / $rows}]
  set half_width [expr {$spare_island_width * $dbu / 2.0}]
  set clearance [expr {$macro_halo * $dbu + $half_width}]

  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
  }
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
