# ============================================================================
# chip_top.sdc    Trial chip constraints, ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The block's periods, with both rising edges at 0 as the chip's divider
# gives them.
create_clock -name clk     -period 1017.2 [get_ports clk]
create_clock -name clk_reg -period 2034.4 [get_ports clk_reg]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The block's models carry its own derates on every arc, so its instance
# takes none from the chip.
set_timing_derate -early -cell_delay 1.0 [get_cells u_block]
set_timing_derate -late  -cell_delay 1.0 [get_cells u_block]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set_input_delay 0 -clock clk [get_ports din]
set_false_path -from [get_ports {rst_n rst_reg_n}]
set_case_analysis 0 [get_pins u_block/scan_en]
