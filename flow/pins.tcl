# ============================================================================
# pins.tcl    Port placement by interface and die edge
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_width   [expr {[$die xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Edges by interface
# ----------------------------------------------------------------------------

# The channel stream enters from the estimator on the west, results and the
# register interface leave on the east, and clocks, resets and scan come
# from the south.
set west     {}
set east     {}
set east_csr {}
set south    {}
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  switch -glob -- $name {
    chan_*  { lappend west $name }
    res_*   { lappend east $name }
    csr_*   { lappend east_csr $name }
    clk     -
    clk_reg -
    rst_n   -
    rst_reg_n {}
    scan_*  { lappend south $name }
    default { error "pins: port $name belongs to no interface" }
  }
}
set east  [concat $east $east_csr]
set south [concat {clk clk_reg rst_n rst_reg_n} $south]

# ----------------------------------------------------------------------------
# Positions
# ----------------------------------------------------------------------------

# West pins stand between the two macro rows, whose M4 obstructions would
# block a pin there. South pins stand east of the centre pair, clocks first.
set north_low  $core_top
set south_high $core_bottom
set pair_east  0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] / double($dbu) >= $core_top - 0.01} {
    set north_low [expr {min($north_low, [$box yMin] / double($dbu))}]
  } else {
    set south_high [expr {max($south_high, [$box yMax] / double($dbu))}]
    set pair_east  [expr {max($pair_east, [$box xMax] / double($dbu))}]
  }
}

set clearance 4.0

set low  [expr {$south_high + $clearance}]
set high [expr {$north_low - $clearance}]
set step [expr {($high - $low) / [llength $west]}]
foreach name $west index [lsearch -all $west *] {
  place_pin -pin_name $name -layer M4 -force_to_die_boundary \
    -location [list 0 [expr {$high - ($index + 0.5) * $step}]]
}

set low  [expr {$core_bottom + $clearance}]
set high [expr {$core_top - $clearance}]
set step [expr {($high - $low) / [llength $east]}]
foreach name $east index [lsearch -all $east *] {
  place_pin -pin_name $name -layer M4 -force_to_die_boundary \
    -location [list $die_width [expr {$high - ($index + 0.5) * $step}]]
}

set low  [expr {$pair_east + $clearance}]
set step 1.0
foreach name $south index [lsearch -all $south *] {
  place_pin -pin_name $name -layer M5 -force_to_die_boundary \
    -location [list [expr {$low + $index * $step}] 0]
}
