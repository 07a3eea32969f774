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
# unchanged from the frozen sources (make base-check).
[frozen]
start  = "$layout/final.def"
keep   = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
except = ["FILLER_*"]
reason = "the four new select cells take filler sites beside their flops, so the fillers that they cover are removed; every other cell keeps its place"
