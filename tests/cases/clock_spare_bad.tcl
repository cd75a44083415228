# One ORx spare flop clocked 100 ps late, and the target RAM's write clock
# pin 40 ps late, which keeps it under the insertion limit but spreads the
# clk_dsp sinks over more than 60 ps while its flops stay balanced
set block [ord::get_db_block]

proc last_wire {pin delay} {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set_assigned_delay -net -from $driver -to $pin $delay
  puts "late clock pin [get_full_name $pin], $delay ps on its last wire"
}

set spare [$block findInst spare_23_sdfhx1_0]
if {$spare eq "NULL"} {
  error "no spare flop spare_23_sdfhx1_0 in the layout"
}
last_wire [get_pins "[get_full_name [sta::db_inst_to_sta $spare]]/CLK"] 100

set macro [$block findInst {u_capture\/u_target_ram\/u_macro}]
if {$macro eq "NULL"} {
  error "no target RAM in the layout"
}
last_wire [get_pins "[get_full_name [sta::db_inst_to_sta $macro]]/wclk"] 40
