#!/usr/bin/env tclsh
# Stage setup margins

package require json

# Margins in ps, by stage and path class
# Each stage is timed as sign-off times the layout, one mode and the slow corner a session
# (scripts/stage_slack.tcl), and its worst setup slack is split into register paths, paths from input ports and
# paths to output ports. A class's margin is the largest loss of its worst slack from the end of the stage to
# sign-off over the runs that measured it, rounded up; where every run gained, it is the smallest gain taken as
# negative. A stage whose every class ends at or above its margin leaves sign-off with positive slack. Routing is
# judged after the routed repairs. The placement and routed figures come from runs 16 to 22, 32 to 36, 41 to 44, 46
# and 47, the clock tree figures from runs 32 to 36, 41 to 44, 46 and 47 only, because the clock tree stage changed
# after run 22 (runs/README.rst). The plan derives them (Cell mix and stage margins).
set margins_ps {
  column_pair {
    3_place {registers 65 inputs 52 outputs 34}
    4_cts {registers 72 inputs 11 outputs 14}
    7_eco {registers -8 inputs 6 outputs -15}
  }
  xbar_tile {
    3_place {registers 95 inputs 120 outputs 31}
    4_cts {registers 44 inputs 55 outputs -17}
    7_eco {registers -4 inputs 18 outputs -49}
  }
}
set modes {func shift capture}
set classes {registers inputs outputs}

if {[llength $argv] < 1 || [lindex $argv 0] ni {column_pair xbar_tile}} {
  puts stderr "usage: check_margins.tcl column_pair|xbar_tile ?BUILD_DIR? ?SIGNOFF_DIR?"
  exit 2
}
lassign $argv level build signoff
set repo [file normalize [file join [file dirname [info script]] ..]]
if {$build eq ""} {
  set build [file join $repo build $level]
}
if {$signoff eq ""} {
  set signoff [file join $repo build signoff $level]
}
puts "check_margins: $level from $build and $signoff"
set failed 0

proc slurp {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Read sign-off's worst setup slack of each class over its modes at SS
# Sign-off's endpoint table gives each endpoint's worst path with its startpoint; a top port's name has no '/'.
set report [file join $signoff report.json]
if {![file exists $report]} {
  puts "check_margins: no sign-off report $report, FAIL"
  exit 1
}
set data [json::json2dict [slurp $report]]
if {![dict exists $data figures setup_slack_ns]} {
  puts "check_margins: the sign-off report has no setup slack, FAIL"
  exit 1
}
set final [expr {1000.0 * [dict get $data figures setup_slack_ns]}]
puts [format "check_margins: sign-off setup slack %.1f ps" $final]
set signoff_worst [dict create]
foreach mode $modes {
  set table [file join $signoff timing $mode SS sta.tsv]
  if {![file exists $table]} {
    puts "check_margins: no sign-off endpoint table $table, FAIL"
    exit 1
  }
  foreach line [split [slurp $table] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne "max"} {
      continue
    }
    lassign [lrange $fields 4 6] slack endpoint startpoint
    if {![string is double -strict $slack]} {
      puts "check_margins: unparsed line in $table: $line, FAIL"
      exit 1
    }
    if {[string first / $endpoint] < 0} {
      set class outputs
    } elseif {[string first / $startpoint] < 0} {
      set class inputs
    } else {
      set class registers
    }
    set slack [expr {1000.0 * $slack}]
    if {![dict exists $signoff_worst $class] || $slack < [dict get $signoff_worst $class]} {
      dict set signoff_worst $class $slack
    }
  }
}

# Read a stage's slack of one class in one mode, empty where the file or the line is missing
proc read_class {path class} {
  if {![file exists $path]} {
    return ""
  }
  if {![regexp -line "^setup wns $class (-?\[0-9.\]+) ps from (\\S+) to (\\S+)$" [slurp $path] -> wns from to]} {
    return ""
  }
  return [list $wns $from $to]
}

# Compare each stage and class with its margin
foreach {stage margins} [dict get $margins_ps $level] {
  foreach class $classes {
    set margin [dict get $margins $class]
    set wns ""
    set worst ""
    foreach mode $modes {
      set path [file join $build reports $stage.$mode.slack]
      set found [read_class $path $class]
      if {$found eq ""} {
        puts "check_margins: $stage: no $class line in $path, FAIL"
        set failed 1
        set wns ""
        break
      }
      lassign $found value from to
      if {$wns eq "" || $value < $wns} {
        set wns $value
        set worst "$mode, $from to $to"
      }
    }
    if {$wns eq ""} {
      continue
    }
    set after [expr {[dict exists $signoff_worst $class] ? [format %+.1f [dict get $signoff_worst $class]] : "-"}]
    set drift [expr {[dict exists $signoff_worst $class] ? [format %+.1f [expr {[dict get $signoff_worst $class] - $wns}]] : "-"}]
    set verdict [expr {$wns >= $margin ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      set failed 1
    }
    puts [format "check_margins: %-7s %-9s wns %7.1f ps, margin %4d ps, sign-off %7s ps, drift %7s ps, %s (%s)" \
      $stage $class $wns $margin $after $drift $verdict $worst]
  }
}

if {$failed} {
  puts "check_margins: FAIL"
  exit 1
}
puts "check_margins: PASS"
