# ============================================================================
# spare_edit.tcl    Spare cell clusters in the routed block
# ============================================================================

# Sourced into a session that holds the routed database. No cell
# of it moves, goes or changes master. Clusters of spare cells go on a
# lattice over the rows, with their inputs tied, their flops clocked and
# stitched into the chains, and every spare set dont_touch. The nets whose
# wires must be laid again are left in ::spare_touched_nets.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set ::spare_insts        {}
set ::spare_touched_nets {}
set ::spare_clusters     {}

proc spare_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc spare_physical {inst} {
  set master [$inst getMaster]
  expr {[$master isFiller] || [$master isBlock] || [string match TAPCELL* [$master getName]] ||
        [string match DECAP* [$master getName]] || [$master getType] eq "CORE_WELLTAP"}
}

proc spare_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------

# The gates are the functions and sizes that the release 1.2 netlist used
# most. AO22 with a spare inverter on its select makes a two-input mux,
# which the library lacks. The Vt suffix follows the cluster's neighbours.
set spare_mix {
  inverter_2  INVx2
  inverter_4  INVx4
  buffer_3    BUFx3
  buffer_8    BUFx8
  nand2_0     NAND2x1
  nand2_1     NAND2x1
  nor2_0      NOR2x1
  nor2_1      NOR2x1
  aoi21       AOI21x1
  aoi22       AOI22x1
  oai21       OAI21x1
  oai22       OAI22x1
  xor2        XOR2x2
  mux2        AO22x1
  flop_0      SDFHx1
  flop_1      SDFHx1
  tie_low     TIELOx1
  tie_high    TIEHIx1
}
# Each cluster's flops hang on clock buffers of their own, as many as the
# cells between the feed net and its flops (a clock gate and a leaf buffer,
# most often). The slower RVT buffers stand in for the gates.
set gate_buffer BUFx4_ASAP7_75t_R
set leaf_buffer BUFx4_ASAP7_75t_L
set cluster_size [expr {[dict size $spare_mix] + 2}]

set placed_cells 0
foreach inst [$block getInsts] {
  if {![spare_physical $inst]} {
    incr placed_cells
  }
}
set cluster_count [expr {int(round($::env(SPARE_SHARE) / 100.0 * $placed_cells / $cluster_size))}]
puts "spare_edit: $placed_cells placed cells, $cluster_count clusters of $cluster_size cells for $::env(SPARE_SHARE)%"

# ----------------------------------------------------------------------------
# Lattice
# ----------------------------------------------------------------------------

# A lattice point serves if it lies on a row and outside every placement
# blockage. Rows stop at the macros' halos and the blockages cover the pin
# channels between the macros of a pair, so no cluster lands in either.
set core [$block getCoreArea]
set row_boxes [lmap row [$block getRows] {$row getBBox}]
set blockages [lmap blockage [$block getBlockages] {$blockage getBBox}]

proc spare_free {x y} {
  foreach box $::blockages {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 0
    }
  }
  foreach box $::row_boxes {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc spare_lattice {core columns rows} {
  set pitch_x [expr {([$core xMax] - [$core xMin]) / double($columns)}]
  set pitch_y [expr {([$core yMax] - [$core yMin]) / double($rows)}]
  set points {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {int([$core xMin] + ($column + 0.5) * $pitch_x)}]
      set y [expr {int([$core yMin] + ($row + 0.5) * $pitch_y)}]
      if {[spare_free $x $y]} {
        lappend points [list $x $y]
      }
    }
  }
  list $pitch_x $pitch_y $points
}

# The lattice of cells near to square with the fewest free points that
# still reach the cluster count
set width  [expr {[$core xMax] - [$core xMin]}]
set height [expr {[$core yMax] - [$core yMin]}]
set best {}
for {set columns 2} {$columns <= 20} {incr columns} {
  for {set rows 2} {$rows <= 20} {incr rows} {
    set aspect [expr {($width / double($columns)) / ($height / double($rows))}]
    if {$aspect < 0.8 || $aspect > 1.25} {
      continue
    }
    lassign [spare_lattice $core $columns $rows] pitch_x pitch_y points
    if {[llength $points] < $cluster_count} {
      continue
    }
    set score [list [llength $points] [expr {abs(log($aspect))}]]
    if {$best eq "" || [lindex $score 0] < [lindex $best 0 0] ||
        ([lindex $score 0] == [lindex $best 0 0] && [lindex $score 1] < [lindex $best 0 1])} {
      set best [list $score $columns $rows]
    }
  }
}
lassign $best - columns rows
lassign [spare_lattice $core $columns $rows] pitch_x pitch_y points
set half_x [expr {$pitch_x / 2}]
set half_y [expr {$pitch_y / 2}]
puts [format "spare_edit: lattice of %d by %d, pitch %.2f by %.2f um, %d points on rows" \
        $columns $rows [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] [llength $points]]

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# Each flop's clock is traced to its port through buffers and clock gates.
# The nets that feed a clock gate, or a buffer whose net clocks flops with
# no gate between, are the last ungated level of the tree.
proc spare_clock_root {net} {
  set gated 0
  for {set level 0} {$level < 40} {incr level} {
    if {[llength [$net getBTerms]] > 0} {
      return [list [[lindex [$net getBTerms] 0] getName] $gated]
    }
    set driver [spare_driver $net]
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } elseif {[$inst findITerm A] ne "NULL"} {
      set net [[$inst findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

# Cells between a clock net and each flop below it
proc spare_depths {net depth} {
  set depths {}
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal] || [string match spare_* [$inst getName]]} {
      continue
    }
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend depths [expr {$depth - 1}]
    } elseif {$depth < 8} {
      foreach output {GCLK Y} {
        set iterm [$inst findITerm $output]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          lappend depths {*}[spare_depths [$iterm getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $depths
}

set leaf_roots [dict create]
set flop_places {}
set feeds {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  if {![dict exists $leaf_roots [$leaf getName]]} {
    set root [spare_clock_root $leaf]
    if {$root eq ""} {
      error "spare_edit: clock of [$inst getName] traces to no port"
    }
    dict set leaf_roots [$leaf getName] $root
    lassign $root port gated
    set driver [spare_driver $leaf]
    set source [[$driver getInst] findITerm A]
    if {$gated} {
      # Buffers behind the gate: the feed is the gate's clock pin
      set source ""
      set net $leaf
      while {$source eq ""} {
        set inst [[spare_driver $net] getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
          set source [$inst findITerm CLK]
        } else {
          set net [[$inst findITerm A] getNet]
        }
      }
    }
    lappend feeds [list $port [$source getNet] {*}[spare_centre [$source getInst]]]
  }
  lappend flop_places [list [lindex [dict get $leaf_roots [$leaf getName]] 0] {*}[spare_centre $inst]]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each chain is traced from its scan input through the SI pins, buffers
# included.
proc spare_scan_next {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {$pin eq "A" && [$inst findITerm Y] ne "NULL" && [llength [[$inst getMaster] getMTerms]] <= 4} {
      lappend found {*}[spare_scan_next [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# Only a scan output port ends a chain. Any other port on the net is
# logic, such as a stream output whose register also leads the chain.
proc spare_scan_port {net} {
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
      return 1
    }
  }
  return 0
}

proc spare_logic_port {net} {
  foreach bterm [$net getBTerms] {
    if {![string match {scan_out*} [$bterm getName]]} {
      return 1
    }
  }
  return 0
}

# A buffer moves behind the new flops whole only if everything that it
# drives is on the scan path. A buffer that also drives logic stays, and
# only the scan inputs behind it move.
proc spare_scan_only {net} {
  if {[spare_logic_port $net]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      continue
    }
    if {$pin eq "A" && [$inst findITerm Y] ne "NULL" && [llength [[$inst getMaster] getMTerms]] <= 4 &&
        [spare_scan_only [[$inst findITerm Y] getNet]]} {
      continue
    }
    return 0
  }
  return 1
}

proc spare_scan_leads {net} {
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
      if {[spare_scan_port $after] || [llength [spare_scan_leads $after]] > 0} {
        if {[spare_scan_only $after]} {
          lappend leads $iterm
        } elseif {[spare_scan_port $after]} {
          error "spare_edit: [$inst getName] drives a scan output and logic"
        } else {
          lappend leads {*}[spare_scan_leads $after]
        }
      }
    }
  }
  return $leads
}

proc spare_chain {chain} {
  set net [[[ord::get_db_block] findBTerm scan_in\[$chain\]] getNet]
  set flops {}
  while {1} {
    set next [spare_scan_next $net]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] != 1} {
      error "spare_edit: chain $chain forks after [llength $flops] flops"
    }
    set inst [lindex $next 0 1]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  return $flops
}

set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend chains [spare_chain $chain]
}
# Chain 7 holds the register clock, chains 0 to 6 the core clock
set chain_clocks {clk {0 1 2 3 4 5 6} clk_reg {7}}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

proc spare_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "spare_edit: cannot create net $name"
  }
  lappend ::spare_touched_nets $name
  return $net
}

proc spare_inst {master_name name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare_edit: no master $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    error "spare_edit: cannot create $name"
  }
  lappend ::spare_insts $inst
  return $inst
}

set logic_places {}
foreach inst [$block getInsts] {
  if {![spare_physical $inst] && [regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
    lappend logic_places [list $flavour {*}[spare_centre $inst]]
  }
}

# Vt and clock of each point's lattice cell, SLVT left out. A cluster
# takes the clock of most flops around it, and each clock that no cluster
# took goes to the cluster with most of its flops.
set point_flavours {}
set point_domains {}
foreach point $points {
  lassign $point x y
  set flavours {R 0 L 0}
  foreach cell $logic_places {
    lassign $cell flavour cx cy
    if {abs($cx - $x) <= $half_x && abs($cy - $y) <= $half_y && $flavour ne "SL"} {
      dict incr flavours $flavour
    }
  }
  lappend point_flavours [expr {[dict get $flavours L] > [dict get $flavours R] ? "L" : "R"}]
  set domains {clk 0 clk_reg 0}
  foreach flop $flop_places {
    lassign $flop port fx fy
    if {abs($fx - $x) <= $half_x && abs($fy - $y) <= $half_y} {
      dict incr domains $port
    }
  }
  lappend point_domains $domains
}
set point_clocks [lmap domains $point_domains {
  expr {[dict get $domains clk_reg] > [dict get $domains clk] ? "clk_reg" : "clk"}
}]
foreach clock {clk clk_reg} {
  if {$clock ni $point_clocks} {
    set most -1
    for {set index 0} {$index < [llength $points]} {incr index} {
      if {[dict get [lindex $point_domains $index] $clock] > $most} {
        set most [dict get [lindex $point_domains $index] $clock]
        set chosen $index
      }
    }
    lset point_clocks $chosen $clock
  }
}

set index 0
foreach point $points {
  lassign $point x y
  set tag [format "spare_%02d" $index]
  set flavour [lindex $point_flavours $index]
  set clock [lindex $point_clocks $index]

  # Cells, inputs on the cluster's low tie
  set cells [dict create]
  foreach {function stem} $spare_mix {
    dict set cells $function [spare_inst ${stem}_ASAP7_75t_$flavour ${tag}_$function]
  }
  set tie_low [spare_net ${tag}_low]
  [[dict get $cells tie_low] findITerm L] connect $tie_low
  dict for {function inst} $cells {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set pin [$mterm getName]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[string match flop_* $function] && $pin in {CLK SI SE}} {
        continue
      }
      $iterm connect $tie_low
    }
  }

  # Clock from the nearest feed of the last ungated level
  set nearest {}
  foreach feed $feeds {
    lassign $feed port net fx fy
    if {$port ne $clock} {
      continue
    }
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $net]
    }
  }
  lassign $nearest feed_distance feed_net
  lappend ::spare_touched_nets [$feed_net getName]
  set depths [lsort -integer [spare_depths $feed_net 1]]
  set depth [lindex $depths [expr {[llength $depths] / 2}]]
  set clock_net $feed_net
  set clock_buffers {}
  foreach master [concat [lrepeat [expr {$depth - 1}] $gate_buffer] [list $leaf_buffer]] {
    set stage [llength $clock_buffers]
    set clock_buffer [spare_inst $master ${tag}_clock_buffer_$stage]
    [$clock_buffer findITerm A] connect $clock_net
    set clock_net [spare_net ${tag}_clock_$stage]
    [$clock_buffer findITerm Y] connect $clock_net
    lappend clock_buffers $clock_buffer
  }
  foreach function {flop_0 flop_1} {
    [[dict get $cells $function] findITerm CLK] connect $clock_net
  }

  foreach inst [concat [dict values $cells] $clock_buffers] {
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
  lappend ::spare_clusters [dict create tag $tag x $x y $y flavour $flavour clock $clock \
                              feed [$feed_net getName] feed_distance $feed_distance depth $depth \
                              flops [list [dict get $cells flop_0] [dict get $cells flop_1]] \
                              insts [concat [dict values $cells] $clock_buffers]]
  incr index
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The block's cells are held firm and only the spares are legalized, into
# the sites that fill leaves once it is taken out.
remove_fillers
set spare_names [lmap inst $::spare_insts {$inst getName}]
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $spare_names} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set spread 0.0
foreach cluster $::spare_clusters {
  foreach inst [dict get $cluster insts] {
    lassign [spare_centre $inst] cx cy
    set spread [expr {max($spread, (abs($cx - [dict get $cluster x]) + abs($cy - [dict get $cluster y])) / double($dbu))}]
  }
}
puts [format "spare_edit: spares legalized at most %.2f um from their lattice point" $spread]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The flops of a cluster join the chain of their clock whose flop lies
# nearest, right behind that flop, and take its scan enable.
for {set index 0} {$index < [llength $::spare_clusters]} {incr index} {
  set cluster [lindex $::spare_clusters $index]
  set flops [lsort -command {apply {{a b} {
    expr {[lindex [spare_centre $a] 0] - [lindex [spare_centre $b] 0]}
  }}} [dict get $cluster flops]]
  lassign [spare_centre [lindex $flops 0]] fx fy
  set best {}
  foreach chain [dict get $chain_clocks [dict get $cluster clock]] {
    foreach inst [lindex $chains $chain] {
      if {$inst in $flops} {
        continue
      }
      lassign [spare_centre $inst] cx cy
      set distance [expr {abs($cx - $fx) + abs($cy - $fy)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $chain $inst]
      }
    }
  }
  lassign $best - chain after

  set feed [[$after findITerm QN] getNet]
  set leads [spare_scan_leads $feed]
  if {[llength $leads] == 0} {
    error "spare_edit: [$after getName] leads to no scan input"
  }
  set scan_enable [[$after findITerm SE] getNet]
  set shift_net $feed
  foreach inst $flops {
    [$inst findITerm SI] connect $shift_net
    [$inst findITerm SE] connect $scan_enable
    set shift_net [spare_net [$inst getName]_scan_out]
    [$inst findITerm QN] connect $shift_net
  }
  foreach iterm $leads {
    $iterm disconnect
    $iterm connect $shift_net
  }
  lappend ::spare_touched_nets [$feed getName] [$scan_enable getName]
  set position [lsearch [lindex $chains $chain] $after]
  lset chains $chain [linsert [lindex $chains $chain] [expr {$position + 1}] {*}$flops]
  dict set cluster chain $chain
  dict set cluster after [$after getName]
  lset ::spare_clusters $index $cluster
}

# The scan flush and the hand-off scan description read these lines.
for {set chain 0} {$chain < 8} {incr chain} {
  if {[llength [spare_chain $chain]] != [llength [lindex $chains $chain]]} {
    error "spare_edit: chain $chain traces to [llength [spare_chain $chain]] flops,\
           [llength [lindex $chains $chain]] expected"
  }
  puts "scan_stitch: chain $chain holds [llength [lindex $chains $chain]] flops"
}

# ----------------------------------------------------------------------------
# Reach and record
# ----------------------------------------------------------------------------

# Distance from every logic cell of the block to the nearest cluster's
# centre, in the Manhattan metric that wires follow
set centres {}
foreach cluster $::spare_clusters {
  set xs {}
  set ys {}
  foreach inst [dict get $cluster insts] {
    lassign [spare_centre $inst] cx cy
    lappend xs $cx
    lappend ys $cy
  }
  lappend centres [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set reach 0
set farthest ""
foreach inst [$block getInsts] {
  if {[spare_physical $inst] || [$inst getName] in $spare_names} {
    continue
  }
  lassign [spare_centre $inst] cx cy
  set nearest {}
  foreach centre $centres {
    set distance [expr {abs([lindex $centre 0] - $cx) + abs([lindex $centre 1] - $cy)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $reach} {
    set reach $nearest
    set farthest [$inst getName]
  }
}
puts [format "spare_edit: every logic cell within %.2f um of a cluster's centre, farthest %s" \
        [expr {$reach / double($dbu)}] $farthest]

foreach cluster $::spare_clusters {
  puts [format "spare_edit cluster %s: at %.2f %.2f um, Vt %s, clock %s from %s (%.2f um, %d buffers), chain %d behind %s" \
          [dict get $cluster tag] [expr {[dict get $cluster x] / double($dbu)}] [expr {[dict get $cluster y] / double($dbu)}] \
          [dict get $cluster flavour] [dict get $cluster clock] [dict get $cluster feed] \
          [expr {[dict get $cluster feed_distance] / double($dbu)}] [dict get $cluster depth] \
          [dict get $cluster chain] [dict get $cluster after]]
}

foreach inst $::spare_insts {
  set_dont_touch [$inst getName]
}
set ::spare_touched_nets [lsort -unique $::spare_touched_nets]
puts "spare_edit: [llength $::spare_insts] cells added in [llength $::spare_clusters] clusters,\
      [llength $::spare_touched_nets] nets touched"
global_connect
