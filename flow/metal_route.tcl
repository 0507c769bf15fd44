# ============================================================================
# metal_route.tcl    Metal-only change routed on the lower layers
# ============================================================================

# A scratch session on the start layout's DEF. The edit script rewires
# spare cells and names the nets to lay again. Every other net becomes a
# special net, its wires and vias special wiring that the router keeps,
# so that only the named nets get wires, and those only on the changed
# layers. Their wiring goes back into the start DEF by the splice step.

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

foreach lef $::env(METAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_START_DEF)

set block [ord::get_db_block]
source $::env(METAL_EDIT)

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------

proc metal_hold {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set count 0
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set origin [$via getBBox]
      set x [expr {[$shape xMin] - [$origin xMin]}]
      set y [expr {[$shape yMin] - [$origin yMin]}]
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  return $count
}

set routed [dict create]
foreach name $::metal_routed_nets {
  dict set routed $name 1
}

set held_nets 0
set held_shapes 0
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[dict exists $routed [$net getName]]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  } elseif {[$net getWire] ne "NULL"} {
    incr held_shapes [metal_hold $net]
    incr held_nets
  }
}
puts "metal_route: $held_nets nets held as special wiring ($held_shapes shapes),\
      wires taken off $cleared of [dict size $routed] nets to lay"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set top_layer [lindex $::env(METAL_CHANGED_LAYERS) end]
set_routing_layers -signal M2-$top_layer
global_route -verbose
detailed_route -output_drc $::env(METAL_REPORTS)/metal_route_drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer $top_layer -verbose 1

# A net left with its driver alone needs no wires.
set unrouted 0
foreach name $::metal_routed_nets {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && $name ni $::metal_driver_nets} {
    incr unrouted
    puts "metal_route: $name has no wires"
  }
}
set markers 0
if {[file exists $::env(METAL_REPORTS)/metal_route_drc.rpt]} {
  set report [open $::env(METAL_REPORTS)/metal_route_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $report]]
  close $report
}
puts "metal_route: [dict size $routed] nets laid on M2 to $top_layer, [llength $::metal_driver_nets] left with a driver alone,\
      $unrouted others without wires, $markers router markers"
if {$unrouted > 0 || $markers > 0} {
  error "metal_route: the changed nets did not route clean"
}

write_def $::env(METAL_OUT_DEF)
