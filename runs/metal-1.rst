.. ===========================================================================
.. metal-1.rst    Stop reason as a metal-only change on the spares
.. ===========================================================================

=========================================================
Run metal-1: Stop Reason as a Metal-Only Change on Spares
=========================================================

Release 1.3 adds the stop reason to the summary beat by rewiring spare
cells of release 1.2.1. ``make finish`` rebuilt release 1.1's database, the
release 1.2 ECO and the release 1.2.1 spare stage from committed files, now
with rtl/ at release 1.3 and ``eco/stop_reason.patch`` and
``eco/min_gain.patch`` taken back on copies, and then ran the metal-only
stage (``flow/metal_route.tcl`` with ``flow/stop_edit.tcl``,
``flow/def_splice.py`` and ``flow/metal_final.tcl``). The start equals run
release-1.2.1 byte for byte:

.. code-block:: text

   0dc90004786ba8a8  lanes3/6_final.def         release-1.2.1, metal-1
   ac6224e430d07086  lanes3_eco/6_final.def     release-1.2.1, metal-1
   944f0a60862b1bee  lanes3_eco/6_final.v       release-1.2.1, metal-1
   a07e81c63e3f86c7  lanes3_spare/6_final.def   release-1.2.1, metal-1
   6dd4236fe14e5716  lanes3_spare/6_final.v     release-1.2.1, metal-1
   04917f9644dff80c  lanes3_spare/6_final.spef  release-1.2.1, metal-1
   4cbb36910c1c6d36  lanes3_spare/6_final.odb   release-1.2.1, metal-1

The whole stage, with the stock final report and GDS merge, takes under a
minute, and two runs gave the same DEF and netlist.

1 Needs Against the Spares
==========================

The netlist already held summary bits 30:29, done_result bits 30:29 and
LAST_RESULT bits 30:29 as flops, whose data sat on a tie from release 1.0
on, and the paths from them to the result port and the register read mux.
So the change needs two flops on clk for the stop reason, seven gates for
their next state and the summary bits, and a constant 1 for the ID version
bit, and no flop on clk_reg. Release 1.2.1 left 82 spare flops on clk and
42 or 84 of every gate free. Cluster spare_25 beside the selection
controller gave both flops and all nine gates, and cluster spare_38 beside
the register block an inverter whose input stays on its low tie:

.. code-block:: text

   stop_edit spare rule_flop: spare_25_flop_0 SDFHx1_ASAP7_75t_R, cluster 25, 12.05 um on average from the 4 cells it joins, register u_seq.u_select.stop_reason[1]
   stop_edit spare floor_flop: spare_25_flop_1 SDFHx1_ASAP7_75t_R, cluster 25, 11.91 um on average from the 5 cells it joins, register u_seq.u_select.stop_reason[0]
   stop_edit spare summary_rule: spare_25_nor2_1 NOR2x1_ASAP7_75t_R, cluster 25, 16.24 um on average from the 3 cells it joins
   stop_edit spare id_high: spare_38_inverter_2 INVx2_ASAP7_75t_R, cluster 38, 5.56 um on average from the 1 cells it joins
   metal_route: 80711 nets held as special wiring (1567731 shapes), wires taken off 11 of 20 nets to lay
   metal_route: 20 nets laid on M2 to M4, 2 left with a driver alone, 0 others without wires, 0 router markers
   def_splice: 11 nets laid again, 9 added, 0 removed, 80802 kept as they were

The net of the report phase that loads summary bit 31 has wires on M5, so
the stage took the net of the same sense before its inverter pair, whose
wires keep to M1 and M2. Every touched net had wires on M1 to M4 alone.

2 Cell Counts of the Frozen Check
=================================

The first layout used a spare tie-high cell for the ID bit and removed the
two tie nets that lost the summary flops. Sign-off's frozen check passed
its layout items (base layers, pins, pin order, outline and V4 to M9
unchanged), but the goals failed:

.. code-block:: text

   fail cells_added: 1 (at most 0)
   fail cells_removed: 2 (at most 0)

The check counts a cell only when one of its pins is on a net. The spare
tie-high cells of release 1.2.1 have no net, so the one put to use read as
added, and the two tie-low cells left without a net read as removed, while
no cell moved or changed. The stage now keeps a net that is left with its
driver alone, without wires, and takes the constant from a spare inverter
whose input stays on its cluster's low tie. Frozen and goals then passed
(cells added, moved, removed and resized 0, nets rerouted 20).

3 Masks
=======

The table below counts the wire and via shapes of the signal nets per layer
against release 1.2.1's DEF (``make metal-compare``). Cells, pins and supply
wiring are unchanged.

.. code-block:: text

   Layer     Shapes before   Added  Removed  Mask
   M1                    0       0        0  unchanged
   V1               274498      45       38  changed
   M2               341728      74       59  changed
   V2               333977      76       43  changed
   M3               270967      78       38  changed
   V3               109392      52       11  changed
   M4                98040      28        6  changed
   V4                44177       0        0  held
   M5                51818       0        0  held
   V5                17151       0        0  held
   M6                14173       0        0  held
   V6                 7463       0        0  held
   M7                 4589       0        0  held

No held layer had to give.

4 Sign-off on the Layout
========================

Sign-off ran frozen with the four cell goals, structure, equiv, slack,
electrical, clocks, crossings, placement and routing on the layout of this
run, and all passed.
The worst slacks equal release 1.2.1's, since no path of the block's worst
classes passes the touched nets:

.. list-table:: Figures before and after
   :header-rows: 1

   * - Figure
     - Release 1.2.1 (record-4)
     - Run metal-1
   * - Setup slack, SS
     - +21.6 ps
     - +21.6 ps
   * - Hold slack, FF
     - +7.6 ps
     - +7.6 ps
   * - Cells added, moved, removed, resized
     - 819, 0, 0, 0 (against release 1.2)
     - 0, 0, 0, 0 (against release 1.2.1)
   * - Nets rerouted
     - 413
     - 20

The stage's own timer, with the specification's derates and uncertainty,
gives the paths through the spares 631 ps or more of setup slack at SS and
10.1 ps or more of hold slack at FF. The least hold is on the paths from the
stop reason flops into summary bits 30:29, whose gated clock arrives later
than the spare leaf's. The integration notes give the table.

5 Equivalence Proof
===================

The project's own proof of the final netlist against the release 1.3 RTL
ended INCONCLUSIVE, "no relation between the registers was found", in
about four minutes. Its preparation takes out only the unused spares (827
cells) after the inertness check, and keeps the 13 in use, the tie and
clock buffer that they hang on included. The attempts below all ended the
same way, unless noted:

* the two spare flops named for the RTL register that they hold, with the
  suffix of either synthesis form;
* the stop reason register cut in both designs, its value an input and its
  next state an output (the cut on the synthesized netlist proved
  EQUIVALENT, so the cut itself holds);
* the flops' clock taken straight from the feed net, their scan pins tied;
* a named reset of 16 cycles in mode replace and in mode reset (the search
  spent its share after 2,469 s and 2,456 s), mode settled, golden_x free,
  no guesses, and a longer search;
* the register given a synchronous reset to 00 in a copy of the RTL, with
  one more gate in the netlist's copy to match;
* the synthesized release 1.3 netlist as the golden in place of the RTL.

Release 1.2.1's final netlist proved EQUIVALENT to the release 1.2 RTL
again in the same setup, and NOT EQUIVALENT to the release 1.3 RTL at
csr_rdata[8], the ID version bit, as it must. The release 1.3 RTL as
synthesized proved EQUIVALENT. Release 1.2.1's netlist with the ID fix
alone, and with the stop reason gates added but unread, proved EQUIVALENT
against matching goldens, so the search fails once the spare gates' outputs
are read, although their cones are right: sign-off's equiv check passed on
the final netlist, and ``make stop-cones`` evaluates the four cones of the
stop reason over the ten registers that they read, 1,024 cases each, and
finds them equal to the RTL's rules. A copy of the netlist with the OAI22
of the stop rule bit on best_valid in place of its complement fails it:

.. code-block:: text

   STOP CONES FAIL: 64 of 4096 values differ, first: stop_reason_rule_next is 1 for {'best_valid': 0, ...}

The inertness check of the preparation still fails on a bad input, now as
the planted fault live_spare, which puts an unused spare NAND2 on
scan_en:

.. code-block:: text

   eqcheck_prep: spare spare_00_nand2_0 pin A is on scan_en, not on a spare tie

The proof's miss stands in ``signoff/pending`` under equivalence-final, so
release 1.3 cannot be released with nothing open, and release 1.2.1
remains the release.

6 Not Checked
=============

The stage's timer holds no case analysis on scan_en and times the macros
without their derate, so only its figures for the paths through the spares
are used. Gate-level simulation, power, IR drop, DRC and LVS of this layout
ran only in the release run.
