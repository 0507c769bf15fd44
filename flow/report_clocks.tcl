# ============================================================================
# report_clocks.tcl    Clock trees and slack of a stage at one corner
# ============================================================================

foreach library $::env(CLOCK_LIBS) {
  read_liberty $library
}
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# A routed layout is extracted; a placed one takes the estimate of the flow,
# with clock wires on M5.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # The technology LEF gives the cuts no resistance; these are the kit's
  # values in ohms a cut, as sign-off takes them.
  foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2} {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
  }
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Arrivals at every clock pin
# ----------------------------------------------------------------------------

# Every register counts, also those behind one or two clock gates, and the
# SRAMs and the gates themselves are listed apart.
set sinks [dict create]
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  set master [get_property [get_property $pin instance] ref_name]
  if {[string match ICG* $master]} {
    set kind gates
  } elseif {[string match fakeram* $master]} {
    set kind srams
  } elseif {[string match SDF* $master] || [string match DFF* $master]} {
    set kind registers
  } else {
    continue
  }
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  dict lappend sinks "[get_name $clocks] $kind" [list $early $late [get_full_name $pin]]
}

set report [open $::env(CLOCK_REPORT) w]
puts $report [format "%-8s %-10s %6s %9s %9s %9s %9s  %s" \
                Clock Sinks Count "Early" "Mean" "Late" "Spread" "latest sink"]
foreach key [lsort [dict keys $sinks]] {
  lassign $key clock kind
  set items [dict get $sinks $key]
  set earliest 1e9
  set latest  -1e9
  set sum 0.0
  set last ""
  foreach item $items {
    lassign $item early late name
    set earliest [expr {min($earliest, $early)}]
    if {$late > $latest} {
      set latest $late
      set last $name
    }
    set sum [expr {$sum + $late}]
  }
  puts $report [format "%-8s %-10s %6d %9.1f %9.1f %9.1f %9.1f  %s" $clock $kind [llength $items] \
                  $earliest [expr {$sum / [llength $items]}] $latest [expr {$latest - $earliest}] $last]
}
puts $report ""
puts $report "Times in ps at the corner of the libraries read, derates included. Spread is the latest late"
puts $report "arrival less the earliest early one, over all sinks of the kind."
close $report

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

report_worst_slack -max -digits 1 >> $::env(CLOCK_REPORT)
report_tns -digits 1              >> $::env(CLOCK_REPORT)
report_worst_slack -min -digits 1 >> $::env(CLOCK_REPORT)
report_tns -min -digits 1         >> $::env(CLOCK_REPORT)
