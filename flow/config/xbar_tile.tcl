# Crossbar tile layout settings

# Outline
# The die is 1.6 times as wide as tall, and the north strip above the partitions is about 90 um tall.
set core_margin 2.16
set die_width 777.6
set die_height 486.0

# Partitions
# Origins and pitch are multiples of 0.432 um, so that partition pins fall on the top's tracks and sites.
# The channels are 11.8 um, and the west column takes the rest of the fixed width, 127 um.
set partition_width 152.334
set partition_x 127.008
set partition_y 10.8
set partition_pitch 164.16

# Row buffer memories
# Both halves of a row face east, toward the input schedulers, with a gap for the low half's pin escapes.
set ram_master fakeregfile_128x64
set ram_width 8.36
set ram_row_pattern {g_row\\?\[(\d+)}
set ram_column_pattern {u_(low|high)}
set ram_pitch 58.32
set ram_row0_y 439.44
set ram_columns [dict create \
  low [list $core_margin MY] \
  high [list [expr {$core_margin + $ram_width + 5.4}] MY]]
set ram_halo 2.16

# Ports timed as data in the flow
# test_mode is left free so that the flow also repairs the test-mode reset paths from rst_n and reg_rst_n, which
# sign-off bounds in the test modes.
set free_ports {scan_en test_mode}

# Pins
# Each row keeps its own band of the west edge, row 0 at the north, and each column sits under its partition.
set pin_sides [dict create \
  top {rst_n reg_clk reg_rst_n scan_en test_mode scan_in* scan_out* reg_*}]
set pin_positions [list clk top:765-775]
set band [expr {($die_height - 2 * $core_margin) / 8}]
for {set row 0} {$row < 8} {incr row} {
  set names [list row_valid\[$row\] row_credit_valid\[$row\]]
  for {set bit 0} {$bit < 128} {incr bit} {
    lappend names row_data\[[expr {128 * $row + $bit}]\]
  }
  for {set bit 0} {$bit < 3} {incr bit} {
    lappend names row_credit_queue\[[expr {3 * $row + $bit}]\]
  }
  set upper [expr {$die_height - $core_margin - $row * $band}]
  lappend pin_positions $names [format "left:%.3f-%.3f" [expr {$upper - $band}] $upper]
}
set half [expr {$partition_width / 2}]
for {set column 0} {$column < 8} {incr column} {
  set names [list col_valid\[$column\] col_credit\[$column\]]
  for {set bit 0} {$bit < 128} {incr bit} {
    lappend names col_data\[[expr {128 * $column + $bit}]\]
  }
  set left [expr {$partition_x + ($column / 2) * $partition_pitch + ($column % 2) * $half}]
  lappend pin_positions $names [format "bottom:%.3f-%.3f" $left [expr {$left + $half}]]
}

# Rows and taps
set row_min_width 14

# Power grid
# Each strap is a layer, its stripe options and the options of its vias to the layer below.
# The cut pitches keep the kit's via spacing between wide straps (V6 and V8). M8 and M9 carry only power, so they
# take over half of each layer. Fed from bumps every 43.2 um, narrower top straps lost 1.5% of the supply to
# spreading around each bump.
set straps {
  M5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3} {}
  M6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513} {}
  M7 {-width 0.544 -spacing 0.256 -pitch 10.8 -offset 1.0} {-cut_pitch {0.078 0.078}}
  M8 {-width 2.0 -spacing 1.6 -pitch 7.2 -offset 1.0} {}
  M9 {-width 2.0 -spacing 1.6 -pitch 7.2 -offset 1.0} {-cut_pitch {0.114 0.114} -max_rows 4 -max_columns 4}
}
# Each row buffer memory draws about 10 mA on 45 M4 rails per supply that span its 8.36 um width. Its own mesh
# lands an M5 strap of each supply every 1.08 um on those rails, and carries the current up on M6 and M7 to the
# M8 straps, because the core's M5 straps crossed a memory only once or twice. M6 and M7 take a fifth of each
# layer over a memory, since the low column's nets cross the high column on them, and at twice that a net of the
# low column found no route at global route. The M5 straps stop 0.9 um short of
# the pin edge, since over the pins they blocked the router's escapes (700 M4 spacing faults).
set ram_straps {
  M5 {-width 0.216 -spacing 0.324 -pitch 1.08 -offset 0.3 -number_of_straps 7} {}
  M6 {-width 0.544 -spacing 2.156 -pitch 5.4 -offset 0.5} {}
  M7 {-width 0.544 -spacing 1.616 -pitch 4.32 -offset 0.5} {}
}
# The memories' mesh keeps the core straps 1.08 um away, so that the rails of the rows beside a memory, which
# start at its 2.16 um placement halo, still meet the core's M5 straps.
set ram_grid_halo 1.08
set ram_pin_keepout {M5 0.088 0.032}
set ram_connects {
  M4 M5 {}
  M5 M6 {}
  M6 M7 {-cut_pitch {0.078 0.078}}
  M7 M8 {}
}
set partition_straps {
  M7 {-width 0.544 -spacing 0.256 -pitch 10.8 -offset 1.0} {}
}
set partition_connects {
  M6 M7 {-cut_pitch {0.078 0.078}}
  M7 M8 {}
}

# Placement
# Each partition's masks and limits sit right above it, because its output schedulers take them in the same cycle.
# The partitions' reset stage drives all four and sits in the middle of the north strip. The top's own reset stage
# drives every top register, most of them in the west column and the north strip. Each partition's second row bus
# stage is left to timing-driven placement, because fencing it in a band above the partition crowded the strip.
set repeater_region {430 466 450 476}
set repeater_cells {u_reset.reset_stage*}
set reset_region {100 404 130 420}
set reset_cells {u_reset.top_stage*}

# Registers beside the pins they serve
# Each partition's masks, limits and column error events sit right above it.
# Boxes beside west edge ports clear the two columns of row buffer memories.
set pinned_groups {}
set clearance 30
for {set pair 0} {$pair < 4} {incr pair} {
  set prefixes {}
  foreach unit [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    lappend prefixes "u_reg_file.g_unit\\\[$unit\\\].col_limit_value*" "u_reg_file.g_unit\\\[$unit\\\].col_mask_value*" \
      "u_reg_file.col_error_events\\\[$unit\\\]*"
  }
  lappend pinned_groups config_$pair $prefixes "u_pair$pair/cfg_col_limit\[0\]" above 30 8
}
for {set row 0} {$row < 8} {incr row} {
  set prefixes [list "g_row\\\[$row\\\].u_scheduler.credit_valid*" "g_row\\\[$row\\\].u_scheduler.credit_queue*"]
  lappend pinned_groups row_credit_$row $prefixes "row_credit_valid\[$row\]" right 8 8
}
# The credit return runs on M6 and M7. The row bus is left to the router, because on M6 alone it overflowed the
# north strip at global route.
set long_net_pins {u_pair*/xp_credit[*]}
set long_net_layers M6-M7
set place_density 0.5
# Long wires get a repeater every 200 um. Unrepeated, the row buffers' read data ran 370 um to the row bus
# registers, and their delay read up to 45% apart between the estimate and extraction.
set max_wire_length 200
# The router's crosstalk repairs chained buffers on the long north strip nets, and sign-off times no crosstalk.
set crosstalk_repair 0

# Clock tree
# The trunk crosses the north strip on the two upper signal layers, whose resistance the estimates use.
set clock_layers M6-M7
set ram_clock_pins {wclk rclk}
set ram_clock_buffer BUFx4f_ASAP7_75t_SL
# The memories are clocked from their own clock buffer, without the tree's root buffer behind it, and that buffer
# becomes a BUFx12f once the tree is built (flow/scripts/cts.tcl): the memory's clock then comes about 15 ps earlier
# at SS in the partition, its 50 ps input hold takes fewer buffers, and the read path gains what the memory inputs'
# setup gives up. Built as the tree's sink, a BUFx12f changed the tree and took more hold buffers (trial 43c).
set ram_clock_direct 1
set ram_clock_driver_after_tree BUFx12f_ASAP7_75t_SL
set cts_root_buffer BUFx16f_ASAP7_75t_SL
set cts_cluster_size 20
set cts_cluster_diameter 40
set cts_max_skew 40
# Each partition's clock arrives up to 60 ps later than the tree gives it, by up to eight buffers beside its clock
# pin, to share the slack of its paths in and out as sign-off will see it, with the paths to output ports credited
# by 50 ps (flow/scripts/cts.tcl).
set partition_master column_pair
set partition_clock_pin clk
set partition_skew_limit 60
set partition_output_credit 50
set partition_skew_buffer BUFx4f_ASAP7_75t_SL
set partition_skew_buffers 8
# The first buffer is taken to add 16 ps, the next as many as the ones before added on average (14.3 to 14.5 ps in
# run 25).
set partition_skew_step 16
# The delay ends 15 ps short of the flat insertion limit of 595 ps at the partition's latest register, as the
# placed tree with the partition's view gives it. From the placed tree to the routed flat check the figure moved
# by -12.1 ps (run 25, u_pair0), -16.5 ps (run 26, u_pair0) and +12.9 ps (run 27, u_pair3, whose last tree wire of
# 160 um took 49 ps routed against 22 ps placed); the margin covers the largest rise.
set partition_insertion_limit 595
set partition_insertion_margin 15
# Hold repairs keep 6 ps in hand, 2.5 times the largest loss measured from the flow's last hold slack to
# sign-off's at FF (2.4 ps in the partition).
set hold_margin 6
# The clocked data inputs keep no more hold than the other paths. An extra 15 ps on them (set after run 7) left
# sign-off's hold at FF on these inputs at 43.2, 31.5 and 35.6 ps in runs 25, 26 and 28, while each picosecond of
# hold at FF costs about 2.5 ps of setup at SS on the same path: in run 28 the hold buffers of row_data[491] took
# 290 ps at SS and its setup missed by 6.3 ps at sign-off.
# Slew repairs on the global route keep 40% in hand, and the routed repairs 20%. With 20% here and the routed
# repairs' 40% (run 41), the routed repairs added 1,731 slew buffers and rerouted 7,829 nets through the full north
# strip, where the router took them over 1.4 to 2.2 times the length of their global routes; these were the worst
# nets of the RC fit. Repaired here, the buffers are routed with the rest: the same margin before detailed routing
# left 967 buffers to the routed repairs, and 20% there left 2,961 nets to reroute, with sign-off's electrical
# checks clean (trials 42a and 42b).
set slew_margin 40
set eco_slew_margin 20
# Setup repairs aim at the largest margin of the stage's path classes, with one exception (doc: Cell mix and stage
# margins). Placement aims at 120 ps, above the input paths' margin of 115 ps: at 85 ps, the register paths' margin
# and a little more, the input class was left where placement put it, 116.4 ps in runs 34 to 36 but 111.3 ps in
# run 43, placed anew on new partition views. Aimed at 120 ps on run 43's views (trial 43f), the class read 143.6 ps,
# every stage margin held, and the top ended with 1,571 fewer placed cells. The clock tree aims at 55 ps, the largest
# of its margins (the input paths', raised from 38 to 55 ps after run 46), because at 24 ps the routed repairs ended
# 24 ps short of their target (run 35) against 11 ps at 50 ps (run 34). Global routing aims at the routed target.
set setup_targets {3_place 120 4_cts 55 routed 18}
# Placement's setup repair works from the worst end, and where that end cannot be mended it leaves the rest short:
# in trial 47a one row input clock gate enable stopped it at 18 ps, and the input class ended at 90.3 ps against its
# margin of 120 ps (run 46: 135.5 ps, stopped at 66 ps). Placement therefore repairs every end that it can reach
# (tools/pnr/place_settings.tcl); in trial 47c the input class read 155.1 ps.
set place_close_reachable 1
# The threshold swaps on the routed database aim 13 ps beyond the routed target: the flow's reading of the clocked
# inputs exceeded sign-off's by 13 ps in run 30 (15.3 against 2.2 ps after swaps aimed at 15 ps). With both
# corners in one session the flow counts the port budgets from one register for both; sign-off, one corner at a
# time, takes a later one at SS.
set swap_margin 31
# Scan shift paths need a hold buffer at almost every flop, beyond the default cap of 20% of the cells.
set hold_buffer_percent 60

# Finishing
# The top's west column and north strip leave about 90,000 um2 of empty rows, which narrow fillers alone fill with
# 3.5 million instances.
set fill_with_decaps 1

# Scan chains are ordered again on the built tree (flow/scripts/scan_reorder.tcl). Its report counts the links whose
# capture clock arrives more than 10 ps after their launch clock.
set scan_reorder_chains {48 49 50 51 52 53 54 55 56 57 58 59}
set scan_reorder_tolerance 10

# Routing
set layer_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.1 M6 0.1 M7 0.1}
set droute_end_iteration 64
