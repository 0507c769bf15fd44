# ============================================================================
# handoff_views.tcl    Timing model and abstract of the routed block
# ============================================================================

# One corner is loaded a session. With several corners loaded, the fast
# model takes the slow corner's clock-to-output, which hides hold misses at
# the chip level.

foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)

# The constraints come without set_driving_cell. A driving cell on the
# clock port is counted into every arc of the model, so the chip level would
# read the block's hold as better than flat timing does.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# The router's timer by default times the inputs of a gate that one net
# drives as switching together, and sign-off's timer takes them one at a
# time. The make include turns that off here, and must name the timer's
# settings even where there are none. With it on, the hold arcs behind the
# channel receiver's AO32 cells, whose A2 and A3 share a net, came out up to
# 15 ps pessimistic (run handoff-3).
if {![info exists ::env(VIEWS_TIMER_SETUP)]} {
  error "handoff_views: no VIEWS_TIMER_SETUP from the make include"
}
eval $::env(VIEWS_TIMER_SETUP)

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The technology LEF gives the cuts no resistance; these are the kit's
# values in ohms a cut, as sign-off takes them.
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2} {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VIEWS_SPEF_OUT)
read_spef $::env(VIEWS_SPEF_OUT)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1

write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name $::env(VIEWS_CELL) $::env(VIEWS_LIB_OUT)

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

# write_timing_model puts the constraints' derates into the setup, hold,
# pulse width and period arcs, but writes the clock-to-output and clock tree
# arcs underated. Those are scaled here by the global derates, the late
# factor on the maximum arc and the early one on the minimum arc, which the
# writer marks with an sdf_cond. The port paths pass no macro, and cells and
# nets share one factor, so the scaled arc equals the derated path. The
# chip then applies no derate of its own to the block's arcs.
proc sdc_derate {text side kind} {
  if {![regexp -line "^set_timing_derate\\s+-$side\\s+-${kind}_delay\\s+(\\S+)\\s*\$" $text -> factor]} {
    error "handoff_views: no global $side $kind derate in the constraints"
  }
  return $factor
}

set channel [open $::env(VIEWS_SDC)]
set constraints [read $channel]
close $channel
set late  [sdc_derate $constraints late cell]
set early [sdc_derate $constraints early cell]
if {[sdc_derate $constraints late net] != $late || [sdc_derate $constraints early net] != $early} {
  error "handoff_views: cell and net derates differ, so one factor cannot stand for a path"
}

proc scale_values {line factor} {
  if {![regexp {^([^"]*")([^"]*)(".*)$} $line -> head body tail]} {
    error "handoff_views: unread table row '$line'"
  }
  set numbers {}
  foreach value [split $body ","] {
    lappend numbers [format %.2f [expr {$value * $factor}]]
  }
  return "$head[join $numbers ,]$tail"
}

set channel [open $::env(VIEWS_LIB_OUT)]
set lines [split [read $channel] "\n"]
close $channel

set output {}
set group {}
set scaled 0
foreach line $lines {
  if {[regexp {^library ?\(} $line]} {
    lappend output $line [format "  /* Delays include the block's derates: %s late and %s early on cells and nets, as in its constraints. */" $late $early]
    continue
  }
  if {[regexp {^      timing\(\) \{} $line]} {
    set group [list $line]
    continue
  }
  if {$group eq ""} {
    lappend output $line
    continue
  }
  lappend group $line
  if {$line ne "      \}"} {
    continue
  }

  # A whole timing group is read; scale its delay tables if it is one of the
  # underated kinds.
  set text [join $group "\n"]
  set factor 1.0
  if {[regexp {timing_type : (rising_edge|falling_edge);} $text]} {
    set factor [expr {[string match *sdf_cond* $text] ? $early : $late}]
  } elseif {[string match "*timing_type : max_clock_tree_path;*" $text]} {
    set factor $late
  } elseif {[string match "*timing_type : min_clock_tree_path;*" $text]} {
    set factor $early
  }
  set in_delay 0
  foreach entry $group {
    if {[regexp {^\s+cell_(rise|fall)\(} $entry]} {
      set in_delay 1
    } elseif {[regexp {^\s+\}$} $entry]} {
      set in_delay 0
    } elseif {$in_delay && $factor != 1.0 && [regexp {^\s*(values\()?"} $entry]} {
      set entry [scale_values $entry $factor]
      incr scaled
    }
    lappend output $entry
  }
  set group {}
}
if {$scaled == 0} {
  error "handoff_views: no clock-to-output or clock tree arc found to derate"
}
puts "handoff_views: $scaled table rows derated by $late late and $early early"

set channel [open $::env(VIEWS_LIB_OUT) w]
puts -nonewline $channel [join $output "\n"]
close $channel

# The model carries no leakage, so the corner's total from the power report,
# macros included, is written into its cell group in the unit of 1 pW.
set power_file [file rootname $::env(VIEWS_LIB_OUT)]_power.json
report_power -digits 6 -format json > $power_file
set channel [open $power_file]
set power [read $channel]
close $channel
if {![regexp {"Total":\s*\{[^\}]*"leakage":\s*([-+0-9.eE]+)} $power -> leakage]} {
  error "handoff_views: no total leakage in $power_file"
}
puts [format "handoff_views: leakage %.4f mW" [expr {$leakage * 1e3}]]

set channel [open $::env(VIEWS_LIB_OUT)]
set model [read $channel]
close $channel
set cell_head "cell (\"$::env(VIEWS_CELL)\") \{"
set at [string first $cell_head $model]
if {$at < 0} {
  error "handoff_views: no cell group $::env(VIEWS_CELL) in $::env(VIEWS_LIB_OUT)"
}
set at [expr {$at + [string length $cell_head]}]
set model [string range $model 0 $at-1][format "\n    cell_leakage_power : %.0f;" [expr {$leakage * 1e12}]][string range $model $at end]
set channel [open $::env(VIEWS_LIB_OUT) w]
puts -nonewline $channel $model
close $channel

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The router's abstract blocks every layer in use over the whole die.
# flow/handoff_lef.py then opens it around the pins and in the reserved M7
# bands, and marks the clock pins.
if {[info exists ::env(VIEWS_LEF_OUT)] && $::env(VIEWS_LEF_OUT) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF_OUT)
}
