# ============================================================================
# ptr_analyzer.toml
# Sign-off configuration of the analyzer block
# ============================================================================

include = "signoff/ptr_analyzer.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/ptr_analyzer.v"
def   = "build/layout/detail_route.def"
gds   = "build/layout/final.gds"

# Kit macros, each with its own behavioural model
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macro_models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_2048x39"
model = ["rtl/macro_models/fakeram7_2048x39.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macro_models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/macro_models/fakeram7_64x28.sv"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
