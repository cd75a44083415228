set design $::env(POWER_DESIGN)
set layout $::env(POWER_LAYOUT)
set out_dir $::env(POWER_OUT)
set platform_dir $::env(PLATFORM_DIR)

# LIBRARIES
# The register files have a typical view only, in ns and pF, so they come
# after the standard cells, whose first file sets the units.
foreach lib [concat $::env(POWER_LIBERTY) $::env(POWER_MACRO_LIBERTY)] {
  read_liberty $lib
}

# LAYOUT
# An .odb of the place-and-route tool has a newer schema than openroad
# reads, so the DEF is taken where there is one.
if {[file extension $layout] eq ".def"} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform_dir/lef/$macro.lef
  }
  read_def $layout
} else {
  read_db $layout
}

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
if {[llength [all_clocks]] == 0} {
  error "$::env(POWER_SDC) defines no clock"
}
read_spef $::env(POWER_SPEF)

# ACTIVITY
read_saif -scope $design $::env(POWER_SAIF)
report_activity_annotation -report_annotated -report_unannotated > $out_dir/annotation.txt

# POWER
puts "POWER REPORT"
report_power -digits 6

# INSTANCES
# One row per leaf instance with a Liberty cell. The clock column marks a
# cell all of whose outputs lie in the clock network.
set scene [sta::cmd_scene]
set stream [open $out_dir/instances.tsv w]
puts $stream [join {instance cell clock internal_w switching_w leakage_w total_w} \t]
set rows 0
foreach inst [sta::network_leaf_instances] {
  set lib_cell [$inst liberty_cell]
  if {$lib_cell eq "NULL"} {
    continue
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  set drivers 0
  set clock_drivers 0
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_driver]} {
      incr drivers
      if {[sta::is_clock $pin]} {
        incr clock_drivers
      }
    }
  }
  $pins finish
  set clock [expr {$drivers > 0 && $clock_drivers == $drivers}]
  puts $stream [join [list [get_full_name $inst] [$lib_cell name] $clock $internal $switching $leakage $total] \t]
  incr rows
}
puts $stream "#end\t$rows"
close $stream
puts "power_case: $rows instances written"
puts "power_case: done"
