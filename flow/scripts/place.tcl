# Placement

source [file join [file dirname [info script]] load.tcl]
open_stage 2_pdn

# Set layers and cells
set_routing_layers -signal $tech(min_signal_layer)-$tech(max_signal_layer) -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $tech(dont_use)
run_hook place_settings

# Spread the cells
global_placement -timing_driven -density $place_density

# Stitch the scan chains by location
if {[file exists $repo/flow/scripts/scan_stitch.tcl]} {
  source $repo/flow/scripts/scan_stitch.tcl
  global_placement -timing_driven -incremental -density $place_density
}

# Buffer the ports and repair slew and load
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Repeat long wires and repair setup before the tree
repair_timing -setup -skip_pin_swap

# Legalize
detailed_placement
improve_placement
optimize_mirroring
check_placement

# Stop on endpoints that the constraints leave untimed
estimate_parasitics -placement
with_output_to_variable unconstrained {check_setup -unconstrained_endpoints -verbose}
if {[string trim $unconstrained] ne ""} {
  puts $unconstrained
  error "place: the constraints leave endpoints untimed"
}

save_stage 3_place
report_stage 3_place
