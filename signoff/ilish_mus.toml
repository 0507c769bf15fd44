# ============================================================================
# ilish_mus.toml    Sign-off configuration of the Ilish-MUS hard macro
# ============================================================================

include = "signoff/ilish_mus.limits.toml"
design  = "design.json"

# The synthesized netlist, and the routed layout of the stock flow's last
# stage, as laypnr writes them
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

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The chip's M8 grid crosses the M7 straps every 20 um, starting 10 um above
# the die's south edge; each crossing is a feed point. The points follow the
# straps of the routed layout and change with the die.
[power]
sources.VDD = [
  ["M7", 4.008, 10.0], ["M7", 4.008, 30.0], ["M7", 4.008, 50.0], ["M7", 4.008, 70.0],
  ["M7", 4.008, 90.0], ["M7", 4.008, 110.0], ["M7", 4.008, 130.0], ["M7", 4.008, 150.0],
  ["M7", 16.296, 10.0], ["M7", 16.296, 30.0], ["M7", 16.296, 50.0], ["M7", 16.296, 70.0],
  ["M7", 16.296, 90.0], ["M7", 16.296, 110.0], ["M7", 16.296, 130.0], ["M7", 16.296, 150.0],
  ["M7", 28.584, 10.0], ["M7", 28.584, 30.0], ["M7", 28.584, 50.0], ["M7", 28.584, 70.0],
  ["M7", 28.584, 90.0], ["M7", 28.584, 110.0], ["M7", 28.584, 130.0], ["M7", 28.584, 150.0],
  ["M7", 40.872, 10.0], ["M7", 40.872, 30.0], ["M7", 40.872, 50.0], ["M7", 40.872, 70.0],
  ["M7", 40.872, 90.0], ["M7", 40.872, 110.0], ["M7", 40.872, 130.0], ["M7", 40.872, 150.0],
  ["M7", 53.160, 10.0], ["M7", 53.160, 30.0], ["M7", 53.160, 50.0], ["M7", 53.160, 70.0],
  ["M7", 53.160, 90.0], ["M7", 53.160, 110.0], ["M7", 53.160, 130.0], ["M7", 53.160, 150.0],
  ["M7", 65.448, 10.0], ["M7", 65.448, 30.0], ["M7", 65.448, 50.0], ["M7", 65.448, 70.0],
  ["M7", 65.448, 90.0], ["M7", 65.448, 110.0], ["M7", 65.448, 130.0], ["M7", 65.448, 150.0],
  ["M7", 77.736, 10.0], ["M7", 77.736, 30.0], ["M7", 77.736, 50.0], ["M7", 77.736, 70.0],
  ["M7", 77.736, 90.0], ["M7", 77.736, 110.0], ["M7", 77.736, 130.0], ["M7", 77.736, 150.0],
  ["M7", 90.024, 10.0], ["M7", 90.024, 30.0], ["M7", 90.024, 50.0], ["M7", 90.024, 70.0],
  ["M7", 90.024, 90.0], ["M7", 90.024, 110.0], ["M7", 90.024, 130.0], ["M7", 90.024, 150.0],
  ["M7", 102.312, 10.0], ["M7", 102.312, 30.0], ["M7", 102.312, 50.0], ["M7", 102.312, 70.0],
  ["M7", 102.312, 90.0], ["M7", 102.312, 110.0], ["M7", 102.312, 130.0], ["M7", 102.312, 150.0],
  ["M7", 114.600, 10.0], ["M7", 114.600, 30.0], ["M7", 114.600, 50.0], ["M7", 114.600, 70.0],
  ["M7", 114.600, 90.0], ["M7", 114.600, 110.0], ["M7", 114.600, 130.0], ["M7", 114.600, 150.0],
  ["M7", 126.888, 10.0], ["M7", 126.888, 30.0], ["M7", 126.888, 50.0], ["M7", 126.888, 70.0],
  ["M7", 126.888, 90.0], ["M7", 126.888, 110.0], ["M7", 126.888, 130.0], ["M7", 126.888, 150.0],
  ["M7", 139.176, 10.0], ["M7", 139.176, 30.0], ["M7", 139.176, 50.0], ["M7", 139.176, 70.0],
  ["M7", 139.176, 90.0], ["M7", 139.176, 110.0], ["M7", 139.176, 130.0], ["M7", 139.176, 150.0],
  ["M7", 151.464, 10.0], ["M7", 151.464, 30.0], ["M7", 151.464, 50.0], ["M7", 151.464, 70.0],
  ["M7", 151.464, 90.0], ["M7", 151.464, 110.0], ["M7", 151.464, 130.0], ["M7", 151.464, 150.0],
  ["M7", 163.752, 10.0], ["M7", 163.752, 30.0], ["M7", 163.752, 50.0], ["M7", 163.752, 70.0],
  ["M7", 163.752, 90.0], ["M7", 163.752, 110.0], ["M7", 163.752, 130.0], ["M7", 163.752, 150.0],
  ["M7", 176.040, 10.0], ["M7", 176.040, 30.0], ["M7", 176.040, 50.0], ["M7", 176.040, 70.0],
  ["M7", 176.040, 90.0], ["M7", 176.040, 110.0], ["M7", 176.040, 130.0], ["M7", 176.040, 150.0],
  ["M7", 188.328, 10.0], ["M7", 188.328, 30.0], ["M7", 188.328, 50.0], ["M7", 188.328, 70.0],
  ["M7", 188.328, 90.0], ["M7", 188.328, 110.0], ["M7", 188.328, 130.0], ["M7", 188.328, 150.0],
  ["M7", 200.616, 10.0], ["M7", 200.616, 30.0], ["M7", 200.616, 50.0], ["M7", 200.616, 70.0],
  ["M7", 200.616, 90.0], ["M7", 200.616, 110.0], ["M7", 200.616, 130.0], ["M7", 200.616, 150.0],
  ["M7", 212.904, 10.0], ["M7", 212.904, 30.0], ["M7", 212.904, 50.0], ["M7", 212.904, 70.0],
  ["M7", 212.904, 90.0], ["M7", 212.904, 110.0], ["M7", 212.904, 130.0], ["M7", 212.904, 150.0],
  ["M7", 225.192, 10.0], ["M7", 225.192, 30.0], ["M7", 225.192, 50.0], ["M7", 225.192, 70.0],
  ["M7", 225.192, 90.0], ["M7", 225.192, 110.0], ["M7", 225.192, 130.0], ["M7", 225.192, 150.0],
]
sources.VSS = [
  ["M7", 2.464, 10.0], ["M7", 2.464, 30.0], ["M7", 2.464, 50.0], ["M7", 2.464, 70.0],
  ["M7", 2.464, 90.0], ["M7", 2.464, 110.0], ["M7", 2.464, 130.0], ["M7", 2.464, 150.0],
  ["M7", 14.752, 10.0], ["M7", 14.752, 30.0], ["M7", 14.752, 50.0], ["M7", 14.752, 70.0],
  ["M7", 14.752, 90.0], ["M7", 14.752, 110.0], ["M7", 14.752, 130.0], ["M7", 14.752, 150.0],
  ["M7", 27.040, 10.0], ["M7", 27.040, 30.0], ["M7", 27.040, 50.0], ["M7", 27.040, 70.0],
  ["M7", 27.040, 90.0], ["M7", 27.040, 110.0], ["M7", 27.040, 130.0], ["M7", 27.040, 150.0],
  ["M7", 39.328, 10.0], ["M7", 39.328, 30.0], ["M7", 39.328, 50.0], ["M7", 39.328, 70.0],
  ["M7", 39.328, 90.0], ["M7", 39.328, 110.0], ["M7", 39.328, 130.0], ["M7", 39.328, 150.0],
  ["M7", 51.616, 10.0], ["M7", 51.616, 30.0], ["M7", 51.616, 50.0], ["M7", 51.616, 70.0],
  ["M7", 51.616, 90.0], ["M7", 51.616, 110.0], ["M7", 51.616, 130.0], ["M7", 51.616, 150.0],
  ["M7", 63.904, 10.0], ["M7", 63.904, 30.0], ["M7", 63.904, 50.0], ["M7", 63.904, 70.0],
  ["M7", 63.904, 90.0], ["M7", 63.904, 110.0], ["M7", 63.904, 130.0], ["M7", 63.904, 150.0],
  ["M7", 76.192, 10.0], ["M7", 76.192, 30.0], ["M7", 76.192, 50.0], ["M7", 76.192, 70.0],
  ["M7", 76.192, 90.0], ["M7", 76.192, 110.0], ["M7", 76.192, 130.0], ["M7", 76.192, 150.0],
  ["M7", 88.480, 10.0], ["M7", 88.480, 30.0], ["M7", 88.480, 50.0], ["M7", 88.480, 70.0],
  ["M7", 88.480, 90.0], ["M7", 88.480, 110.0], ["M7", 88.480, 130.0], ["M7", 88.480, 150.0],
  ["M7", 100.768, 10.0], ["M7", 100.768, 30.0], ["M7", 100.768, 50.0], ["M7", 100.768, 70.0],
  ["M7", 100.768, 90.0], ["M7", 100.768, 110.0], ["M7", 100.768, 130.0], ["M7", 100.768, 150.0],
  ["M7", 113.056, 10.0], ["M7", 113.056, 30.0], ["M7", 113.056, 50.0], ["M7", 113.056, 70.0],
  ["M7", 113.056, 90.0], ["M7", 113.056, 110.0], ["M7", 113.056, 130.0], ["M7", 113.056, 150.0],
  ["M7", 125.344, 10.0], ["M7", 125.344, 30.0], ["M7", 125.344, 50.0], ["M7", 125.344, 70.0],
  ["M7", 125.344, 90.0], ["M7", 125.344, 110.0], ["M7", 125.344, 130.0], ["M7", 125.344, 150.0],
  ["M7", 137.632, 10.0], ["M7", 137.632, 30.0], ["M7", 137.632, 50.0], ["M7", 137.632, 70.0],
  ["M7", 137.632, 90.0], ["M7", 137.632, 110.0], ["M7", 137.632, 130.0], ["M7", 137.632, 150.0],
  ["M7", 149.920, 10.0], ["M7", 149.920, 30.0], ["M7", 149.920, 50.0], ["M7", 149.920, 70.0],
  ["M7", 149.920, 90.0], ["M7", 149.920, 110.0], ["M7", 149.920, 130.0], ["M7", 149.920, 150.0],
  ["M7", 162.208, 10.0], ["M7", 162.208, 30.0], ["M7", 162.208, 50.0], ["M7", 162.208, 70.0],
  ["M7", 162.208, 90.0], ["M7", 162.208, 110.0], ["M7", 162.208, 130.0], ["M7", 162.208, 150.0],
  ["M7", 174.496, 10.0], ["M7", 174.496, 30.0], ["M7", 174.496, 50.0], ["M7", 174.496, 70.0],
  ["M7", 174.496, 90.0], ["M7", 174.496, 110.0], ["M7", 174.496, 130.0], ["M7", 174.496, 150.0],
  ["M7", 186.784, 10.0], ["M7", 186.784, 30.0], ["M7", 186.784, 50.0], ["M7", 186.784, 70.0],
  ["M7", 186.784, 90.0], ["M7", 186.784, 110.0], ["M7", 186.784, 130.0], ["M7", 186.784, 150.0],
  ["M7", 199.072, 10.0], ["M7", 199.072, 30.0], ["M7", 199.072, 50.0], ["M7", 199.072, 70.0],
  ["M7", 199.072, 90.0], ["M7", 199.072, 110.0], ["M7", 199.072, 130.0], ["M7", 199.072, 150.0],
  ["M7", 211.360, 10.0], ["M7", 211.360, 30.0], ["M7", 211.360, 50.0], ["M7", 211.360, 70.0],
  ["M7", 211.360, 90.0], ["M7", 211.360, 110.0], ["M7", 211.360, 130.0], ["M7", 211.360, 150.0],
  ["M7", 223.648, 10.0], ["M7", 223.648, 30.0], ["M7", 223.648, 50.0], ["M7", 223.648, 70.0],
  ["M7", 223.648, 90.0], ["M7", 223.648, 110.0], ["M7", 223.648, 130.0], ["M7", 223.648, 150.0],
]
