# ============================================================================
# tracks.tcl    Routing tracks and the M7 reservation
# ============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# The floorplan may be made twice, so old grids go first.
foreach grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# M7 reservation
# ----------------------------------------------------------------------------

# One third of the M7 tracks belongs to the chip's carrier buses. In every
# period of 96 tracks from the die's west edge, the first 32 get no track
# at all, so neither the router nor the grid puts a shape there and the
# abstract leaves them open. The other 64 keep the platform's pitch.
set m7_pitch    0.064
set m7_offset   0.016
set m7_period   96
set m7_reserved 32

set layer    [$tech findLayer M7]
set die      [$block getDieArea]
set old_grid [$block findTrackGrid $layer]
set y_origin [lindex [$old_grid getGridPatternY 0] 0]
set y_count  [lindex [$old_grid getGridPatternY 0] 1]
set y_step   [lindex [$old_grid getGridPatternY 0] 2]
odb::dbTrackGrid_destroy $old_grid

set grid        [odb::dbTrackGrid_create $block $layer]
set track_count [expr {int(floor(([$die xMax] / double($dbu) - $m7_offset) / $m7_pitch)) + 1}]
for {set first 0} {$first < $track_count} {incr first $m7_period} {
  set free_first [expr {$first + $m7_reserved}]
  set free_count [expr {min($m7_period - $m7_reserved, $track_count - $free_first)}]
  if {$free_count > 0} {
    $grid addGridPatternX [expr {round(($m7_offset + $free_first * $m7_pitch) * $dbu)}] \
      $free_count [expr {round($m7_pitch * $dbu)}]
  }
}
$grid addGridPatternY $y_origin $y_count $y_step
