.. ===========================================================================
.. trial-1.rst    First synthesis and placement of the full design
.. ===========================================================================

==============================================
Run trial-1: First Synthesis and Placement
==============================================

The first full-size netlist (four lanes, all units, all eight macros) went
through synthesis, floorplan, scan swap and stitching, and placement at
1017.2 ps. The RTL was the working copy of the lanes, sequencer and top that
was committed later in d62c28e, with the rate unit from before its area cut
(0c089cd). The flow scripts were those of c8330b9.

1 Cell Count
============

Synthesis gave far more cells than the plan's estimate, as the table below
shows. The plan expected about 41,000 synthesized and 50,000 placed cells at
four lanes.

.. list-table:: Counts at four lanes
   :header-rows: 1

   * - Figure
     - Planned
     - trial-1
   * - Cells at synthesis
     - about 41,000
     - 133,645
   * - Registers
     -
     - 29,362
   * - Placed cells, taps and end caps excluded
     - about 50,000
     - 140,746
   * - Lane, each
     - 6,000
     - about 15,500
   * - Rate unit
     - 6,000
     - 31,372
   * - Sequencer
     - 4,500
     - 21,905

The causes were read from the per-unit counts. Every enabled register bit
cost a multiplexer, because synthesis did not yet infer clock gates and ASAP7
has no flop with an enable (21,131 AO32x1 cells). Every register bit costs
two cells, because the only flop has an inverted output. The lanes double
their g and v buffers, and the rate unit kept three 16-entry level arrays
with stored log2 values and long pipelines.

2 Timing at Placement
=====================

Setup at SS with scan flops, clock gates, 5% derate on cells and nets, 10%
on the macros and 30 ps uncertainty, with ideal clocks:

.. code-block:: text

   WNS -0.3 ps, TNS -0.3 ps (one endpoint)
   u_recip.eps2_q7[1] -> u_recip.out_rm[15]      -0.3 ps
   u_recip / u_commit paths                   +8 to +18 ps
   clk -> clk_reg worst                           +423 ps
   lane accumulate loops, lanes 0 to 3     +81, +94, +65, +65 ps

An earlier placement of the same day missed by 967 ps in the Gram tiler's
search for the largest diagonal, which was then pipelined, and by 12.7 ps
after that.

3 Floorplan
===========

.. code-block:: text

   die 272.16 x 194.40 um (aspect 1.4000), core 267.84 x 190.08 um
   utilisation 52.02% at the floorplan, 53.15% after placement
   Vt mix: RVT 85.3%, LVT 11.6%, SLVT 3.1%
   M7 reservation 1,431 of 4,247 tracks (0.337)

4 What Followed
===============

Synthesis now infers clock gates on enables of eight bits or more, the rate
unit was rebuilt with equal results (29,400 to 18,800 cells), and the lanes
and sequencer are being reduced. The lane count is chosen from the placed
count after those changes (run records of the next placement).
