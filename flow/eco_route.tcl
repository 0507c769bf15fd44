# ============================================================================
# eco_route.tcl    Route, time and fill the release 1.2 patch
# ============================================================================

# The release 1.1 database is read again and the patch is applied inside an
# incremental global route, so that only the nets that it touches get new
# guides and wires. Repair afterwards may size and buffer only the patch's
# own cells and nets; every other cell is dont_touch.

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

define_corners slow fast
foreach library $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(ECO_START_ODB)

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Timer settings that make the router's timer read as sign-off's does
if {![info exists ::env(ECO_TIMER_SETUP)]} {
  error "eco_route: no ECO_TIMER_SETUP from the make include"
}
eval $::env(ECO_TIMER_SETUP)

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7

# ----------------------------------------------------------------------------
# Extraction and report
# ----------------------------------------------------------------------------

# The technology LEF gives the cuts no resistance; these are the kit's
# values in ohms a cut, as sign-off takes them.
proc eco_extract {spef} {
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
proc eco_report {stage} {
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
  puts [format "eco_route %s: setup %.1f ps, hold %.1f ps, slew misses %d, capacitance misses %d" \
          $stage $setup $hold $slews $caps]
  return [list $setup $hold $slews $caps]
}

proc eco_route_touched {} {
  set block [ord::get_db_block]
  set count 0
  foreach name $::eco_touched_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "eco_route: wires taken off $count of [llength $::eco_touched_nets] touched nets"
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer M7 -verbose 1
}

# ----------------------------------------------------------------------------
# Patch and route
# ----------------------------------------------------------------------------

global_route -start_incremental
source $::env(PROJECT_DIR)/flow/eco_edit.tcl
eco_route_touched

set spef $::env(ECO_RESULTS)/eco_route.spef
eco_extract $spef
lassign [eco_report routed] setup hold slews caps

# ----------------------------------------------------------------------------
# Repair of the patch
# ----------------------------------------------------------------------------

set new_names [lmap inst $::eco_new_insts {$inst getName}]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$inst getName] ni $new_names && ![[$inst getMaster] isFiller]} {
    set_dont_touch [$inst getName]
  }
}
# Repair may also buffer the block's nets that the patch joined, clocks
# aside, so that a hold cell can go in front of a new load.
proc eco_clock_net {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
set repairable [dict create]
foreach name $::eco_touched_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![eco_clock_net $net]} {
    dict set repairable $name 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $repairable [$net getName]] && ![$net isSpecial]} {
    set_dont_touch [$net getName]
  }
}

if {$setup < 0 || $hold < $::env(ECO_HOLD_MARGIN) || $slews > 0 || $caps > 0} {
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
  if {$hold < $::env(ECO_HOLD_MARGIN)} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only
  }

  # Only cells that the repair added or sized move in legalization.
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getName] ni $new_names &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set ::eco_touched_nets {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] || [$inst getName] in $new_names} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend ::eco_touched_nets [[$iterm getNet] getName]
        }
      }
    }
  }
  set ::eco_touched_nets [lsort -unique $::eco_touched_nets]
  eco_route_touched
  eco_extract $spef
  eco_report repaired
} else {
  puts "eco_route: nothing to repair"
}

# ----------------------------------------------------------------------------
# Clock arrival at the new registers
# ----------------------------------------------------------------------------

# Each group of new flops is set against the registers of the release 1.1
# leaf that it was hung beside, at the slow corner.
proc eco_arrivals {pins} {
  set values [lmap pin $pins {get_property $pin arrival_max_rise}]
  format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

foreach {group neighbour} {cfg_min_gain {u_csr.b_resp[1]$_DFFE_PP_} dec_min_gain {u_seq.dec_stop_rule$_DFFE_PP_}} {
  set new_pins {}
  foreach inst $::eco_new_insts {
    if {[string first ".$group" [$inst getName]] >= 0} {
      lappend new_pins [sta::find_pin "[$inst getName]/CLK"]
    }
  }
  set leaf [[[$block findInst $neighbour] findITerm CLK] getNet]
  set old_pins {}
  foreach iterm [$leaf getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && $name ni $new_names && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend old_pins [sta::find_pin "$name/CLK"]
    }
  }
  puts "eco_route clock: $group [llength $new_pins] flops at [eco_arrivals $new_pins],\
        [llength $old_pins] registers of [$leaf getName] at [eco_arrivals $old_pins]"
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(ECO_RESULTS)/6_1_fill.odb
