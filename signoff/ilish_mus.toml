# ============================================================================
# ilish_mus.toml    Sign-off configuration of the Ilish-MUS hard macro
# ============================================================================

include = "signoff/ilish_mus.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/ilish_mus.v"
def   = "build/flow/results/asap7/ilish_mus/lanes4/6_final.def"
gds   = "build/flow/results/asap7/ilish_mus/lanes4/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ilish_mus_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ilish_mus_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/models/fakeram7_128x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after placement"
