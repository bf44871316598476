# Arrivals and requirements at the released nets, from the routed layout of release 1.0

# register outputs, and the pending bits across the block
set_input_delay 150 -clock clk_eng [all_inputs]
set_input_delay 200 -clock clk_eng [get_ports pending_n*]

# the next state of issue_count[0] settles late in the cycle, behind the scoreboard query
set_input_delay 520 -clock clk_eng [get_ports issue_count_next]

# L2 inputs, 350 ps after the clock at the port
set_input_delay 400 -clock clk_eng [get_ports {req_ready response_valid_old response_tag_old* response_error_old}]

# l2r_req_valid leaves through its output buffer within the L2 output budget
set_output_delay 420 -clock clk_eng [get_ports valid_new]

# request_taken still passes the queue logic, the others go straight to flops
set_output_delay 250 -clock clk_eng [get_ports request_taken]
set_output_delay 60 -clock clk_eng [get_ports {response_valid_new response_tag_new* response_error_new}]

# The pending bits and the slice selects cross the scoreboard's flops, so keep fanout and slew low
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_max_fanout 6 [current_design]
set_max_transition 50 [current_design]
