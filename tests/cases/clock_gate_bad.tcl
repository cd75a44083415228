# Hang the delay RAM's write gate behind the row gate, and cut the read
# gate's enable off its register
set block [ord::get_db_block]

set row_clock [[[$block findInst {u_capture\/u_row_cg\/u_cell}] findITerm GCLK] getNet]
set write_clock [[$block findInst {u_capture\/u_delay_wcg\/u_cell}] findITerm CLK]
$write_clock disconnect
$write_clock connect $row_clock

set enable [[$block findInst {u_config\/u_read_cg\/u_cell}] findITerm ENA]
$enable disconnect
$enable connect [odb::dbNet_create $block open_read_enable]
puts "delay RAM write gate moved behind the row gate, read gate enable cut"
