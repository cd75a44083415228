set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set report_dir [expr {[info exists ::env(CHECK_REPORT_DIR)] ? $::env(CHECK_REPORT_DIR) : "$build_dir/reports"}]

# SOURCES
# Every clk_dsp register that a clk_slv endpoint reads must be a hold
# register of the crossing, whose assertions keep it still at each clk_slv
# rise. A scan lockup latch only passes scan data, which a flop takes with
# scan_en high, and in shift mode every tree carries scan_clk.
set allowed {
  {^u_hold_(hist|config)/q\[[0-9]+\]\$_DFF_P_$} "hold register"
  {^scan_lockup_[0-9]+$} "scan lockup latch"
}

# DESIGN
foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
foreach file [list $build_dir/final/$design.odb constraints/func.sdc] {
  if {![file exists $file]} {
    error "missing $file"
  }
}
read_db $build_dir/final/$design.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_PERTURB)]} {
  puts "perturbing the design by $::env(CHECK_PERTURB)"
  source $::env(CHECK_PERTURB)
}

# ENDPOINTS
# Each endpoint of a clk_dsp to clk_slv path is traced back through the
# logic to every register that feeds it, so that a start hidden behind a
# worse path counts too.
set ends [find_timing_paths -path_delay max -from [get_clocks clk_dsp] -to [get_clocks clk_slv] \
  -group_path_count 1000000 -endpoint_path_count 1]
if {[llength $ends] == 0} {
  error "no clk_dsp to clk_slv paths"
}

proc register_sources {iterm} {
  set found {}
  set seen [dict create]
  set frontier [list $iterm]
  while {[llength $frontier] > 0} {
    set next {}
    foreach sink $frontier {
      set net [$sink getNet]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master findMTerm CLK] ne "NULL"} {
          lappend found $inst
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend next $input
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

set dsp_clock [get_clocks clk_dsp]
set sources [dict create]
foreach end $ends {
  set endpoint [get_full_name [get_property $end endpoint]]
  set iterm [sta::sta_to_db_pin [get_pins $endpoint]]
  foreach inst [register_sources $iterm] {
    set clock_pin [get_pins -quiet "[$inst getName]/CLK"]
    if {[llength $clock_pin] == 0} {
      set clock_pin [get_pins -quiet "[$inst getName]/wclk"]
    }
    if {[lsearch -exact [get_property $clock_pin clocks] $dsp_clock] < 0} {
      continue
    }
    dict lappend sources [$inst getName] $endpoint
  }
}

# JUDGEMENT
file mkdir $report_dir
set stream [open $report_dir/dsp_to_slv.csv w]
puts $stream "source,kind,endpoints"
set misses 0
set kinds [dict create]
foreach source [lsort [dict keys $sources]] {
  set kind ""
  set plain [string map [list "\\" ""] $source]
  foreach {pattern name} $allowed {
    if {[regexp $pattern $plain]} {
      set kind $name
      break
    }
  }
  set count [llength [lsort -unique [dict get $sources $source]]]
  if {$kind eq ""} {
    puts "MISS clk_dsp register $plain reaches $count clk_slv endpoints, first [lindex [dict get $sources $source] 0]"
    set kind "none"
    incr misses
  }
  dict incr kinds $kind
  puts $stream "$plain,$kind,$count"
}
close $stream
dict for {kind count} $kinds {
  puts "crossing_sources: $count sources of kind $kind"
}
puts "crossing_sources: [llength $ends] clk_slv endpoints reached from clk_dsp, [dict size $sources] sources"
if {$misses > 0} {
  puts "crossing_sources: FAIL, $misses sources outside the hold registers"
  exit 1
}
puts "crossing_sources: pass"
