# Netlist of a saved stage

source [file join [file dirname [info script]] .. flow scripts load.tcl]

# Write the stage's netlist beside its database
set stage $::env(STAGE)
read_db $build/$stage.odb
file mkdir $build/netlists
write_verilog $build/netlists/$stage.v
puts "write_netlist: wrote $build/netlists/$stage.v"
