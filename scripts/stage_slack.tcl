# Stage slack in one sign-off mode

# The flow times every stage with scan_en (and at the top test_mode) free and with the slow and fast corners in one
# session, so that its repairs see the shift paths. Sign-off holds each mode apart by case analysis and times one
# corner a session, which moves the port budgets (they count from the mean register arrival of the corner) and
# drops the paths that the mode holds constant. This script times a stage's database as sign-off times the layout:
# one mode's constraints as written, the slow corner alone, with the parasitics that the flow used at that stage.
# Placement is timed with ideal clocks, the later stages behind the tree.
#
# Environment: LEVEL, BUILD, THREADS (as every stage), STAGE (3_place, 4_cts or 7_eco), MODE (func, shift or
# capture). Writes BUILD/reports/STAGE.MODE.slack with the worst setup slack and the worst endpoints.

proc fail {text} {
  puts "stage_slack: $text, FAIL"
  exit 1
}

foreach name {STAGE MODE} {
  if {![info exists ::env($name)]} {
    fail "set $name"
  }
}
set stage $::env(STAGE)
set mode $::env(MODE)
if {$stage ni {3_place 4_cts 7_eco}} {
  fail "STAGE must be 3_place, 4_cts or 7_eco, not $stage"
}

# Load the slow corner only
set corners {slow}
source [file join [file dirname [info script]] .. flow scripts load.tcl]
set sdc [file join $repo constraints ${level}_$mode.sdc]
foreach path [list $build/$stage.odb $sdc] {
  if {![file exists $path]} {
    fail "no file $path"
  }
}

if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
read_db $build/$stage.odb
read_sdc $sdc
source $build/tech/rc.tcl
if {$stage eq "7_eco"} {
  # The routed repairs timed the extraction that they wrote
  set spef $build/reports/7_eco.spef
  if {![file exists $spef]} {
    fail "no file $spef"
  }
  read_spef $spef
} else {
  estimate_parasitics -placement
}

set slack [sta::worst_slack_cmd max]
if {![string is double -strict $slack] || abs($slack) > 1e-6} {
  fail "no setup path timed in mode $mode"
}

# Split the worst paths into register paths, input port paths and output port paths
# A port's budget counts from the clock arrival at a reference register. For an output, the flow's timer takes the
# early arrival there for setup and sign-off's the late one, so output paths read about 50 ps better at sign-off
# while input and register paths do not. Each class therefore drifts in its own way and gets a margin of its own.
set path_count 6000
set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count $path_count -endpoint_path_count 1]
if {[llength $paths] == 0} {
  fail "no setup paths found in mode $mode"
}
proc is_port {pin} {
  set name [get_full_name $pin]
  return [expr {[string first / $name] < 0 && [llength [get_ports -quiet $name]] > 0}]
}
set classes {registers inputs outputs}
set worst [dict create]
foreach path $paths {
  if {[is_port [get_property $path endpoint]]} {
    set class outputs
  } elseif {[is_port [get_property $path startpoint]]} {
    set class inputs
  } else {
    set class registers
  }
  if {![dict exists $worst $class]} {
    dict set worst $class [list [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  if {[dict size $worst] == [llength $classes]} {
    break
  }
}
foreach class $classes {
  if {![dict exists $worst $class]} {
    fail "no $class path among the $path_count worst paths of mode $mode"
  }
}

set report $build/reports/$stage.$mode.slack
set channel [open $report w]
puts $channel "stage $stage"
puts $channel "mode $mode"
puts $channel [format "setup wns %.1f ps" [expr {$slack * 1e12}]]
foreach class $classes {
  lassign [dict get $worst $class] value from to
  # Path slacks come in the constraints' unit, ps
  puts $channel [format "setup wns %s %.1f ps from %s to %s" $class $value $from $to]
  puts [format "stage_slack: %s %s %s %.1f ps from %s to %s" $stage $mode $class $value $from $to]
}
close $channel
report_checks -path_delay max -group_path_count 10 -format end >> $report
puts [format "stage_slack: %s %s setup wns %.1f ps, written to %s" $stage $mode [expr {$slack * 1e12}] $report]
