# Netlist of a layout

source $::env(CHECK_KIT)
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}

# Write the cells and nets of the DEF as they stand, scan chains included
read_def $::env(CHECK_DEF)
write_verilog $::env(CHECK_NETLIST)
puts "netlist: wrote $::env(CHECK_NETLIST) from $::env(CHECK_DEF)"
