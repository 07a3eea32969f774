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

# Routing stops after 90 minutes with what violations are left, so that a
# run that does not converge still leaves a database to read.
set route_options {-droute_time_limit 5400}

# ============================================================================
# Layers of single nets
# ============================================================================

# set_net_routing holds nets to a range of layers in the estimates, repairs
# and both routers, and buffers added on them take it over. With another
# tool the procedure does nothing.
proc keep_on_layers {layers nets} {
  set_net_routing -layers $layers [get_nets $nets]
}
