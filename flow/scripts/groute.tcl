# Global route

source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
open_stage 4_cts
set_routing_layers -signal $tech(min_signal_layer)-$tech(max_signal_layer) -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $tech(dont_use)

# Route on the gcell grid
global_route -congestion_report_file $build/reports/5_groute.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_groute_before_repair

# Repair on the routed estimates
global_route -start_incremental
set design_options [list -slew_margin $slew_margin]
if {[info exists max_wire_length]} {
  lappend design_options -max_wire_length $max_wire_length
}
repair_design {*}$design_options
repair_setup groute -skip_pin_swap -setup_margin [setup_target routed]
repair_hold groute
detailed_placement
global_route -end_incremental

check_placement
estimate_parasitics -global_routing
save_stage 5_groute
report_stage 5_groute
