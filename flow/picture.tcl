set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/lefs.tcl

read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPARE ISLANDS
# The outline of each island's spares goes to a file in um, with the die
# first, so that the scaling step can draw them over the picture
array set islands {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> island]} {
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[info exists islands($island)]} {
      lassign $islands($island) lx ly ux uy
      set edges [list [expr {min($lx, [$box xMin])}] [expr {min($ly, [$box yMin])}] \
        [expr {max($ux, [$box xMax])}] [expr {max($uy, [$box yMax])}]]
    }
    set islands($island) $edges
  }
}
set die [$block getDieArea]
set stream [open $::env(PICTURE_BOXES) w]
puts $stream [format "die %.3f %.3f %.3f %.3f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
  {expr {double($value) / $dbu}}]]
foreach island [lsort [array names islands]] {
  puts $stream [format "island_%s %.3f %.3f %.3f %.3f" $island {*}[lmap value $islands($island) \
    {expr {double($value) / $dbu}}]]
}

# CLOCK GATES
set gates 0
foreach inst [$block getInsts] {
  if {[regexp {^ICG} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    puts $stream [format "gate_%d %.3f %.3f %.3f %.3f" $gates {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
      {expr {double($value) / $dbu}}]]
    incr gates
  }
}
close $stream
puts "picture: [array size islands] spare islands, $gates clock gates"

# Supply straps and pin labels would hide the cells at this size. The image
# covers the die exactly, so that um map to pixels in proportion.
save_image -width 1800 \
  -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}] \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Misc/Instances/Names} false} \
  $::env(PICTURE_PNG)
