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

# clk_dsp one track east of its place in the pin table
set bterm [$block findBTerm clk_dsp]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set shift [expr {round(0.048 * [$block getDbUnitsPerMicron])}]
set edges [list [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer {*}$edges
$bpin setPlacementStatus PLACED

# Last Gram RAM one micron off the east edge, and one channel without its
# blockage
set last ""
set last_index -1
foreach inst [$block getInsts] {
  if {[regexp {gram_ram\\?\[(\d+)\\?\]} [$inst getName] -> index] && $index > $last_index} {
    set last $inst
    set last_index $index
  }
}
$last setPlacementStatus PLACED
lassign [$last getLocation] x y
$last setLocation [expr {$x - [$block getDbUnitsPerMicron]}] $y
odb::dbBlockage_destroy [lindex [$block getBlockages] 0]
