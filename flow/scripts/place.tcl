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

# Fence registers where their loads are
# A flop that drives all four partitions from one net sits in the middle of the north strip. A flop that serves
# one partition's or one port's pins sits beside them, in a small box on the side that the box names.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set fences {}
if {[info exists repeater_region]} {
  lappend fences [list repeaters $repeater_cells $repeater_region]
}
if {[info exists reset_region]} {
  lappend fences [list reset $reset_cells $reset_region]
}
if {[info exists pinned_groups]} {
  foreach {name prefixes anchor side width height} $pinned_groups {
    set anchored [$block findInst $anchor]
    if {$anchored ne "NULL"} {
      set box [$anchored getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [$box yMax]
      set width [expr {([$box xMax] - [$box xMin]) / double($dbu) - $width}]
    } elseif {[string first / $anchor] > 0} {
      set slash [string last / $anchor]
      set iterm [[$block findInst [string range $anchor 0 [expr {$slash - 1}]]] findITerm [string range $anchor [expr {$slash + 1}] end]]
      lassign [$iterm getAvgXY] found x y
    } else {
      set box [[lindex [[$block findBTerm $anchor] getBPins] 0] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    switch $side {
      above {set box [list [expr {$x - $width / 2}] [expr {$y + 2}] [expr {$x + $width / 2}] [expr {$y + 2 + $height}]]}
      below {set box [list [expr {$x - $width / 2}] [expr {$y - 2 - $height}] [expr {$x + $width / 2}] [expr {$y - 2}]]}
      right {set box [list [expr {$x + $clearance}] [expr {$y - $height / 2}] [expr {$x + $clearance + $width}] [expr {$y + $height / 2}]]}
    }
    lappend fences [list $name $prefixes $box]
  }
}
foreach fence $fences {
  lassign $fence name prefixes box
  lassign $box x0 y0 x1 y1
  set x0 [expr {max($x0, [$core xMin] / double($dbu))}]
  set y0 [expr {max($y0, [$core yMin] / double($dbu))}]
  set x1 [expr {min($x1, [$core xMax] / double($dbu))}]
  set y1 [expr {min($y1, [$core yMax] / double($dbu))}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set fenced 0
  foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string match $prefix $plain]} {
        $group addInst $inst
        incr fenced
        break
      }
    }
  }
  if {$fenced == 0} {
    error "place: fence $name holds no cell"
  }
  puts [format "place: fenced %d cells in %s at %.1f %.1f %.1f %.1f" $fenced $name $x0 $y0 $x1 $y1]
}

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
set design_options {}
if {[info exists max_wire_length]} {
  lappend design_options -max_wire_length $max_wire_length
}
repair_design {*}$design_options

# Repeat long wires and repair setup before the tree
set target [setup_target 3_place]
repair_setup place -skip_pin_swap -setup_margin $target

# Legalize
detailed_placement
improve_placement
optimize_mirroring

# Repair again on the legal placement
# Legalization moves repair buffers that land over a partition or inside a fence to the nearest free site, up to
# 310 um away (run 32), which left a register file read net at 66.5 fF and 315 ps of slew.
estimate_parasitics -placement
repair_design {*}$design_options
repair_setup place -skip_pin_swap -setup_margin $target
detailed_placement
check_placement

# Stop on endpoints that the constraints leave untimed
estimate_parasitics -placement
with_output_to_variable unconstrained {check_setup -unconstrained_endpoints -verbose}
if {[string trim $unconstrained] ne ""} {
  puts $unconstrained
  error "place: the constraints leave endpoints untimed"
}

report_repair place $target
save_stage 3_place
report_stage 3_place
