# Hand-off constraints with a port name that the block does not have
create_clock -name clk_eng -period 714 [get_ports clk_eng]
set_input_delay 594.72 -clock clk_eng -max [get_ports {snap_dta[0]}]
