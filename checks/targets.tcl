# ============================================================================
# targets.tcl    Vt mix, outline, M7 reservation and lane loops
# ============================================================================

set SLVT_SHARE          25.0
set PLANNED_CELLS       75000
set PLANNED_TOLERANCE   0.10
set ASPECT              1.4
set ASPECT_TOLERANCE    0.005
set M7_SHARE            [expr {1.0 / 3.0}]
set M7_SHARE_TOLERANCE  0.01
set M7_WINDOW           50.0
set M7_WINDOW_TOLERANCE 0.05
set TOP_LAYER           M7

set failures {}

proc report {name value passed target} {
  global failures
  puts [format "%-4s  %-44s %14s  %s" [expr {$passed ? "PASS" : "FAIL"}] $name $value $target]
  if {!$passed} {
    lappend failures $name
  }
}

proc info_line {text} {
  puts "info  $text"
}

# ----------------------------------------------------------------------------
# Layout, libraries, parasitics and constraints
# ----------------------------------------------------------------------------

foreach lef $::env(TARGETS_LEFS) {
  read_lef $lef
}
foreach library $::env(TARGETS_LIBS) {
  read_liberty $library
}
read_def $::env(TARGETS_DEF)
read_spef $::env(TARGETS_SPEF)

# The port budgets count from the built tree, as after clock tree synthesis.
set ::clock_tree_built 1
read_sdc $::env(TARGETS_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Cell census
# ----------------------------------------------------------------------------

set counts [dict create cells 0 R 0 L 0 SL 0 other 0 taps 0 fill 0 macros 0]
set areas  [dict create cells 0.0 taps 0.0 macros 0.0]
set lane_cells [dict create]
set lane_slvt  [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    dict incr counts macros
    dict set areas macros [expr {[dict get $areas macros] + $area}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    dict set areas taps [expr {[dict get $areas taps] + $area}]
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    dict incr counts fill
    continue
  }
  dict incr counts cells
  dict set areas cells [expr {[dict get $areas cells] + $area}]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    set flavour other
  }
  dict incr counts $flavour
  if {[regexp {^u_lane\\?\[([0-9]+)\\?\]\.} [$inst getName] -> lane]} {
    dict incr lane_cells $lane
    dict incr lane_slvt $lane [expr {$flavour eq "SL"}]
  }
}

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

set cells [dict get $counts cells]
foreach flavour {R L SL other} label {RVT LVT SLVT "no flavour"} {
  info_line [format "%-10s %7d cells  %5.1f%%" $label [dict get $counts $flavour] \
               [expr {$cells > 0 ? 100.0 * [dict get $counts $flavour] / $cells : 0.0}]]
}
set slvt_share [expr {$cells > 0 ? 100.0 * [dict get $counts SL] / $cells : 100.0}]
report "SLVT share of standard cells (%)" [format "%.2f" $slvt_share] \
  [expr {$cells > 0 && $slvt_share <= $SLVT_SHARE}] "at most $SLVT_SHARE"

# ----------------------------------------------------------------------------
# Utilisation and outline
# ----------------------------------------------------------------------------

set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set used      [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
info_line [format "utilisation at the end %.2f%% (cells %.1f, taps %.1f, macros %.1f of %.1f um2 core)" \
             [expr {100.0 * $used / $core_area}] [dict get $areas cells] [dict get $areas taps] \
             [dict get $areas macros] $core_area]
info_line "$cells standard cells, [dict get $counts taps] taps, [dict get $counts macros] macros,\
           [dict get $counts fill] fill and decap cells"

# The planned size is derived by unit in the specification, section 2.
report "standard cells as placed" $cells \
  [expr {abs($cells - $PLANNED_CELLS) <= $PLANNED_CELLS * $PLANNED_TOLERANCE}] \
  "$PLANNED_CELLS +-[format %.0f [expr {100 * $PLANNED_TOLERANCE}]]%"

set aspect [expr {[$die dx] / double([$die dy])}]
info_line [format "die %.3f x %.3f um, core %.3f x %.3f um" [expr {[$die dx] / double($dbu)}] \
             [expr {[$die dy] / double($dbu)}] [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
report "die aspect (width / height)" [format "%.4f" $aspect] \
  [expr {abs($aspect - $ASPECT) <= $ASPECT * $ASPECT_TOLERANCE}] \
  "$ASPECT +-[format %.1f [expr {100 * $ASPECT_TOLERANCE}]]%"

# ----------------------------------------------------------------------------
# M7 reservation as the track script defines it
# ----------------------------------------------------------------------------

set file [open $::env(TARGETS_TRACKS)]
set track_script [read $file]
close $file
set defined 1
foreach setting {m7_pitch m7_offset m7_period m7_reserved} {
  if {![regexp "\\n\\s*set\\s+$setting\\s+(\\S+)" $track_script -> value]} {
    set defined 0
    continue
  }
  set $setting $value
}
report "M7 reservation found in the track script" [expr {$defined ? "found" : "missing"}] $defined \
  "m7_pitch, m7_offset, m7_period, m7_reserved"
if {!$defined} {
  puts "TARGETS CHECK FAIL: [llength $failures] failed: [join $failures {, }]"
  exit 1
}

set m7          [$tech findLayer M7]
set top_level   [[$tech findLayer $TOP_LAYER] getRoutingLevel]
set pitch       [expr {round($m7_pitch * $dbu)}]
set offset      [expr {round($m7_offset * $dbu)}]
set track_count [expr {int(floor(([$die xMax] / double($dbu) - $m7_offset) / $m7_pitch)) + 1}]
set reserved_count 0
for {set track 0} {$track < $track_count} {incr track} {
  if {$track % $m7_period < $m7_reserved} {
    incr reserved_count
  }
}
set share [expr {double($reserved_count) / $track_count}]
report "M7 tracks reserved" [format "%d/%d = %.3f" $reserved_count $track_count $share] \
  [expr {abs($share - $M7_SHARE) <= $M7_SHARE_TOLERANCE}] "1/3 +-$M7_SHARE_TOLERANCE"

set window [expr {round($M7_WINDOW * $dbu)}]
set worst  0.0
for {set start [$die xMin]} {$start + $window <= [$die xMax]} {incr start [expr {$window / 5}]} {
  set inside 0
  set taken  0
  set first  [expr {max(0, int(ceil(($start - $offset) / double($pitch))))}]
  for {set track $first} {$track < $track_count && $offset + $track * $pitch < $start + $window} {incr track} {
    incr inside
    if {$track % $m7_period < $m7_reserved} {
      incr taken
    }
  }
  set worst [expr {max($worst, abs(double($taken) / $inside - $M7_SHARE))}]
}
report "M7 share in any [format %.0f $M7_WINDOW] um window" [format "off by %.3f" $worst] \
  [expr {$worst <= $M7_WINDOW_TOLERANCE}] "within $M7_WINDOW_TOLERANCE"

# A shape blocks a reserved track where a wire of minimum width on the
# track would overlap it or stand closer than the minimum spacing.
set keep_out [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]

proc on_reserved {low high} {
  global offset pitch keep_out track_count m7_period m7_reserved
  set first [expr {max(0, int(ceil(($low - $keep_out - $offset) / double($pitch))))}]
  set last  [expr {min($track_count - 1, int(floor(($high + $keep_out - $offset) / double($pitch))))}]
  for {set track $first} {$track <= $last} {incr track} {
    set x [expr {$offset + $track * $pitch}]
    if {$track % $m7_period < $m7_reserved && $low < $x + $keep_out && $high > $x - $keep_out} {
      return $track
    }
  }
  return -1
}

set on_tracks {}
set above     {}
set m7_shapes 0

proc judge {what layer low high} {
  global m7 top_level on_tracks above m7_shapes
  if {[$layer getRoutingLevel] > $top_level} {
    lappend above "$what on [$layer getName]"
  } elseif {$layer eq $m7} {
    incr m7_shapes
    set track [on_reserved $low $high]
    if {$track >= 0} {
      lappend on_tracks "$what x $low to $high on track $track"
    }
  }
}

# Per via: the routing level of its top layer and its M7 boxes.
set via_shapes [dict create]
proc via_shape {via} {
  global via_shapes
  set key [$via getName]
  if {![dict exists $via_shapes $key]} {
    set top 0
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        continue
      }
      set top [expr {max($top, [$layer getRoutingLevel])}]
      if {[$layer getName] eq "M7"} {
        lappend boxes [list [$box xMin] [$box xMax]]
      }
    }
    dict set via_shapes $key [list $top $boxes]
  }
  dict get $via_shapes $key
}

proc judge_via {what via x} {
  global m7 top_level above
  lassign [via_shape $via] top boxes
  if {$top > $top_level} {
    lappend above "$what via [$via getName]"
  }
  foreach box $boxes {
    judge $what $m7 [expr {$x + [lindex $box 0]}] [expr {$x + [lindex $box 1]}]
  }
}

# Rectangles that patch a wire are read from the raw wire, because the
# decoder gives their offsets to C++ callers only.
proc wire_rects {wire} {
  set rects {}
  set size [$wire length]
  for {set index 0} {$index < $size} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend rects [list [$wire getData $index] [$wire getData [expr {$index + 2}]]]
      incr index 3
    }
  }
  return $rects
}

# Signal wires
set decoder [odb::dbWireDecoder]
set path_ops [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set what  "net [$net getName]"
  set layer NULL
  set width 0
  set point {}
  set rect_index 0
  set rects {}
  $decoder begin $wire
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op in $path_ops} {
      set layer [$decoder getLayer]
      set width [$layer getWidth]
      set point {}
    } elseif {$op == $::odb::dbWireDecoder_RULE} {
      set width [[$decoder getRule] getWidth]
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      if {$op == $::odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
        set extension [expr {$width / 2}]
      } else {
        lassign [$decoder getPoint_ext] x y extension
        set extension [expr {max($extension, $width / 2)}]
      }
      if {$point ne {}} {
        lassign $point previous_x previous_y
        if {$previous_x == $x} {
          judge $what $layer [expr {$x - $width / 2}] [expr {$x + $width / 2}]
        } else {
          judge $what $layer [expr {min($x, $previous_x) - $extension}] [expr {max($x, $previous_x) + $extension}]
        }
      }
      set point [list $x $y]
    } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      judge_via $what $via [lindex $point 0]
      set layer [expr {[[$via getBottomLayer] getName] eq [$layer getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
      set width [$layer getWidth]
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      if {[$layer getRoutingLevel] >= $top_level} {
        if {$rects eq {}} {
          set rects [wire_rects $wire]
        }
        lassign [lindex $rects $rect_index] low high
        judge $what $layer [expr {[lindex $point 0] + $low}] [expr {[lindex $point 0] + $high}]
      }
      incr rect_index
    }
  }
}

# Supply wires and pins
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        judge_via "supply [$net getName]" $via [lindex [$box getViaXY] 0]
      } else {
        judge "supply [$net getName]" [$box getTechLayer] [$box xMin] [$box xMax]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        judge "pin [$bterm getName]" $layer [$box xMin] [$box xMax]
      }
    }
  }
}

info_line "$m7_shapes M7 shapes of wires, vias and pins judged"
foreach item [lrange $on_tracks 0 9] {
  puts "      $item"
}
report "M7 shapes on reserved tracks" [llength $on_tracks] [expr {[llength $on_tracks] == 0}] "0"
foreach item [lrange $above 0 9] {
  puts "      $item"
}
report "shapes and vias above $TOP_LAYER" [llength $above] [expr {[llength $above] == 0}] "0"

# The layout's own M7 grid, for the record; the shapes above are what counts.
set grid [$block findTrackGrid $m7]
if {$grid eq "NULL"} {
  info_line "the layout has no M7 track grid"
} else {
  set opened 0
  set present [$grid getGridX]
  foreach x $present {
    set track [expr {($x - $offset) / $pitch}]
    if {($x - $offset) % $pitch == 0 && $track % $m7_period < $m7_reserved} {
      incr opened
    }
  }
  info_line "the layout's M7 grid has [llength $present] tracks, $opened of them on reserved positions"
}

# ----------------------------------------------------------------------------
# Lane accumulate loops
# ----------------------------------------------------------------------------

# A lane's loop runs from its accumulator registers (acc_re, acc_im) back
# to themselves.
set accumulators [dict create]
foreach cell [get_cells -quiet u_lane*] {
  set name [get_full_name $cell]
  if {[regexp {^u_lane\\?\[([0-9]+)\\?\]\.u_lane\.acc_(re|im)\\?\[} $name -> lane] &&
      [[[sta::sta_to_db_inst $cell] getMaster] isSequential]} {
    dict lappend accumulators $lane $cell
  }
}

set lane_rows {}
foreach lane [lsort -integer [dict keys $lane_cells]] {
  set registers {}
  if {[dict exists $accumulators $lane]} {
    set registers [dict get $accumulators $lane]
  }
  set slack INF
  if {[llength $registers] > 0} {
    foreach path [find_timing_paths -from $registers -to $registers -path_delay max -group_path_count 1] {
      set slack [get_property $path slack]
    }
  }
  lappend lane_rows [list $lane [llength $registers] $slack [dict get $lane_slvt $lane] [dict get $lane_cells $lane]]
}

set expected $::env(TARGETS_LANES)
report "lanes found" [llength $lane_rows] [expr {[llength $lane_rows] == $expected}] "$expected"

puts "      Lane  Registers  Loop slack (ps)  SLVT cells  Cells"
foreach row $lane_rows {
  lassign $row lane registers slack slvt total
  set shown [expr {[string is double -strict $slack] ? [format "%.1f" $slack] : $slack}]
  puts [format "      %4d  %9d  %15s  %10d  %5d" $lane $registers $shown $slvt $total]
  report "u_lane\[$lane\] accumulate loop setup slack (ps)" $shown \
    [expr {$registers > 0 && [string is double -strict $slack] && $slack >= 0}] "at least 0"
}

# ----------------------------------------------------------------------------
# Lane table
# ----------------------------------------------------------------------------

if {[catch {exec git rev-parse --short HEAD} commit]} {
  set commit unknown
}
set run  [file dirname $::env(TARGETS_DEF)]
set rule [string repeat = 75]

set page [open $::env(TARGETS_TABLE) w]
puts $page ".. $rule"
puts $page ".. lane_loops.rst    Accumulate loop slack and SLVT cells by lane"
puts $page ".. $rule"
puts $page ""
puts $page "======================"
puts $page "Ilish-MUS Lane Loops"
puts $page "======================"
puts $page ""
puts $page "1 Accumulate Loops"
puts $page "=================="
puts $page ""
puts $page "Every lane adds a registered product into its 40-bit accumulators (acc_re"
puts $page "and acc_im) in a single cycle. The table below is generated by"
puts $page "checks/targets.tcl from the routed layout in"
puts $page "$run at commit $commit, and gives for"
puts $page "each lane the worst setup slack at SS, with extracted parasitics, of the"
puts $page "paths from these registers back to themselves, and the lane's SLVT cells."
puts $page ""
puts $page ".. list-table:: Lane loops at SS"
puts $page "   :header-rows: 1"
puts $page ""
puts $page "   * - Lane"
puts $page "     - Loop slack (ps)"
puts $page "     - SLVT cells"
puts $page "     - Cells"
foreach row $lane_rows {
  lassign $row lane registers slack slvt total
  puts $page "   * - ``u_lane\[$lane\]``"
  puts $page "     - [expr {[string is double -strict $slack] ? [format "%.1f" $slack] : $slack}]"
  puts $page "     - $slvt"
  puts $page "     - $total"
}
close $page
info_line "lane table written to $::env(TARGETS_TABLE)"

if {[llength $failures] > 0} {
  puts "TARGETS CHECK FAIL: [llength $failures] failed: [join $failures {, }]"
  exit 1
}
puts "TARGETS CHECK PASS"
