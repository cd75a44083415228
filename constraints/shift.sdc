source constraints/clocks_shift.sdc

# MODE
# In shift mode every root mux passes scan_clk and the resets are held
# inactive inside the block.
set_case_analysis 1 [get_ports scan_mode]

source constraints/environment.sdc
source constraints/ports_shift.sdc
