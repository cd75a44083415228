set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/lefs.tcl

set metal_dir $::env(METAL_DIR)
file mkdir $metal_dir
read_def $::env(METAL_START_DEF)
set block [ord::get_db_block]

# CONNECTIONS
# Each row puts one pin on one net. A net that does not exist yet must carry
# the change's prefix, so that a mistyped existing name stops the run.
set stream [open $::env(METAL_CONNECTIONS)]
set header [gets $stream]
if {[string trim $header] ne "instance,pin,net,function"} {
  error "unexpected header in $::env(METAL_CONNECTIONS): $header"
}
set changed [dict create]
set rows 0
while {[gets $stream line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign [split $line ,] instance pin net_name
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "no instance $instance"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on $instance"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco*_* $net_name]} {
      error "no net $net_name"
    }
    set net [odb::dbNet_create $block $net_name]
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set changed [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set changed $net_name 1
  incr rows
}
close $stream
puts "metal: $rows connections, [dict size $changed] nets changed"

# HELD WIRING
# The router moves the wires of neighbouring nets to make room, so every net
# outside the change becomes a special net whose shapes are fixed special
# wires. Only the changed nets keep regular wiring, and they lose it here.
set held 0
set held_shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {[dict exists $changed [$net getName]]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {$wire eq "NULL"} {
    continue
  }
  set special_wire [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special_wire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "metal: $held nets held as special wiring, $held_shapes shapes"

# ROUTING
# The change is routed on M2 to M5, so M6, M7 and the vias to them keep
# the shapes of the start database
set metal_signal_layers M2-M5
set_routing_layers -signal $metal_signal_layers
global_route -verbose
lassign [split $metal_signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $metal_dir/drc.rpt -verbose 1

# SAVE
write_def $metal_dir/routed.def
set stream [open $metal_dir/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  puts $stream $name
}
close $stream
