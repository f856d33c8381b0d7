# Layout picture

set build [file normalize $::env(BUILD)]
set stage $::env(STAGE)
source $build/tech/tech.tcl

# Read the views and the layout
read_lef $tech(tech_lef)
foreach lef [concat $tech(cell_lefs) $tech(macro_lefs) $tech(block_lefs)] {
  read_lef $lef
}
read_def $build/$stage.def

# Save the whole die
file mkdir $build/pictures
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.25}]
# Hide the supply nets, which cover the cells
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/pictures/$stage.png
puts "picture: wrote $build/pictures/$stage.png"
