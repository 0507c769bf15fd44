# ============================================================================
# synth.tcl    Synthesis script of the block for gatesyn
# ============================================================================

# ----------------------------------------------------------------------------
# Settings from the make include
# ----------------------------------------------------------------------------

set top         $::env(SYNTH_TOP)
set lanes       $::env(SYNTH_LANES)
set sources     $::env(SYNTH_FILES)
set sdc         $::env(SYNTH_SDC)
set netlist     $::env(SYNTH_NETLIST)
set reports     $::env(SYNTH_REPORTS)
set stages      $::env(SYNTH_STAGES)
set libraries   $::env(SYNTH_LIBS)
set macro_libs  $::env(SYNTH_MACRO_LIBS)
set lefs        $::env(SYNTH_LEFS)
set threads     $::env(SYNTH_THREADS)
set effort      $::env(SYNTH_EFFORT)
set hints       $::env(SYNTH_HINTS)
set gate_bits   $::env(SYNTH_GATE_BITS)
set gate_max    $::env(SYNTH_GATE_MAX_BITS)

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# RVT comes first, so it sets the units and is the flavour that ties and
# port buffers are taken from. The macros' typical-only views come last.
foreach library $libraries {
  read_liberty $library
}
foreach library $macro_libs {
  read_liberty $library
}
read_lef -tech [lindex $lefs 0]
read_lef -library [lrange $lefs 1 end]

# Scan flops are swapped in after the floorplan, DFFHQx4 has no scan twin,
# and latches, asynchronous flops and the platform's thin cells are barred.
# Of the clock gates only the RVT ICGx1 is free, the cell that the wrappers
# use; the tree behind a gate drives its registers.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
  DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
  DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers keep their names, count and polarity, so that the sign-off
# comparison against the RTL pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Cells are grouped by the module that they serve, so that a flat netlist
# with paths still reports by lane.
set_keep_hierarchy -all -across

read_rtl -top $top -parameter LANES=$lanes $sources
read_sdc -read_dir /opt/signoff $sdc

# Clock gates are instantiated by the wrappers; keep every one, also those
# whose enable the constraints make constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# ----------------------------------------------------------------------------
# Clock gating
# ----------------------------------------------------------------------------

# ASAP7 has no flop with an enable, so every register enable would cost a
# multiplexer a bit. Enables shared by at least gate_bits registers get a
# gate instead. A synchronous reset stays in the gate's enable (rst | en),
# so that gated registers still see their reset. Up to gate_max registers
# share one gate, because every gate's clock pin and the trunk that reaches
# it switch in every cycle (run power-2).
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits $gate_bits -max_bits $gate_max

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

file mkdir $reports
synthesize -effort $effort -stages $stages

report_results                > $reports/synth_results.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_cell_usage -flat       > $reports/synth_cells.txt
report_checks -path_count 20  > $reports/synth_checks.txt

write_register_record -flat $reports/synth_registers.tsv
write_hints $hints
write_netlist -flat -paths $netlist
