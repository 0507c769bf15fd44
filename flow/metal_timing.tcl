# ============================================================================
# metal_timing.tcl    Slack through the spares of a metal-only change
# ============================================================================

# One corner a session, as sign-off times them: setup at the slow corner,
# hold at the fast one. The used spares are named in the stage log.

read_db $::env(METAL_ODB)
foreach library $::env(METAL_LIBS) {
  read_liberty $library
}
set ::clock_tree_built 1
read_sdc $::env(METAL_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
eval $::env(METAL_TIMER_SETUP)

# The technology LEF gives the cuts no resistance; these are the kit's
# values in ohms a cut, as sign-off takes them.
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2} {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# The block's own figures are sign-off's, which holds scan_en by case
# analysis and times the macros with their derate; only paths through the
# spares are reported here.
set check $::env(METAL_CHECK)
set delay [expr {$check eq "setup" ? "max" : "min"}]

proc metal_slack {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1]
  if {[llength $ends] == 0} {
    return "none"
  }
  format "%.1f" [get_property [lindex $ends 0] slack]
}

set log [open $::env(METAL_LOG)]
set spares [regexp -all -inline -line {^stop_edit spare (\S+): (\S+) } [read $log]]
close $log
foreach {line role inst} $spares {
  set master [[[[ord::get_db_block] findInst $inst] getMaster] getName]
  if {[string match TIE* $master]} {
    puts "metal_timing $check $role $inst: constant, no path"
  } elseif {[string match SDFH* $master]} {
    puts "metal_timing $check $role $inst: to D [metal_slack -path_delay $delay -to [get_pins $inst/D]],\
          from QN [metal_slack -path_delay $delay -from [get_pins $inst/CLK]]"
  } else {
    puts "metal_timing $check $role $inst: through Y [metal_slack -path_delay $delay -through [get_pins $inst/Y]]"
  }
}
