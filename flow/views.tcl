set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set view_kind $::env(VIEW_KIND)
set view_dir $build_dir/views
file mkdir $view_dir

# ABSTRACT
# The wires stay as merged obstructions instead of whole blocked layers. The
# supply pins are the M6 straps under the M7 signal routing, and the parent
# can reach them only where M7 is free.
if {$view_kind eq "abstract"} {
  read_db $build_dir/final/$design.odb
  write_abstract_lef $view_dir/$design.lef
  exit 0
}

# DESIGN
# One corner a session. With several corners loaded the fast model took the
# slow corner's clock-to-output, which hides hold misses at the parent.
set view_mode $::env(VIEW_MODE)
set view_corner $::env(VIEW_CORNER)
set lib_corners [list $view_corner]
source $flow_dir/libraries.tcl
read_db $build_dir/final/$design.odb
read_spef $build_dir/final/$design.spef

# CONSTRAINTS
# The timing models are written without the input driving cells, because
# the model would otherwise count the driver's delay into every arc and the
# parent level adds its own drivers. The hand-off SDC keeps them, so that it
# times the block as sign-off did.
set ::clock_tree_built 1
set ::omit_input_drivers [expr {$view_kind eq "timing"}]
read_sdc constraints/$view_mode.sdc
set_propagated_clock [all_clocks]

# VIEWS
if {$view_kind eq "timing"} {
  write_timing_model -library_name ${design}_${view_mode}_$view_corner $view_dir/${design}_${view_mode}_$view_corner.lib
} elseif {$view_kind eq "constraints"} {
  write_sdc $view_dir/${design}_$view_mode.sdc
} else {
  error "unknown view kind $view_kind"
}
