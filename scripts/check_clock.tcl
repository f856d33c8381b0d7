# Flat clock insertion and skew check

set max_insertion_ps 595.0
set max_skew_ps 100.0
set repo [file normalize [file join [file dirname [info script]] ..]]
set signoff_dir [file join $repo build signoff]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set top_netlist [setting TOP_NETLIST [file join $signoff_dir xbar_tile layout final.v]]
set top_spef [setting TOP_SPEF [file join $signoff_dir xbar_tile parasitics $corner.spef]]
set pair_netlist [setting PAIR_NETLIST [file join $signoff_dir column_pair layout final.v]]
set pair_spef [setting PAIR_SPEF [file join $signoff_dir column_pair parasitics $corner.spef]]
set sdc [setting SDC [file join $repo constraints xbar_tile_func.sdc]]

# Stop on a missing input
foreach file [list $top_netlist $top_spef $pair_netlist $pair_spef $sdc] {
  if {![file exists $file]} {
    puts "check_clock: missing $file"
    puts "check_clock: FAIL"
    exit 1
  }
}

# Read the kit's views, without any view of the partition
set platform [file join $::env(FLOW_HOME) platforms asap7]
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach lef [glob [file join $platform lef asap7sc7p5t_28_{R,L,SL}_1x_*.lef]] {
  read_lef $lef
}
read_lef [file join $platform lef fakeram7_64x256.lef]
read_lef [file join $platform lef fakeregfile_128x64.lef]
set library_dir [file join $platform lib NLDM]
set libraries [glob [file join $library_dir asap7sc7p5t_*_{R,L,SL}VT_SS_nldm_2*.lib*]]
lappend libraries [file join $library_dir fakeram7_64x256.lib] [file join $library_dir fakeregfile_128x64.lib]
foreach library $libraries {
  read_liberty $library
}

# Link both levels and annotate each partition copy with its own parasitics
puts "check_clock: reading $pair_netlist and $top_netlist"
read_verilog $pair_netlist
read_verilog $top_netlist
link_design -hier xbar_tile
read_spef $top_spef
foreach pair {u_pair0 u_pair1 u_pair2 u_pair3} {
  if {[get_cells -quiet $pair] == {}} {
    puts "check_clock: no partition $pair"
    puts "check_clock: FAIL"
    exit 1
  }
  puts "check_clock: annotating $pair"
  read_spef -path $pair $pair_spef
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# Drop the OCV derates, since the insertion limit is a property of the tree and not a timing margin
unset_timing_derate
sta::find_timing_cmd 1

# Collect the clk arrival at every register, by level, with macros apart
set levels [dict create top {} partitions {} macros {}]
set unclocked {}
foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
  set name [get_full_name $pin]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path == "NULL"} {
    lappend unclocked $name
    continue
  }
  set item [list $name [expr {[$path arrival] * 1e12}]]
  if {[string match fake* [get_property [$pin instance] ref_name]]} {
    dict lappend levels macros $item
  } elseif {[string match u_pair* $name]} {
    dict lappend levels partitions $item
  } else {
    dict lappend levels top $item
  }
}
if {[llength $unclocked] > 0} {
  puts "check_clock: [llength $unclocked] registers have no clk arrival, first [lindex $unclocked 0]"
}

# Report the spread of each group
set all_registers {}
dict for {group items} $levels {
  if {[llength $items] == 0} {
    puts "check_clock: no $group registers"
    continue
  }
  set sorted [lsort -real -index 1 $items]
  lassign [lindex $sorted 0] early_name early
  lassign [lindex $sorted end] late_name late
  puts [format "check_clock: %-10s %6d sinks, %6.1f to %6.1f ps (%s to %s)" $group [llength $items] $early $late $early_name $late_name]
  if {$group != "macros"} {
    set all_registers [concat $all_registers $items]
  }
}

# Judge insertion and skew over every register of both levels
set failed [expr {[llength $unclocked] > 0}]
set registers [lsort -real -index 1 $all_registers]
if {[llength [dict get $levels top]] == 0 || [llength [dict get $levels partitions]] == 0} {
  puts "check_clock: registers of a level are missing"
  set failed 1
}
if {[llength $registers] > 0} {
  set insertion [lindex $registers end 1]
  set skew [expr {$insertion - [lindex $registers 0 1]}]
  set verdict [expr {$insertion <= $max_insertion_ps ? "PASS" : "FAIL"}]
  puts [format "check_clock: insertion %.1f ps, limit %.0f ps, %s" $insertion $max_insertion_ps $verdict]
  if {$verdict == "FAIL"} {
    set failed 1
  }
  set verdict [expr {$skew <= $max_skew_ps ? "PASS" : "FAIL"}]
  puts [format "check_clock: skew %.1f ps over %d registers, limit %.0f ps, %s" $skew [llength $registers] $max_skew_ps $verdict]
  if {$verdict == "FAIL"} {
    set failed 1
  }
}
if {$failed} {
  puts "check_clock: FAIL"
  exit 1
}
puts "check_clock: PASS"
