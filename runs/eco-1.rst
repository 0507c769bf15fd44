.. ===========================================================================
.. eco-1.rst    Release 1.2 as an ECO on release 1.1's routed database
.. ===========================================================================

=================================================
Run eco-1: The Minimum-Gain Stop Rule as an ECO
=================================================

Release 1.2 adds the MIN_GAIN register and the minimum-gain stop rule
(specification, section 1.1) to the block that chip integration holds as
release 1.1. The change went in as a functional ECO on release 1.1's
routed database, with every placed cell of release 1.1 left where it is.
This run built the ECO flow, tried it three times on the way to the
layout that release 1.2 takes, and records the checks that judged it.

1 Start Database
================

``make base`` rebuilds release 1.1's database from committed files: the
release 1.1 RTL is rtl/ with ``eco/min_gain.patch`` taken back, and the
flow's scripts are those of release 1.1. Its final database and DEF equal
those of run release-1.1 byte for byte. Only the GDS differs, in its
header's time stamp.

.. code-block:: text

   c8165ab3dc256374f512be6242a6ceb6e654b408d5c51430e70551be46d3a66b  lanes3/6_final.odb   (this run and release-1.1)
   0dc90004786ba8a88518b9ace5a07fbcbf5af6b8fde3d25e8fb76b66ac05a05c  lanes3/6_final.def   (this run and release-1.1)
   410762639a40e9c5d3c6c883f2e08472a325e717dc2891e3c58ba22271c22e4f  lanes3/6_final.spef  (this run and release-1.1)

2 Patch
=======

The RTL change touches four modules: the register block (the register,
its decode, the read multiplexer, the ID), the sequencer (the copy latched
with the decision constants), the selection controller (the stop level in
place of the previous sum rate) and the top (wiring). Every release 1.1
register keeps its next state except six groups, which were found by
comparing the two RTL texts statement by statement, and two registers are
new. ``eco/min_gain_eco.sv`` writes that difference against the next
states of the release 1.1 flops, as the table below gives.

.. list-table:: Registers that the patch changes or adds
   :header-rows: 1

   * - Register
     - Release 1.1 next state
     - Release 1.2 next state
   * - u_csr.r_data[15:0]
     - read multiplexer
     - the same, OR MIN_GAIN on a read of 0x2C, bits 8 and 9 changed on a
       read of the ID
   * - u_csr.r_resp[1]
     - SLVERR on an unmapped read
     - the same, but OKAY at 0x2C
   * - u_csr.b_resp[1]
     - SLVERR on an unmapped write
     - the same, but OKAY at 0x2C
   * - u_seq.u_select.prev_rate[19:0]
     - the step's best sum rate, at its commit
     - that rate plus the latched MIN_GAIN, held at 2^20 - 1
   * - u_csr.cfg_min_gain[15:0]
     - none
     - MIN_GAIN, behind its own clock gate
   * - u_seq.dec_min_gain[15:0]
     - none
     - MIN_GAIN at the packet's first beat, on the gated leaf of the
       decision constants

The patch was synthesized alone with the block's libraries and bars: 197
cells, 32 of them registers and one a clock gate. The ECO stage hooks it to
the block by the names of release 1.1's registers and ports: flop QN pins
for register values, port buffers' outputs for the read address, and flop
D pins for the next states, which move to the patch whole. The stop level
replaces the committed rate only at the AND2 that loads it, found by
tracing that gate's inputs back through one inverter to the rate flop. The
register keeps its release 1.1 name, prev_rate, in the layout, and the
equivalence proofs pair it with the RTL's stop_level by its function.

3 Tries
=======

The first try synthesized the patch with 200 ps at its ports. gatesyn built
the 20-bit sum as a ripple of full adders, and after routing the path from
best_rate[0] through 16 full adders to prev_rate[18] read -45.7 ps of setup.
Repair resized nine of the patch's cells and left +5.8 ps. With 250 ps at
each port the patch came out as 197 cells with a faster adder, and no patch
path was among the worst.

The second try hung the patch's clock gate on the leaf net of the register
block's own flops. The gate, an ICGx1, then drove its 16 flops alone, and
they were clocked 119 ps after their neighbours. The paths into them from
w_data read -98.9 ps of hold before repair, and repair added 19 hold
buffers. The third try takes the gate's clock one level up the tree, from
the net that feeds the leaf buffer, and puts a BUFx8 leaf buffer of its own
behind the gate. Hold before repair was then -4.2 ps, and repair added 16
hold buffers.

.. list-table:: Tries, the router's own timing after routing
   :header-rows: 1

   * - Try
     - Change
     - Setup before repair
     - Hold before repair
     - Hold cells
     - Setup, hold after repair
   * - 1
     - patch with 200 ps at its ports
     - -45.7 ps
     - -60.5 ps
     - 19
     - +5.8 ps, +8.6 ps
   * - 2
     - 250 ps at the ports, gate on the leaf
     - +14.5 ps
     - -98.9 ps
     - 19
     - +14.5 ps, +8.9 ps
   * - 3
     - gate one level up, own leaf buffer
     - +14.8 ps
     - -4.2 ps
     - 16
     - +14.8 ps, +10.1 ps

A fourth change came from sign-off. The first sign-off timing of try 3
read +0.7 ps of hold at FF on the scan hop from dec_min_gain[3] to
u_rate.w1_level[3], where the router's timer read +32.1 ps. Sign-off's
timer had timed the net with the pins' loads alone (1.05 fF and no wire),
although its extraction held 3.96 fF for it. The new flops were named with
bare brackets, and the rest of the database escapes them, so the timer
found no instance under the names of the extracted parasitics. With the
names escaped every net is annotated, and sign-off agrees with the router.

4 Clock Arrival
===============

The ECO's log gives the arrival at the new flops' clock pins against the
registers of the leaf that each group hangs beside, at SS.

.. code-block:: text

   eco_route clock: cfg_min_gain 16 flops at 352.1 to 354.0 ps, 19 registers of clknet_leaf_9_clk_reg at 322.4 to 323.1 ps
   eco_route clock: dec_min_gain 16 flops at 331.3 to 332.9 ps, 7 registers of clknet_leaf_0_u_seq__0155_ at 325.2 to 329.2 ps

The MIN_GAIN flops are clocked 30 ps after the register block's own flops,
which is the tree builder's skew target, and no port path starts or ends on
them. The copies in the sequencer are within 8 ps of the decision
constants beside them.

5 Result
========

Sign-off's frozen check compared the final layout with release 1.1's DEF.
Placement, pins, pin order and outline are unchanged. The figures below
are from ``signoff run --only parasitics,slack,electrical,clocks,frozen``
on commit 004f815's layout, which the whole sign-off of run record-3
repeated with the same figures.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 92 s
   PASS  electrical   13 of 13 items passed, 292 s
   PASS  parasitics   3 of 3 items passed, 294 s
   PASS  slack        36 of 36 items passed, 295 s
   PASS  clocks       16 of 16 items passed, 585 s
   figures: period_ns=1.0172 setup_slack_ns=0.021859 hold_slack_ns=0.008832
   figures: cells_added=214 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=352

The table below sets the ECO's layout against release 1.1's.

.. list-table:: Release 1.1 and the ECO
   :header-rows: 1

   * - Figure
     - Release 1.1 (release-1.1)
     - Release 1.2 ECO (eco-1)
   * - Setup slack at SS, sign-off
     - +21.9 ps
     - +21.9 ps
   * - Hold slack at FF, sign-off
     - +9.3 ps
     - +8.8 ps, cfg_min_gain[14] to dec_min_gain[14]
   * - Cells as placed
     - 75,051
     - 75,265
   * - Cells added, removed, resized, moved
     -
     - 214, 0, 0, 0
   * - Nets rerouted
     -
     - 352
   * - Scan flops, chain 6 and chain 7
     - 2,043 and 235
     - 2,059 and 251
   * - Worst lane loop slack
     - 37.9 ps
     - 37.9 ps

The final netlist was proved equal to the release 1.2 RTL by the
project's own step (``make equivalence-final``) in 170 s. With the guide
through the release 1.2 synthesis's stages that step had ended
INCONCLUSIVE, with 16,355 registers unpaired, since the ECO's netlist was
not made by those stages; it now runs without the guide. The scan flush
passed on all eight chains of the final netlist.

6 Not Checked Here
==================

This run did not judge power, IR drop, DRC, LVS, gate-level simulation,
sign-off's own equivalence checks or mutants; the whole sign-off of run
record-3 judged them on the same layout.
