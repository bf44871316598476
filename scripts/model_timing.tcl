# Timing model in a small top

source $::env(KIT_TCL)
source scripts/port_slack.tcl
source scripts/read_constraints.tcl
set corner $::env(TIMING_CORNER)

# Read the kit's cells of the corner, then the block's model
read_corner_cells $corner
read_liberty $::env(TIMING_MODEL)
read_verilog $::env(TIMING_TOP)
link_design $::env(TIMING_TOP_NAME)
puts "model timing: $::env(TIMING_MODEL) in $::env(TIMING_TOP) at [string toupper $corner]"

# Read the hand-off constraints, and stop at any message they raise
read_constraints $::env(TIMING_SDC)

write_port_slacks $::env(TIMING_PORTS)
