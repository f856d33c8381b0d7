# Floorplan

source [file join [file dirname [info script]] load.tcl]

# Read the views and the netlist
read_lef $tech(tech_lef)
foreach lef [concat $tech(cell_lefs) $tech(macro_lefs) $tech(block_lefs)] {
  read_lef $lef
}
read_verilog $build/synth/$level.v
link_design $level
read_constraints

# Make the outline and rows
set core_box [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -site $tech(site) -die_area [list 0 0 $die_width $die_height] -core_area $core_box
source $build/tech/tracks.tcl

# Place the memories by row and column
set block [ord::get_db_block]
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $ram_master} {
    continue
  }
  set name [$inst getName]
  if {![regexp $ram_row_pattern $name -> row] || ![regexp $ram_column_pattern $name -> column]} {
    error "floorplan: cannot tell the row and column of $name"
  }
  lassign [dict get $ram_columns $column] x orientation
  set y [expr {$ram_row0_y - $row * $ram_pitch}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  incr placed
}
puts "floorplan: placed $placed $ram_master"

# Place the partitions west to east
foreach block_master $tech(blocks) {
  set copies {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $block_master} {
      lappend copies [$inst getName]
    }
  }
  set x $partition_x
  foreach name [lsort -dictionary $copies] {
    place_macro -macro_name $name -location [list $x $partition_y] -orientation R0
    puts "floorplan: $name at $x $partition_y"
    set x [expr {$x + $partition_pitch}]
  }
}

# Fix every macro
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Place the pins by side
foreach side [dict keys $pin_sides] {
  set ports [get_ports [dict get $pin_sides $side]]
  set_io_pin_constraint -pin_names $ports -region $side:*
}
foreach {name region} $pin_positions {
  set_io_pin_constraint -pin_names [get_ports $name] -region $region
}
place_pins -hor_layers $tech(pin_layer_horizontal) -ver_layers $tech(pin_layer_vertical) -min_distance 2 -min_distance_in_tracks

# Cut rows around macros and insert taps
# Row pieces under 14 um beside a macro get no tap, so they are dropped.
tapcell -tapcell_master $tech(tap_cell) -endcap_master $tech(tap_cell) -distance $tech(tap_distance) \
  -halo_width_x $ram_halo -halo_width_y $ram_halo -row_min_width $row_min_width

# Swap in the scan flops
if {[file exists $repo/flow/scripts/scan_swap.tcl]} {
  source $repo/flow/scripts/scan_swap.tcl
}

save_stage 1_floorplan
report_stage 1_floorplan
