#!/usr/bin/env tclsh
# Stage setup margins

package require json

# Setup margin of each stage in ps, from the drift measured between that stage's
# end and the next stage's start, before its repair
set margins_ps {
  column_pair {cts 105}
  xbar_tile {}
}
set stages {place cts route}
set next_stage {place cts cts route route final}

if {[llength $argv] < 2 || [lindex $argv 0] ni {check measure}} {
  puts stderr "usage: check_margins.tcl check|measure column_pair|xbar_tile \[BUILD_DIR\]"
  exit 2
}
lassign $argv mode level build
set repo [file normalize [file join [file dirname [info script]] ..]]
if {$build == ""} {
  set build [file join $repo build $level]
}

# Read one stage record, lines of a key and a number (wns_ps, tns_ps, start_wns_ps)
proc read_record {build level stage} {
  set path [file join $build $stage.slack]
  if {[file exists $path]} {
    set record [dict create]
    set channel [open $path]
    foreach line [split [read $channel] \n] {
      if {[regexp {^\s*(\w+)\s+(-?[0-9.eE+-]+)\s*$} $line -> key value]} {
        dict set record $key $value
      }
    }
    close $channel
    if {![dict exists $record wns_ps]} {
      error "$path has no wns_ps"
    }
    return $record
  }

  # Take the final figure from sign-off when no record was written
  set report [file join [file dirname [file normalize $build]] signoff $level report.json]
  if {$stage == "final" && [file exists $report]} {
    set channel [open $report]
    set data [json::json2dict [read $channel]]
    close $channel
    if {[dict exists $data figures setup_slack_ns]} {
      set wns [expr {1000.0 * [dict get $data figures setup_slack_ns]}]
      return [dict create wns_ps $wns start_wns_ps $wns]
    }
  }
  return {}
}

puts "check_margins: $mode $level from $build"
set failed 0
foreach stage $stages {
  set record [read_record $build $level $stage]
  if {$record == {}} {
    puts "check_margins: $stage: no record $build/$stage.slack, FAIL"
    set failed 1
    continue
  }
  set wns [dict get $record wns_ps]

  if {$mode == "measure"} {
    # Compare the stage's end with the start of the next one
    set next [dict get $next_stage $stage]
    set following [read_record $build $level $next]
    if {$following == {}} {
      puts "check_margins: $stage: no record of $next to measure against, FAIL"
      set failed 1
      continue
    }
    if {![dict exists $following start_wns_ps]} {
      puts "check_margins: $stage: the $next record has no start_wns_ps, FAIL"
      set failed 1
      continue
    }
    set start [dict get $following start_wns_ps]
    set drift [expr {$wns - $start}]
    set margin [expr {max(0, int(ceil($drift / 5.0)) * 5)}]
    puts [format "check_margins: %-6s end %7.1f ps, %s start %7.1f ps, drift %6.1f ps, margin %d ps" \
      $stage $wns $next $start $drift $margin]
    continue
  }

  # Hold the stage's end to its margin
  if {![dict exists $margins_ps $level $stage]} {
    puts [format "check_margins: %-6s wns %7.1f ps, no measured margin, FAIL" $stage $wns]
    set failed 1
    continue
  }
  set margin [dict get $margins_ps $level $stage]
  set verdict [expr {$wns >= $margin ? "PASS" : "FAIL"}]
  if {$verdict == "FAIL"} {
    set failed 1
  }
  set tns [expr {[dict exists $record tns_ps] ? [dict get $record tns_ps] : "-"}]
  puts [format "check_margins: %-6s wns %7.1f ps, tns %s ps, margin %d ps, %s" $stage $wns $tns $margin $verdict]
}

if {$failed} {
  puts "check_margins: FAIL"
  exit 1
}
puts "check_margins: PASS"
