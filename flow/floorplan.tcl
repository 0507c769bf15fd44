# ============================================================================
# floorplan.tcl    Die, core, macro rows and keep-outs of the block
# ============================================================================

source $::env(PROJECT_DIR)/flow/scan_swap.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Frozen outline
# ----------------------------------------------------------------------------

# Die and core were fixed at RTL freeze from the scan netlist of that time
# (1.4:1 at 52% utilisation, derived in the specification, section 7). The
# core is a whole multiple of eight rows high, so that the north macros' M4
# pins lie on the M4 tracks. A netlist that no longer fits 52% stops here
# instead of moving the die.
set utilisation 0.52
set utilisation_tolerance 0.005
set site_width  0.054
set row_height  0.270
set margin      2.16
set rows        552
set sites       3883

set core_height [expr {$rows * $row_height}]
set core_width  [expr {$sites * $site_width}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set share [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {abs($share - $utilisation) > $utilisation_tolerance} {
  error [format "floorplan: utilisation %.2f%% in the frozen core, target %.0f%% +-%.1f" \
           [expr {100.0 * $share}] [expr {100.0 * $utilisation}] [expr {100.0 * $utilisation_tolerance}]]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PROJECT_DIR)/flow/tracks.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%d rows), die %.3f x %.3f um" \
        $cell_area $macro_area $core_width $core_height $rows $die_width $die_height]
puts [format "floorplan: utilisation %.2f%%, die aspect %.4f" \
        [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
        [expr {$die_width / $die_height}]]

# ----------------------------------------------------------------------------
# Macro rows
# ----------------------------------------------------------------------------

# Each fakeram has all its pins on its west edge. A pair puts the left macro
# mirrored (MY) and the right one upright (R0), so both pin edges face one
# channel that opens towards the middle of the core. The west pairs hold the
# channel banks at the west core edge; the centre pairs hold a Gram and an
# inverse bank around the core's middle, where the lanes sit.
set channel 12.0

set core_left   $margin
set core_right  [expr {$margin + $core_width}]
set core_bottom $margin
set core_top    [expr {$margin + $core_height}]
set core_middle [expr {$margin + $core_width / 2}]

set macro_pairs {
  north west u_hmem[0] u_hmem[1]
  north centre u_gmem[0] u_amem[0]
  south west u_hmem[2] u_hmem[3]
  south centre u_gmem[1] u_amem[1]
}

# A bank's macro is the block instance under the bank's instance path.
set banks [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[[$inst getMaster] isBlock] && [regexp {^(u_[a-z]mem\[[0-9]\])\.} $name -> bank]} {
    dict set banks $bank $inst
  }
}

set channels {}
foreach {row column left_name right_name} $macro_pairs {
  set left  [dict get $banks $left_name]
  set right [dict get $banks $right_name]
  set left_width  [expr {double([[$left getMaster] getWidth]) / $dbu}]
  set right_width [expr {double([[$right getMaster] getWidth]) / $dbu}]
  set pair_width  [expr {$left_width + $channel + $right_width}]

  if {$column eq "west"} {
    set left_x $core_left
  } else {
    set left_x [expr {$core_middle - $pair_width / 2}]
  }
  set left_x  [expr {$margin + round(($left_x - $margin) / $site_width) * $site_width}]
  set right_x [expr {$left_x + round(($left_width + $channel) / $site_width) * $site_width}]

  foreach inst [list $left $right] x [list $left_x $right_x] orient {MY R0} {
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    set y [expr {$row eq "north" ? $core_top - $height : $core_bottom}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
  }

  set channel_left  [expr {double([[$left getBBox] xMax]) / $dbu}]
  set channel_right [expr {double([[$right getBBox] xMin]) / $dbu}]
  set channel_depth [expr {min([[$left getMaster] getHeight], [[$right getMaster] getHeight]) / double($dbu)}]
  lappend channels [list $row $channel_left $channel_right $channel_depth]
  puts [format "floorplan: %s %s pair %s MY at %.3f, %s R0 at %.3f, channel %.3f um" \
          $row $column $left_name $left_x $right_name $right_x [expr {$channel_right - $channel_left}]]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Cells stay out of each pin channel along the shorter macro of the pair.
# The rows themselves are cut 6 um beside and 2 um above or below every
# macro when the taps go in (MACRO_ROWS_HALO_X and _Y), which clears the
# channels of rows and keeps the macros' other edges free.
set halo 2.0

foreach item $channels {
  lassign $item row channel_left channel_right channel_depth
  if {$row eq "north"} {
    set y_low  [expr {$core_top - $channel_depth - $halo}]
    set y_high $core_top
  } else {
    set y_low  $core_bottom
    set y_high [expr {$core_bottom + $channel_depth + $halo}]
  }
  create_blockage -region [list $channel_left $y_low $channel_right $y_high]
}
