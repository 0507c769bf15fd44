# ============================================================================
# ilish_mus_func.sdc    Functional mode constraints, ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The speed grade's core clock, 1,105.92 MHz. The same layout is timed at
# the specification's 983.04 MHz by setting CLK_PERIOD_PS to 1017.2.
set clk_period 904.2
if {[info exists ::env(CLK_PERIOD_PS)]} {
  set clk_period $::env(CLK_PERIOD_PS)
}
create_clock -name clk -period $clk_period [get_ports clk]

# The chip divides clk_reg from clk with rising edges aligned, so it is a
# generated clock and every transfer between the domains is timed at one
# clk period.
create_generated_clock -name clk_reg -source [get_ports clk] -divide_by 2 [get_ports clk_reg]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# The two clock pins may be up to 20 ps apart at the chip, which the
# integration notes state, so transfers between the domains carry that too.
set_clock_uncertainty -from clk     -to clk_reg -setup 50
set_clock_uncertainty -from clk_reg -to clk     -setup 50
set_clock_uncertainty -from clk     -to clk_reg -hold  30
set_clock_uncertainty -from clk_reg -to clk     -hold  30

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only.
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late  -cell_delay 1.10 $macro_cells

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds scan shift off, so every flop takes its data input
# and every clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets are asserted asynchronously and pass their own two-flop
# synchronizer, so they carry no port delay. Each is bounded from its pin
# to the synchronizer's first stage instead.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n rst_reg_n}]

# The synchronizer takes the asynchronous edge, so no hold check applies
# from the reset pins.
set_false_path -hold -from [get_ports {rst_n rst_reg_n}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_clock     [at_mean_arrival clk]
set register_clock [at_mean_arrival clk_reg]

# Channel stream
set chan_inputs  [get_ports {chan_tdata[*] chan_tvalid chan_tlast}]
set chan_outputs [get_ports chan_tready]
set_input_delay  {*}$core_clock -max 360 $chan_inputs
set_input_delay  {*}$core_clock -min 0   $chan_inputs
set_output_delay {*}$core_clock -max 360 $chan_outputs
set_output_delay {*}$core_clock -min 0   $chan_outputs

# Result stream
set res_inputs  [get_ports res_tready]
set res_outputs [get_ports {res_tdata[*] res_tvalid res_tlast}]
set_input_delay  {*}$core_clock -max 410 $res_inputs
set_input_delay  {*}$core_clock -min 0   $res_inputs
set_output_delay {*}$core_clock -max 410 $res_outputs
set_output_delay {*}$core_clock -min 0   $res_outputs

# Register interface
set csr_inputs  [get_ports {csr_awaddr[*] csr_awvalid csr_wdata[*] csr_wstrb[*] csr_wvalid
                            csr_bready csr_araddr[*] csr_arvalid csr_rready}]
set csr_outputs [get_ports {csr_awready csr_wready csr_bresp[*] csr_bvalid csr_arready
                            csr_rdata[*] csr_rresp[*] csr_rvalid csr_irq}]
set_input_delay  {*}$register_clock -max 1020 $csr_inputs
set_input_delay  {*}$register_clock -min 0    $csr_inputs
set_output_delay {*}$register_clock -max 1020 $csr_outputs
set_output_delay {*}$register_clock -min 0    $csr_outputs

# Scan ports
set scan_inputs  [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$core_clock -max 500 $scan_inputs
set_input_delay  {*}$core_clock -min 0   $scan_inputs
set_output_delay {*}$core_clock -max 500 $scan_outputs
set_output_delay {*}$core_clock -min 0   $scan_outputs
