# ============================================================================
# stop_edit.tcl    Stop reason wired from release 1.2.1's spares
# ============================================================================

# Sourced into a session that holds release 1.2.1's routed layout. No cell
# is added, moved, removed or resized: spare gates and flops are joined to
# the logic by connections alone, and the nets whose wires must be laid
# again are left in ::metal_routed_nets. Every net found here is reached
# from a register of the RTL by its pins, and checked for the cell type
# that the release 1.3 logic expects there.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::metal_routed_nets  {}
set ::metal_driver_nets  {}
set ::stop_spares        {}

proc stop_fail {message} {
  error "stop_edit: $message"
}

# A register by its RTL name, with or without escaped brackets
proc stop_register {name} {
  set pattern "^[string map {. {\.} {[} {\\?\[} {]} {\\?\]}} $name]\\\$"
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    stop_fail "register $name matches [llength $found] flops"
  }
  return [lindex $found 0]
}

proc stop_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    stop_fail "[$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc stop_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  stop_fail "net [$net getName] has no driver"
}

proc stop_expect {inst pattern} {
  if {![string match $pattern [[$inst getMaster] getName]]} {
    stop_fail "[$inst getName] is [[$inst getMaster] getName], expected $pattern"
  }
}

proc stop_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Layers that a net's wires reach, vias by their cut layer
proc stop_net_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        lappend layers [$layer getName]
      }
    } else {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  lsort -unique $layers
}

# A net may be laid again only where its old wires keep to the changed layers.
proc stop_reroutable {net} {
  foreach layer [stop_net_layers $net] {
    if {$layer ni $::env(METAL_CHANGED_LAYERS)} {
      return 0
    }
  }
  return 1
}

proc stop_reroute {net} {
  if {![stop_reroutable $net]} {
    stop_fail "net [$net getName] has wires on [stop_net_layers $net], outside $::env(METAL_CHANGED_LAYERS)"
  }
  lappend ::metal_routed_nets [$net getName]
}

# ----------------------------------------------------------------------------
# Nets of the release 1.2.1 logic
# ----------------------------------------------------------------------------

# The selection step's decode: the done flop takes the count check in its
# AO32's A inputs (A2 is CHECK or COMMIT, outside reset; A1 adds count
# equal and not state bit 2) and the stopping decision in B1 (DECIDE,
# outside reset) and B2.
set done_flop   [stop_register u_seq.u_select.done]
set done_gate   [stop_driver [stop_pin_net $done_flop D]]
stop_expect $done_gate AO32x*
set decide_net  [stop_pin_net $done_gate B1]
set check_net   [stop_pin_net $done_gate A2]
stop_expect [stop_driver $decide_net] AND4x*
stop_expect [stop_driver $check_net] AND3x*
set state2_n    [stop_pin_net [stop_register {u_seq.u_select.step_state[2]}] QN]

# best_valid and its true form, from the inverter on the flop's output
set best_flop    [stop_register u_seq.u_select.best_valid]
set best_valid_n [stop_pin_net $best_flop QN]
set best_valid   ""
foreach iterm [$best_valid_n getITerms] {
  if {[$iterm isInputSignal] && [string match INVx* [[[$iterm getInst] getMaster] getName]]} {
    set best_valid [stop_pin_net [$iterm getInst] Y]
  }
}
if {$best_valid eq ""} {
  stop_fail "no inverter on [$best_valid_n getName]"
}

# Not in the report phase: summary bit 31 loads it. Its net reaches M5, so
# the inverter pair in front of it is followed back to the first net of
# the same sense whose wires keep to the changed layers.
set summary_top [stop_register {u_seq.summary_word[31]}]
set report_n    [stop_pin_net $summary_top D]
set inverted    0
while {![stop_reroutable $report_n] || $inverted} {
  set driver [stop_driver $report_n]
  if {![string match INVx* [[$driver getMaster] getName]]} {
    stop_fail "no net of the report phase's sense on [join $::env(METAL_CHANGED_LAYERS) {, }]"
  }
  set report_n [stop_pin_net $driver A]
  set inverted [expr {!$inverted}]
}

# Summary bits 30:29, flops on a tie since release 1.0
set summary_rule  [stop_register {u_seq.summary_word[30]}]
set summary_floor [stop_register {u_seq.summary_word[29]}]
foreach flop [list $summary_rule $summary_floor] {
  stop_expect [stop_driver [stop_pin_net $flop D]] TIELOx*
}

# ID version bit 8: release 1.2 masked release 1.1's bit (version 0x01)
# with the ID read in the AO32 before r_data[8], B2. A constant 1 there
# lets release 1.1's bit through again, which makes the version 0x03. It
# comes from a spare inverter on its cluster's low tie, because a spare
# tie high has no pin on a net yet and would count as an added cell.
set id_flop  [stop_register {u_csr.r_data[8]}]
set id_gate  [stop_driver [stop_pin_net $id_flop D]]
stop_expect $id_gate AO32x*
set id_mask  [stop_pin_net $id_gate B2]

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# A spare is free while every input sits on its cluster's low tie and its
# output drives nothing but, for a flop, the scan chain.
proc stop_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {[[$iterm getMTerm] getName] in {SI SE CLK}} {
        continue
      }
      if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
        return 0
      }
    }
    if {[$iterm isOutputSignal] && $net ne "NULL" && ![string match spare_*_scan_out [$net getName]]} {
      return 0
    }
  }
  return 1
}

# The root clock of a flop, through buffers and clock gates
proc stop_clock_port {inst} {
  set net [stop_pin_net $inst CLK]
  for {set depth 0} {$depth < 24} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [stop_driver $net]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [stop_pin_net $driver CLK]
    } else {
      set net [stop_pin_net $driver A]
    }
  }
  stop_fail "no clock port behind [$inst getName]"
}

set spare_pool {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName]] && ![string match *clock_buffer* [$inst getName]] &&
      ![string match *tie_low [$inst getName]] && [stop_free $inst]} {
    lappend spare_pool $inst
  }
}

# Free spares of release 1.2.1 by function, flops by clock
set free_count [dict create]
foreach inst $spare_pool {
  regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {} function
  if {$function eq "SDFHx1"} {
    append function " on [stop_clock_port $inst]"
  }
  dict incr free_count $function
}
foreach function [lsort [dict keys $free_count]] {
  puts "stop_edit free $function: [dict get $free_count $function]"
}

# The nearest free spare of a master to a set of pins, by the sum of
# Manhattan distances, ties to the lower name
proc stop_take {role master anchors {clock ""} {register ""}} {
  set best ""
  set best_cost 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $::spare_pool] {
    if {![string match "${master}_ASAP7_75t_*" [[$inst getMaster] getName]]} {
      continue
    }
    if {$clock ne "" && [stop_clock_port $inst] ne $clock} {
      continue
    }
    lassign [stop_centre $inst] x y
    set cost 0
    foreach anchor $anchors {
      lassign [stop_centre $anchor] ax ay
      incr cost [expr {abs($x - $ax) + abs($y - $ay)}]
    }
    if {$best eq "" || $cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    stop_fail "no free $master spare for $role"
  }
  set index [lsearch -exact $::spare_pool $best]
  set ::spare_pool [lreplace $::spare_pool $index $index]
  regexp {^spare_(\d+)_} [$best getName] -> cluster
  set reach [expr {double($best_cost) / [llength $anchors] / [[ord::get_db_block] getDbUnitsPerMicron]}]
  lappend ::stop_spares [list $role $best]
  puts [format "stop_edit spare %s: %s %s, cluster %s, %.2f um on average from the %d cells it joins%s" \
          $role [$best getName] [[$best getMaster] getName] $cluster $reach [llength $anchors] \
          [expr {$register eq "" ? "" : ", register $register"}]]
  return $best
}

# The decision logic goes where the step decode and best_valid lie, the
# report gates between it and the summary flops, and the tie beside the
# ID gate.
set decide_gate  [stop_driver $decide_net]
set check_gate   [stop_driver $check_net]
set logic_pins   [list $decide_gate $check_gate $best_flop $done_flop]

set rule_flop    [stop_take rule_flop SDFHx1 $logic_pins clk {u_seq.u_select.stop_reason[1]}]
set floor_flop   [stop_take floor_flop SDFHx1 [list {*}$logic_pins $rule_flop] clk {u_seq.u_select.stop_reason[0]}]
set hold_gate    [stop_take hold AOI21x1 [list $decide_gate $check_gate $rule_flop $floor_flop]]
set hold_inv     [stop_take hold_n INVx2 [list $hold_gate $rule_flop $floor_flop]]
set decide_inv   [stop_take decide_n INVx4 [list $decide_gate $rule_flop]]
set rule_gate    [stop_take rule_next OAI22x1 [list $rule_flop $hold_inv $decide_inv $best_flop]]
set floor_term   [stop_take floor_term NAND2x1 [list $decide_gate $best_flop $floor_flop]]
set floor_gate   [stop_take floor_next OAI21x1 [list $floor_flop $hold_inv $floor_term]]
set report_gate  [stop_driver $report_n]
set rule_out     [stop_take summary_rule NOR2x1 [list $report_gate $rule_flop $summary_rule]]
set floor_out    [stop_take summary_floor NOR2x1 [list $report_gate $floor_flop $summary_floor]]
set id_high_gate [stop_take id_high INVx2 [list $id_gate]]

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

proc stop_new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  lappend ::metal_routed_nets $name
  return $net
}

# Moves one pin onto a net. The net that it leaves is laid again, without
# wires once only its driver is left. That net stays, since the frozen
# layout's cell counts take a cell with no pin on a net for one removed.
proc stop_join {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    set loads 0
    foreach other [$old getITerms] {
      if {![$other isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      if {![stop_reroutable $old]} {
        stop_fail "net [$old getName] has wires on [stop_net_layers $old]"
      }
      puts "stop_edit net [$old getName]: cut from [$inst getName]/$pin, left with its driver alone"
      lappend ::metal_driver_nets [$old getName]
    } else {
      puts "stop_edit net [$old getName]: cut from [$inst getName]/$pin"
    }
    stop_reroute $old
  }
  $iterm connect $net
  puts "stop_edit net [$net getName]: joined to [$inst getName]/$pin"
  stop_reroute $net
}

proc stop_output {inst pin name} {
  set net [stop_new_net $name]
  [$inst findITerm $pin] connect $net
  puts "stop_edit net $name: new, driven by [$inst getName]/$pin"
  return $net
}

set rule_n  [stop_pin_net $rule_flop QN]
set floor_n [stop_pin_net $floor_flop QN]

# Hold term: neither CHECK nor DECIDE, both outside reset
set hold_net [stop_output $hold_gate Y stop_reason_hold]
stop_join $hold_gate A1 $check_net
stop_join $hold_gate A2 $state2_n
stop_join $hold_gate B $decide_net
set hold_n [stop_output $hold_inv Y stop_reason_hold_n]
stop_join $hold_inv A $hold_net
set decide_n [stop_output $decide_inv Y stop_reason_decide_n]
stop_join $decide_inv A $decide_net

# Bit 1, the stop rule: DECIDE with a valid best candidate, else held
set rule_next [stop_output $rule_gate Y stop_reason_rule_next]
stop_join $rule_gate A1 $hold_n
stop_join $rule_gate A2 $rule_n
stop_join $rule_gate B1 $decide_n
stop_join $rule_gate B2 $best_valid_n
stop_join $rule_flop D $rule_next

# Bit 0, the floor: DECIDE with no valid candidate, else held
set floor_set [stop_output $floor_term Y stop_reason_floor_set_n]
stop_join $floor_term A $decide_net
stop_join $floor_term B $best_valid_n
set floor_next [stop_output $floor_gate Y stop_reason_floor_next]
stop_join $floor_gate A1 $hold_n
stop_join $floor_gate A2 $floor_n
stop_join $floor_gate B $floor_set
stop_join $floor_flop D $floor_next

# Summary bits, zero outside the report phase
set rule_word [stop_output $rule_out Y stop_reason_summary_rule]
stop_join $rule_out A $report_n
stop_join $rule_out B $rule_n
stop_join $summary_rule D $rule_word
set floor_word [stop_output $floor_out Y stop_reason_summary_floor]
stop_join $floor_out A $report_n
stop_join $floor_out B $floor_n
stop_join $summary_floor D $floor_word

# ID version, the inverter's input left on its low tie
set id_high [stop_output $id_high_gate Y stop_reason_id_high]
stop_join $id_gate B2 $id_high

set ::metal_routed_nets [lsort -unique $::metal_routed_nets]
puts "stop_edit: [llength $::stop_spares] spares used, [llength $::spare_pool] left free, [llength $::metal_routed_nets] nets to lay"
