# Island spare_05 removed, and a functional inverter fed from a spare buffer
set block [ord::get_db_block]
[$block findNet spare_05_tie_net] setDoNotTouch 0
foreach inst [$block getInsts] {
  if {[string match spare_05_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}

set spare [$block findInst spare_10_bufx2_0]
$spare setDoNotTouch 0
set output [$spare findITerm Y]
set net [odb::dbNet_create $block spare_bad_net]
$output connect $net
foreach inst [$block getInsts] {
  if {[regexp {^INVx1_} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set input [$inst findITerm A]
    $input disconnect
    $input connect $net
    break
  }
}
