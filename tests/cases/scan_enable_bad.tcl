# One SE pin fed through a single inverter, and one functional D pin moved onto scan_en
set block [ord::get_db_block]
set db [ord::get_db]
proc find_flop {block name} {
  foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $name} {
      return $inst
    }
  }
  error "$name is not in the layout"
}
set flop [find_flop $block {u_config/aborted_q$_DFF_P_}]
set enable_pin [$flop findITerm SE]
set enable_net [$enable_pin getNet]
set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] scan_enable_bad_inverter]
set inverted [odb::dbNet_create $block scan_enable_bad_net]
$enable_pin disconnect
$enable_pin connect $inverted
[$inverter findITerm A] connect $enable_net
[$inverter findITerm Y] connect $inverted
lassign [$flop getLocation] x y
$inverter setLocation $x $y
$inverter setPlacementStatus PLACED

set other [find_flop $block {u_config/aborted_toggle_prev$_DFF_P_}]
set data_pin [$other findITerm D]
$data_pin disconnect
$data_pin connect $enable_net

# One clock gate's test enable taken off the tree and held low, as the
# synthesis leaves its own gates
set gate [find_flop $block {u_orx_cg/u_cell}]
set test_pin [$gate findITerm SE]
set low [odb::dbNet_create $block scan_enable_bad_low]
$test_pin disconnect
$test_pin connect $low
