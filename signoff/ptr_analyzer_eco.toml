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
