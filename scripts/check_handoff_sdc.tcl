# Hand-off constraints on the hand-off netlist

source $::env(KIT_TCL)
source scripts/read_constraints.tcl
set corner $::env(SDC_CORNER)

# Read the kit's cells of the corner and the routed netlist, nothing else
read_corner_cells $corner
read_verilog $::env(SDC_NETLIST)
link_design tce_top

# Read the constraints
read_constraints $::env(SDC_FILE)
puts "sdc check: PASS $::env(SDC_FILE)"
