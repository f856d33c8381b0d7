# Layer RC fit check
#
# Environment (each optional): BUILD, DB, SPEF, TECH, RC, SDC; RC_LIST, a file for the list of the judged nets.

set net_count 200
set max_error_pct 10.0
set repo [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set build [setting BUILD [file join $repo build xbar_tile]]
set database [setting DB [file join $repo build signoff xbar_tile layout final.odb]]
set spef [setting SPEF [file join $repo build signoff xbar_tile parasitics SS.spef]]
set tech_file [setting TECH [file join $build tech tech.tcl]]
set rc_file [setting RC [file join $build tech rc.tcl]]
set sdc [setting SDC [file join $repo constraints xbar_tile_func.sdc]]

# Stop on a missing input
foreach file [list $database $spef $tech_file $rc_file $sdc] {
  if {![file exists $file]} {
    puts "check_rc_fit: missing $file"
    puts "check_rc_fit: FAIL"
    exit 1
  }
}

# Load the routed top at the slow corner
source $tech_file
foreach library [concat $tech(libs,slow) $tech(macro_libs,slow)] {
  read_liberty $library
}
puts "check_rc_fit: reading $database"
read_db $database
read_sdc $sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Collect the signal nets and their pins
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] != "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set driver ""
  set loads {}
  foreach pin [$net getITerms] {
    set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    if {[$pin isOutputSignal]} {
      set driver $name
    } elseif {[$pin isInputSignal]} {
      lappend loads $name
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] == "INPUT"} {
      set driver [$port getName]
    } else {
      lappend loads [$port getName]
    }
  }
  if {$driver != "" && [llength $loads] > 0} {
    lappend nets [list [$net getName] $driver $loads]
  }
}
puts "check_rc_fit: [llength $nets] signal nets"

# Find the latest arrival at a pin
proc latest_arrival {pin} {
  set latest ""
  foreach vertex [$pin vertices] {
    set path [sta::vertex_worst_arrival_path $vertex max]
    if {$path != "NULL"} {
      set arrival [$path arrival]
      if {$latest == "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  return $latest
}

# Measure a net's stage delay, from the latest input of its driver to its latest load
proc stage_delay {driver loads} {
  set driver_pin [sta::find_pin $driver]
  if {$driver_pin == "NULL"} {
    return ""
  }
  set start ""
  if {![$driver_pin is_top_level_port]} {
    # Start a block's output at its own pin, since its registered outputs do not follow its data inputs and its
    # arc holds its inner clock tree
    set inputs [get_pins -quiet -of_objects [$driver_pin instance] -filter "direction == input"]
    if {[[[sta::sta_to_db_inst [$driver_pin instance]] getMaster] isBlock]} {
      set inputs [list $driver_pin]
    }
    foreach input $inputs {
      set arrival [latest_arrival $input]
      if {$arrival != "" && ($start == "" || $arrival > $start)} {
        set start $arrival
      }
    }
  }
  if {$start == ""} {
    set start [latest_arrival $driver_pin]
  }
  set end ""
  foreach load $loads {
    set pin [sta::find_pin $load]
    if {$pin == "NULL"} {
      continue
    }
    set arrival [latest_arrival $pin]
    if {$arrival != "" && ($end == "" || $arrival > $end)} {
      set end $arrival
    }
  }
  if {$start == "" || $end == ""} {
    return ""
  }
  return [expr {($end - $start) * 1e12}]
}

# Time the nets with the extracted parasitics
puts "check_rc_fit: reading $spef"
read_spef $spef
sta::find_timing_cmd 1
set extracted {}
foreach item $nets {
  lassign $item name driver loads
  set delay [stage_delay $driver $loads]
  if {$delay != "" && $delay > 0} {
    lappend extracted [list $name $delay $driver $loads]
  }
}
set worst [lrange [lsort -real -decreasing -index 1 $extracted] 0 [expr {$net_count - 1}]]
if {[llength $worst] < $net_count} {
  puts "check_rc_fit: only [llength $worst] nets could be timed"
  puts "check_rc_fit: FAIL"
  exit 1
}

# Time the same nets with the flow's estimate after global routing
puts "check_rc_fit: estimating from $rc_file"
source $rc_file
source [file join $repo flow config xbar_tile.tcl]
set_routing_layers -signal $tech(min_signal_layer)-$tech(max_signal_layer) -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route
estimate_parasitics -global_routing
sta::find_timing_cmd 1

set errors {}
set over 0
foreach item $worst {
  lassign $item name delay driver loads
  set estimate [stage_delay $driver $loads]
  if {$estimate == ""} {
    set estimate 0.0
  }
  set error [expr {100.0 * ($estimate - $delay) / $delay}]
  if {abs($error) > $max_error_pct} {
    incr over
  }
  lappend errors [list $name $delay $estimate $error [expr {abs($error)}]]
}

# List the judged nets where RC_LIST names a file: net, extracted and estimated stage delay (ps), error (%),
# driving cell and its master, load count, routed wire length (um) and first load
if {[info exists ::env(RC_LIST)]} {
  set channel [open $::env(RC_LIST) w]
  foreach item $errors {
    lassign $item name delay estimate error
    set net [$block findNet $name]
    set driver "-"
    set loads {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver "[[$pin getInst] getName]\t[[[$pin getInst] getMaster] getName]"
      } else {
        lappend loads "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
      }
    }
    foreach port [$net getBTerms] {
      lappend loads [$port getName]
    }
    set length 0.0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set length [expr {[$wire getLength] / double([$block getDbUnitsPerMicron])}]
    }
    puts $channel [format "%s\t%.1f\t%.1f\t%+.1f\t%s\t%d\t%.1f\t%s" $name $delay $estimate $error $driver \
      [llength $loads] $length [lindex $loads 0]]
  }
  close $channel
  puts "check_rc_fit: listed the judged nets in $::env(RC_LIST)"
}

# Report the fit
set sum 0.0
foreach item $errors {
  set sum [expr {$sum + [lindex $item 4]}]
}
set by_error [lsort -real -decreasing -index 4 $errors]
foreach item [lrange $by_error 0 9] {
  lassign $item name delay estimate error
  puts [format "check_rc_fit: %-48s extracted %7.1f ps, estimated %7.1f ps, %+6.1f%%" $name $delay $estimate $error]
}
puts [format "check_rc_fit: %d worst nets from %.1f to %.1f ps, mean error %.1f%%, worst %+.1f%%" \
  $net_count [lindex $worst end 1] [lindex $worst 0 1] [expr {$sum / $net_count}] [lindex $by_error 0 3]]
set high 0
foreach item $errors {
  if {[lindex $item 3] > $max_error_pct} {
    incr high
  }
}
puts "check_rc_fit: $over of $net_count nets beyond $max_error_pct%, [expr {$over - $high}] estimated faster than extracted and $high slower"
if {$over > 0} {
  puts "check_rc_fit: FAIL"
  exit 1
}
puts "check_rc_fit: PASS"
