# Target RAM turned with its pins to the west and moved off the north edge
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match *target_ram* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    set box [$inst getBBox]
    $inst setLocation [$box xMin] [expr {[$box yMin] - 5 * [$block getDbUnitsPerMicron]}]
  }
}

# Die 5 um wider than the frozen outline
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 5 * [$block getDbUnitsPerMicron]}] [$die yMax]]
