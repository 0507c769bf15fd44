# ============================================================================
# ilish_mus.toml    Sign-off configuration of the Ilish-MUS hard macro
# ============================================================================

include = ["signoff/ilish_mus.limits.toml", "signoff/ilish_mus_power.toml"]
design  = "design.json"

# The synthesized netlist, and the routed layout of the stock flow's last
# stage, as the router writes them
[files]
synth = "build/flow/synth/ilish_mus.v"
def   = "build/flow/results/asap7/ilish_mus/lanes3/6_final.def"
gds   = "build/flow/results/asap7/ilish_mus/lanes3/6_final.gds"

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

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["csr_awaddr[0]", "csr_awaddr[1]", "csr_araddr[0]", "csr_araddr[1]"]
reason = "the register map is word-addressed, so the two low byte-address bits are not decoded"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "rst_reg_n"]
reason = "each reset pin is asserted asynchronously and passes its own two-flop synchroniser"
