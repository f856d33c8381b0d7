# GDS merge by the router

# Keep the kit's cells as instances and leave the memories empty, as the kit ships no layout for them.
write_gds -tech $tech(klayout_tech) -cells $gds_files -allow_empty {fake.*} $build/final/$level.gds
puts "finish: wrote $build/final/$level.gds"
