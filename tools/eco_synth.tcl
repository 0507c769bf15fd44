# ============================================================================
# eco_synth.tcl    Synthesis of the ECO's patch logic for gatesyn
# ============================================================================

set top       $::env(ECO_SYNTH_TOP)
set sources   $::env(ECO_SYNTH_FILES)
set netlist   $::env(ECO_SYNTH_NETLIST)
set reports   $::env(ECO_SYNTH_REPORTS)
set libraries $::env(ECO_SYNTH_LIBS)
set lefs      $::env(ECO_SYNTH_LEFS)

set_thread_count $::env(ECO_SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The same flavours, bars and ties as the block's own synthesis, so that
# the patch is built from cells that the block already uses.
foreach library $libraries {
  read_liberty $library
}
read_lef -tech [lindex $lefs 0]
read_lef -library [lrange $lefs 1 end]

set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
  DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
  DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top $sources

# The patch sits between registers of both clocks, and its outputs go to
# flops of release 1.1, so every path gets one core clock period. A quarter
# of it goes to each end for the clock-to-output, the wires and the gates
# ahead of the flops, which leaves the patch's own logic half a period.
create_clock -name clk_reg -period 2034.4 [get_ports clk_reg]
create_clock -name constants_clk -period 1017.2 [get_ports constants_clk]
set_input_delay 250 -clock constants_clk [all_inputs]
set_output_delay 250 -clock constants_clk [all_outputs]

set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

file mkdir $reports
synthesize -effort high

report_results                > $reports/eco_results.txt
report_cell_usage -flat       > $reports/eco_cells.txt
report_checks -path_count 10  > $reports/eco_checks.txt

write_netlist -flat -noattr $netlist
