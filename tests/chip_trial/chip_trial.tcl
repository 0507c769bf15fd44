# ============================================================================
# chip_trial.tcl    Trial chip top that reads the block's hand-off views
# ============================================================================

set platform   /opt/orfs/flow/platforms/asap7
set trial_dir  [file dirname [file normalize [info script]]]
set views_dir  $::env(CHIP_TRIAL_VIEWS)
set block_lef  [expr {[info exists ::env(CHIP_TRIAL_LEF)] ? $::env(CHIP_TRIAL_LEF) : "$views_dir/ilish_mus.lef"}]
set out_dir    $::env(CHIP_TRIAL_OUT)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries and netlist
# ----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $block_lef

define_corners ss ff
foreach corner {ss ff} {
  set kit_corner [string toupper $corner]
  foreach group {INVBUF_RVT_${kit_corner}_nldm_220122.lib.gz SIMPLE_RVT_${kit_corner}_nldm_211120.lib.gz
                 SEQ_RVT_${kit_corner}_nldm_220123.lib} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[subst $group]
  }
  read_liberty -corner $corner $views_dir/ilish_mus_$corner.lib
}

read_verilog $trial_dir/chip_top.v
link_design chip_top
read_sdc $trial_dir/chip_top.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The block's corner sits on a multiple of 0.432 um in x (sites and M5
# tracks) and 2.16 um in y (rows and M4 tracks), so its edge pins lie on
# the chip's tracks.
set block_x 34.56
set block_y 34.56
initialize_floorplan -die_area {0 0 283.5 222.48} -core_area {1.08 1.08 282.42 221.4} \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set block_inst [[ord::get_db_block] findInst u_block]
$block_inst setOrient R0
$block_inst setLocation [ord::microns_to_dbu $block_x] [ord::microns_to_dbu $block_y]
$block_inst setPlacementStatus FIRM

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 1.08

# Clocks, resets and the data input enter below the block's clock pins.
set_io_pin_constraint -pin_names {clk clk_reg rst_n rst_reg_n din} -region bottom:160-180
place_pins -hor_layers M4 -ver_layers M5

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 10.8   -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8   -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.928 -pitch 12.288 -offset 2.0

# Each M8 pair is centred 10 um above the block's south edge and every
# 20 um after, where the block's drop figure takes its feeds. Straps of 1.6 um
# need 1.0 um between them, so each strap's centre lies 1.3 um off the line.
set m8_offset [expr {fmod($block_y + 10.0 - 1.3 - 1.08, 20.0)}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 20 -offset $m8_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}

define_pdn_grid -macro -instances u_block -name block -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid block -layers {M7 M8} -cut_pitch {0.078 0.078}

pdngen

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

source $platform/setRC.tcl
global_placement -density 0.6
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Carrier nets over the block
# ----------------------------------------------------------------------------

# One net on each reserved M7 track of the block, between a pin below the
# block and one above it, both inside the halo. The reserved tracks are the
# M7 tracks of the block's pitch that no track pattern of its DEF holds.
set def_file [open $views_dir/ilish_mus.def]
set def_text [read $def_file]
close $def_file
regexp -line {^UNITS DISTANCE MICRONS (\d+) ;} $def_text -> def_units
regexp -line {^DIEAREA \( \d+ \d+ \) \( (\d+) \d+ \) ;} $def_text -> def_width
set present [dict create]
foreach {- origin count step} [regexp -all -inline -line \
    {^TRACKS X (\d+) DO (\d+) STEP (\d+) LAYER M7 ;} $def_text] {
  for {set track 0} {$track < $count} {incr track} {
    dict set present [expr {$origin + $track * $step}] 1
  }
}
set reserved [dict create]
for {set x [expr {[lindex [lsort -integer [dict keys $present]] 0] % $step}]} {$x <= $def_width} {incr x $step} {
  if {![dict exists $present $x]} {
    dict set reserved $x 1
  }
}

set chip_block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set half_width [expr {[$m7 getWidth] / 2}]
set block_top [expr {$block_y + [ord::dbu_to_microns [[$block_inst getMaster] getHeight]]}]
set pin_rows [list south [expr {$block_y - 0.628}] [expr {$block_y - 0.5}] INPUT \
                   north [expr {$block_top + 0.5}] [expr {$block_top + 0.628}] OUTPUT]
set carriers 0
foreach x [dict keys $reserved] {
  set centre [ord::microns_to_dbu [expr {$block_x + double($x) / $def_units}]]
  set net [odb::dbNet_create $chip_block carrier_$carriers]
  $net setSigType SIGNAL
  foreach {side low high direction} $pin_rows {
    set bterm [odb::dbBTerm_create $net carrier_${carriers}_$side]
    $bterm setIoType $direction
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $m7 [expr {$centre - $half_width}] [ord::microns_to_dbu $low] \
      [expr {$centre + $half_width}] [ord::microns_to_dbu $high]
    $bpin setPlacementStatus FIRM
  }
  incr carriers
}
puts "CARRIER nets $carriers on the reserved M7 tracks over u_block"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# M7 keeps its full capacity, so that the carrier nets fill every reserved
# track.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0

# A pin without access is recorded and the route goes on, so that the
# router's own count of what it could not reach is seen too. The trial
# fails at its end.
set trial_faults {}
if {[catch {pin_access} message]} {
  lappend trial_faults "pin access ($message)"
}
# Congestion among the carrier nets alone is left to their guides below.
global_route -allow_congestion -congestion_report_file $out_dir/congestion.rpt
set congested 0
if {[file exists $out_dir/congestion.rpt]} {
  set congestion_report [open $out_dir/congestion.rpt]
  foreach {- sources} [regexp -all -inline -line {srcs: (.*)$} [read $congestion_report]] {
    if {[llength [lsearch -all -inline -not [lsearch -all -inline $sources net:*] net:carrier_*]] > 0} {
      incr congested
    }
  }
  close $congestion_report
}
if {$congested > 0} {
  lappend trial_faults "global route congestion in $congested places"
}

# The global step fills a band to less than its tracks and moves carrier
# nets to other bands, and it moves a net at a band's edge into the next
# column of routing cells. Each carrier net is therefore guided straight up
# its own track on M7, which leaves the detailed router to find that track
# free or not.
foreach net [$chip_block getNets] {
  if {![string match carrier_* [$net getName]]} {
    continue
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set boxes [lmap bterm [$net getBTerms] {[lindex [$bterm getBPins] 0] getBBox}]
  set low [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set high [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set box [lindex $boxes 0]
  odb::dbGuide_create $net $m7 $m7 [odb::new_Rect [$box xMin] $low [$box xMax] $high] 0
}
if {[catch {detailed_route -output_drc $out_dir/drc.rpt -verbose 1} message]} {
  lappend trial_faults "detailed route ($message)"
}
write_def $out_dir/chip_top.def

if {[file exists $out_dir/drc.rpt]} {
  set drc_report [open $out_dir/drc.rpt]
  set violations [regexp -all {violation type:} [read $drc_report]]
  close $drc_report
  puts "ROUTE violations $violations"
  if {$violations > 0} {
    lappend trial_faults "$violations routing violations"
  }
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Shorts stop the extraction, and with it the timing.
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  error "chip trial failed: [join [concat $trial_faults [list "extraction ($message)"]] {, }]"
}
write_spef $out_dir/chip_top.spef
read_spef -corner ss $out_dir/chip_top.spef
read_spef -corner ff $out_dir/chip_top.spef

set report_format {-format full_clock_expanded -fields {slew cap input_pins} -digits 1}
foreach {label corner delay through} {
  into_block_setup    ss max u_block/chan_tdata[0]
  into_block_hold     ss min u_block/chan_tdata[0]
  out_of_block_setup  ss max u_block/res_tvalid
  out_of_block_hold   ss min u_block/res_tvalid
  into_reg_setup      ss max u_block/csr_awvalid
  out_of_reg_setup    ss max u_block/csr_awready
  into_block_hold     ff min u_block/chan_tdata[0]
  out_of_block_hold   ff min u_block/res_tvalid
  into_reg_hold       ff min u_block/csr_awvalid
  out_of_reg_hold     ff min u_block/csr_awready
} {
  puts "PATH $label $corner"
  report_checks -corner $corner -path_delay $delay -through [get_pins $through] {*}$report_format
}

puts "ARC clock-to-output of the model, underated lookup"
report_dcalc -corner ss -max -from [get_pins u_block/clk] -to [get_pins u_block/res_tvalid]
report_dcalc -corner ff -min -from [get_pins u_block/clk] -to [get_pins u_block/res_tvalid]

# The chip's own derate put on the block again shows what a second derate of
# the model's arcs would cost.
set_timing_derate -late -cell_delay 1.05 [get_cells u_block]
puts "PATH out_of_block_setup_derated_twice ss"
report_checks -corner ss -path_delay max -through [get_pins u_block/res_tvalid] {*}$report_format
set_timing_derate -late -cell_delay 1.0 [get_cells u_block]

report_worst_slack -max
report_worst_slack -min
puts "PATH worst_hold"
report_checks -path_delay min {*}$report_format

if {[llength $trial_faults] > 0} {
  error "chip trial failed: [join $trial_faults {, }]"
}
puts "PASS chip trial"
