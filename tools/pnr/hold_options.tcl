# Hold repair options of the router

# Repair only the endpoints that miss the hold margin. By default the router's hold repair also pads endpoints
# that meet the margin narrowly: at run 43's top global route it lifted its worst endpoint past the margin in
# eight passes and then added 1,110 more buffers in 18 passes with that endpoint unchanged.
lappend hold_repair_options -hold_missed_only
