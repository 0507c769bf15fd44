# ============================================================================
# eco_edit.tcl    Release 1.2 patch logic into the routed block
# ============================================================================

# Sourced into a session that holds the release 1.1 routed database. Every
# cell of that database keeps its name, master and place. The patch cells
# come from the synthesized patch netlist (ECO_PATCH_NETLIST), are hooked to
# the block by the names of its registers and ports, and are placed in free
# sites beside the cells that they serve. The nets whose wires must be laid
# again are left in ::eco_touched_nets.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set ::eco_new_insts    {}
set ::eco_touched_nets {}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco_edit: no instance $name"
  }
  return $inst
}

proc eco_pin_net {name pin} {
  set net [[[eco_inst $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco_edit: pin $name/$pin is not connected"
  }
  return $net
}

proc eco_touch {net} {
  lappend ::eco_touched_nets [$net getName]
}

# ----------------------------------------------------------------------------
# Patch netlist
# ----------------------------------------------------------------------------

# The netlist is one flat module of kit cells with every pin connected by
# name. Ports and nets come as they are written, buses bit by bit.
set text [read [open $::env(ECO_PATCH_NETLIST)]]
set patch_cells {}
set patch_ports [dict create]
foreach {- direction range names} [regexp -all -inline {\n\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);} $text] {
  foreach port [split [string map {" " ""} $names] ,] {
    if {$range eq ""} {
      dict set patch_ports $port $direction
    } else {
      regexp {\[(\d+):(\d+)\]} $range -> high low
      for {set bit $low} {$bit <= $high} {incr bit} {
        dict set patch_ports "$port\[$bit\]" $direction
      }
    }
  }
}
foreach {- master name body} [regexp -all -inline {\n\s*(\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);} $text] {
  if {$master in {module input output wire}} {
    continue
  }
  set pins {}
  foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
    lappend pins $pin [string trimleft [string trim $net] \\]
  }
  lappend patch_cells [list [string trimleft $name \\] $master $pins]
}
puts "eco_edit: patch of [llength $patch_cells] cells and [dict size $patch_ports] port bits"

# ----------------------------------------------------------------------------
# Patch ports on the block
# ----------------------------------------------------------------------------

# Inputs take the block's nets as they are. Register values come from the
# flops' QN pins, whose polarity the patch was written for, and port values
# from behind the port buffers, so that the port itself keeps its one load.
proc eco_buffered {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
  if {[llength $loads] != 1 || [[[lindex $loads 0] getInst] findITerm Y] eq "NULL"} {
    error "eco_edit: port $port has no single buffer"
  }
  return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}

# The patch's clock gate takes its clock one level above the leaf that
# clocks the register block's own flops, and a leaf buffer of its own
# follows it, so that its flops are clocked about when their neighbours are.
proc eco_leaf_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL"} {
      return [[[$iterm getInst] findITerm A] getNet]
    }
  }
  error "eco_edit: clock net [$net getName] has no buffer as its driver"
}

set inputs [dict create]
dict set inputs clk_reg        [eco_leaf_input [eco_pin_net {u_csr.b_resp[1]$_DFFE_PP_} CLK]]
dict set inputs constants_clk  [eco_pin_net {u_seq.dec_stop_rule$_DFFE_PP_} CLK]
dict set inputs scan_en        [eco_pin_net {u_csr.b_resp[1]$_DFFE_PP_} SE]
dict set inputs reg_rst_n      [eco_pin_net {reg_rst_q$_DFF_P_} QN]
dict set inputs aw_full_n      [eco_pin_net {u_csr.aw_full$_DFFE_PP_} QN]
dict set inputs w_full_n       [eco_pin_net {u_csr.w_full$_DFFE_PP_} QN]
dict set inputs write_orphan_n [eco_pin_net {u_csr.write_orphan$_DFFE_PP_} QN]
dict set inputs r_valid_n      [eco_pin_net {u_csr.r_valid$_DFFE_PP_} QN]
dict set inputs csr_arvalid    [eco_buffered csr_arvalid]
dict set inputs r_resp_next    [eco_pin_net {u_csr.r_resp[1]$_DFFE_PP_} D]
dict set inputs b_resp_next    [eco_pin_net {u_csr.b_resp[1]$_DFFE_PP_} D]
for {set bit 0} {$bit < 6} {incr bit} {
  dict set inputs aw_word_n\[$bit\] [eco_pin_net "u_csr.aw_word\[$bit\]\$_DFFE_PP_" QN]
  dict set inputs csr_araddr\[[expr {$bit + 2}]\] [eco_buffered csr_araddr\[[expr {$bit + 2}]\]]
}
for {set bit 0} {$bit < 2} {incr bit} {
  dict set inputs w_strb_n\[$bit\] [eco_pin_net "u_csr.w_strb\[$bit\]\$_DFFE_PP_" QN]
}
for {set bit 0} {$bit < 16} {incr bit} {
  dict set inputs w_data_n\[$bit\]    [eco_pin_net "u_csr.w_data\[$bit\]\$_DFFE_PP_" QN]
  dict set inputs r_data_next\[$bit\] [eco_pin_net "u_csr.r_data\[$bit\]\$_DFFE_PP_" D]
}
for {set bit 0} {$bit < 20} {incr bit} {
  dict set inputs best_rate_n\[$bit\] [eco_pin_net "u_seq.u_select.best_rate\[$bit\]\$_DFFE_PP_" QN]
}

# Outputs replace a release 1.1 net at the pins named here. The flops' next
# states move to the patch whole. The stop level replaces the committed sum
# rate only at the gate that loads it into its register (release 1.1's
# prev_rate), found by tracing that gate's inputs back to the rate flop.
proc eco_trace_back {net depth} {
  set inversions 0
  for {set level 0} {$level <= $depth} {incr level} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {[[$driver getMTerm] getName] eq "QN"} {
      return [list [$inst getName] $inversions]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [llength [[$inst getMaster] getMTerms]] > 4} {
      return {}
    }
    if {[string match INV* [[$inst getMaster] getName]]} {
      incr inversions
    }
    set net [$input getNet]
  }
  return {}
}

proc eco_rate_leg {bit} {
  set flop  "u_seq.u_select.prev_rate\[$bit\]\$_DFFE_PP_"
  set rate  "u_seq.u_select.best_rate\\\[$bit\\\]\$_DFFE_PP_"
  set gate  {}
  foreach iterm [[eco_pin_net $flop D] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match AND2* [[$gate getMaster] getName]]} {
    error "eco_edit: the next state of $flop is not an AND2"
  }
  set legs {}
  foreach pin {A B} {
    set source [eco_trace_back [[$gate findITerm $pin] getNet] 3]
    # An odd number of inverters between QN and the pin gives the rate itself
    if {[llength $source] == 2 && [string map {\\ {}} [lindex $source 0]] eq [string map {\\ {}} $rate] &&
        [lindex $source 1] % 2 == 1} {
      lappend legs [$gate findITerm $pin]
    }
  }
  if {[llength $legs] != 1} {
    error "eco_edit: no single leg of [$gate getName] carries best_rate\[$bit\]"
  }
  return [lindex $legs 0]
}

set outputs [dict create]
dict set outputs r_resp_fixed [list [[eco_inst {u_csr.r_resp[1]$_DFFE_PP_}] findITerm D]]
dict set outputs b_resp_fixed [list [[eco_inst {u_csr.b_resp[1]$_DFFE_PP_}] findITerm D]]
for {set bit 0} {$bit < 16} {incr bit} {
  dict set outputs r_data_fixed\[$bit\] [list [[eco_inst "u_csr.r_data\[$bit\]\$_DFFE_PP_"] findITerm D]]
}
for {set bit 0} {$bit < 20} {incr bit} {
  dict set outputs next_level\[$bit\] [list [eco_rate_leg $bit]]
}

dict for {port direction} $patch_ports {
  set known [expr {$direction eq "input" ? [dict exists $inputs $port] : [dict exists $outputs $port]}]
  if {!$known} {
    error "eco_edit: patch port $port has no place on the block"
  }
}

# ----------------------------------------------------------------------------
# Patch cells
# ----------------------------------------------------------------------------

# Registers take the names that synthesis gives the release 1.2 RTL, and
# become SDFH scan flops of the same size and flavour. Other cells and nets
# are named after the patch with an eco_ prefix.
set register_paths {cfg_min_gain u_csr dec_min_gain u_seq}

proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

set nets [dict create]
dict for {port net} $inputs {
  dict set nets $port $net
}
dict for {port -} $outputs {
  dict set nets $port [eco_net eco_[string map {\[ _ \] _} $port]]
}

set scan_flops [dict create]
foreach cell $patch_cells {
  lassign $cell name master pins
  set stem [lindex [split $name {[$}] 0]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> size flavour]} {
    if {![dict exists $register_paths $stem]} {
      error "eco_edit: patch register $name has no place in the block"
    }
    # Brackets in a flat name are escaped, as in the rest of the database,
    # so that timers reading the parasitics find the instance by its name.
    regexp {^(\w+)\[(\d+)\]} $name -> register bit
    set inst_name "[dict get $register_paths $stem].$register\\\[$bit\\\]\$_DFFE_PP_"
    set master_name SDFHx[expr {min($size, 4)}]_ASAP7_75t_$flavour
  } else {
    set inst_name eco_[string map {. _ $ _ \[ _ \] _} $name]
    set master_name $master
  }
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $inst_name]
  if {$inst eq "NULL"} {
    error "eco_edit: cannot create $inst_name of $master_name"
  }
  lappend ::eco_new_insts $inst
  foreach {pin net_name} $pins {
    if {![dict exists $nets $net_name]} {
      dict set nets $net_name [eco_net eco_[string map {. _ $ _ \[ _ \] _} $net_name]]
    }
    [$inst findITerm $pin] connect [dict get $nets $net_name]
  }
  if {[string match SDFH* $master_name]} {
    [$inst findITerm SE] connect [dict get $inputs scan_en]
    dict set scan_flops [$inst getName] $stem
  }
}

# Leaf buffer behind the clock gate
set gates [lmap inst $::eco_new_insts {if {[string match ICG* [[$inst getMaster] getName]]} {set inst} else continue}]
if {[llength $gates] != 1} {
  error "eco_edit: the patch holds [llength $gates] clock gates, one expected"
}
set gated [[[lindex $gates 0] findITerm GCLK] getNet]
set leaf_net [odb::dbNet_create $block eco_gain_clock]
set leaf_buffer [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_L] eco_gain_clock_buffer]
lappend ::eco_new_insts $leaf_buffer
foreach iterm [$gated getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $leaf_net
  }
}
[$leaf_buffer findITerm A] connect $gated
[$leaf_buffer findITerm Y] connect $leaf_net
dict set nets eco_gain_clock $leaf_net

# Outputs take over their pins
dict for {port iterms} $outputs {
  foreach iterm $iterms {
    set old [$iterm getNet]
    eco_touch $old
    $iterm disconnect
    $iterm connect [dict get $nets $port]
  }
}
dict for {name net} $nets {
  eco_touch $net
}
set ::eco_touched_nets [lsort -unique $::eco_touched_nets]
puts "eco_edit: [llength $::eco_new_insts] cells added, [dict size $outputs] pins moved to the patch"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each new cell starts at the mean place of the block's cells on its nets,
# and cells that only reach other new cells follow them over a few rounds.
# Then the block's cells are held firm and only the new cells are legalized.
proc eco_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set new_names [lmap inst $::eco_new_insts {$inst getName}]
set places [dict create]
for {set round 0} {$round < 8} {incr round} {
  foreach inst $::eco_new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        set name [$neighbour getName]
        if {$name in $new_names} {
          if {[dict exists $places $name]} {
            lassign [dict get $places $name] x y
            lappend xs $x
            lappend ys $y
          }
        } elseif {[$net getName] ne [[dict get $inputs scan_en] getName]} {
          lassign [eco_centre $neighbour] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] > 0} {
      dict set places [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                            [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}

remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[$inst getName] ni $new_names && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
foreach inst $::eco_new_insts {
  if {![dict exists $places [$inst getName]]} {
    error "eco_edit: no place found for [$inst getName]"
  }
  lassign [dict get $places [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0.0
foreach inst $::eco_new_insts {
  lassign [dict get $places [$inst getName]] x y
  lassign [eco_centre $inst] cx cy
  set moved [expr {max($moved, (abs($cx - $x) + abs($cy - $y)) / double($dbu))}]
}
puts [format "eco_edit: new cells legalized at most %.1f um from their targets" $moved]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Each chain is traced from its scan input through the SI pins, buffers
# included. The new flops of a clock join the chain of that clock whose
# flop lies nearest to them, as one run in the order of a walk along x,
# right behind that flop.
proc eco_scan_next {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found [list flop $inst $iterm]
    } elseif {$pin eq "A" && [$inst findITerm Y] ne "NULL" && [llength [[$inst getMaster] getMTerms]] <= 4} {
      foreach item [eco_scan_next [[$inst findITerm Y] getNet]] {
        lappend found $item
      }
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found [list port [$bterm getName] {}]
  }
  return $found
}

proc eco_scan_leads {net} {
  set leads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend leads $iterm
    } elseif {$pin eq "A" && [$inst findITerm Y] ne "NULL" && [llength [[$inst getMaster] getMTerms]] <= 4} {
      set after [[$inst findITerm Y] getNet]
      if {[llength [$after getBTerms]] > 0 || [llength [eco_scan_leads $after]] > 0} {
        lappend leads $iterm
      }
    }
  }
  return $leads
}

proc eco_chain {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set flops {}
  while {1} {
    set next [lsearch -all -inline -index 0 [eco_scan_next $net] flop]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] != 1} {
      error "eco_edit: chain $chain forks after [llength $flops] flops"
    }
    set inst [lindex $next 0 1]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  return $flops
}

set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend chains [eco_chain $chain]
}

foreach stem {cfg_min_gain dec_min_gain} {
  set flops [lsort -command {apply {{a b} {
    expr {[lindex [eco_centre $a] 0] - [lindex [eco_centre $b] 0]}
  }}} [lmap inst $::eco_new_insts {
    if {![dict exists $scan_flops [$inst getName]] || [dict get $scan_flops [$inst getName]] ne $stem} continue
    set inst
  }]]
  lassign [eco_centre [lindex $flops 0]] fx fy

  # Chain 7 holds the register clock, chains 0 to 6 the core clock
  set candidates [expr {$stem eq "cfg_min_gain" ? {7} : {0 1 2 3 4 5 6}}]
  set best {}
  foreach chain $candidates {
    foreach inst [lindex $chains $chain] {
      lassign [eco_centre $inst] x y
      set distance [expr {abs($x - $fx) + abs($y - $fy)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $chain $inst]
      }
    }
  }
  lassign $best - chain after

  # The loads by which the chosen flop's QN reaches the next SI, or the
  # scan output, move behind the new run.
  set feed [[$after findITerm QN] getNet]
  set leads [eco_scan_leads $feed]
  if {[llength $leads] == 0} {
    error "eco_edit: [$after getName] leads to no scan input"
  }
  set shift_net $feed
  foreach inst $flops {
    [$inst findITerm SI] connect $shift_net
    set shift_net [[$inst findITerm QN] getNet]
  }
  foreach iterm $leads {
    $iterm disconnect
    $iterm connect $shift_net
  }
  eco_touch $feed
  lset chains $chain [concat [lrange [lindex $chains $chain] 0 [lsearch [lindex $chains $chain] $after]] \
                             $flops \
                             [lrange [lindex $chains $chain] [expr {[lsearch [lindex $chains $chain] $after] + 1}] end]]
  puts "eco_edit: $stem flops join chain $chain behind [$after getName]"
}

# The scan flush and the hand-off scan description read these lines.
for {set chain 0} {$chain < 8} {incr chain} {
  if {[llength [eco_chain $chain]] != [llength [lindex $chains $chain]]} {
    error "eco_edit: chain $chain traces to [llength [eco_chain $chain]] flops, [llength [lindex $chains $chain]] expected"
  }
  puts "scan_stitch: chain $chain holds [llength [lindex $chains $chain]] flops"
}

set ::eco_touched_nets [lsort -unique $::eco_touched_nets]
global_connect
