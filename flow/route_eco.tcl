# ============================================================================
# route_eco.tcl    Timing ECO on the routed layout
# ============================================================================

# Repair after global routing works on estimated wires. Once the layout is
# routed, it is extracted and read at both corners, and whatever still
# misses is repaired here: setup under 0, hold under the flow's hold margin,
# and slew or capacitance over the limits. Only the cells and nets that the
# repair touches are placed and routed again, and nothing changes when
# nothing misses.

set eco_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
set eco_hold_margin $::env(ROUTE_ECO_HOLD_MARGIN)
set eco_hold_args   [expr {[info exists ::env(ROUTE_ECO_HOLD_ARGS)] ? $::env(ROUTE_ECO_HOLD_ARGS) : ""}]

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The technology LEF gives the cuts no resistance; these are the kit's
# values in ohms a cut, as sign-off takes them. An extraction is read for
# each corner, since one read annotates only one corner of the session.
proc eco_extract {spef} {
  foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2} {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# The router's timer gives a net that set_case_analysis holds no slew at
# all, so the scan-enable tree, held in both modes, would be neither checked
# nor repaired, although sign-off's timer checks it in both. The held inputs
# are therefore freed for the electrical count and repair, and held again
# after them.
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

proc eco_report {stage} {
  set setup [worst_slack -max]
  set hold  [worst_slack -min]
  set held  [held_inputs]
  free_inputs $held
  set slews [sta::max_slew_violation_count]
  set caps  [sta::max_capacitance_violation_count]
  hold_inputs $held
  puts [format "route_eco %s: setup %.1f ps, hold %.1f ps, slew misses %d, capacitance misses %d" \
          $stage $setup $hold $slews $caps]
  return [list $setup $hold $slews $caps]
}

# The router keeps a net's old wires unless they are taken away, so every
# net on a cell that the repair adds, resizes, moves or removes loses its
# wires before routing again.
proc eco_cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
    dict set state [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] $nets]
  }
  return $state
}

proc eco_unroute_changed {before} {
  set block [ord::get_db_block]
  set after [eco_cell_state]
  set changed {}
  dict for {name cell} $after {
    if {![dict exists $before $name] || [lrange [dict get $before $name] 0 2] ne [lrange $cell 0 2]} {
      lappend changed {*}[lindex $cell 3]
      if {[dict exists $before $name]} {
        lappend changed {*}[lindex [dict get $before $name] 3]
      }
    }
  }
  dict for {name cell} $before {
    if {![dict exists $after $name]} {
      lappend changed {*}[lindex $cell 3]
    }
  }
  set count 0
  foreach name [lsort -unique $changed] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "route_eco: wires taken off $count nets"
}

eco_extract $eco_spef
lassign [eco_report before] setup hold slews caps

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

if {$setup < 0 || $hold < $eco_hold_margin || $slews > 0 || $caps > 0} {
  set cells_before [eco_cell_state]
  global_route -start_incremental

  if {$slews > 0 || $caps > 0} {
    set held [held_inputs]
    free_inputs $held
    repair_design
    hold_inputs $held
  }
  if {$setup < 0} {
    repair_timing -setup -setup_margin 0
  }
  if {$hold < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_hold_args
  }
  detailed_placement
  check_placement -verbose

  eco_unroute_changed $cells_before
  global_route -end_incremental
  detailed_route {*}$::all_args

  eco_extract $eco_spef
  eco_report after
} else {
  puts "route_eco: nothing to repair"
}
