# Column pair layout settings

# Outline
# The core width gives 52% utilization at the floorplan: (24,898 + 4,362) um2 / (0.52 x 380.16 um), on the site grid.
set core_margin 2.16
set core_width 148.014
set core_height 380.16
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

# Crosspoint memories
# Row 0 is at the north and local column 0 in the west, mirrored so that its pins face the channel.
set ram_master fakeram7_64x256
set ram_width 33.25
set ram_row_pattern {g_row\\?\[(\d+)}
set ram_column_pattern {g_column\\?\[(\d+)}
set ram_pitch 47.52
set ram_row0_y [expr {$core_margin + 7 * $ram_pitch}]
set ram_columns [dict create \
  0 [list $core_margin MY] \
  1 [list [expr {$die_width - $core_margin - $ram_width}] R0]]
set ram_halo 2.16

# Ports timed as data in the flow
set free_ports {scan_en}

# Pins
# The credit error flags leave from the north edge, because they are counted in the north strip, and the top cannot
# repeat a wire across the partition.
set pin_sides [dict create \
  top {reset scan_en test_mode scan_in* scan_out* row_data* row_write* xp_credit* cfg_* col_credit_error*} \
  bottom {col_data* col_valid* col_credit[*]}]
# The clock enters at the middle of the north edge, above the channel, to keep the tree short.
set pin_positions [list clk [format "top:%.3f-%.3f" [expr {$die_width / 2 - 2}] [expr {$die_width / 2 + 2}]]]

# Rows and taps
set row_min_width 14

# Power grid
# Each strap is a layer, its stripe options and the options of its vias to the layer below.
set straps {
  M5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3} {}
  M6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513} {}
}
set ram_connects {M4 M5 {}}

# Placement
set long_net_pins {}
set long_net_layers {}
set place_density 0.55

# Clock tree
# The tree is routed on the two strap layers, whose resistance the estimates use.
set clock_layers M5-M6
set ram_clock_pins {clk}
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
# A clock gate whose enable holds less than 20 ps is clocked up to 40 ps later by up to eight buffers beside its
# clock pin, to share slack with the paths that its registers launch (flow/scripts/cts.tcl). Its registers stay
# within 35 ps of the mean clock arrival, 12 ps inside the port skew limit of 5% of the period, and each buffer is
# first taken to add 16 ps.
set gate_skew_below 20
set gate_skew_limit 40
set gate_skew_bound 35
set gate_skew_step 16
set gate_skew_buffer BUFx4f_ASAP7_75t_SL
set gate_skew_buffers 8
# Setup repairs aim at the largest margin of the stage's path classes, the register paths' at placement and at the
# clock tree and the input paths' after routing (doc: Cell mix and stage margins). Global routing aims at the routed
# target.
set setup_targets {3_place 61 4_cts 46 routed 6}
# The column credits reach the partition's pins at the top later, against the partition's clock, than the sign-off
# budget of 400 ps says: in run 37 the top missed setup on them by 5.6 ps and its routed input class by 21 ps against
# its margin of 18, while the partition's own timing left 67 ps on the same paths. The flow times them with 100 ps more,
# so that the routed repair (target 6 ps) leaves them at least 100 ps in sign-off's reading, and the top gains the
# difference. Sign-off and the stage slack runs keep the SDC's 400 ps.
# The row bus and configuration inputs are timed with 20 ps more in the flow (620 and 320 ps). The flow times both
# corners in one session and counts the port budgets from another register than the stage slack runs and sign-off,
# which time the slow corner alone: in run 46 it read the routed row bus inputs 21.4 ps better than the stage slack
# run (+8.1 against -13.3 ps, row_data[943] to g_entry[7].flit[47]) and the entry gates' enables 17.9 ps better at the
# clock tree (+9.1 against -8.8 ps), so its repairs stopped where the stage classes missed their margins of 6 and
# -8 ps. Sign-off and the stage slack runs keep the SDC's 600 and 300 ps.
set flow_input_budgets {{col_credit[*]} 500 {row_data[*] row_write[*]} 620 {cfg_row_mask[*] cfg_col_limit[*]} 320}
# Hold repairs keep 6 ps in hand, 2.5 times the largest loss measured from the flow's last hold slack to
# sign-off's at FF (2.4 ps in the partition).
set hold_margin 6
# Scan shift paths need a hold buffer at almost every flop, beyond the default cap of 20% of the cells.
set hold_buffer_percent 60

# Scan chains are ordered again on the built tree (flow/scripts/scan_reorder.tcl). Its report counts the links whose
# capture clock arrives more than 10 ps after their launch clock.
set scan_reorder_chains {0 1 2 3 4 5 6 7 8 9 10 11}
set scan_reorder_tolerance 10

# Routing
set layer_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.1 M6 0.1}
set droute_end_iteration 64
