# ============================================================================
# cts_prepare.tcl    Clock wire estimate ahead of the clock tree
# ============================================================================

# The platform estimates clock wires at its signal value, about 51 ohm/um,
# where clock nets route on M4 and up. The router's own estimate prices
# clock trunks by the layers that they will take and passes over this
# setting (EST-0326); it stands for the estimates that do read it.
set_wire_rc -clock -layer M5
