# Clock tree

source [file join [file dirname [info script]] load.tcl]
open_stage 3_place
set_routing_layers -signal $tech(min_signal_layer)-$tech(max_signal_layer) -clock $clock_layers
set_dont_use $tech(dont_use)
set block [ord::get_db_block]

# Swap the clock gates to SLVT
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(ICG\w+_ASAP7_75t_)(R|L)$} $name -> stem]} {
    $inst swapMaster [$db findMaster ${stem}SL]
    incr swapped
  }
}
puts "cts: swapped $swapped clock gates to SLVT"

# Give each memory a clock buffer of its own beside its clock pins
# The tree builder gives macros a tree of their own that arrives far from the registers. A buffer in front
# of each memory is a sink of the register tree instead, so the memory is clocked with the registers near it.
set driver_master [$db findMaster $ram_clock_buffer]
set drivers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $ram_master} {
    continue
  }
  set driver [odb::dbInst_create $block $driver_master clock_driver_$drivers]
  set driven [odb::dbNet_create $block clock_driver_${drivers}_net]
  set source ""
  foreach pin $ram_clock_pins {
    set iterm [$inst findITerm $pin]
    set source [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    $iterm disconnect
    $iterm connect $driven
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $source
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $driven
    }
  }
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  incr drivers
}
detailed_placement
puts "cts: put a clock buffer in front of $drivers memories"

# Build the tree
set tree_options [list -buf_list $tech(clock_buffers) -root_buf $cts_root_buffer -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter]
run_hook cts_options
clock_tree_synthesis {*}$tree_options

# Time behind the tree
# The port budgets count from the mean register arrival, so the constraints are read again now.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Clock each memory from its own clock buffer
# The tree builder balances each memory's clock buffer with the registers around it and then gives the buffer's
# output net a root buffer of its own, so the memory's clock arrived two buffers after its launching registers'
# (run 42: about 18 ps later at FF), and its 50 ps input hold took hold buffers on the write data and address.
# Where a tree buffer drives memory clock pins alone, the pins go to the net ahead of it and the buffer is taken
# out: the memory is then clocked one buffer after the registers. Each memory's clock arrival, its worst input
# setup and its worst read setup are logged before and after.
if {[info exists ram_clock_direct] && $ram_clock_direct} {
  proc ram_clock_state {inst} {
    global ram_clock_pins
    set pin [get_pins [$inst getName]/[lindex $ram_clock_pins 0]]
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp {\((\w+) \^\) r ([0-9.]+):([0-9.]+)} $text -> clock early late]} {
      error "cts: no clock arrival at [get_full_name $pin]"
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni $ram_clock_pins && [$iterm getNet] ne "NULL"} {
        lappend inputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
    set in [find_timing_paths -path_delay max -to $inputs -group_path_count 1]
    set out [find_timing_paths -path_delay max -from [get_cells [$inst getName]] -group_path_count 1]
    return [list $late [expr {[llength $in] ? [get_property [lindex $in 0] slack] : ""}] \
      [expr {[llength $out] ? [get_property [lindex $out 0] slack] : ""}]]
  }
  set rams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $ram_master} {
      lappend rams $inst
    }
  }
  set before [dict create]
  foreach inst $rams {
    dict set before [$inst getName] [ram_clock_state $inst]
  }
  set taken 0
  foreach inst $rams {
    foreach pin $ram_clock_pins {
      while {1} {
        set net [[$inst findITerm $pin] getNet]
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "" || ![string match clkbuf* [$driver getName]] || \
            ![regexp {^BUF} [[$driver getMaster] getName]]} {
          break
        }
        set loads {}
        set others 0
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          if {[[[$iterm getInst] getMaster] getName] eq $ram_master && [[$iterm getMTerm] getName] in $ram_clock_pins} {
            lappend loads $iterm
          } else {
            incr others
          }
        }
        if {$others > 0 || [llength [$net getBTerms]] > 0} {
          break
        }
        set upper [[$driver findITerm A] getNet]
        foreach iterm $loads {
          $iterm disconnect
          $iterm connect $upper
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr taken
      }
    }
  }
  # A memory whose inputs have setup to spare gets a stronger clock buffer, which takes its clock earlier still
  set swapped 0
  if {[info exists ram_clock_driver_after_tree]} {
    set stronger [$db findMaster $ram_clock_driver_after_tree]
    foreach inst $rams {
      foreach pin $ram_clock_pins {
        set net [[$inst findITerm $pin] getNet]
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $ram_clock_buffer} {
            [$iterm getInst] swapMaster $stronger
            incr swapped
          }
        }
      }
    }
    detailed_placement
  }
  estimate_parasitics -placement
  foreach inst $rams {
    lassign [dict get $before [$inst getName]] late_before in_before out_before
    lassign [ram_clock_state $inst] late_after in_after out_after
    puts [format "cts: memory %s clock %.1f to %.1f ps at SS, input setup %s to %s ps, read setup %s to %s ps" \
      [$inst getName] $late_before $late_after $in_before $in_after $out_before $out_after]
  }
  puts "cts: took out $taken tree buffers that drove memory clock pins alone, and gave $swapped memory clock buffers a stronger cell"
}

# Balance each partition's port paths by its clock arrival
# The tree builder balances a partition's registers with the top's, but the paths into a partition and those out of
# it then end with whatever slack the tree leaves them: one layout missed the inputs by 27 ps with 40 ps to spare on
# the outputs. Where the paths out of a partition have more slack than those into it, its clock pin gets buffers
# beside it until its clock arrives half the difference later, up to a limit.
if {[info exists partition_skew_limit]} {
  proc partition_worst {args} {
    set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
      return ""
    }
    return [get_property [lindex $paths 0] slack]
  }
  proc partition_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
      error "cts: no rising clk arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
  }
  # The insertion inside a partition, from its slow view's max_clock_tree_path at the slew at its clock pin
  # The view is written from the routed partition with its extraction and without derates, so the pin's late
  # arrival plus this figure is the flat insertion of the partition's latest register (run 25: 598.7 ps so, 598.4 ps
  # in the flat check).
  proc partition_internal {slew} {
    global tech partition_master
    set view [lsearch -inline -glob $tech(macro_libs,slow) */${partition_master}_slow.lib]
    if {$view eq ""} {
      error "cts: no slow view of $partition_master"
    }
    set stream [open $view]
    set text [read $stream]
    close $stream
    set pattern {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\s*\((\w+)\)\s*\{\s*values\s*\(\s*"([^"]+)"}
    if {![regexp $pattern $text -> template values]} {
      error "cts: no max_clock_tree_path in $view"
    }
    set pattern [string map [list @T $template] \
      {lu_table_template\(@T\)\s*\{\s*variable_1\s*:\s*input_net_transition\s*;\s*index_1\s*\(\s*"([^"]+)"}]
    if {![regexp $pattern $text -> index]} {
      error "cts: no slew index for $template in $view"
    }
    set index [split [string map {" " ""} $index] ,]
    set values [split [string map {" " ""} $values] ,]
    if {[llength $index] != [llength $values] || [llength $index] < 2} {
      error "cts: the max_clock_tree_path table of $view does not match its index"
    }
    # Interpolate linearly, and extrapolate from the nearest two points outside the table
    set i 1
    while {$i < [llength $index] - 1 && $slew > [lindex $index $i]} {
      incr i
    }
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  }
  proc partition_late {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
      error "cts: no rising clk arrival at [get_full_name $pin]"
    }
    return $late
  }
  # The flat insertion at each partition's latest register, read without derates as the limit is read
  unset_timing_derate
  set partition_flat [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq $partition_master} {
      set pin [get_pins [$inst getName]/$partition_clock_pin]
      dict set partition_flat [$inst getName] \
        [expr {[partition_late $pin] + [partition_internal [get_property $pin slew_max_rise]]}]
    }
  }
  read_constraints
  estimate_parasitics -placement

  set skew_buffer_master [$db findMaster $partition_skew_buffer]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne $partition_master} {
      continue
    }
    set name [$inst getName]
    # New cells and nets take plain names, which every reader of the views and the extraction accepts
    set label [regsub -all {[^A-Za-z0-9_]+} $name _]
    set clock_pin [get_pins $name/$partition_clock_pin]
    set inputs {}
    foreach pin [get_pins $name/*] {
      if {[get_property $pin direction] eq "input" && [get_full_name $pin] ne [get_full_name $clock_pin]} {
        lappend inputs $pin
      }
    }
    set slack_in [partition_worst -to $inputs]
    # Output ports read 50 to 65 ps better at sign-off than in the flow after the tree (runs 16, 18 and 22): their
    # budget counts from a reference register's clock, which the flow's timer takes early for setup and sign-off's
    # late. The paths from the partition to output ports are credited with the smallest of those gains, so that
    # the balance is struck as sign-off will see it; the paths to registers get no credit.
    set slack_out ""
    set paths [find_timing_paths -path_delay max -sort_by_slack -from $clock_pin -group_path_count 2000 \
      -endpoint_path_count 1]
    set port_seen 0
    foreach path $paths {
      set endpoint [get_full_name [get_property $path endpoint]]
      set to_port [expr {[string first / $endpoint] < 0 && [llength [get_ports -quiet $endpoint]] > 0}]
      if {$to_port && $port_seen} {
        continue
      }
      set value [expr {[get_property $path slack] + ($to_port ? $partition_output_credit : 0.0)}]
      set slack_out [expr {$slack_out eq "" ? $value : min($slack_out, $value)}]
      if {$to_port} {
        set port_seen 1
      } else {
        break
      }
    }
    if {$slack_in eq "" || $slack_out eq ""} {
      error "cts: $name has no timed path in or out"
    }
    set shift [expr {min($partition_skew_limit, ($slack_out - $slack_in) / 2.0)}]
    # The delay stops where the partition's latest register would come nearer the flat insertion limit than the
    # margin. Without this bound, run 25 delayed u_pair0 by 43 ps and its entry registers ended 3.4 ps over it.
    set flat [dict get $partition_flat $name]
    set room [expr {$partition_insertion_limit - $partition_insertion_margin - $flat}]
    set start [partition_arrival $clock_pin]
    set added 0
    set step $partition_skew_step
    if {$shift >= 2.0} {
      lassign [[$inst findITerm $partition_clock_pin] getAvgXY] found x y
      set dbu [$block getDbUnitsPerMicron]
      while {[partition_arrival $clock_pin] - $start < $shift && [partition_arrival $clock_pin] - $start + $step <= $room \
          && $added < $partition_skew_buffers} {
        insert_buffer -buffer_cell $partition_skew_buffer -load_pins [list $clock_pin] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name ${label}_clock_delay -net_name ${label}_clock_delay
        incr added
        estimate_parasitics -placement
        set step [expr {([partition_arrival $clock_pin] - $start) / $added}]
      }
    }
    set delay [expr {[partition_arrival $clock_pin] - $start}]
    puts [format "cts: %s in %.1f ps, out %.1f ps with the output credit, clock %.1f ps later by %d buffers (asked %.1f, room %.1f from a flat insertion of %.1f ps)" \
      $name $slack_in $slack_out $delay $added $shift $room $flat]
  }
  detailed_placement
  estimate_parasitics -placement
  # Record the flat insertion that the tree now gives, without derates
  unset_timing_derate
  report_clock_latency -include_internal_latency -scene slow -digits 1 > $build/reports/4_cts.insertion.rpt
  read_constraints
  estimate_parasitics -placement
}

# Clock late the gates whose enable misses
# A clock gate sits high in the tree, so its enable is checked against a clock that arrives well before the
# registers' mean, from which the input budgets count: an enable that comes from an input port then has about
# 110 ps for its logic and wire. Where a gate's enable has less slack than the paths that its registers launch,
# its clock pin gets buffers beside it until it arrives half the difference later, up to a limit. The gate's
# registers move with it, which also helps the paths that they capture.
if {[info exists gate_skew_limit]} {
  proc gate_worst {args} {
    set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
      return ""
    }
    return [get_property [lindex $paths 0] slack]
  }
  proc gate_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
      error "cts: no rising clk arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
  }
  # The registers behind a gate, through the tree's buffers and inverters
  proc gate_registers {inst} {
    set found {}
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV)} $master]} {
          foreach out [$load getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend nets [$out getNet]
            }
          }
        } elseif {[regexp {^(SDF|DFF)} $master]} {
          lappend found [$load getName]
        }
      }
    }
    return $found
  }
  set gates 0
  foreach inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    set label [regsub -all {[^A-Za-z0-9_]+} $name _]
    set slack_enable [gate_worst -to [get_pins $name/ENA]]
    if {$slack_enable eq "" || $slack_enable >= $gate_skew_below} {
      continue
    }
    set registers [gate_registers $inst]
    if {[llength $registers] == 0} {
      continue
    }
    set cells [get_cells $registers]
    set slack_launch [gate_worst -from $cells]
    set slack_capture [gate_worst -to $cells]
    if {$slack_launch eq ""} {
      continue
    }
    set slack_late [expr {$slack_capture eq "" ? $slack_enable : min($slack_enable, $slack_capture)}]
    set shift [expr {min($gate_skew_limit, ($slack_launch - $slack_late) / 2.0)}]
    # The gate's registers may hold ports, whose clocks must stay within the port skew limit of the mean: the
    # delay stops where the gate's latest register would come nearer the limit than the drift that routing
    # leaves. One layout clocked an entry gate 48 ps later and broke the limit by 2 ps at sign-off.
    set mean [mean_clock_arrival clk slow]
    set latest ""
    foreach register $registers {
      set arrival [gate_arrival [get_pins $register/CLK]]
      set latest [expr {$latest eq "" ? $arrival : max($latest, $arrival)}]
    }
    set room [expr {$gate_skew_bound - ($latest - $mean)}]
    set clock_pin [get_pins $name/CLK]
    set start [gate_arrival $clock_pin]
    set added 0
    set step $gate_skew_step
    if {$shift >= 2.0} {
      lassign [[$inst findITerm CLK] getAvgXY] found x y
      set dbu [$block getDbUnitsPerMicron]
      while {[gate_arrival $clock_pin] - $start < $shift && [gate_arrival $clock_pin] - $start + $step <= $room \
          && $added < $gate_skew_buffers} {
        insert_buffer -buffer_cell $gate_skew_buffer -load_pins [list $clock_pin] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name ${label}_clock_delay -net_name ${label}_clock_delay
        incr added
        estimate_parasitics -placement
        set step [expr {([gate_arrival $clock_pin] - $start) / $added}]
      }
      if {$added > 0} {
        incr gates
      }
    }
    puts [format "cts: gate %s enable %.1f ps, launch %.1f ps, capture %s ps, room %.1f ps, clock %.1f ps later by %d buffers" \
      $name $slack_enable $slack_launch [expr {$slack_capture eq "" ? "-" : [format %.1f $slack_capture]}] $room \
      [expr {[gate_arrival $clock_pin] - $start}] $added]
  }
  puts "cts: clocked $gates gates later"
  detailed_placement
  estimate_parasitics -placement
}

# Order the scan chains again on the built tree (flow/scripts/scan_reorder.tcl)
if {[info exists scan_reorder_chains]} {
  source [file join [file dirname [info script]] scan_reorder.tcl]
  estimate_parasitics -placement
}

report_clock_skew > $build/reports/4_cts.skew.rpt
report_clock_latency > $build/reports/4_cts.latency.rpt

# Take out the hold buffers that placement added with ideal clocks
# The router's setup repair ends with a hold pass, so the placement stage buffers hold paths, mostly the memories'
# inputs, against ideal clocks. They are not revisited once the tree exists, and the built tree needs fewer: in the
# partition the tree's hold repair then ends with 809 hold buffers instead of 2,191 (trial 43e).
set placement_hold {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend placement_hold [$inst getName]
  }
}
if {[llength $placement_hold] > 0} {
  remove_buffers {*}$placement_hold
}
puts "cts: took out [llength $placement_hold] hold buffers from placement, [hold_buffer_count] left"
estimate_parasitics -placement

# Repair setup, then hold at both corners
set target [setup_target 4_cts]
repair_setup cts -skip_pin_swap -setup_margin $target
repair_hold cts
detailed_placement
check_placement

estimate_parasitics -placement
report_repair cts $target
save_stage 4_cts
report_stage 4_cts
