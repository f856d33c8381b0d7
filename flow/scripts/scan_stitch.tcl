# Scan chain stitching

set block [ord::get_db_block]
set level [$block getName]

# Chain ports of each level and clock domain
switch $level {
  column_pair {
    set chain_ports [dict create clk {0 1 2 3 4 5 6 7 8 9 10 11}]
  }
  xbar_tile {
    set chain_ports [dict create clk {48 49 50 51 52 53 54 55 56 57 58} reg_clk {59}]
  }
  default {
    error "scan_stitch: no chain plan for $level"
  }
}

# Trace a clock net back through clock gates, buffers and inverters to its port
proc scan_clock_root {net} {
  if {$net == "NULL"} {
    return ""
  }
  set start [$net getName]
  if {![info exists ::scan_clock_roots($start)]} {
    set ::scan_clock_roots($start) [scan_trace_clock $net]
  }
  return $::scan_clock_roots($start)
}

proc scan_trace_clock {net} {
  set seen {}
  while {$net != "NULL"} {
    set name [$net getName]
    if {[lsearch -exact $seen $name] >= 0} {
      return ""
    }
    lappend seen $name
    foreach port [$net getBTerms] {
      if {[$port getIoType] == "INPUT"} {
        return [$port getName]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver == ""} {
      return ""
    }
    set master_name [[$driver getMaster] getName]
    if {[regexp {^ICG} $master_name]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Drive a scan output that the RTL tied low from the end of its chain. Port
# buffers stay in place, and a tie cell left without loads is removed.
proc scan_drive_port {block port_name chain_net} {
  set port [$block findBTerm $port_name]
  if {$port == "NULL"} {
    error "scan_stitch: no port $port_name"
  }
  set net [$port getNet]
  set buffer_input ""
  set tie ""
  while {$net != "NULL"} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver == ""} {
      break
    }
    set master_name [[$driver getMaster] getName]
    if {[regexp {^(BUF|HB)} $master_name]} {
      set buffer_input [$driver findITerm A]
      set net [$buffer_input getNet]
    } elseif {[regexp {^TIE} $master_name]} {
      set tie $driver
      break
    } elseif {[regexp {^SDF} $master_name]} {
      break
    } else {
      error "scan_stitch: $port_name is driven by [$driver getName] ($master_name), not by a constant"
    }
  }

  if {$buffer_input != ""} {
    $buffer_input disconnect
    $buffer_input connect $chain_net
  } else {
    $port disconnect
    $port connect $chain_net
  }

  # Remove a tie cell that drives nothing now
  if {$tie != ""} {
    set tie_net ""
    foreach pin [$tie getITerms] {
      if {[$pin isOutputSignal]} {
        set tie_net [$pin getNet]
      }
    }
    if {$tie_net != "" && $tie_net != "NULL"} {
      set loads [expr {[llength [$tie_net getITerms]] - 1 + [llength [$tie_net getBTerms]]}]
      if {$loads == 0} {
        odb::dbNet_destroy $tie_net
        odb::dbInst_destroy $tie
      }
    }
  }
}

# Sort the flops of each domain
array unset ::scan_clock_roots
set domains [dict create]
set plain {}
set unknown {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF} $master_name]} {
    lappend plain [$inst getName]
    continue
  }
  if {![regexp {^SDF[HL]x} $master_name]} {
    continue
  }
  set domain [scan_clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $chain_ports $domain]} {
    lappend unknown "[$inst getName] (clock from '$domain')"
    continue
  }
  dict lappend domains $domain $inst
}
if {[llength $plain] > 0} {
  error "scan_stitch: [llength $plain] flops are not scan flops, first [lindex $plain 0]"
}
if {[llength $unknown] > 0} {
  foreach item [lrange $unknown 0 19] {
    puts "scan_stitch: no chain for $item"
  }
  error "scan_stitch: [llength $unknown] scan flops have no chain domain"
}

# Stop on a domain of the plan that holds no flops
dict for {domain ports} $chain_ports {
  if {![dict exists $domains $domain]} {
    error "scan_stitch: no scan flop is clocked from $domain"
  }
}

# Write the chain report beside the stage reports
if {[info exists ::env(BUILD)]} {
  set report_dir [file join $::env(BUILD) reports]
} else {
  set report_dir [file join build $level reports]
}
file mkdir $report_dir
set report_file [file join $report_dir scan_chains.rpt]
set report [open $report_file w]
puts $report [format "%-14s %-8s %7s  %-40s %s" chain domain length first last]

set max_chain_length 1000
dict for {domain flops} $domains {
  set ports [dict get $chain_ports $domain]
  set chain_count [llength $ports]
  set flop_count [llength $flops]
  puts "scan_stitch: $domain domain has $flop_count flops on $chain_count chains"
  if {$flop_count > $chain_count * $max_chain_length} {
    error "scan_stitch: $flop_count flops of $domain exceed $chain_count chains of $max_chain_length"
  }

  # Keep each synchronizer's first stage right ahead of its second, so that
  # stage1 drives only stage2 in shift mode too and never ends a chain.
  set by_name [dict create]
  foreach inst $flops {
    dict set by_name [$inst getName] $inst
  }
  set followers [dict create]
  foreach inst $flops {
    set name [$inst getName]
    if {[regexp {^(.*(?:^|[./]))stage1((?:\$|_reg|\[|$).*)$} $name -> head tail]} {
      set second "${head}stage2$tail"
      if {[dict exists $by_name $second]} {
        dict set followers $name [dict get $by_name $second]
      }
    }
  }
  set second_stages {}
  dict for {first second} $followers {
    lappend second_stages [$second getName]
  }

  # Keep each first stage with its second as one unit of the order
  set units {}
  foreach inst $flops {
    if {[lsearch -exact $second_stages [$inst getName]] >= 0} {
      continue
    }
    lassign [$inst getLocation] x y
    set unit [list $inst]
    if {[dict exists $followers [$inst getName]]} {
      lappend unit [dict get $followers [$inst getName]]
    }
    lappend units [list $x $y $unit]
  }

  # Cut the domain into vertical strips of equal flop count, west to east, one a chain
  # Every scan port is on the north edge, so a chain that starts and ends in the north of its strip keeps both port
  # wires short. A chain cut from one serpentine over the whole domain ends far from its port, and in func mode
  # the scan output of a partition's last chain then took 570 ps of repeaters to reach the edge.
  set strips {}
  set strip {}
  set strip_flops 0
  set remaining $flop_count
  set chains_left $chain_count
  set target [expr {int(ceil(double($remaining) / $chains_left))}]
  foreach item [lsort -real -index 0 $units] {
    lappend strip $item
    incr strip_flops [llength [lindex $item 2]]
    if {$strip_flops >= $target && $chains_left > 1} {
      lappend strips $strip
      incr remaining [expr {-$strip_flops}]
      incr chains_left -1
      set target [expr {int(ceil(double($remaining) / $chains_left))}]
      set strip {}
      set strip_flops 0
    }
  }
  lappend strips $strip
  if {[llength $strips] != $chain_count || [llength [lindex $strips end]] == 0} {
    error "scan_stitch: $flop_count flops of $domain do not fill $chain_count chains"
  }

  # Order each strip along an even number of upright passes from the north, so that it ends in the north again
  set chains {}
  foreach strip $strips {
    set xmin 1e12
    set ymin 1e12
    set xmax -1e12
    set ymax -1e12
    set count 0
    foreach item $strip {
      lassign $item x y unit
      set xmin [expr {min($xmin, $x)}]
      set ymin [expr {min($ymin, $y)}]
      set xmax [expr {max($xmax, $x)}]
      set ymax [expr {max($ymax, $y)}]
      incr count [llength $unit]
    }
    set width [expr {max(1.0, $xmax - $xmin)}]
    set height [expr {max(1.0, $ymax - $ymin)}]
    # The pass count that gives the shortest serpentine, rounded to an even count
    set passes [expr {2 * max(1, int(round(sqrt($count * $width / (3.0 * $height)) / 2.0)))}]
    set pass_width [expr {$width / $passes}]
    set keyed {}
    foreach item $strip {
      lassign $item x y unit
      set pass [expr {min($passes - 1, int(($x - $xmin) / $pass_width))}]
      set along [expr {$pass % 2 == 0 ? -$y : $y}]
      lappend keyed [list $pass $along $unit]
    }
    set chain {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
      lappend chain {*}[lindex $item 2]
    }
    lappend chains $chain
  }

  # Give the strips to the ports in the order of the ports along the edge
  set port_keyed {}
  foreach port $ports {
    set sum 0.0
    foreach name [list "scan_in\[$port\]" "scan_out\[$port\]"] {
      set bterm [$block findBTerm $name]
      if {$bterm == "NULL"} {
        error "scan_stitch: $level has no port $name"
      }
      set box [$bterm getBBox]
      set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    }
    lappend port_keyed [list $sum $port]
  }
  set ports [lmap item [lsort -real -index 0 $port_keyed] {lindex $item 1}]

  foreach chain $chains port $ports {
    # Shift falling-edge flops to the end of the chain
    set rising {}
    set falling {}
    foreach inst $chain {
      if {[string match SDFL* [[$inst getMaster] getName]]} {
        lappend falling $inst
      } else {
        lappend rising $inst
      }
    }
    set chain [concat $rising $falling]

    # Link scan_in through each flop's QN
    set in_port [$block findBTerm "scan_in\[$port\]"]
    if {$in_port == "NULL"} {
      error "scan_stitch: $level has no port scan_in\[$port\]"
    }
    set previous [$in_port getNet]
    if {$previous == "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$port\]"]
      $in_port connect $previous
    }
    foreach inst $chain {
      set scan_pin [$inst findITerm SI]
      $scan_pin disconnect
      $scan_pin connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # Drive scan_out from the last flop
    scan_drive_port $block "scan_out\[$port\]" $previous

    set length [llength $chain]
    set first [[lindex $chain 0] getName]
    set last [[lindex $chain end] getName]
    if {[dict exists $followers $last]} {
      error "scan_stitch: chain $port ends on the synchronizer stage $last"
    }
    puts $report [format "%-14s %-8s %7d  %-40s %s" $port $domain $length $first $last]
    puts "scan_stitch: chain $port ($domain) holds $length flops, $first to $last"
  }
}
close $report
puts "scan_stitch: chain report in $report_file"
