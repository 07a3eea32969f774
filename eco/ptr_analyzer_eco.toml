# ============================================================================
# ptr_analyzer_eco.toml
# Sign-off configuration of release 1.3, the ECO
# ============================================================================

include = ["signoff/ptr_analyzer.limits.toml", "signoff/ptr_analyzer.common.toml"]
design  = "eco/design.json"

# The ECO stage on the release 1.2 layout; another can be given with
# -D layout=FOLDER -D stage=NAME
[vars]
layout = "build/layout"
stage  = "context_write"

# The patched RTL synthesized, the reference of the equivalence check
[files]
synth = "build/eco/synth/ptr_analyzer.v"
def   = "$layout/$stage.def"
gds   = "$layout/$stage.gds"

# ============================================================================
# Frozen layout
# ============================================================================

# The ECO starts from the final database of release 1.2, which make rebuilds
# unchanged from the frozen sources (make base-check). The four new select
# cells take filler sites beside their flops, and the fillers that they cover
# are removed. The check leaves fillers out, so they need no exception.
[frozen]
start = "$layout/final.def"
keep  = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]

# ============================================================================
# Goals of the ECO
# ============================================================================

# Four AO22 selects, one in front of each flop of register_word[30:27]
[[goal]]
figure = "cells_added"
max    = 4

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# Fourteen nets change their connections: the four new flop inputs, the four
# words just read, the four data bits of the port and both polarities of
# rbus_addr[0]. The router may rip up a neighbour or two to clear a spacing
# conflict (one in the first ECO run).
[[goal]]
figure = "nets_rerouted"
max    = 16
