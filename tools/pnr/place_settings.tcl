# Router settings kept in the design

# Keep a buffer on every port, which later setup repairs would otherwise take out.
set_opt_config -keep_port_buffers 1

# Keep the long nets that the floorplan names on their layers, and their repeaters too.
if {[llength $long_net_pins]} {
  set nets [get_nets -of_objects [get_pins $long_net_pins]]
  set_net_routing -layers $long_net_layers $nets
  puts "place: [llength $nets] long nets kept on $long_net_layers"
}

# Leave out the router's crosstalk repairs where the level's settings ask for it
# At the top they chained dozens of buffers on the long north strip nets, about three times slower than spaced
# repeaters. Sign-off times no crosstalk, so nothing asks for these repairs.
if {[info exists crosstalk_repair] && !$crosstalk_repair} {
  set_signoff_parts -noise_cures 0
  puts "place: crosstalk repairs off"
}

# Let placement's setup repair close every end that it can reach, where the level's settings ask for it
# The repair otherwise works from the worst end and stops there: at the top one clock gate enable that it could not
# mend left 125 ends short of the target, among them row data inputs 30 ps short.
if {[info exists place_close_reachable] && $place_close_reachable} {
  set_opt_config -close_reachable 1
  puts "place: setup repair closes every reachable end"
}
