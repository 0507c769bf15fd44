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

# The model's setup and hold arcs include the constraints' derates, its
# clock-to-output arcs do not, so the chip derates those as any cell's
# (integration notes, Section 2).
write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name $::env(VIEWS_CELL) $::env(VIEWS_LIB_OUT)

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

# Every layer in use is blocked over the whole die, except the reserved M7
# bands, which stay open for the chip's carrier buses. The bands are the
# gaps of the M7 track grid, so the obstruction on M7 is rewritten to cover
# only the spans that have tracks.
proc m7_track_spans {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer M7]]
  set spans {}
  for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
    lassign [$grid getGridPatternX $index] origin count step
    set half [expr {$step / 2}]
    lappend spans [expr {double($origin - $half) / $dbu}] \
                  [expr {double($origin + ($count - 1) * $step + $half) / $dbu}]
  }
  return $spans
}

proc write_block_abstract {file_name} {
  write_abstract_lef -bloat_occupied_layers $file_name

  set height [expr {double([[[ord::get_db_block] getDieArea] yMax]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set channel [open $file_name]
  set lines [split [read $channel] "\n"]
  close $channel

  set output {}
  set in_obstruction 0
  set skip_m7 0
  foreach line $lines {
    set word [lindex [string trim $line] 0]
    if {$word eq "OBS"} {
      set in_obstruction 1
    } elseif {$in_obstruction && $word eq "END"} {
      set in_obstruction 0
      set skip_m7 0
    } elseif {$in_obstruction && $word eq "LAYER"} {
      set skip_m7 [expr {[lindex [string trim $line] 1] eq "M7"}]
      if {$skip_m7} {
        lappend output $line
        foreach {x_low x_high} [m7_track_spans] {
          lappend output [format "     RECT  %.3f 0 %.3f %.3f ;" $x_low $x_high $height]
        }
        continue
      }
    }
    if {$skip_m7 && $word eq "RECT"} {
      continue
    }
    lappend output $line
  }

  set channel [open $file_name w]
  puts -nonewline $channel [join $output "\n"]
  close $channel
}

if {[info exists ::env(VIEWS_LEF_OUT)] && $::env(VIEWS_LEF_OUT) ne ""} {
  write_block_abstract $::env(VIEWS_LEF_OUT)
}
