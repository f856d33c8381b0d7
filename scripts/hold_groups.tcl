# Hold buffers by endpoint group
#
# Follows each hold buffer (the cells that hold repairs name hold*) through the logic after it to the pins of
# flip-flops, clock gates, memories and partitions and to output ports, and sorts the buffers by the group of
# their endpoints (the groups of each level are below). For the three endpoints that take the most buffers in
# each group, it reports the fast corner's shortest path: the launch clock arrival (for an input, the clock at its
# budget's reference register), the capture clock arrival (none for an output), their skew, the reconvergence
# credit, the hold requirement (an output's external delay), the delay of the hold buffers on the path and the
# slack. It reads the level's final database and, where SPEF_DIR names sign-off's parasitics folder, its SS and
# FF extraction; else the placement estimates. Writes REPORT (default reports/hold_groups.rpt in the level's build
# folder). Exits 1 when a buffer reaches no endpoint or a path's hold requirement or slack cannot be read.

source [file join [file dirname [info script]] .. flow scripts load.tcl]
set ::clock_tree_built 1
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "8_finish"}]
read_db $build/$stage.odb
read_constraints
if {[info exists ::env(SPEF_DIR)]} {
  read_spef -corner slow $::env(SPEF_DIR)/SS.spef
  read_spef -corner fast $::env(SPEF_DIR)/FF.spef
  set parasitics "sign-off's extraction in $::env(SPEF_DIR)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
set block [ord::get_db_block]
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$build/reports/hold_groups.rpt"}]

# Groups, first match wins, tried on the endpoint's instance/pin or port name
if {$level eq "column_pair"} {
  set groups {
    shift {/(SI|SE)$|^scan_out}
    "memory inputs" {u_sram\.u_macro/}
    "clock gate enables" {/ENA$}
    "entry registers (row inputs)" {^g_entry}
    "crosspoint staging and read-ahead" {u_crosspoint\.(stage_|g_ahead)}
    "crosspoint counters and pointers" {u_crosspoint\.}
    "column schedulers and credits" {u_scheduler|credit}
    "output ports" {^[^/]+$}
    other {.}
  }
} else {
  set groups {
    shift {/(SI|SE)$|^scan_out|/scan_}
    "memory inputs" {u_buffer\.u_(high|low)\.u_macro/}
    "clock gate enables" {/ENA$}
    "register file" {^u_reg_(file|access)}
    "row inputs" {^g_row\\?\[[0-9]+\\?\]\.u_input}
    "row bus repeaters" {^g_repeater}
    "credit counters and return" {credit}
    "row schedulers" {u_scheduler}
    "partition inputs" {^u_pair[0-9]/}
    "output ports" {^[^/]+$}
    other {.}
  }
}

proc group_of {name} {
  global groups
  foreach {group pattern} $groups {
    if {[regexp $pattern $name]} {
      return $group
    }
  }
  return other
}

proc is_pass_through {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  if {$cell eq ""} {
    return 0
  }
  return [expr {![get_property $cell is_sequential] && ![get_property $cell is_clock_gate]}]
}

# Endpoint pins reached from an instance's outputs through combinational cells
proc endpoints {inst} {
  global ends
  set name [$inst getName]
  if {[info exists ends($name)]} {
    return $ends($name)
  }
  set ends($name) {}
  set found {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    foreach port [$net getBTerms] {
      lappend found [$port getName]
    }
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set load [$sink getInst]
      if {[is_pass_through $load]} {
        lappend found {*}[endpoints $load]
      } else {
        lappend found "[$load getName]/[[$sink getMTerm] getName]"
      }
    }
  }
  set ends($name) [lsort -unique $found]
  return $ends($name)
}

set buffers 0
set by_group [dict create]
set per_endpoint [dict create]
set lost {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr buffers
  set found [endpoints $inst]
  if {[llength $found] == 0} {
    lappend lost [$inst getName]
    continue
  }
  set names [lsort -unique [lmap end $found {group_of $end}]]
  dict incr by_group [join $names " + "]
  foreach end $found {
    dict incr per_endpoint $end
  }
}

# The fast corner's shortest path to an endpoint, read from the report
proc path_figures {end} {
  if {[string first / $end] < 0} {
    set target [get_ports $end]
  } else {
    set target [get_pins $end]
  }
  with_output_to_variable text {report_checks -path_delay min -to $target -format full_clock_expanded -scene fast -digits 2}
  set lines [split $text \n]
  set launch ""
  set capture ""
  set crpr 0.0
  set hold ""
  set slack ""
  set buffer_delay 0.0
  set start ""
  set section data
  foreach line $lines {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
      continue
    }
    if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+\^?v?\s*(\S+)/CLK \(} $line -> delay time pin] && $launch eq ""} {
      set launch $time
      continue
    }
    if {[regexp {data arrival time} $line]} {
      set section capture
      continue
    }
    if {$section eq "data" && $launch eq "" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+input external delay} $line -> delay time]} {
      set launch [expr {$time - $delay}]
      continue
    }
    if {$section eq "data" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+[v^]\s+(hold\S+)/} $line -> delay time]} {
      set buffer_delay [expr {$buffer_delay + $delay}]
      continue
    }
    if {$section eq "capture"} {
      if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+[v^]\s+(\S+)/(CLK|clk|wclk|rclk|[A-Za-z_]*clk) \(} $line -> delay time pin] \
          && $capture eq ""} {
        set capture $time
      } elseif {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+clock reconvergence pessimism} $line -> delay]} {
        set crpr $delay
      } elseif {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+(library hold time|output external delay)} $line -> delay]} {
        set hold $delay
      } elseif {[regexp {^\s*([-0-9.]+)\s+slack} $line -> value]} {
        set slack $value
      }
    }
  }
  return [list $start $launch $capture $crpr $hold $buffer_delay $slack]
}

set channel [open $report_file w]
puts $channel "Hold buffers by endpoint group: $level, $stage, $parasitics"
puts $channel ""
puts $channel [format "%-58s %8s" "Group of the buffer's endpoints" Buffers]
set total 0
foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $by_group] {
  puts $channel [format "%-58s %8d" $group $count]
  incr total $count
}
puts $channel [format "%-58s %8d" "All hold buffers" $buffers]
puts $channel ""
puts $channel "Endpoints that take the most buffers, by group (fast corner, ps; skew = capture - launch clock)"
puts $channel [format "%-26s %5s %8s %8s %7s %6s %6s %8s %7s  %s" group bufs launch capture skew crpr hold bufdelay slack "endpoint (startpoint)"]
set failed 0
foreach {group pattern} $groups {
  set ranked {}
  dict for {end count} $per_endpoint {
    if {[group_of $end] eq $group} {
      lappend ranked [list $count $end]
    }
  }
  foreach item [lrange [lsort -index 0 -integer -decreasing $ranked] 0 2] {
    lassign $item count end
    lassign [path_figures $end] start launch capture crpr hold buffer_delay slack
    if {$hold eq "" || $slack eq ""} {
      puts $channel "$group: the path to $end could not be read"
      set failed 1
      continue
    }
    set skew [expr {$launch eq "" || $capture eq "" ? "-" : [format %.1f [expr {$capture - $launch}]]}]
    foreach var {launch capture} {
      set $var [expr {[set $var] eq "" ? "-" : [format %.1f [set $var]]}]
    }
    puts $channel [format "%-26s %5d %8s %8s %7s %6.1f %6.1f %8.1f %7.1f  %s (%s)" [string range $group 0 25] \
      $count $launch $capture $skew $crpr $hold $buffer_delay $slack $end $start]
  }
}
close $channel
puts "hold_groups: $buffers hold buffers, report in $report_file"
if {[llength $lost] > 0} {
  puts "hold_groups: [llength $lost] hold buffers reach no endpoint, first [lindex $lost 0], FAIL"
  exit 1
}
if {$failed} {
  puts "hold_groups: some paths could not be read, FAIL"
  exit 1
}
