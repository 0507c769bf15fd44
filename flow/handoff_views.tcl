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

# Clock-to-output of each output at the constraints' load, from the clock
# pin's edge, for the load correction below
foreach clock {clk clk_reg} {
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach end [find_timing_paths -from [get_clocks $clock] -${edge}_to $port \
                     -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
        set port_arrival($name,$clock,[$end min_max],$edge) [sta::time_sta_ui [$end data_arrival_time]]
      }
    }
  }
}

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

# ----------------------------------------------------------------------------
# Load correction
# ----------------------------------------------------------------------------

# A clock-to-output table has load points at the pin's own capacitance and at
# 11.52, 23.04, 46.08 and 92.16 fF, and the delay bends between them, so a
# chip that interpolates it at the 10 fF of the constraints read a late arc
# up to 0.42 ps early. Where the table falls short of the session's own
# timing of the port at that load and no clock slew, the two load points
# around it move by the difference in every row: up for a late arc, down for
# an early one. A difference beyond max_shift is no bend of the table, and
# stops the run.
set max_shift 2.0
if {![regexp -line {^set_load\s+([\d.]+)\s+\[all_outputs\]} $constraints -> port_load]} {
  error "handoff_views: no output load in the constraints"
}

set load_points [dict create]
set template ""
foreach line $lines {
  if {[regexp {^\s*lu_table_template\((\S+)\)} $line -> template]} {
    set variables {}
  } elseif {$template ne "" && [regexp {variable_(\d) : (\S+);} $line -> index variable]} {
    dict set variables $index $variable
  } elseif {$template ne "" && [regexp {index_(\d)\("([^"]*)"\)} $line -> index points]} {
    if {[dict exists $variables $index] && [dict get $variables $index] eq "total_output_net_capacitance"} {
      dict set load_points $template [split $points ","]
    }
  } elseif {$template ne "" && [regexp {^\s*\}} $line]} {
    set template ""
  }
}

# Shifts the two load points around the load in every row of one table,
# given as its lines, and returns the lines and the shift.
proc shift_at_load {rows points load target late} {
  set table {}
  foreach row $rows {
    regexp {^([^"]*")([^"]*)(".*)$} $row -> head body tail
    lappend table [list $head [split $body ","] $tail]
  }
  set column 0
  while {$column < [llength $points] - 2 && $load > [lindex $points $column+1]} {
    incr column
  }
  set x0 [lindex $points $column]
  set x1 [lindex $points $column+1]
  set first [lindex $table 0 1]
  set y0 [lindex $first $column]
  set y1 [lindex $first $column+1]
  set model [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
  set shift [expr {$target - $model}]
  if {($late && $shift <= 0) || (!$late && $shift >= 0)} {
    return [list $rows 0.0]
  }
  set result {}
  foreach entry $table {
    lassign $entry head values tail
    foreach index [list $column [expr {$column + 1}]] {
      lset values $index [format %.2f [expr {[lindex $values $index] + $shift}]]
    }
    lappend result "$head[join $values ,]$tail"
  }
  return [list $result $shift]
}

set output {}
set group {}
set scaled 0
set shifted 0
set largest_shift 0.0
set pin ""
foreach line $lines {
  if {[regexp {^library ?\(} $line]} {
    lappend output $line [format "  /* Delays include the block's derates: %s late and %s early on cells and nets, as in its constraints. */" $late $early]
    continue
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set pin_capacitance ""
  } elseif {$group eq "" && [regexp {^\s*capacitance : ([\d.]+);} $line -> capacitance]} {
    set pin_capacitance $capacitance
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
  set clock_to_output [regexp {timing_type : (rising_edge|falling_edge);} $text]
  regexp {related_pin : "([^"]+)";} $text -> related
  set kind [expr {[string match *sdf_cond* $text] ? "min" : "max"}]
  set in_delay 0
  set rows {}
  foreach entry $group {
    if {[regexp {^\s+cell_(rise|fall)\((\S+)\)} $entry -> edge template]} {
      set in_delay 1
    } elseif {$in_delay && [regexp {^\s+\}$} $entry]} {
      set in_delay 0
      set key "$pin,$related,$kind,$edge"
      if {$clock_to_output && [info exists port_arrival($key)] && [dict exists $load_points $template]} {
        lassign [shift_at_load $rows [dict get $load_points $template] [expr {$pin_capacitance + $port_load}] \
                   $port_arrival($key) [expr {$kind eq "max"}]] rows shift
        if {abs($shift) > $max_shift} {
          error "handoff_views: $pin $kind $edge to $related, table $shift ps off the port's timing"
        }
        if {$shift != 0.0} {
          incr shifted
          set largest_shift [expr {max($largest_shift, abs($shift))}]
        }
      }
      lappend output {*}$rows $entry
      set rows {}
      continue
    } elseif {$in_delay && [regexp {^\s*(values\()?"} $entry]} {
      if {$factor != 1.0} {
        set entry [scale_values $entry $factor]
        incr scaled
      }
      lappend rows $entry
      continue
    }
    lappend output $entry
  }
  set group {}
}
if {$scaled == 0} {
  error "handoff_views: no clock-to-output or clock tree arc found to derate"
}
puts "handoff_views: $scaled table rows derated by $late late and $early early"
puts [format "handoff_views: %d clock-to-output tables moved at %s fF, by up to %.2f ps" $shifted $port_load $largest_shift]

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
