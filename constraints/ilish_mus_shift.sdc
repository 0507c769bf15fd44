# ============================================================================
# ilish_mus_shift.sdc    Scan shift mode constraints, ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester runs both clock pins at 100 MHz in shift, edges aligned.
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]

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

# Shift mode selects the scan input of every flop and opens every clock gate
# through its test enable.
set_case_analysis 1 [get_ports scan_en]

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

# Streams and scan
set core_inputs  [get_ports {chan_tdata[*] chan_tvalid chan_tlast res_tready scan_en scan_in[*]}]
set core_outputs [get_ports {chan_tready res_tdata[*] res_tvalid res_tlast scan_out[*]}]
set_input_delay  {*}$core_clock -max 4000 $core_inputs
set_input_delay  {*}$core_clock -min 0    $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0    $core_outputs

# Register interface
set csr_inputs  [get_ports {csr_awaddr[*] csr_awvalid csr_wdata[*] csr_wstrb[*] csr_wvalid
                            csr_bready csr_araddr[*] csr_arvalid csr_rready}]
set csr_outputs [get_ports {csr_awready csr_wready csr_bresp[*] csr_bvalid csr_arready
                            csr_rdata[*] csr_rresp[*] csr_rvalid csr_irq}]
set_input_delay  {*}$register_clock -max 4000 $csr_inputs
set_input_delay  {*}$register_clock -min 0    $csr_inputs
set_output_delay {*}$register_clock -max 4000 $csr_outputs
set_output_delay {*}$register_clock -min 0    $csr_outputs
