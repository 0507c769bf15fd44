# ============================================================================
# report_closure.tcl    Worst paths by class at one corner
# ============================================================================

foreach lef $::env(CLOSURE_LEFS) {
  read_lef $lef
}
suppress_message STA 1212
foreach library $::env(CLOSURE_LIBS) {
  read_liberty $library
}
read_def $::env(CLOSURE_DEF)
read_spef $::env(CLOSURE_SPEF)

# Port budgets count from the built tree.
set ::clock_tree_built 1
read_sdc $::env(CLOSURE_SDC)
set_propagated_clock [all_clocks]

set mode   $::env(CLOSURE_MODE)
set corner $::env(CLOSURE_CORNER)
set check  $::env(CLOSURE_CHECK)
set delay  [expr {$check eq "setup" ? "max" : "min"}]
set count  5
set prefix $::env(CLOSURE_OUT)/${mode}_${corner}_${check}

proc ps {seconds} {
  sta::time_sta_ui $seconds
}

# ----------------------------------------------------------------------------
# Path classes
# ----------------------------------------------------------------------------

set accumulators {}
foreach cell [get_cells -quiet u_lane*] {
  if {[regexp {^u_lane\\?\[[0-9]+\\?\]\.u_lane\.acc_(re|im)\\?\[} [get_full_name $cell]] &&
      [[[sta::sta_to_db_inst $cell] getMaster] isSequential]} {
    lappend accumulators $cell
  }
}
# The loop closes at the accumulators' data pins; their scan inputs belong
# to the chains.
set accumulator_data {}
foreach pin [get_pins -of_objects $accumulators] {
  if {[string match */D [get_full_name $pin]]} {
    lappend accumulator_data $pin
  }
}
set macros [get_cells -quiet -filter "ref_name =~ fakeram*" *]
set inputs [all_inputs -no_clocks]

# Each class is a name, the arguments of find_timing_paths, and whether a
# path that starts or ends at a port leaves it.
if {$mode eq "shift"} {
  set shift_ends [concat [get_pins -hierarchical */SI] [get_ports -quiet scan_out*]]
  set classes [list \
    shift [list -to $shift_ends] 0]
} else {
  set classes [list \
    lane_loop      [list -from $accumulators -to $accumulator_data] 0 \
    macro_read     [list -from $macros] 0 \
    macro_write    [list -to $macros] 0 \
    clk_to_clk_reg [list -from [get_clocks clk] -to [get_clocks clk_reg]] 1 \
    clk_reg_to_clk [list -from [get_clocks clk_reg] -to [get_clocks clk]] 1 \
    input          [list -from $inputs] 0 \
    output         [list -to [all_outputs]] 0 \
    any            [list] 0]
}

# ----------------------------------------------------------------------------
# Collection
# ----------------------------------------------------------------------------

# Path ends are freed by the next search, so everything is copied out of
# them before any arrival is read.
proc collect {delay arguments count ports_out} {
  set rows {}
  set ends [find_timing_paths -path_delay $delay -group_path_count [expr {$ports_out ? 400 : $count}] \
              -endpoint_path_count 1 -sort_by_slack {*}$arguments]
  foreach end $ends {
    set start_pin [get_property $end startpoint]
    set end_pin   [get_property $end endpoint]
    if {$ports_out && ([$start_pin is_top_level_port] || [$end_pin is_top_level_port])} {
      continue
    }
    set points {}
    foreach point [get_property $end points] {
      lappend points [list [$point pin] [ps [$point arrival]]]
    }
    set capture_path [$end target_clk_path]
    set capture_pin  [expr {$capture_path eq "NULL" ? "" : [$capture_path pin]}]
    set launch_clock [get_property $end startpoint_clock]
    lappend rows [dict create start $start_pin end $end_pin slack [get_property $end slack] \
                    points $points capture [ps [$end target_clk_delay]] capture_pin $capture_pin \
                    launch_clock [expr {$launch_clock eq "NULL" ? "" : [get_name $launch_clock]}] \
                    ignore_latency [$end is_path_delay]]
    if {[llength $rows] == $count} {
      break
    }
  }
  return $rows
}

set found [dict create]
foreach {class arguments ports_out} $classes {
  dict set found $class [collect $delay $arguments $count $ports_out]
}

# ----------------------------------------------------------------------------
# Limiters
# ----------------------------------------------------------------------------

proc clock_pin {pin} {
  foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $candidate is_register_clock]} {
      return $candidate
    }
  }
  return ""
}

# An input counts from the register that its budget refers to, which the
# constraints' helper names.
proc reference_latency {clock delay} {
  set arguments [at_mean_arrival $clock]
  set index [lsearch $arguments -reference_pin]
  if {$index < 0} {
    return 0.0
  }
  get_property [lindex $arguments [expr {$index + 1}]] arrival_${delay}_rise
}

# The pins from a clock port down to a clock pin, through buffers and gates.
proc clock_tree_path {pin} {
  set path [list $pin]
  while {![$pin is_top_level_port]} {
    set net    [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      set driver [get_ports -quiet -of_objects $net]
      if {[llength $driver] == 1} {
        lappend path $driver
      }
      break
    }
    lappend path $driver
    set pin ""
    foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      if {[llength [get_property $input clocks]] > 0} {
        set pin $input
        break
      }
    }
    if {$pin eq ""} {
      break
    }
    lappend path $pin
  }
  lreverse $path
}

# Common path pessimism comes back as the spread of late and early arrival
# at the last pin that launch and capture clocks share.
proc common_path_credit {launch_pin capture_pin} {
  set common ""
  foreach launch [clock_tree_path $launch_pin] capture [clock_tree_path $capture_pin] {
    if {$launch eq "" || $launch ne $capture} {
      break
    }
    set common $launch
  }
  if {$common eq ""} {
    return 0.0
  }
  expr {[get_property $common arrival_max_rise] - [get_property $common arrival_min_rise]}
}

proc same_cell {from to} {
  expr {![$from is_top_level_port] && ![$to is_top_level_port] &&
        [get_cells -of_objects $from] eq [get_cells -of_objects $to]}
}

set rule "limiter, first that applies: macro where a macro's clock-to-output is over 40% of the\
          data path (setup); skew where capture less launch latency, with the common path credit\
          (crpr), costs the margin over 15 ps; wire where wires carry over 30% of the data path\
          (setup); logic (setup) or short path (hold) otherwise"

# A register without a clock would drop out of every class unseen.
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {[llength [get_property $pin clocks]] == 0} {
    incr unclocked
  }
}

set table [open $prefix.txt w]
puts $table "# mode $mode, corner $corner, $check; times in ps"
puts $table "# layout $::env(CLOSURE_DEF)"
puts $table "# parasitics $::env(CLOSURE_SPEF)"
puts $table "# registers without a clock: $unclocked"
puts $table "# $rule"
puts $table [join {class rank slack cells cell_ps wire_ps wire_pct launch_ps capture_ps skew_ps crpr_ps limiter
                   start end} \t]

foreach {class arguments ports_out} $classes {
  set rank 0
  foreach row [dict get $found $class] {
    incr rank
    set points [dict get $row points]
    set start  [dict get $row start]
    lassign [lindex $points 0] first_pin first_arrival

    # Launch latency and clock-to-output
    set cells    0
    set cell_sum 0.0
    set wire_sum 0.0
    set launch   ""
    set credit   0.0
    set clock_to_output 0.0
    set capture_pin [dict get $row capture_pin]
    if {[$start is_top_level_port]} {
      if {[dict get $row launch_clock] ne "" && ![dict get $row ignore_latency]} {
        set launch [reference_latency [dict get $row launch_clock] $delay]
      }
    } else {
      set pin [clock_pin $start]
      if {$pin ne ""} {
        # The timer gives ports' reference pins no such credit.
        if {$capture_pin ne "" && ![[dict get $row end] is_top_level_port]} {
          set credit [common_path_credit $pin $capture_pin]
        }
        set launch [get_property $pin arrival_${delay}_rise]
        set clock_to_output [expr {$first_arrival - $launch}]
        set cell_sum $clock_to_output
        incr cells
      }
    }

    # Data path, cell by cell; the first step from an input port is the
    # driving cell that the constraints set.
    set previous $first_pin
    set previous_arrival $first_arrival
    foreach point [lrange $points 1 end] {
      lassign $point pin arrival
      set step [expr {$arrival - $previous_arrival}]
      if {[same_cell $previous $pin] || ($previous eq $first_pin && [$first_pin is_top_level_port])} {
        set cell_sum [expr {$cell_sum + $step}]
        incr cells
      } else {
        set wire_sum [expr {$wire_sum + $step}]
      }
      set previous $pin
      set previous_arrival $arrival
    }

    set capture [dict get $row capture]
    if {[dict get $row ignore_latency] || $launch eq ""} {
      set skew ""
      set launch_text  -
      set capture_text -
      set skew_text    -
    } else {
      set skew [expr {$capture - $launch}]
      set launch_text  [format %.1f $launch]
      set capture_text [format %.1f $capture]
      set skew_text    [format %.1f $skew]
    }

    # Limiter
    set data  [expr {$cell_sum + $wire_sum}]
    set share [expr {$data > 0 ? 100.0 * $wire_sum / $data : 0.0}]
    set on_macro [expr {![$start is_top_level_port] && [string match fakeram* \
                          [get_property [get_cells -of_objects $start] ref_name]]}]
    set cost 0.0
    if {$skew ne ""} {
      set cost [expr {$check eq "setup" ? -$skew - $credit : $skew - $credit}]
    }
    if {$check eq "setup"} {
      if {$on_macro && $clock_to_output > 0.4 * $data} {
        set limiter macro
      } elseif {$cost > 15.0} {
        set limiter skew
      } elseif {$share > 30.0} {
        set limiter wire
      } else {
        set limiter logic
      }
    } else {
      if {$cost > 15.0} {
        set limiter skew
      } else {
        set limiter "short path"
      }
    }

    puts $table [join [list $class $rank [format %.1f [dict get $row slack]] $cells [format %.1f $cell_sum] \
                         [format %.1f $wire_sum] [format %.0f $share] $launch_text $capture_text $skew_text \
                         [format %.1f $credit] $limiter [get_full_name $start] [get_full_name [dict get $row end]]] \t]
  }
  if {$rank < $count} {
    puts $table "# $class: $rank of $count paths found"
  }
}

# ----------------------------------------------------------------------------
# Worst slack and the worst path of each class in full
# ----------------------------------------------------------------------------

puts $table "# worst $check slack of the mode: [format %.1f [worst_slack -$delay]] ps"
close $table

set paths $prefix.rpt
close [open $paths w]
set paths_file [open $paths a]
foreach {class arguments ports_out} $classes {
  set rows [dict get $found $class]
  if {[llength $rows] == 0} {
    continue
  }
  set row   [lindex $rows 0]
  set start [dict get $row start]
  if {![$start is_top_level_port]} {
    set start [get_cells -of_objects $start]
  }
  puts $paths_file "Class $class"
  flush $paths_file
  report_checks -path_delay $delay -from $start -to [dict get $row end] \
    -format full_clock_expanded -fields {input_pin slew cap fanout} -digits 1 >> $paths
}
close $paths_file
puts "report_closure: $mode $corner $check written to $prefix.txt"
