# ============================================================================
# report_place.tcl    Cell counts and slow-corner timing after placement
# ============================================================================

set results $::env(ORFS_RESULTS)
set reports $::env(PLACE_REPORTS)
set platform $::env(PLATFORM_DIR)

foreach library $::env(SLOW_LIBS) {
  read_liberty $library
}
read_db $results/3_place.odb
read_sdc $results/3_place.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Cell counts
# ----------------------------------------------------------------------------

set block  [ord::get_db_block]
set counts [dict create placed 0 flops 0 clock_gates 0 macros 0 taps 0 R 0 L 0 SL 0]
set lanes  [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
    dict incr counts taps
    continue
  }
  dict incr counts placed
  if {[[$inst getMaster] isBlock]} {
    dict incr counts macros
    continue
  }
  if {[string match SDFH* $master] || [string match DFF* $master]} {
    dict incr counts flops
  }
  if {[string match ICG* $master]} {
    dict incr counts clock_gates
  }
  regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour
  dict incr counts $flavour
  if {[regexp {^u_lane\\?\[([0-9]+)\\?\]} [$inst getName] -> lane]} {
    dict incr lanes "$lane cells"
    if {$flavour eq "SL"} {
      dict incr lanes "$lane slvt"
    }
  }
}

set cells [expr {[dict get $counts placed] - [dict get $counts macros]}]
set report [open $reports/place_summary.txt w]
puts $report "Placed cells (taps and fill excluded):   [dict get $counts placed]"
puts $report "  macros                               [dict get $counts macros]"
puts $report "  scan flops                           [dict get $counts flops]"
puts $report "  clock gates                          [dict get $counts clock_gates]"
puts $report "Taps and end caps:                      [dict get $counts taps]"
foreach flavour {R L SL} name {RVT LVT SLVT} {
  puts $report [format "%-5s cells  %7d  %5.1f%%" $name [dict get $counts $flavour] \
                  [expr {100.0 * [dict get $counts $flavour] / $cells}]]
}
close $report

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------

report_wns -digits 1                                      > $reports/place_timing.txt
report_tns -digits 1                                     >> $reports/place_timing.txt
report_check_types -max_slew -max_capacitance -violators >> $reports/place_timing.txt
report_checks -path_delay max -group_path_count 10 -format end >> $reports/place_timing.txt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 \
  > $reports/place_paths.txt
report_checks -path_delay max -from [get_clocks clk] -to [get_clocks clk_reg] -digits 1 \
  >> $reports/place_paths.txt
report_checks -path_delay max -through [get_pins -hierarchical u_lane*acc*] -digits 1 \
  >> $reports/place_paths.txt

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

# A lane's loop ends at its accumulator registers (acc_re, acc_im).
set report [open $reports/place_lanes.txt w]
puts $report "Lane  cells  SLVT  SLVT share  loop slack (ps)"
foreach key [lsort [dict keys $lanes "* cells"]] {
  set lane [lindex $key 0]
  set slvt [expr {[dict exists $lanes "$lane slvt"] ? [dict get $lanes "$lane slvt"] : 0}]
  set loop_slack 1e9
  foreach pin [get_pins u_lane?$lane?.u_lane.acc_*/D] {
    set loop_slack [expr {min($loop_slack, [get_property $pin slack_max])}]
  }
  puts $report [format "%4d  %5d  %4d  %9.1f%%  %15.1f" $lane [dict get $lanes $key] $slvt \
                  [expr {100.0 * $slvt / [dict get $lanes $key]}] $loop_slack]
}
close $report
