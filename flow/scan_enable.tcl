set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]

# SCAN ENABLE TREE
# Leaves are clustered in square tiles of about scan_enable_fanout loads each,
# then the buffers themselves are clustered again until the port drives few.
# A tree built before the timing-driven placement was gone from the placed
# netlist, replaced by repair buffers in chains up to 900 ps long, so the
# port net is kept from the repairs and the tree is built after them.
unset_dont_touch [get_nets $scan_enable_port]
set enable_net [$block findNet $scan_enable_port]
set buffer_master [$db findMaster $scan_enable_buffer]
set loads {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set level 0
set buffers 0
while {[llength $loads] > $scan_enable_fanout} {
  set tile [expr {sqrt($core_area * $scan_enable_fanout / [llength $loads])}]
  array unset tiles
  foreach iterm $loads {
    lassign [location [$iterm getInst]] x y
    lappend tiles([expr {int(($x - [$core xMin]) / $tile)}],[expr {int(($y - [$core yMin]) / $tile)}]) $iterm
  }
  set next {}
  foreach key [lsort [array names tiles]] {
    set members $tiles($key)
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [location [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set name "scan_en_tree_${level}_$buffers"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set buffer_net [odb::dbNet_create $block ${name}_y]
    [$buffer findITerm Y] connect $buffer_net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $buffer_net
    }
    [$buffer findITerm A] connect $enable_net
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    lappend next [$buffer findITerm A]
    incr buffers
  }
  set loads $next
  incr level
}

# One buffer beside the pin drives the top level, so that the port sees a
# single load like every other switching input
set port_net $enable_net
set buffer [odb::dbInst_create $block $buffer_master scan_en_root]
set enable_net [odb::dbNet_create $block scan_en_root_y]
[$buffer findITerm Y] connect $enable_net
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $enable_net
}
[$buffer findITerm A] connect $port_net
set pin_box [lindex [[$block findBTerm $scan_enable_port] getBPins] 0]
set pin_box [lindex [$pin_box getBoxes] 0]
$buffer setLocation [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}] \
  [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
$buffer setPlacementStatus PLACED
puts "scan enable tree: [incr buffers] buffers in [incr level] levels, [llength $loads] loads on the root buffer"
