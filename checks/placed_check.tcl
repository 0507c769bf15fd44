# ============================================================================
# placed_check.tcl    Constraints, macros and supplies of the placed block
# ============================================================================

set failures {}

proc report {name value passed target} {
  global failures
  puts [format "%-4s  %-40s %12s  %s" [expr {$passed ? "PASS" : "FAIL"}] $name $value $target]
  if {!$passed} {
    lappend failures $name
  }
}

proc warnings_in {text} {
  lsearch -all -inline -regexp [split $text "\n"] {^\[?(WARNING|ERROR)|^(Warning|Error):}
}

# ----------------------------------------------------------------------------
# Layout and libraries
# ----------------------------------------------------------------------------

foreach lef $::env(PLACED_LEFS) {
  read_lef $lef
}
foreach library $::env(PLACED_LIBS) {
  read_liberty $library
}
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A name that matches nothing is only a warning to the timer, so the reading
# is captured and every warning in it fails the check.
tee -variable sdc_log -quiet [list read_sdc $::env(PLACED_SDC)]
set sdc_warnings [warnings_in $sdc_log]
foreach line $sdc_warnings {
  puts "      $line"
}
report "constraints read without warnings" [llength $sdc_warnings] [expr {[llength $sdc_warnings] == 0}] "0"

tee -variable setup_log -quiet [list check_setup -verbose -unconstrained_endpoints]
set unconstrained {}
set bounded {}
foreach line [split $setup_log "\n"] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
    continue
  }
  lappend unconstrained $name
}

# The reset pins are asynchronous and carry no clocked input delay, so the
# timer lists their synchronizers' first stages as unconstrained. An endpoint
# that a set_max_delay bounds has a finite slack and passes, as sign-off
# times it so too. Any other fails.
set open_endpoints {}
foreach name $unconstrained {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  set slack INF
  if {$pin ne ""} {
    foreach path [find_timing_paths -to $pin -path_delay max] {
      set slack [get_property $path slack]
    }
  }
  if {[string is double -strict $slack] && abs($slack) < 1e6} {
    lappend bounded "$name ($slack)"
  } else {
    lappend open_endpoints $name
  }
}
foreach item $bounded {
  puts "      bounded by set_max_delay: $item"
}
foreach name [lrange $open_endpoints 0 19] {
  puts "      $name"
}
report "unconstrained endpoints" [llength $open_endpoints] [expr {[llength $open_endpoints] == 0}] "0"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core   [$block getCoreArea]
set grid   [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set illegal 0
foreach inst $macros {
  set box    [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set fixed  [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  set gridded [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  if {!($inside && $fixed && $gridded)} {
    puts "      [$inst getName]: inside core $inside, fixed $fixed, on grid $gridded"
    incr illegal
  }
}
report "macros outside the core, loose or off grid" $illegal [expr {$illegal == 0 && [llength $macros] > 0}] \
  "0 of [llength $macros]"

set overlaps 0
foreach first $macros {
  set a [$first getBBox]
  foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "      [$first getName] overlaps [$second getName]"
      incr overlaps
    }
  }
}
report "overlapping macro pairs" $overlaps [expr {$overlaps == 0}] "0"

# Standard cells off their sites or on top of each other fail here.
set legal [expr {![catch {check_placement} message]}]
if {!$legal} {
  puts "      $message"
}
report "legal placement" [expr {$legal ? "clean" : "violations"}] $legal "check_placement clean"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {$open_pins < 20} {
        puts "      [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
      incr open_pins
    }
  }
}
report "supply pins off their net" $open_pins [expr {$open_pins == 0}] "0"

foreach net {VDD VSS} {
  set connected [expr {![catch {check_power_grid -net $net} message]}]
  if {!$connected} {
    puts "      $message"
  }
  report "grid of $net" [expr {$connected ? "connected" : "broken"}] $connected "check_power_grid clean"
}

if {[llength $failures] > 0} {
  puts "PLACED CHECK FAIL: [llength $failures] failed: [join $failures {, }]"
  exit 1
}
puts "PLACED CHECK PASS"
