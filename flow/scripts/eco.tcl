# Routed repairs

source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
open_stage 6_droute
set_routing_layers -signal $tech(min_signal_layer)-$tech(max_signal_layer) -clock $clock_layers
set_dont_use $tech(dont_use)
set block [ord::get_db_block]

# Time the extracted wires
define_process_corner -ext_model_index 0 extracted
extract_parasitics -ext_model_file $tech(platform_dir)/rcx_patterns.rules
write_spef $build/reports/6_droute.spef
read_spef $build/reports/6_droute.spef
report_stage 7_eco_before_repair
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]

# Repair in rounds on the routed database
# The first round repairs slew on every pass, and setup and hold where they miss or hold by less than the margin.
# Sign-off extracted the scan enable tree up to 1.6 times slower than the flow, so slew is repaired with a wide
# margin even where the flow's own count is clean (eco_slew_margin, 40% unless a level repairs that margin before
# detailed routing and sets less here). Rerouting can take a new net round a crowded place: one
# layout's 86 um net was routed over 222 um and ended at 370 ps of slew, and a second round's rerouting left the
# shift paths' hold at 2.4 ps. So while slew misses remain on the extracted wires or hold lies under its margin,
# a further round repairs slew and hold, up to eco_rounds in all.
if {![info exists eco_rounds]} {
  set eco_rounds 3
}
if {![info exists eco_slew_margin]} {
  set eco_slew_margin 40
}
proc eco_round {round} {
  global block build tech hold_margin hold_buffer_percent droute_end_iteration eco_slew_margin
  set slew_misses [sta::max_slew_violation_count]
  set setup_slack [sta::worst_slack_cmd max]
  set hold_slack [sta::worst_slack_cmd min]
  puts "eco: round $round, $slew_misses slew misses on the extracted wires"
  puts "eco: round $round, setup [format %.1f [expr {$setup_slack * 1e12}]] ps, hold [format %.1f [expr {$hold_slack * 1e12}]] ps"

  # Note where every cell stands
  foreach inst [$block getInsts] {
    set before([$inst getName]) [list [$inst getMaster] {*}[$inst getLocation]]
  }

  global_route -start_incremental
  repair_design -slew_margin $eco_slew_margin
  if {$round == 1} {
    repair_setup eco -skip_pin_swap -setup_margin [setup_target routed]
  }
  repair_hold eco
  detailed_placement

  # Unroute the nets of new, resized and moved cells
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [list [$inst getMaster] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: round $round, rerouting [dict size $touched] nets"

  global_route -end_incremental
  detailed_route -output_drc $build/reports/7_eco.drc.rpt \
    -bottom_routing_layer $tech(min_signal_layer) -top_routing_layer $tech(max_signal_layer) \
    -droute_end_iter $droute_end_iteration -verbose 1
  report_violations eco
  extract_parasitics -ext_model_file $tech(platform_dir)/rcx_patterns.rules
  write_spef $build/reports/7_eco.spef
  read_spef $build/reports/7_eco.spef
}
for {set round 1} {$round <= $eco_rounds} {incr round} {
  if {$round > 1 && [sta::max_slew_violation_count] == 0 && [sta::worst_slack_cmd min] * 1e12 >= $hold_margin} {
    break
  }
  eco_round $round
}

# Swap cells to a faster threshold voltage where setup still misses its margin
# A cell's flavors share its footprint and pins, so a swap needs no new placement or routing. Rerouting in the
# rounds above can take a long net round a crowded place: in run 29 the row bus path from u_row_bus.g_row[2] to
# g_repeater[3] went from 4.2 ps to -45.5 ps in the flow's reading and -1.7 ps at sign-off, where a further round
# would have rerouted again. A level may aim the swaps further than its setup margin (swap_margin).
if {![info exists swap_margin]} {
  set swap_margin [setup_target routed]
}
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
if {$setup_slack < $swap_margin} {
  foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set count [llength [$block getInsts]]
  repair_timing -setup -sequence vt_swap -match_cell_footprint -skip_cell_moves -setup_margin $swap_margin
  set moved 0
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] || [lrange $before($name) 1 2] ne [$inst getLocation]} {
      incr moved
    } elseif {[lindex $before($name) 0] ne [[$inst getMaster] getName]} {
      incr swapped
    }
  }
  if {$moved > 0 || [llength [$block getInsts]] != $count} {
    error "eco: the threshold swaps moved or added $moved cells"
  }
  puts [format "eco: %d cells swapped to a faster threshold voltage, setup %.1f ps before and %.1f ps after, hold %.1f ps" \
    $swapped $setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
puts "eco: [sta::max_slew_violation_count] slew misses left on the extracted wires"
puts "eco: hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps left, margin $hold_margin ps"

report_repair eco $swap_margin
save_stage 7_eco
report_stage 7_eco
