# ============================================================================
# spare_route.tcl    Route, time and fill the spare cells
# ============================================================================

# The routed database is read again and the spares are added inside an
# incremental global route, so that only the nets that they touch get new
# guides and wires. Repair afterwards may buffer only those nets; every
# cell of the routed database and every spare is dont_touch.

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

define_corners slow fast
foreach library $::env(SPARE_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(SPARE_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(SPARE_START_ODB)

set ::clock_tree_built 1
read_sdc $::env(SPARE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Timer settings that make the router's timer read as sign-off's does
if {![info exists ::env(SPARE_TIMER_SETUP)]} {
  error "spare_route: no SPARE_TIMER_SETUP from the make include"
}
eval $::env(SPARE_TIMER_SETUP)

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7

# ----------------------------------------------------------------------------
# Extraction and report
# ----------------------------------------------------------------------------

# The technology LEF gives the cuts no resistance; these are the kit's
# values in ohms a cut, as sign-off takes them.
proc spare_extract {spef} {
  foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2} {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# The scan-enable tree is held by case analysis, and the router's timer
# then gives it no slew, so held inputs are freed for the electrical count.
proc spare_report {stage} {
  set held {}
  foreach port [all_inputs] {
    set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} {
      lappend held [list $port $value]
      unset_case_analysis $port
    }
  }
  set slews [sta::max_slew_violation_count]
  set caps  [sta::max_capacitance_violation_count]
  foreach item $held {
    set_case_analysis [lindex $item 1] [lindex $item 0]
  }
  set setup [worst_slack -max]
  set hold  [worst_slack -min]
  puts [format "spare_route %s: setup %.1f ps, hold %.1f ps, slew misses %d, capacitance misses %d" \
          $stage $setup $hold $slews $caps]
  return [list $setup $hold $slews $caps]
}

proc spare_route_touched {} {
  set block [ord::get_db_block]
  set count 0
  foreach name $::spare_touched_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "spare_route: wires taken off $count of [llength $::spare_touched_nets] touched nets"
  global_route -end_incremental
  detailed_route -output_drc $::env(SPARE_REPORTS)/spare_route_drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer M7 -verbose 1
}

# ----------------------------------------------------------------------------
# Spares and route
# ----------------------------------------------------------------------------

# Marks of dont_touch left in the database are cleared for the edit and
# set again before repair.
foreach inst [[ord::get_db_block] getInsts] {
  $inst setDoNotTouch 0
}
foreach net [[ord::get_db_block] getNets] {
  $net setDoNotTouch 0
}

global_route -start_incremental
source $::env(PROJECT_DIR)/flow/spare_edit.tcl
spare_route_touched

set spef $::env(SPARE_RESULTS)/spare_route.spef
spare_extract $spef
lassign [spare_report routed] setup hold slews caps

# ----------------------------------------------------------------------------
# Repair of the touched nets
# ----------------------------------------------------------------------------

# Repair may buffer the block's nets that the spares joined, clocks and
# ties aside, so that a hold cell can go in front of a new scan input.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    set_dont_touch [$inst getName]
  }
}
proc spare_clock_net {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
set repairable [dict create]
foreach name $::spare_touched_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![spare_clock_net $net] && ![string match spare_*_low $name]} {
    dict set repairable $name 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $repairable [$net getName]] && ![$net isSpecial]} {
    set_dont_touch [$net getName]
  }
}

if {$setup < 0 || $hold < $::env(SPARE_HOLD_MARGIN) || $slews > 0 || $caps > 0} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  global_route -start_incremental
  if {$slews > 0 || $caps > 0} {
    repair_design
  }
  if {$setup < 0} {
    repair_timing -setup -setup_margin 0
  }
  if {$hold < $::env(SPARE_HOLD_MARGIN)} {
    repair_timing -hold -hold_margin $::env(SPARE_HOLD_MARGIN) -hold_missed_only
  }

  # Only cells that the repair added move in legalization.
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set ::spare_touched_nets {}
  set added 0
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      incr added
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend ::spare_touched_nets [[$iterm getNet] getName]
        }
      }
    }
  }
  puts "spare_route: repair added $added cells"
  set ::spare_touched_nets [lsort -unique $::spare_touched_nets]
  spare_route_touched
  spare_extract $spef
  spare_report repaired
} else {
  puts "spare_route: nothing to repair"
}

# ----------------------------------------------------------------------------
# Clock arrival at the spare flops
# ----------------------------------------------------------------------------

# Each cluster's flops are set against the flops that the gates and leaf
# buffers on the same feed net clock, through any buffers behind them, at
# the slow corner.
proc spare_arrivals {pins} {
  if {[llength $pins] == 0} {
    return "no arrival"
  }
  set values [lmap pin $pins {get_property $pin arrival_max_rise}]
  format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

proc spare_sinks {net depth} {
  set pins {}
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal] || [string match spare_* [$inst getName]]} {
      continue
    }
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend pins [sta::find_pin "[$inst getName]/CLK"]
    } elseif {$depth > 0} {
      foreach output {GCLK Y} {
        set iterm [$inst findITerm $output]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          lappend pins {*}[spare_sinks [$iterm getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $pins
}

foreach cluster $::spare_clusters {
  set new_pins [lmap inst [dict get $cluster flops] {sta::find_pin "[$inst getName]/CLK"}]
  set old_pins [spare_sinks [$block findNet [dict get $cluster feed]] 6]
  puts "spare_route clock: [dict get $cluster tag] [dict get $cluster clock] flops at [spare_arrivals $new_pins],\
        [llength $old_pins] flops below the same feed at [spare_arrivals $old_pins]"
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $::env(SPARE_FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(SPARE_RESULTS)/6_1_fill.odb
