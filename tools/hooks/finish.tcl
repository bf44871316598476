# Routed timing repair

# Repair setup, hold and limits on extracted wires, routing each round again
# Hold repair pads only the ends that miss the margin, as on the global routes.
repair_routed_timing -hold_margin $hold_margin -hold_args [list -hold_missed_only] \
  -extract_args [list -ext_model_file $kit_rcx_rules] \
  -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin] \
  -route_args [list -droute_end_iter $droute_end_iteration]
