# A Gray pointer flop clocked straight from the scan_clk port, past every root mux
set block [ord::get_db_block]
set target {u_orx_fifo/u_write_pointer_sync/stage_q[1]$_DFF_P_}
set flop ""
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq $target} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  error "no instance $target to perturb"
}
set clock_iterm [$flop findITerm CLK]
$clock_iterm disconnect
$clock_iterm connect [$block findNet scan_clk]
