# ============================================================================
# ptr_analyzer.toml
# Sign-off configuration of the block
# ============================================================================

include = ["signoff/ptr_analyzer.limits.toml", "signoff/ptr_analyzer.common.toml"]
design  = "design.json"

# The layout judged; another can be given with -D layout=FOLDER -D stage=NAME
[vars]
layout = "build/layout"
stage  = "final"

[files]
synth = "build/synth/ptr_analyzer.v"
def   = "$layout/$stage.def"
gds   = "$layout/$stage.gds"
