# ============================================================================
# scan_swap.tcl    Replace every flop with its scan twin
# ============================================================================

# The swap runs on the database, as the router has no scan commands. Every
# DFFHQN becomes the SDFH of the same size and flavour, with the same name,
# D, CLK and QN. SDFH has QN only, so a Q flop gets an inverter on its output.
# The scan input is tied to scan_en until the chains are stitched.

set block    [ord::get_db_block]
set db       [ord::get_db]
set scan_en  [$block findNet scan_en]
set swapped  0
set inverted 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN?x([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> size flavour]} {
    continue
  }
  set has_q [string match DFFHQx* $master_name]
  set twin  [$db findMaster SDFHx[expr {min($size, 4)}]_ASAP7_75t_$flavour]

  set name        [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  [$flop findITerm D]   connect [dict get $connections D]
  [$flop findITerm CLK] connect [dict get $connections CLK]
  [$flop findITerm SE]  connect $scan_en
  [$flop findITerm SI]  connect $scan_en
  if {$has_q} {
    # Q flop: QN drives a new net, and an inverter restores Q
    if {[dict exists $connections Q]} {
      set stored   [odb::dbNet_create $block ${name}_qn]
      set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$flavour] ${name}_q_inv]
      [$flop findITerm QN]   connect $stored
      [$inverter findITerm A] connect $stored
      [$inverter findITerm Y] connect [dict get $connections Q]
      incr inverted
    }
  } elseif {[dict exists $connections QN]} {
    [$flop findITerm QN] connect [dict get $connections QN]
  }
  incr swapped
}

puts "scan_swap: $swapped flops replaced by SDFH, $inverted of them with an output inverter"

# ----------------------------------------------------------------------------
# Test enables of the inferred clock gates
# ----------------------------------------------------------------------------

# Synthesis ties the test enable of the gates that it infers low. Shift
# needs every gate open, so each such SE moves to scan_en, and a tie cell
# that is left without a load goes.
set rejoined 0
set ties     {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net ne "NULL" && [$net getName] eq "scan_en"} {
    continue
  }
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      }
    }
  }
  $test_enable disconnect
  $test_enable connect $scan_en
  incr rejoined
}
foreach tie [lsort -unique $ties] {
  set net [[$tie findITerm L] getNet]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

puts "scan_swap: $rejoined clock gates take their test enable from scan_en"
