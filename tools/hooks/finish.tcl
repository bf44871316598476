# Routed timing repair

# Repair setup and hold on extracted wires, routing each round again
repair_routed_timing -hold_margin 5 -extract_args [list -ext_model_file $kit_rcx_rules] \
  -route_args [list -droute_end_iter $droute_end_iteration]
