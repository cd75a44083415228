# The Gray pointer flop under a new name, as another synthesis might call it,
# and the clk_slv reset synchronizer's last stage removed
set block [ord::get_db_block]
proc find_instance {block name} {
  foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $name} {
      return $inst
    }
  }
  error "no instance $name to perturb"
}
set flop [find_instance $block {u_orx_fifo/u_write_pointer_sync/stage_q[1]$_DFF_P_}]
$flop rename {u_orx_fifo/u_write_pointer_sync/stage_q_1}
odb::dbInst_destroy [find_instance $block {u_clock_reset/u_slv_reset_sync/stage_q[2]$_DFF_PP0_}]
