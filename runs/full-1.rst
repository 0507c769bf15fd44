.. ===========================================================================
.. full-1.rst    First layout to GDS and first whole sign-off
.. ===========================================================================

==============================================
Run full-1: First GDS and Whole Sign-off Run
==============================================

The first layout to GDS was built at four lanes from a copy of the RTL taken
while the lanes and sequencer were being reduced (81,420 synthesized cells
with inferred clock gates), with the flow of 586efcb. It was then run through
the whole sign-off. The RTL changed after the copy was taken, so the run
judged a layout older than the RTL, which the rtl check shows.

1 Stages
========

The table below follows timing through the stages.

.. list-table:: Timing by stage
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold
   * - Placement, ideal clocks
     - -10.0 ps
     - not timed
   * - Clock tree
     - +17.2 ps
     - +22.3 ps SS, +7.3 ps FF
   * - Global route, after repair
     - +14.0 ps
     - +10.0 ps
   * - Routed and extracted
     - +17.1 ps
     - +24.1 ps SS, +7.2 ps FF
   * - Sign-off
     - +25.9 ps
     - +8.0 ps FF

Global routing first stopped with DRT-0073, because no pin of the north
macros had an access point. Their M4 pins meet the tracks only when the core
height is a multiple of eight rows, and the floorplan script now picks such a
height. The tree builder balanced each clock alone and left clk_reg about
168 ps ahead of clk, so the tree hook now adds buffers at the clk_reg port
until the two mean arrivals match.

2 Sign-off
==========

The whole run took 74 minutes at four jobs and ended as below.

.. code-block:: text

   FAIL  structure    5 of 6 items passed
         fail unread_input: csr_araddr[0], csr_araddr[1], csr_awaddr[0], csr_awaddr[1]
   FAIL  rtl          4 of 6 items passed
         fail registers: 1425 of 12076 registers' next states differ from the RTL
         fail macros: 24 of 598 macro inputs differ from the RTL
   FAIL  mutants      25 of 30 caught (at least 85%)
   ERROR record       runs/signoff.csv has no row for ilish_mus
   figures: setup_slack_ns=0.025913 hold_slack_ns=0.007982 power_mw=45.607
            synth_cells=81412 core_area_um2=36079 selection_cycles_four_lanes=25026
   SIGNOFF FAIL ilish_mus (not signed off): 25 passed; failed: mutants, rtl, structure, record

The other 25 checks passed, among them slack, clocks, electrical, routing
(0 violations), drc (no marker outside the rules that stock blocks break),
lvs, gatesim on both netlists, equiv, crossings, power (45.6 mW) and ir
(0.66%).

3 What Followed
===============

The unread address bits are listed as allowed, because the register map is
word-addressed. New bench cases raised the mutants caught to 29 of 30. The
rtl failure came from the stale RTL copy and is judged again on run route-2,
which is built from committed files.
