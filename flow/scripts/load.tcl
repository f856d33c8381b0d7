# Stage set-up

set level $::env(LEVEL)
set build [file normalize $::env(BUILD)]
set repo [file normalize [file join [file dirname [info script]] .. ..]]
set_thread_count $::env(THREADS)
file mkdir $build/reports
set ::env(REPORTS_DIR) $build/reports

source $repo/flow/config/$level.tcl
source $build/tech/tech.tcl

# Find the flow constraints
if {[info exists ::env(FLOW_SDC)]} {
  set sdc_file $::env(FLOW_SDC)
} else {
  set sdc_file $repo/constraints/${level}_func.sdc
}

# Load the corners, slow and fast unless one is named
if {![info exists corners]} {
  set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat $tech(libs,$corner) $tech(macro_libs,$corner)] {
    read_liberty -corner $corner $lib
  }
}

# Keep the level's slew margin in design repairs on the routed estimates
if {![info exists slew_margin]} {
  set slew_margin 0
}

proc open_stage {name} {
  global build
  puts "stage: reading $name"
  read_db $build/$name.odb
  read_constraints
}

# Read the constraints with scan_en free
# Every mode holds scan_en constant, so repairs would leave its net of every flip-flop unbuffered or take its
# buffers out again. The flow times it as data, and sign-off holds each mode apart.
proc read_constraints {} {
  global build sdc_file free_ports
  read_sdc $sdc_file
  unset_case_analysis [get_ports $free_ports]
  # Bound their paths loosely, because every mode of sign-off holds them constant, and keep their slew and load
  # repairs and their endpoints constrained.
  set_max_delay 5000 -from [get_ports $free_ports]
  # Pad the hold paths of clocked inputs by the level's port hold margin. With both corners in one session the port
  # budgets count from one register's clock for both corners, which sign-off, one corner at a time, read 12 ps
  # apart at FF on the row inputs.
  global port_hold_margin port_hold_ports
  if {[info exists port_hold_margin]} {
    set_input_delay {*}[at_mean_arrival clk] -min [expr {-$port_hold_margin}] [get_ports $port_hold_ports]
  }
  # Give inputs the level's flow budgets, where the level above delivers them later than the sign-off budget says
  # (flow_input_budgets in the level's settings). Sign-off and the stage slack runs read the budgets of the SDC.
  global flow_input_budgets
  if {[info exists flow_input_budgets]} {
    dict for {ports budget} $flow_input_budgets {
      set_input_delay {*}[at_mean_arrival clk] -max $budget [get_ports $ports]
    }
  }
  source $build/tech/rc.tcl
}

proc run_hook {name} {
  global repo
  set path $repo/tools/pnr/$name.tcl
  if {[file exists $path]} {
    puts "stage: hook $name"
    uplevel #0 [list source $path]
  }
}

proc report_violations {stage} {
  set category [[ord::get_db_block] findMarkerCategory DRC]
  set markers [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
  puts "$stage: $markers routing violations left"
  return $markers
}

# Give a stage's setup repairs the target that its class margins call for
proc setup_target {stage} {
  global setup_targets
  return [dict get $setup_targets $stage]
}

# Report the worst setup slack of each path class against the repair's target
# Register paths, paths from input ports and paths to output ports drift apart between the flow and sign-off, so
# the log shows which class the repair left short of its target.
proc report_repair {stage target} {
  set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 6000 -endpoint_path_count 1]
  set worst [dict create]
  foreach path $paths {
    if {[string first / [get_full_name [get_property $path endpoint]]] < 0} {
      set class outputs
    } elseif {[string first / [get_full_name [get_property $path startpoint]]] < 0} {
      set class inputs
    } else {
      set class registers
    }
    if {![dict exists $worst $class]} {
      dict set worst $class [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
  foreach class {registers inputs outputs} {
    if {![dict exists $worst $class]} {
      puts "$stage: no $class path among the 6000 worst"
      continue
    }
    lassign [dict get $worst $class] slack endpoint
    set verdict [expr {$slack >= $target ? "met" : [format "short by %.1f ps" [expr {$target - $slack}]]}]
    puts [format "%s: setup %s %.1f ps, target %s ps, %s (%s)" $stage $class $slack $target $verdict $endpoint]
  }
}

proc save_stage {name} {
  global build
  puts "stage: writing $name"
  write_db $build/$name.odb
  write_def $build/$name.def
}

proc report_stage {name} {
  global build
  set report $build/reports/$name.rpt
  set slack [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6 / ([$block getDbUnitsPerMicron] ** 2)}]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron] ** 2)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set lines [list \
    "stage $name" \
    [format "setup wns %.1f ps" [expr {$slack * 1e12}]] \
    [format "setup tns %.1f ps" [expr {$tns * 1e12}]] \
    [format "hold wns %.1f ps" [expr {$hold * 1e12}]] \
    [format "cell area %.1f um2" $cell_area] \
    [format "macro area %.1f um2" $macro_area] \
    [format "utilization %.1f %%" [expr {100.0 * ($cell_area + $macro_area) / ($core_area * 1e6)}]] \
    "instances [llength [$block getInsts]]"]
  set channel [open $report w]
  foreach line $lines {
    puts "stage: $line"
    puts $channel $line
  }
  close $channel
  report_checks -path_delay max -group_path_count 5 -format end > $build/reports/$name.setup.rpt
  report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $build/reports/$name.setup.rpt
  report_checks -path_delay min -group_path_count 5 -format end > $build/reports/$name.hold.rpt
}

# Hold buffers in the block: the cells that hold repairs name hold*
proc hold_buffer_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr count
    }
  }
  return $count
}

# Repair hold after setup, and log what it added and what it did to setup
# Each stage repairs setup first; the log shows the hold buffers before and after each repair and the setup slack
# and total negative slack that the hold repair leaves, so that a hold repair that undoes setup repair shows.
proc repair_hold {stage} {
  global hold_margin hold_buffer_percent
  set before [hold_buffer_count]
  set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  set after [hold_buffer_count]
  puts [format "%s: hold repair, %d hold buffers before and %d after, setup wns %.1f to %.1f ps, tns %.1f to %.1f ps" \
    $stage $before $after $wns [expr {[sta::worst_slack_cmd max] * 1e12}] $tns \
    [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
}

# Repair setup, and log the hold buffers before and after
proc repair_setup {stage args} {
  set before [hold_buffer_count]
  repair_timing -setup {*}$args
  puts [format "%s: setup repair, %d hold buffers before and %d after" $stage $before [hold_buffer_count]]
}
