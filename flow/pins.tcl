# PINS
# Every signal pin keeps the side, layer and order of release 1.x, so that
# the parent's wiring to the block keeps its shape. The table comes from the
# 1.x one and the die by scripts/pin_table.py.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set die [$block getDieArea]

set stream [open $flow_dir/$pin_table]
set placed 0
foreach line [split [string trim [read $stream]] "\n"] {
  if {[string match "#*" $line] || [string match "port,*" $line]} {
    continue
  }
  lassign [split $line ,] name layer_name x0 y0 x1 y1
  set bterm [$block findBTerm $name]
  set layer [$tech findLayer $layer_name]
  if {$bterm eq "NULL" || $layer eq "NULL"} {
    error "pin table names port $name on $layer_name, which the design does not have"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] lx ly ux uy
  if {$lx < [$die xMin] || $ly < [$die yMin] || $ux > [$die xMax] || $uy > [$die yMax] ||
      !($lx == [$die xMin] || $ly == [$die yMin] || $ux == [$die xMax] || $uy == [$die yMax])} {
    error [format "%s puts port %s off the edge of the %.3f x %.3f um die; rebuild it with scripts/pin_table.py for this die and the ORx stretch of the floorplan log" \
      $pin_table $name [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $lx $ly $ux $uy
  $bpin setPlacementStatus PLACED
  incr placed
}
close $stream

set signal_ports [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
if {$placed != $signal_ports} {
  error "pin table places $placed pins, the design has $signal_ports signal ports"
}
puts "pins: $placed placed from $pin_table"
