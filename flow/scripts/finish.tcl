# Finishing

source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
open_stage 7_eco

# Write the netlist without fill
file mkdir $build/final
write_verilog $build/final/$level.v

# Fill the rows
filler_placement $tech(fill_cells)
global_connect
check_placement

# Write the layout
# The DEF is written before extraction, which drops the router's patches.
save_stage 8_finish
write_def $build/final/$level.def
puts "finish: wrote $build/final/$level.def and $level.v"

# Extract for each corner
# The kit has one set of extraction rules, so both corners read the same parasitics.
define_process_corner -ext_model_index 0 extracted
extract_parasitics -ext_model_file $tech(platform_dir)/rcx_patterns.rules
foreach corner $tech(corners) {
  write_spef $build/final/${level}_$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $build/final/${level}_$corner.spef
}
report_stage 8_finish

# Stream the layout
set gds_files $tech(gds_files)
foreach block_master $tech(blocks) {
  lappend gds_files $build/../$block_master/final/$block_master.gds
}
run_hook finish_gds
