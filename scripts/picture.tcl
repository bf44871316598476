# Layout picture

set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set kit_paths [expr {[info exists ::env(FLOW_KIT)] ? $::env(FLOW_KIT) : "$build_dir/kit/kit.tcl"}]
set def_file $::env(PICTURE_DEF)
set png_file $::env(PICTURE_PNG)
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]
source $kit_paths

# Read the layout
read_lef $kit_tech_lef
foreach file [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $file
}
read_def $def_file
puts "picture: read $def_file"

# Draw it with the default display settings, which are all that work without a window
save_image -width $width $png_file
if {![file exists $png_file]} {
  error "picture: no image was written"
}
puts "picture: wrote $png_file"
