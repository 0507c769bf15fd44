# ============================================================================
# cts_repair.tcl    Clock balance, constraints on the built tree, repair
# ============================================================================

# ----------------------------------------------------------------------------
# clk_reg against clk
# ----------------------------------------------------------------------------

# The tree builder balances each clock alone, and clk_reg, with a few
# hundred registers, comes out far earlier than clk. Buffers go in at the
# clk_reg port until the mean arrivals at the registers of the two clocks
# lie within half a buffer's delay, so that transfers between the domains
# see no skew from the trees.
proc mean_register_arrival {clock} {
  set sum   0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock] ||
        [string match ICG* [get_property [get_property $pin instance] ref_name]]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_name $clocks] eq $clock} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  expr {$sum / $count}
}

set delay_cell BUFx4_ASAP7_75t_R
estimate_parasitics -placement
set core_mean     [mean_register_arrival clk]
set register_mean [mean_register_arrival clk_reg]
puts [format "cts_repair: mean register arrival clk %.1f ps, clk_reg %.1f ps" $core_mean $register_mean]

set step 0.0
for {set count 0} {$count < 40} {incr count} {
  if {$core_mean - $register_mean <= $step / 2} {
    break
  }
  set root [get_nets -of_objects [get_ports clk_reg]]
  insert_buffer -net $root -buffer_cell $delay_cell -buffer_name clk_reg_delay -net_name clk_reg_delay
  estimate_parasitics -placement
  set previous      $register_mean
  set register_mean [mean_register_arrival clk_reg]
  set step          [expr {$register_mean - $previous}]
}
puts [format "cts_repair: %d buffers at clk_reg, mean register arrival clk %.1f ps, clk_reg %.1f ps" \
        $count $core_mean $register_mean]

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which exists
# only once the tree is built. Reading the constraints again makes the
# clocks ideal, so they are propagated again.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# The router's timer gives a net that set_case_analysis holds no slew at
# all, so the scan-enable tree, held in both modes, would be neither checked
# nor repaired, although sign-off's timer checks it in both. The held inputs
# are therefore freed for the electrical repair and held again after it.
proc held_inputs {} {
  set held {}
  foreach port [all_inputs] {
    set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} {
      lappend held [list $port $value]
    }
  }
  return $held
}

proc free_inputs {held} {
  foreach item $held {
    unset_case_analysis [lindex $item 0]
  }
}

proc hold_inputs {held} {
  foreach item $held {
    set_case_analysis [lindex $item 1] [lindex $item 0]
  }
}

set held [held_inputs]
free_inputs $held
repair_design
hold_inputs $held
puts "cts_repair: electrical repair with [llength $held] held inputs free"

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
