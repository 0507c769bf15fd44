# ============================================================================
# scan_stitch.tcl    Stitch the scan flops into eight chains by location
# ============================================================================

# Chains 0 to 6 hold the clk domain and chain 7 the clk_reg domain, so no
# chain crosses clocks. Each clk chain takes one vertical stripe of the
# core, walked in rows that turn at the stripe's edges. SDFH has QN only, so
# every flop in a chain shifts in the complement of the one before it.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Flops by clock domain
# ----------------------------------------------------------------------------

# A flop's domain is the clock port that its clock net reaches back through
# clock gates and buffers.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL" || [$next getNet] eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

set domain_flops [dict create clk {} clk_reg {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domain_flops $port]} {
    error "scan_stitch: flop [$inst getName] is clocked from '$port'"
  }
  dict lappend domain_flops $port $inst
}

# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------

# A reset synchronizer's first stage shifts straight into its second stage,
# so that the first stage still feeds nothing but the next flop. The reset
# pin reaches the first stage through the port buffer and an inverter, and
# the second stage may sit behind an inverter too.
proc through_single {net depth} {
  for {set level 0} {$level < $depth} {incr level} {
    set driver [driver_of $net]
    if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} {
      break
    }
    set upstream [[[$driver getInst] findITerm A] getNet]
    if {$upstream eq "NULL" || [llength [[[$driver getInst] getMaster] getMTerms]] > 4} {
      break
    }
    set net $upstream
  }
  return $net
}

proc data_loads {net depth} {
  set found {}
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    if {[[$load getMTerm] getName] eq "D"} {
      lappend found [$load getInst]
    } elseif {$depth > 0 && [[$load getInst] findITerm Y] ne "NULL" &&
              [[[$load getInst] findITerm Y] getNet] ne "NULL"} {
      lappend found {*}[data_loads [[[$load getInst] findITerm Y] getNet] [expr {$depth - 1}]]
    }
  }
  return $found
}

set follower [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [through_single [[$inst findITerm D] getNet] 4]
  foreach bterm [$source getBTerms] {
    if {[$bterm getName] in {rst_n rst_reg_n}} {
      foreach second [data_loads [[$inst findITerm QN] getNet] 2] {
        dict set follower [$inst getName] $second
      }
    }
  }
}
set second_stages [lmap inst [dict values $follower] {$inst getName}]

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Rows of the walk are 10 um high and turn direction one after the other.
set walk_row [expr {10 * $dbu}]
proc walk {flops walk_row} {
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set row [expr {$y / $walk_row}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

set chains {}
set core_flops [lsort -command {apply {{a b} {
  expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}
}}} [lmap inst [dict get $domain_flops clk] {
  if {[$inst getName] in $second_stages} continue
  set inst
}]]
set per_chain [expr {int(ceil([llength $core_flops] / 7.0))}]
for {set chain 0} {$chain < 7} {incr chain} {
  lappend chains [walk [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] $walk_row]
}
lappend chains [walk [lmap inst [dict get $domain_flops clk_reg] {
  if {[$inst getName] in $second_stages} continue
  set inst
}] $walk_row]

# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
for {set chain 0} {$chain < 8} {incr chain} {
  set order {}
  foreach inst [lindex $chains $chain] {
    lappend order $inst
    if {[dict exists $follower [$inst getName]]} {
      lappend order [dict get $follower [$inst getName]]
    }
  }

  # A synchronizer pair at either end of a chain moves one flop inwards, so
  # that no chain starts or ends on a first stage.
  if {[dict exists $follower [[lindex $order 0] getName]]} {
    set order [linsert [lrange $order 2 end] 1 {*}[lrange $order 0 1]]
  }
  if {[dict exists $follower [[lindex $order end-1] getName]]} {
    set order [linsert [lrange $order 0 end-2] end-1 {*}[lrange $order end-1 end]]
  }

  set shift_net [[$block findBTerm scan_in\[$chain\]] getNet]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $shift_net
    set shift_net [[$inst findITerm QN] getNet]
  }

  # The scan output is tied low in the RTL; a buffer from the last flop
  # replaces the tie.
  set out_net [[$block findBTerm scan_out\[$chain\]] getNet]
  set tie [driver_of $out_net]
  if {$tie ne ""} {
    odb::dbInst_destroy [$tie getInst]
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_$chain\_buffer]
  [$buffer findITerm A] connect $shift_net
  [$buffer findITerm Y] connect $out_net
  lassign [centre [lindex $order end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  puts "scan_stitch: chain $chain holds [llength $order] flops"
}

# The output buffers came after the grid, so they join the supplies here.
global_connect
