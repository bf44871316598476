# Arrivals and requirements at the released nets, from the routed layout of release 1.1

# register outputs of the control domain and the synchronizers
set_input_delay 150 -clock clk_eng [all_inputs]

# the released next state of the format bits settles behind the pulse logic
set_input_delay 400 -clock clk_eng [get_ports full_next_old*]

# the new next state goes straight to the format flops
set_output_delay 60 -clock clk_eng [all_outputs]

# Read each released net through one short load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_max_fanout 8 [current_design]
set_max_transition 50 [current_design]
