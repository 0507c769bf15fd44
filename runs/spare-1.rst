.. ===========================================================================
.. spare-1.rst    Spare cells in release 1.2's routed database
.. ===========================================================================

===========================================================
Run spare-1: Spare Cells in Release 1.2's Routed Database
===========================================================

Release 1.2.1 adds spare cells to release 1.2's routed database so that a
later functional fix can be made in the metal layers alone. ``make finish``
rebuilt release 1.1's database and the release 1.2 ECO from committed files
and then ran the spare stage (``flow/spare_route.tcl`` with
``flow/spare_edit.tcl``) on release 1.2's final database. The start equals
run release-1.2 byte for byte:

.. code-block:: text

   c8165ab3dc256374  lanes3/6_final.odb       release-1.1, release-1.2, spare-1
   0dc90004786ba8a8  lanes3/6_final.def       release-1.1, release-1.2, spare-1
   ac6224e430d07086  lanes3_eco/6_final.def   release-1.2, spare-1
   944f0a60862b1bee  lanes3_eco/6_final.v     release-1.2, spare-1
   1ab0fc1a955bb64c  lanes3_eco/6_final.spef  release-1.2, spare-1

The stage takes under a minute at eight threads. Its log gives the plan:

.. code-block:: text

   spare_edit: 75265 placed cells, 38 clusters of 20 cells for 1.0%
   spare_edit: lattice of 8 by 7, pitch 26.21 by 21.29 um, 42 points on rows
   spare_edit: spares legalized at most 3.83 um from their lattice point
   spare_edit: every logic cell within 23.96 um of a cluster's centre
   spare_edit: 840 cells added in 42 clusters, 335 nets touched
   spare_route routed: setup 14.4 ps, hold -7.6 ps, slew misses 0, capacitance misses 0
   spare_route: repair added 21 cells
   spare_route repaired: setup 14.4 ps, hold 8.1 ps, slew misses 0, capacitance misses 0

1 Clock of the Spare Flops
==========================

The first version hung each cluster's two flops on one LVT BUFx4 fed from
the nearest net of the last ungated level of the tree. Those flops were
clocked 16 to 65 ps before the flops below the same feed net, because the
neighbours' clock passes a clock gate and a leaf buffer, and the scan links
into and out of the spare flops missed hold by up to 41.1 ps at the
router's count (42 hold buffers). The spare leaf now has as many buffers as
the feed's own branches have cells down to their flops (RVT BUFx4 for the
gate, LVT BUFx4 last). Four clusters got one buffer, 34 two and four three.
The spare flops are then clocked between 16 ps before and 8 ps after the
range of their neighbours at SS, and repair needed 21 hold buffers. By the
majority rule no cluster took clk_reg, so the rule also gives each clock
the cluster with most of its flops, and spare_38 beside the register block
is on clk_reg in chain 7.

2 Scan Links
============

Sign-off's equivalence check of the first layout failed: 153 registers'
next states differed from the synthesized netlist, all of them behind the
scan link after u_lane[0].u_lane.s3_ri[2]. The stitch moved the whole
buffer behind that flop's output behind the spare flops, and the buffer
also drove logic. A buffer now moves only when everything it drives is on
the scan path, and otherwise only the scan inputs behind it move. After the
fix a comparison of every pin of release 1.2's cells, hold and spare
buffers skipped, found three changed sources, all of them scan-only hold
buffers of release 1.2 now behind a spare flop, and sign-off's check
passed.

3 Equivalence Proof
===================

The project's proof ended INCONCLUSIVE on the final netlist, with 16,631
registers unpaired, at six and at eight threads, while release 1.2's final
netlist proved EQUIVALENT again in the same job. With the spare cells taken
out of the copy and each chain closed round them, the final netlist
proved EQUIVALENT. The preparation step now takes the spares out only after
checking that they cannot change a functional value (inputs on tie nets
that only spares load, gate outputs open, flop outputs reaching only scan
inputs, flop clocks on spare leaves). A copy with one spare input moved to
another net fails that check:

.. code-block:: text

   eqcheck_prep: spare spare_05_nor2_0 pin A is on u_lane_bad_net, not on a spare tie

Sign-off's own equivalence check compares the netlist with the spares in
it and passed.

4 Sign-off on the Layout
========================

Sign-off ran frozen, structure, equiv, slack, electrical, clocks, placement
and routing on the final layout, and all passed:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 226 s
   PASS  equiv        6 of 6 items passed, 410 s
   PASS  electrical   13 of 13 items passed, 663 s
   PASS  slack        36 of 36 items passed, 672 s
   PASS  routing      6 of 6 items passed, 716 s
   PASS  clocks       16 of 16 items passed, 1292 s
   figures: wire_length_um=4.7886e+05 period_ns=1.0172 setup_slack_ns=0.021566 hold_slack_ns=0.00764

Structure and placement passed in the run before the scan fix, whose cells
and places are the same. The table below sets the figures against release
1.2.

.. list-table:: Figures against release 1.2
   :header-rows: 1

   * - Figure
     - release-1.2 (47f749f)
     - spare-1
   * - Setup slack at SS
     - +21.9 ps
     - +21.6 ps
   * - Hold slack at FF
     - +8.8 ps
     - +7.6 ps
   * - Cells added, moved, removed, resized (sign-off)
     - 214, 0, 0, 0 against release 1.1
     - 819, 0, 0, 0 against release 1.2
   * - Nets rerouted (sign-off)
     - 352
     - 413
   * - Wire length
     - 477,689 µm
     - 478,857 µm

The stage added 861 cells: 840 spares and 21 hold buffers. Sign-off counts
819, and the 42 between them equal the tie-high cells, the only added cells
with no net. The worst hold path is now the scan link from
u_res_tx.res_tdata[1] to u_res_tx.skid_data[9] at FF, 10.2 ps in release
1.2 at the router's count. Its capture flop lies below clknet_leaf_117_clk,
the feed net of spare_41, whose wires were laid again, and its clock
arrives 2.2 ps later. The repair may not buffer that link, which the stage
did not touch.

Power, IR drop, the testbench on the netlists, DRC, LVS and the rest of
sign-off were not run here. They run in the release run.
