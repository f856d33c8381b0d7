# Scan chain reorder on the clock tree
#
# The chains are stitched by location after the first global placement, before the clock tree exists, so a link
# joins two flip-flops on whatever clock branches lie along the strip. In shift mode a link is a QN driving the next
# scan-in with no logic between. Its hold slack at FF is the clock-to-output delay (35 to 55 ps) less the skew, the
# hold uncertainty (8 ps), the flow's hold margin (6 ps) and the derates on the part of the two clock paths that they
# do not share (5% each way, so about 10% of the unshared insertion, less the reconvergence credit). Two flip-flops
# on one leaf share all but the last wire; two whose clocks part near the root lose 10 to 15 ps to the derates alone,
# and that, more than the skew, is what took hold buffers in run 42 (doc: Scan).
#
# This stage keeps each chain's flip-flops, ports and length, and orders them again on the built tree: at each
# depth of the tree a chain takes all of its flip-flops on one branch before it goes on to the next, nearest first,
# so that consecutive flip-flops share a leaf wherever the chain's members allow, and the links that change leaf
# go between branches that part as low in the tree as they can. The hold buffers that earlier repairs put on a link
# alone are taken out first, since the link changes. Synchronizer pairs stay together, first stage first,
# falling-edge flip-flops stay at the end, and the chain's last flip-flop stays last, so that the path from it to
# the scan output, which may pass inverters shared with other logic, keeps its inversions. Each chain's leaf
# changes, its links whose capture clock arrives more than the tolerance after the launch clock at FF, the worst
# such difference and the Manhattan length of its links are written before and after to reports/scan_reorder.rpt,
# the order to reports/scan_order.rpt and the chains' ends to reports/scan_chains.rpt.

proc reorder_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The net that reaches a scan-in pin, behind the hold buffers that drive that pin alone
# Returns the source net and the buffers that lie on the link only.
proc reorder_link_source {net} {
  set buffers {}
  while {1} {
    set driver [reorder_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match hold* [$inst getName]] || ![regexp {^(BUF|HB)} $master]} {
      break
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads != 1 || [llength [$net getBTerms]] > 0} {
      break
    }
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
  }
  return [list $net $buffers]
}

# The flip-flop, port or other cell that drives a net, through buffers and inverters
proc reorder_source {net} {
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [list port [$port getName]]
      }
    }
    set driver [reorder_driver $net]
    if {$driver eq ""} {
      return {none}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^SDF} $master]} {
      return [list flop $inst]
    } else {
      return [list other $inst]
    }
  }
  return {none}
}

proc reorder_arrival {inst} {
  set pin [get_pins [$inst getName]/CLK]
  return [get_property $pin arrival_min_rise]
}

# The clock nets from the clock port down to a flip-flop's clock pin, through buffers, inverters and clock gates
proc reorder_clock_path {net} {
  set name [$net getName]
  if {[info exists ::reorder_paths($name)]} {
    return $::reorder_paths($name)
  }
  set path [list $name]
  set driver [reorder_driver $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set path [concat [reorder_clock_path [[$inst findITerm CLK] getNet]] $path]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set path [concat [reorder_clock_path [[$inst findITerm A] getNet]] $path]
    }
  }
  set ::reorder_paths($name) $path
  return $path
}

# Order a set of units by their clock tree
# Each item is a unit with its clock path and place. At each depth, the items are grouped by their clock net there:
# a group is taken whole, and the groups and the units that end at this depth are visited nearest first from where
# the chain stands. So consecutive flip-flops share a leaf wherever they can, and a chain leaves a branch of the
# tree only when it has taken every flip-flop of the chain on that branch.
proc reorder_walk {items depth} {
  set groups [dict create]
  set entries {}
  foreach item $items {
    set path [lindex $item 0]
    if {[llength $path] > $depth} {
      dict lappend groups [lindex $path $depth] $item
    } else {
      lappend entries [list unit [lindex $item 1] [lindex $item 2] $item]
    }
  }
  dict for {key members} $groups {
    set sx 0.0
    set sy 0.0
    foreach member $members {
      set sx [expr {$sx + [lindex $member 1]}]
      set sy [expr {$sy + [lindex $member 2]}]
    }
    set n [llength $members]
    lappend entries [list group [expr {$sx / $n}] [expr {$sy / $n}] $members]
  }
  # One group alone goes on to the next depth at once
  if {[llength $entries] == 1 && [lindex $entries 0 0] eq "group"} {
    return [reorder_walk [lindex $entries 0 3] [expr {$depth + 1}]]
  }
  set order {}
  while {[llength $entries] > 0} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach entry $entries {
      set distance [expr {abs([lindex $entry 1] - $::reorder_x) + abs([lindex $entry 2] - $::reorder_y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set entry [lindex $entries $best]
    set entries [lreplace $entries $best $best]
    if {[lindex $entry 0] eq "group"} {
      lappend order {*}[reorder_walk [lindex $entry 3] [expr {$depth + 1}]]
    } else {
      set item [lindex $entry 3]
      lappend order {*}[lindex $item 3]
      set ::reorder_x [lindex $item 1]
      set ::reorder_y [lindex $item 2]
    }
  }
  return $order
}

proc reorder_chains {block chain_ports tolerance report} {
  set dbu [$block getDbUnitsPerMicron]
  set totals [dict create before_links 0 before_late 0 after_links 0 after_late 0 removed 0]
  puts $report [format "%-6s %6s %8s %8s %10s %10s %10s %10s %9s %9s" chain flops leaves_b leaves_a \
    late_b late_a worst_b worst_a wire_b wire_a]
  foreach chain $chain_ports {
    # Trace the chain from its scan output back to its scan input
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$out_port eq "NULL"} {
      error "scan_reorder: no port scan_out\[$chain\]"
    }
    set flops {}
    set source [reorder_source [$out_port getNet]]
    while {[lindex $source 0] eq "flop"} {
      set inst [lindex $source 1]
      set flops [linsert $flops 0 $inst]
      if {[llength $flops] > 2000} {
        error "scan_reorder: chain $chain does not end"
      }
      set source [reorder_source [[$inst findITerm SI] getNet]]
    }
    if {$source ne [list port "scan_in\[$chain\]"]} {
      error "scan_reorder: chain $chain reaches [lindex $source 0] [lindex $source 1] instead of scan_in\[$chain\]"
    }
    set count [llength $flops]

    # The scan input's net ahead of the first link. The last flip-flop stays last: the path from its QN to the
    # scan output may pass inverters that also feed other logic, and the chain's inversion count must not change.
    lassign [reorder_link_source [[[lindex $flops 0] findITerm SI] getNet]] head_net head_buffers
    set last [lindex $flops end]

    # Describe each flip-flop
    set info [dict create]
    foreach inst $flops {
      set name [$inst getName]
      lassign [$inst getLocation] x y
      dict set info $name [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [[[$inst findITerm CLK] getNet] getName] [reorder_arrival $inst] $inst]
    }
    set stats_before [reorder_link_stats $flops $info $tolerance]

    # Units: a synchronizer's first stage with its second, falling-edge flip-flops apart
    set names [lmap inst $flops {$inst getName}]
    set units {}
    set falling {}
    set taken [dict create]
    foreach inst $flops {
      set name [$inst getName]
      if {[dict exists $taken $name]} {
        continue
      }
      if {[string match SDFL* [[$inst getMaster] getName]]} {
        lappend falling $inst
        dict set taken $name 1
        continue
      }
      set unit [list $inst]
      dict set taken $name 1
      if {[regexp {^(.*(?:^|[./]))stage1((?:\$|_reg|\[|$).*)$} $name -> head tail]} {
        set second "${head}stage2$tail"
        set index [lsearch -exact $names $second]
        if {$index >= 0} {
          lappend unit [lindex $flops $index]
          dict set taken $second 1
        }
      }
      lappend units $unit
    }

    # Start where the scan input's source lies
    set head_driver [reorder_driver $head_net]
    if {$head_driver ne ""} {
      lassign [[$head_driver getInst] getLocation] hx hy
    } else {
      set in_box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
      set hx [expr {([$in_box xMin] + [$in_box xMax]) / 2}]
      set hy [expr {([$in_box yMin] + [$in_box yMax]) / 2}]
    }
    set items {}
    set last_unit {}
    foreach unit $units {
      if {[lsearch -exact $unit $last] >= 0} {
        set last_unit $unit
        continue
      }
      set first [lindex $unit 0]
      lassign [dict get $info [$first getName]] x y
      lappend items [list [reorder_clock_path [[$first findITerm CLK] getNet]] $x $y $unit]
    }
    set ::reorder_x [expr {double($hx) / $dbu}]
    set ::reorder_y [expr {double($hy) / $dbu}]
    set order [concat [reorder_walk $items 0] $last_unit]
    lappend order {*}$falling
    if {[llength $order] != $count} {
      error "scan_reorder: chain $chain lost flip-flops in the reorder"
    }
    set stats_after [reorder_link_stats $order $info $tolerance]

    # Take out the hold buffers that serve one link alone, then link the new order
    set removed 0
    foreach inst $flops {
      set si [$inst findITerm SI]
      lassign [reorder_link_source [$si getNet]] net buffers
      foreach buffer $buffers {
        set out [reorder_driver_out $buffer]
        odb::dbInst_destroy $buffer
        if {$out ne "NULL"} {
          odb::dbNet_destroy $out
        }
        incr removed
      }
      if {[$si getNet] eq "NULL"} {
        $si connect $net
      }
    }
    set previous $head_net
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    if {[lindex $order end] ne $last} {
      error "scan_reorder: chain $chain no longer ends on [$last getName]"
    }

    # The order as built: a line per flip-flop, scan input first
    set position 0
    foreach inst $order {
      puts $::reorder_order [format "%-6s %5d %s" $chain $position [$inst getName]]
      incr position
    }
    puts $::reorder_chain_report [format "%-14s %-8s %7d  %-40s %s" $chain [reorder_clock_root [lindex $order 0]] \
      $count [[lindex $order 0] getName] [[lindex $order end] getName]]

    lassign $stats_before leaves_b late_b worst_b wire_b
    lassign $stats_after leaves_a late_a worst_a wire_a
    puts $report [format "%-6s %6d %8d %8d %10d %10d %10.1f %10.1f %9.0f %9.0f" $chain $count $leaves_b $leaves_a \
      $late_b $late_a $worst_b $worst_a $wire_b $wire_a]
    puts [format "scan_reorder: chain %s, %d flops, leaf changes %d to %d, links with a clock later than the tolerance %d to %d, worst %.1f to %.1f ps, length %.0f to %.0f um, %d link buffers out" \
      $chain $count $leaves_b $leaves_a $late_b $late_a $worst_b $worst_a $wire_b $wire_a $removed]
    dict incr totals before_links $leaves_b
    dict incr totals after_links $leaves_a
    dict incr totals before_late $late_b
    dict incr totals after_late $late_a
    dict incr totals removed $removed
  }
  return $totals
}

proc reorder_driver_out {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The clock port at the root of a flip-flop's clock
proc reorder_clock_root {inst} {
  set root [lindex [reorder_clock_path [[$inst findITerm CLK] getNet]] 0]
  set net [[ord::get_db_block] findNet $root]
  foreach port [$net getBTerms] {
    return [$port getName]
  }
  return $root
}

# Leaf changes, links whose capture clock is later than the launch clock by more than the tolerance, the worst
# such difference and the Manhattan length of the links
proc reorder_link_stats {order info tolerance} {
  set changes 0
  set late 0
  set worst -1e30
  set length 0.0
  set previous ""
  foreach inst $order {
    lassign [dict get $info [$inst getName]] x y leaf arrival
    if {$previous ne ""} {
      lassign $previous px py pleaf parrival
      if {$leaf ne $pleaf} {
        incr changes
      }
      set skew [expr {$arrival - $parrival}]
      if {$skew > $tolerance} {
        incr late
      }
      set worst [expr {max($worst, $skew)}]
      set length [expr {$length + abs($x - $px) + abs($y - $py)}]
    }
    set previous [list $x $y $leaf $arrival]
  }
  return [list $changes $late $worst $length]
}

set block [ord::get_db_block]
if {[info exists ::env(BUILD)]} {
  set reorder_report_file [file join $::env(BUILD) reports scan_reorder.rpt]
} else {
  set reorder_report_file [file join build [$block getName] reports scan_reorder.rpt]
}
set reorder_report [open $reorder_report_file w]
set reorder_order [open [file join [file dirname $reorder_report_file] scan_order.rpt] w]
puts $reorder_order [format "%-6s %5s %s" chain index flip-flop]
set reorder_chain_report [open [file join [file dirname $reorder_report_file] scan_chains.rpt] w]
puts $reorder_chain_report [format "%-14s %-8s %7s  %-40s %s" chain domain length first last]
set totals [reorder_chains $block $scan_reorder_chains $scan_reorder_tolerance $reorder_report]
close $reorder_report
close $reorder_order
close $reorder_chain_report
puts [format "scan_reorder: %d leaf changes before and %d after, %d links with a clock later than %.0f ps before and %d after, %d link hold buffers taken out" \
  [dict get $totals before_links] [dict get $totals after_links] [dict get $totals before_late] $scan_reorder_tolerance \
  [dict get $totals after_late] [dict get $totals removed]]
