# A Gram flop fed straight from a configuration register
set block [ord::get_db_block]
set source ""
set target ""
foreach inst [$block getInsts] {
  set name [string map [list "\\" ""] [$inst getName]]
  if {$source eq "" && [string match {u_config/lin_min*} $name]} {
    set source $inst
  }
  if {$target eq "" && [string match {u_gram/g_lane*left_index*} $name]} {
    set target $inst
  }
}
set net [[$source findITerm QN] getNet]
set data [$target findITerm D]
$data disconnect
$data connect $net
