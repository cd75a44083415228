# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M5 straps run over the macros and pick up their M4 supply stripes, so the
# macros need no rings. Any pitch below 7.8 um keeps a strap of each net over
# the 8.17 um of stripes of every macro.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M6
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins

# Each strap layer takes a whole number of pitches of about 5.4 um across the
# core, stretched so that its first and last pairs lie the same distance
# inside the core edges. The offset is to the centre of the first strap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach {layer width spacing edge length} [list M5 0.12 0.072 0.3 [$core dx] M6 0.288 0.096 0.513 [$core dy]] {
  set pair [expr {$width + $spacing}]
  set span [expr {double($length) / $dbu - 2 * $edge - $pair}]
  set count [expr {max(1, round($span / 5.4))}]
  set pitch [expr {floor($span / $count * $dbu) / $dbu}]
  set offset [expr {round((double($length) / $dbu - $count * $pitch - $pair) / 2 * $dbu) / double($dbu)}]
  add_pdn_stripe -grid core_grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  puts [format "power grid: %d %s strap pairs, pitch %.3f um, offset %.3f um" [expr {$count + 1}] $layer $pitch $offset]
}
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

# MACRO GRID
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macro_grid -layers {M4 M5}

pdngen
