# ============================================================================
# ilish_mus.toml    Sign-off configuration of the Ilish-MUS hard macro
# ============================================================================

include = ["signoff/ilish_mus.limits.toml", "signoff/ilish_mus_power.toml"]
design  = "design.json"

# The release 2.0 synthesis of the RTL at the speed grade's clock, and
# the routed layout with its spare cells, as the router writes it
[files]
synth = "build/flow/synth/ilish_mus.v"
def   = "build/flow/results/asap7/ilish_mus/lanes3_spare/6_final.def"
gds   = "build/flow/results/asap7/ilish_mus/lanes3_spare/6_final.gds"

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
# Goals
# ----------------------------------------------------------------------------

# Release 2.0 power target on the workload at the typical corner: the
# 14.4 mW of stated macro access power, which sign-off adds at any clock,
# and release 1.1's other 20.4 mW times 9/8, so that a decision takes the
# energy that it took in release 1.1 (specification, section 8.1)
[[goal]]
figure = "power_mw"
max    = 37.3

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# Each build damages one built file of the copy in place, and each command
# runs an own check on the built files without starting the flow.

# Scan flush
[[fault]]
name    = "bypassed_scan_flop"
build   = "python3 tests/faults/bypassed_scan_flop.py build/flow/results/asap7/ilish_mus/lanes3_spare/6_final.v"
command = "make scanflush"
says    = "scan flops are in no chain"
needs   = ["build/flow/results/asap7/ilish_mus/lanes3_spare/6_final.v"]

# Spare check of the proof's copy: the unused spares must be inert
[[fault]]
name    = "live_spare"
build   = "python3 tests/faults/live_spare.py build/flow/results/asap7/ilish_mus/lanes3_spare/6_final.v"
command = "make spare-check-run"
says    = "eqcheck_prep: spare spare_00_nand2_0 pin A is on scan_en, not on a spare tie"
needs   = ["build/flow/results/asap7/ilish_mus/lanes3_spare/6_final.v"]

# Four-state reset check, on the RTL copy that synthesis read
[[fault]]
name    = "unreset_skid_flag"
build   = "python3 tests/faults/unreset_skid_flag.py build/flow/synth/rtl"
command = "make xcheck XCHECK_RTL=build/flow/synth/rtl"
says    = "XCHECK FAIL res_tvalid unknown"

# Floorplan check
[[fault]]
name    = "rotated_macro"
build   = "python3 tests/faults/rotated_macro.py build/flow/placed/ilish_mus.def"
command = "make floorplan-check-run"
says    = "FLOORPLAN CHECK FAIL: 1 failed: macro u_hmem[0]"
needs   = ["build/flow/results/asap7/ilish_mus/lanes3/2_1_floorplan.odb", "build/flow/results/asap7/ilish_mus/lanes3/3_place.odb"]

# Placed-design check
[[fault]]
name    = "unclocked_flop"
build   = "python3 tests/faults/unclocked_flop.py build/flow/placed/ilish_mus.def"
command = "make placed-check-run THREADS=4"
says    = "PLACED CHECK FAIL: 1 failed: unconstrained endpoints"
needs   = ["build/flow/results/asap7/ilish_mus/lanes3/2_1_floorplan.odb", "build/flow/results/asap7/ilish_mus/lanes3/3_place.odb"]

# Target checks
[[fault]]
name    = "slvt_swap"
build   = "python3 tests/faults/slvt_swap.py build/flow/results/asap7/ilish_mus/lanes3_spare/6_final.def"
command = "make check-targets THREADS=4 LANE_TABLE=build/flow/lane_loops.rst"
says    = "TARGETS CHECK FAIL: 1 failed: SLVT share of standard cells (%)"
needs   = ["build/flow/results/asap7/ilish_mus/lanes3_spare/6_final.def", "build/flow/results/asap7/ilish_mus/lanes3_spare/6_final.spef"]

# Hand-off check of the abstract alone. The faults are in the LEF, which
# the port timing of the full check does not read.
[[fault]]
name    = "blocked_m7"
build   = "python3 tests/faults/blocked_m7.py build/flow/handoff/ilish_mus.lef"
command = "make handoff-abstract-check-run"
says    = "M7 obstructions reach into a reserved band"
needs   = ["build/flow/handoff/ilish_mus.def", "build/flow/handoff/ilish_mus.gds", "build/flow/handoff/ilish_mus.v"]
release = true

[[fault]]
name    = "obstructed_pins"
build   = "python3 tests/faults/obstructed_pins.py build/flow/handoff/ilish_mus.lef"
command = "make handoff-abstract-check-run"
says    = "M4 obstructions closer than the spacing"
needs   = ["build/flow/handoff/ilish_mus.def", "build/flow/handoff/ilish_mus.gds", "build/flow/handoff/ilish_mus.v"]
release = true

[[fault]]
name    = "wide_obstruction"
build   = "python3 tests/faults/wide_obstruction.py build/flow/handoff/ilish_mus.lef"
command = "make handoff-abstract-check-run"
says    = "0.072 um needed"
needs   = ["build/flow/handoff/ilish_mus.def", "build/flow/handoff/ilish_mus.gds", "build/flow/handoff/ilish_mus.v"]
release = true

[[fault]]
name    = "clock_as_signal"
build   = "python3 tests/faults/clock_as_signal.py build/flow/handoff/ilish_mus.lef"
command = "make handoff-abstract-check-run"
says    = "clock port clk is USE SIGNAL, not USE CLOCK"
needs   = ["build/flow/handoff/ilish_mus.def", "build/flow/handoff/ilish_mus.gds", "build/flow/handoff/ilish_mus.v"]
release = true

[[fault]]
name    = "band_edge_m7"
build   = "python3 tests/faults/band_edge_m7.py build/flow/handoff/ilish_mus.lef build/flow/handoff/ilish_mus.def"
command = "make handoff-abstract-check-run"
says    = "reserved M7 tracks lie too close to the obstruction"
needs   = ["build/flow/handoff/ilish_mus.def", "build/flow/handoff/ilish_mus.gds", "build/flow/handoff/ilish_mus.v"]
release = true

# Pin check of the abstract against release 1.3's
[[fault]]
name    = "moved_pin"
build   = "python3 tests/faults/moved_pin.py build/flow/handoff/ilish_mus.lef"
command = "make lef-pins-run"
says    = "LEF PINS FAIL: 1 failed: layer, shape and place of each pin"
needs   = ["build/flow/handoff/ilish_mus.lef"]

# Hand-off check of the models against the port timing of the build
[[fault]]
name    = "underated_model"
build   = "python3 tests/faults/underated_model.py build/flow/handoff/ilish_mus_ss.lib"
command = "make handoff-compare-run"
says    = "ss: 172 port arcs differ from the layout's timing"
needs   = ["build/flow/handoff/ilish_mus.def", "build/flow/handoff/ilish_mus.gds", "build/flow/handoff/ilish_mus.v",
           "build/flow/handoff/ilish_mus_ss.spef", "build/flow/handoff/ilish_mus_ff.spef",
           "build/flow/handoff_check/ports_ss.tsv", "build/flow/handoff_check/ports_ff.tsv"]
release = true
