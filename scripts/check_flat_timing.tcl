# Flat setup and hold across the hierarchy
#
# Sign-off times the top with the partition's timing views and the partition alone with its port budgets. This
# check links both routed netlists into one design, annotates each partition copy with the partition's own
# extraction, and times one mode at one corner with the top's constraints, so that paths across the partitions'
# edges and inside them see the real top clock tree. Each class of path (inside a partition, across a partition's
# edge, inside the top, from or to a port) is reported apart.
#
# Setup and hold must be met on the paths between registers and memories: inside a partition, across its edge and
# inside the top. The paths from and to ports are reported and not judged, because their constraints belong to
# one level and read differently flat: the port budgets count from the mean register clock arrival, which a flat
# reading takes over the registers of both levels and sign-off over the top's own (run 25: 19.5 ps apart on
# row_data[297]), and the reset ports' bound ignores clock latency, which the partition's view subtracts at its
# reset pin and a flat reading does not (run 25: 280 ps apart in the test modes). Sign-off judges those paths at
# each level.
#
# Settings: MODE (func, shift or capture), CORNER (SS or FF), TOP_NETLIST, TOP_SPEF, PAIR_NETLIST, PAIR_SPEF,
# REPORT (the file that receives the worst paths) and SDC (the mode's top constraints unless named).

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
proc fail {message} {
  puts "check_flat_timing: $message"
  puts "check_flat_timing: FAIL"
  exit 1
}

set repo [file normalize [file join [file dirname [info script]] ..]]
set mode [setting MODE func]
set corner [setting CORNER SS]
if {$mode ni {func shift capture}} {
  fail "unknown mode $mode"
}
if {$corner ni {SS FF}} {
  fail "unknown corner $corner"
}
set top_netlist [setting TOP_NETLIST ""]
set top_spef [setting TOP_SPEF ""]
set pair_netlist [setting PAIR_NETLIST ""]
set pair_spef [setting PAIR_SPEF ""]
set report [setting REPORT ""]
set sdc [setting SDC [file join $repo constraints xbar_tile_$mode.sdc]]
foreach file [list $top_netlist $top_spef $pair_netlist $pair_spef $sdc] {
  if {$file eq "" || ![file exists $file]} {
    fail "missing input '$file'"
  }
}
if {$report eq ""} {
  fail "no REPORT file named"
}

# Read the kit's views of the corner, without any view of the partition
set platform [file join $::env(FLOW_HOME) platforms asap7]
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach lef [glob [file join $platform lef asap7sc7p5t_28_{R,L,SL}_1x_*.lef]] {
  read_lef $lef
}
read_lef [file join $platform lef fakeram7_64x256.lef]
read_lef [file join $platform lef fakeregfile_128x64.lef]
set library_dir [file join $platform lib NLDM]
set libraries [glob [file join $library_dir asap7sc7p5t_*_{R,L,SL}VT_${corner}_nldm_2*.lib*]]
# The memories have a typical view only; the constraints derate their arcs by 10% either way.
lappend libraries [file join $library_dir fakeram7_64x256.lib] [file join $library_dir fakeregfile_128x64.lib]
foreach library $libraries {
  read_liberty $library
}

# Link both levels and annotate each partition copy with the partition's parasitics
read_verilog $pair_netlist
read_verilog $top_netlist
link_design -hier xbar_tile
read_spef $top_spef
set pairs {u_pair0 u_pair1 u_pair2 u_pair3}
foreach pair $pairs {
  if {[get_cells -quiet $pair] == {}} {
    fail "no partition $pair"
  }
  read_spef -path $pair $pair_spef
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Class of a path by where it starts and ends
proc place_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0 && [llength [get_ports -quiet $name]] > 0} {
    return port
  }
  if {[regexp {^(u_pair[0-3])/} $name -> pair]} {
    return $pair
  }
  return top
}
proc path_class {path} {
  set from [place_of [get_property $path startpoint]]
  set to [place_of [get_property $path endpoint]]
  if {$from eq "port" && $to eq "port"} {
    return "port to port"
  } elseif {$from eq "port"} {
    return "from a port"
  } elseif {$to eq "port"} {
    return "to a port"
  } elseif {$from eq $to && $from eq "top"} {
    return "inside the top"
  } elseif {$from eq $to} {
    return "inside a partition"
  }
  return "across a partition edge"
}

# Worst path of each class, for setup and for hold
set judged {"inside a partition" "across a partition edge" "inside the top"}
set failed 0
set stream [open $report w]
puts $stream "# Flat timing, mode $mode, corner $corner"
foreach check {setup hold} delay {max min} {
  set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 4000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    fail "no $check paths timed"
  }
  set worst [dict create]
  set count 0
  foreach path $paths {
    set class [path_class $path]
    set slack [get_property $path slack]
    if {![dict exists $worst $class]} {
      dict set worst $class [list $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
    if {$slack < 0 && $class in $judged} {
      incr count
    }
  }
  # A class that none of the worst paths falls in is no worse than the last of them
  set last [get_property [lindex $paths end] slack]
  set wns ""
  foreach class $judged {
    if {[dict exists $worst $class]} {
      set value [lindex [dict get $worst $class] 0]
    } else {
      set value $last
      puts [format "check_flat_timing: %s %-24s no path among the %d worst, so at least %.1f ps" \
        $check $class [llength $paths] $last]
    }
    set wns [expr {$wns eq "" ? $value : min($wns, $value)}]
  }
  set verdict [expr {$wns >= 0 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  foreach class [lsort [dict keys $worst]] {
    lassign [dict get $worst $class] slack from to
    set note [expr {$class in $judged ? "" : " (not judged)"}]
    set line [format "%s %-24s %8.1f ps from %s to %s%s" $check $class $slack $from $to $note]
    puts "check_flat_timing: $line"
    puts $stream $line
  }
  puts [format "check_flat_timing: %s %s %s worst %.1f ps between registers, %d of the %d worst endpoints below zero, %s" \
    $mode $corner $check $wns $count [llength $paths] $verdict]
  puts $stream [format "%s worst %.1f ps between registers, %s" $check $wns $verdict]
  flush $stream
  report_checks -path_delay $delay -group_path_count 1 -format full_clock_expanded -digits 1 >> $report
}
close $stream
if {$failed} {
  puts "check_flat_timing: FAIL"
  exit 1
}
puts "check_flat_timing: PASS"
