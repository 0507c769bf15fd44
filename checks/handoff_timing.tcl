# ============================================================================
# handoff_timing.tcl    Port timing of the routed block at one corner
# ============================================================================

# One corner is loaded a session, as for the timing models. Each port is
# timed from a port delay of 0 against its clock pin, which is how the models
# state their arcs: setup and hold at the input, clock-to-output at the
# output with the constraints' 10 fF load.

foreach lef $::env(TIMING_LEFS) {
  read_lef $lef
}
foreach library $::env(TIMING_LIBS) {
  read_liberty $library
}
read_verilog $::env(TIMING_NETLIST)
link_design $::env(TIMING_TOP)
read_spef $::env(TIMING_SPEF)

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Port delays of 0
# ----------------------------------------------------------------------------

# The constraints come without their port delays, since the port budgets
# tie them to reference pins, and such a delay cannot be replaced.
set inputs  [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^clk(_reg)?$}]
set outputs [lmap port [all_outputs] {get_full_name $port}]

proc picoseconds {seconds} {
  format %.2f [sta::time_sta_ui $seconds]
}

set start [clock seconds]
set channel [open $::env(TIMING_OUT) w]
puts $channel "port\tclock\tcheck\tedge\tps"

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Setup is the data delay to the register less the capture clock's latency,
# plus the register's setup time. Hold is the capture latency less the data
# delay, plus the hold time. Both take the worst register that the port
# reaches in the clock's domain.
foreach clock {clk clk_reg} {
  set_input_delay 0 -clock $clock [get_ports $inputs]
  foreach port $inputs {
    foreach edge {rise fall} {
      foreach end [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] \
                     -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
        if {![$end is_check]} {
          continue
        }
        set arrival [$end data_arrival_time]
        set latency [$end target_clk_delay]
        set margin  [$end margin]
        if {[$end min_max] eq "max"} {
          puts $channel "$port\t$clock\tsetup\t$edge\t[picoseconds [expr {$arrival - $latency + $margin}]]"
        } else {
          puts $channel "$port\t$clock\thold\t$edge\t[picoseconds [expr {$latency - $arrival + $margin}]]"
        }
      }
    }
  }
  unset_input_delay [get_ports $inputs]
}

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

# Clock-to-output runs from the clock pin's edge to the port, through the
# tree, the launching register and the logic after it.
foreach clock {clk clk_reg} {
  set_output_delay 0 -clock $clock [get_ports $outputs]
  foreach port $outputs {
    foreach edge {rise fall} {
      foreach end [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] \
                     -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
        set check [expr {[$end min_max] eq "max" ? "late" : "early"}]
        puts $channel "$port\t$clock\tclock_to_output_$check\t$edge\t[picoseconds [$end data_arrival_time]]"
      }
    }
  }
  unset_output_delay [get_ports $outputs]
}

# ----------------------------------------------------------------------------
# Clock tree paths
# ----------------------------------------------------------------------------

# The earliest and latest arrival of each clock at its registers and macros,
# from the clock pin's edge, as the models' clock tree path arcs state them.
foreach clock {clk clk_reg} {
  sta::redirect_string_begin
  report_clock_latency -clock [get_clocks $clock] -digits 3
  set report [sta::redirect_string_end]
  foreach edge {rise fall} {
    if {![regexp "$edge -> $edge\\n.*?\\n\\s*(\\S+)\\s+(\\S+)\\s+latency\\n" $report -> early late]} {
      error "handoff_timing: no $edge latency of $clock in\n$report"
    }
    puts $channel "$clock\t$clock\tmin_clock_tree_path\t$edge\t$early"
    puts $channel "$clock\t$clock\tmax_clock_tree_path\t$edge\t$late"
  }
}

close $channel
puts "handoff_timing: [expr {[clock seconds] - $start}] s for the ports"
puts "handoff_timing: wrote $::env(TIMING_OUT)"
