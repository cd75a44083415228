set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/lefs.tcl

read_verilog $::env(NETLIST)
link_design $design

source $flow_dir/scan_swap.tcl

# OUTLINE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set site_object [$lib findSite $site]
  }
}
set core_width [expr {$core_sites * double([$site_object getWidth]) / $dbu}]
set core_height [expr {$core_rows * double([$site_object getHeight]) / $dbu}]
puts [format "outline: core %.3f x %.3f um, start utilization %.2f%%" \
  $core_width $core_height [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

set core_lx $core_margin_x
set core_ly $core_margin_y
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_ux + $core_lx}] [expr {$core_uy + $core_ly}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl

# MACRO ROLES
# History and target RAMs go nearest the middle, the delay RAM furthest west
set capture_rams {}
set gram_rams {}
foreach inst $macros {
  set name [$inst getName]
  if {[regexp {delay_ram} $name]} {
    lappend capture_rams [list 0 $inst]
  } elseif {[regexp {history_ram\\?\[(\d+)\\?\]} $name -> index]} {
    lappend capture_rams [list [expr {1 + $index}] $inst]
  } elseif {[regexp {target_ram} $name]} {
    lappend capture_rams [list 99 $inst]
  } elseif {[regexp {gram_ram\\?\[(\d+)\\?\]} $name -> index]} {
    lappend gram_rams [list $index $inst]
  } else {
    error "macro without a place in the floorplan: $name"
  }
}
set capture_rams [lmap entry [lsort -integer -index 0 $capture_rams] {lindex $entry 1}]
set gram_rams [lmap entry [lsort -integer -index 0 $gram_rams] {lindex $entry 1}]

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc track_floor {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# Pin faces sit at a fixed phase of the M5 tracks. At other phases the
# router left spacing faults between the pin wires and the macros' own M4
# supply stripes.
proc face_floor {value orientation} {
  global macro_track_pitch m5_track_offset pin_face_phase
  set phase [dict get $pin_face_phase $orientation]
  set steps [expr {floor(($value - $m5_track_offset - $phase) / $macro_track_pitch + 1e-6)}]
  return [expr {$m5_track_offset + $phase + $steps * $macro_track_pitch}]
}

# CAPTURE RAMS
# Back-to-back pairs along the north edge: the first of a pair keeps its pins
# on the west face, the second is mirrored so that its pins face east.
set channel_west $core_lx
set channels {}
foreach {west east} $capture_rams {
  lassign [macro_size $west] width height
  set x [face_floor [expr {$channel_west + $channel_width}] R0]
  set y [track_floor [expr {$core_uy - $height}] $macro_track_pitch]
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation R0
  place_macro -macro_name [$east getName] -location [list [expr {$x + $width}] $y] -orientation MY
  lappend channels [list $channel_west $y $x $core_uy]
  set channel_west [expr {$x + 2 * $width}]
}

# GRAM RAMS
# Rows of up to two lanes in the north-east corner, laid from the east edge
# and stacked southwards. Lane l uses RAMs 2l and 2l+1, which face each other
# across the lane's channel. Each channel runs from the lowest row of its
# column up to the north edge.
lassign [macro_size [lindex $gram_rams 0]] width height
set lanes_per_row 2
set gram_lanes [expr {[llength $gram_rams] / 2}]
set gram_rows [expr {($gram_lanes + $lanes_per_row - 1) / $lanes_per_row}]
set gram_west $core_ux
set gram_channels [dict create]
for {set row 0} {$row < $gram_rows} {incr row} {
  set y [track_floor [expr {$core_uy - ($row + 1) * $height - $row * 2 * $macro_halo}] $macro_track_pitch]
  set east_edge $core_ux
  set row_lanes [expr {min($lanes_per_row, $gram_lanes - $row * $lanes_per_row)}]
  for {set lane [expr {$row_lanes - 1}]} {$lane >= 0} {incr lane -1} {
    set first [expr {2 * ($row * $lanes_per_row + $lane)}]
    set real_ram [lindex $gram_rams $first]
    set imag_ram [lindex $gram_rams [expr {$first + 1}]]
    set imag_x [face_floor [expr {$east_edge - $width}] R0]
    set real_face [face_floor [expr {$imag_x - $channel_width}] MY]
    place_macro -macro_name [$imag_ram getName] -location [list $imag_x $y] -orientation R0
    place_macro -macro_name [$real_ram getName] -location [list [expr {$real_face - $width}] $y] -orientation MY
    dict set gram_channels [expr {$row_lanes - 1 - $lane}] [list $real_face $y $imag_x $core_uy]
    set east_edge [expr {$real_face - $width}]
  }
  set gram_west [expr {min($gram_west, $east_edge)}]
}
lappend channels {*}[dict values $gram_channels]

# The ORx pins take the stretch of the north edge between the capture row
# and the Gram RAMs, clear of both halos
set capture_east [tcl::mathfunc::max {*}[lmap inst $capture_rams {expr {double([[$inst getBBox] xMax]) / $dbu}}]]
set orx_west [expr {$capture_east + $macro_halo}]
set orx_east [expr {$gram_west - $macro_halo}]
if {$orx_east <= $orx_west} {
  error [format "capture RAMs end at %.3f um and the Gram RAMs start at %.3f um, which leaves no room for the ORx pins" $capture_east $gram_west]
}
puts [format "macros: channels %s um wide, ORx pins between %.3f and %.3f um" \
  [join [lmap channel $channels {format %.3f [expr {[lindex $channel 2] - [lindex $channel 0]}]}] ", "] $orx_west $orx_east]

foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# KEEP-OUTS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach channel $channels {
  lassign $channel lx ly ux uy
  create_blockage -region [list [expr {$lx + $macro_halo}] [expr {$ly - $macro_halo}] \
    [expr {$ux - $macro_halo}] $uy] -soft
}

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

source $flow_dir/pdn.tcl

source $flow_dir/pins.tcl

# SAVE
file mkdir $build_dir/floorplan
write_db $build_dir/floorplan/$design.odb
write_def $build_dir/floorplan/$design.def
write_verilog $build_dir/floorplan/$design.v
