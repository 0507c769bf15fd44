# ============================================================================
# ilish_mus.toml    Sign-off configuration of the Ilish-MUS hard macro
# ============================================================================

include = ["signoff/ilish_mus.limits.toml", "signoff/ilish_mus_power.toml"]
design  = "design.json"

# The release 1.3 RTL as synthesized, and the routed layout of release 1.3,
# release 1.2.1's with the stop reason wired from its spares on the lower
# metal layers, as the router writes it
[files]
synth = "build/flow/synth_stop/ilish_mus.v"
def   = "build/flow/results/asap7/ilish_mus/lanes3_stop/6_final.def"
gds   = "build/flow/results/asap7/ilish_mus/lanes3_stop/6_final.gds"

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------

# Release 1.3 starts from release 1.2.1's final layout, which make rebuilds
# from its commit's files. Every cell keeps its place and master, fill
# included, and the change is on M1 to M4 and the vias between them, so V4
# and every layer above it are held.
[frozen]
start  = "build/flow/results/asap7/ilish_mus/lanes3_spare/6_final.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "chip integration holds the base layers and the upper masks of release 1.2.1; a function change may use M1 to M4 alone"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"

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

# Release 1.1 power target on the workload at the typical corner, 10% below
# the 38.75 mW of release 1.0.1 (specification, section 8.1)
[[goal]]
figure = "power_mw"
max    = 34.8

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# Each build damages one built file of the copy in place, and each command
# runs an own check on the built files without starting the flow.

# Scan flush
[[fault]]
name    = "bypassed_scan_flop"
build   = "python3 tests/faults/bypassed_scan_flop.py build/flow/results/asap7/ilish_mus/lanes3_stop/6_final.v"
command = "make scanflush"
says    = "scan flops are in no chain"
needs   = ["build/flow/results/asap7/ilish_mus/lanes3_stop/6_final.v"]

# Spare check of the proof's copy: the unused spares must be inert
[[fault]]
name    = "live_spare"
build   = "python3 tests/faults/live_spare.py build/flow/results/asap7/ilish_mus/lanes3_stop/6_final.v"
command = "make spare-check-run"
says    = "eqcheck_prep: spare spare_00_nand2_0 pin A is on scan_en, not on a spare tie"
needs   = ["build/flow/results/asap7/ilish_mus/lanes3_stop/6_final.v", "build/flow/logs/asap7/ilish_mus/lanes3_stop/5_metal.log"]

# Stop reason cones of the spares against the RTL's rules
[[fault]]
name    = "swapped_spare_input"
build   = "python3 tests/faults/swapped_spare_input.py build/flow/results/asap7/ilish_mus/lanes3_stop/6_final.v"
command = "make stop-cones"
says    = "STOP CONES FAIL: 64 of 4096 values differ"
needs   = ["build/flow/results/asap7/ilish_mus/lanes3_stop/6_final.v"]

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
build   = "python3 tests/faults/slvt_swap.py build/flow/results/asap7/ilish_mus/lanes3_stop/6_final.def"
command = "make check-targets THREADS=4 LANE_TABLE=build/flow/lane_loops.rst"
says    = "TARGETS CHECK FAIL: 1 failed: SLVT share of standard cells (%)"
needs   = ["build/flow/results/asap7/ilish_mus/lanes3_stop/6_final.def", "build/flow/results/asap7/ilish_mus/lanes3_stop/6_final.spef"]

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

# Hand-off check of the models against the port timing of the build
[[fault]]
name    = "underated_model"
build   = "python3 tests/faults/underated_model.py build/flow/handoff/ilish_mus_ss.lib"
command = "make handoff-compare-run"
says    = "ss: 170 port arcs differ from the layout's timing"
needs   = ["build/flow/handoff/ilish_mus.def", "build/flow/handoff/ilish_mus.gds", "build/flow/handoff/ilish_mus.v",
           "build/flow/handoff/ilish_mus_ss.spef", "build/flow/handoff/ilish_mus_ff.spef",
           "build/flow/handoff_check/ports_ss.tsv", "build/flow/handoff_check/ports_ff.tsv"]
release = true
