# file: tce_switch_ctrl.sv
# Leave the sw_done register out of the engine reset
s/sw_done_q <= 1'b0;/sw_done_q <= sw_done_q;/
