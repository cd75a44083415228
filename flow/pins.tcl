# PINS
# Every signal pin keeps its release 1.x place and shape, so that the block
# drops into the same slot of the parent. The table comes from the 1.1
# layout by scripts/pin_table.py.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

set stream [open $flow_dir/pins_release_1x.csv]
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
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
  $bpin setPlacementStatus PLACED
  incr placed
}
close $stream

set signal_ports [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
if {$placed != $signal_ports} {
  error "pin table places $placed pins, the design has $signal_ports signal ports"
}
puts "pins: $placed placed as in release 1.x"
