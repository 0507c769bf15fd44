# ============================================================================
# pdn.tcl    Power grid of the block, M1 to M7
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

# M7 straps are the block's supply pins, which the chip's M8 grid joins.
# Nothing is drawn on M8 or M9.
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# The M7 pair of straps stands in the free part of every second period of
# the M7 tracks, found from the track grid, so no strap covers a reserved
# track.
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set m7_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M7]] getGridX]
set bands     [list [lindex $m7_tracks 0]]
foreach previous [lrange $m7_tracks 0 end-1] track [lrange $m7_tracks 1 end] {
  if {$track - $previous > 0.064 * $dbu + 1} {
    lappend bands $track
  }
}
set core_left [[$block getCoreArea] xMin]
set m7_pitch  [expr {2.0 * ([lindex $bands 1] - [lindex $bands 0]) / $dbu}]
set m7_offset [expr {([lindex $bands 0] - $core_left) / double($dbu) + 0.4}]
if {$m7_offset < 0} {
  set m7_offset [expr {$m7_offset + $m7_pitch}]
}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.0 -pitch $m7_pitch -offset $m7_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at the default pitch break the via spacing rule of the kit.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The SRAMs' supply pins run along M4 across the whole macro. M5 straps
# cross them and reach the core grid's M6 straps.
define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 3.0 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
