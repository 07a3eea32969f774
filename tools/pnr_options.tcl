# ============================================================================
# pnr_options.tcl
# laypnr options beyond OpenROAD's, by flow stage
# ============================================================================

# Each list is appended to the OpenROAD command of its stage. With another
# tool the lists are emptied.

# ============================================================================
# Clock tree
# ============================================================================

# laypnr spends skew on data paths unless bounded. 60 ps leaves 20 ps of the
# 80 ps target for routing.
set cts_options {-max_skew 60}

# ============================================================================
# Detailed routing
# ============================================================================

set route_options {}
