# Tree builder options of the router

# Bound the skew, which the builder would otherwise spend on timing.
lappend tree_options -max_skew $cts_max_skew
