# Detailed route

source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
open_stage 5_groute
set_routing_layers -signal $tech(min_signal_layer)-$tech(max_signal_layer) -clock $clock_layers

# Route on the tracks
detailed_route -output_drc $build/reports/6_droute.drc.rpt \
  -bottom_routing_layer $tech(min_signal_layer) -top_routing_layer $tech(max_signal_layer) \
  -droute_end_iter $droute_end_iteration -verbose 1

report_violations droute

save_stage 6_droute
