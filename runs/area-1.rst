.. ===========================================================================
.. area-1.rst    Cell count study of the lanes, commit and rate units
.. ===========================================================================

=====================================
Run area-1: Cell Count of Three Units
=====================================

The route-3 layout has 77,218 placed cells against the plan's about 50,000,
at three lanes, the fewest allowed. The rate unit (18,900 synthesized
cells against 6,000 planned), the commit unit (9,100) and each lane (8,200
against 6,000) were the largest overruns. This study changed those units
one at a time on the RTL of commit f3f395b, synthesized each step with the
project's synthesis script at three lanes, and ran the 11 testbench runs
after each step. Only the first change was kept.

1 What the Cells Were
=====================

- Rate unit: three 16-entry files of 40-bit levels (the noise table, the
  insertion file and the walk file), 1,920 flops with their multiplexers
  and 16 comparators, and three multipliers (32 by 32 for q times W,
  47 by 15 for the water level, 32 by 16 for q).
- Commit unit: separate real and imaginary datapaths, eight 16 by 8 and
  four 33 by 8 multipliers, and double-width registers in every stage.
- Lane: the g buffer (561 flops) and both v banks (1,024) are needed by the
  schedule. Each 16 by 16 product was cut into four nibble products, 336
  flops of partial products in all.

2 Steps
=======

Each step includes the ones above it. Cells and registers are synthesized
counts. Synthesis's own estimate met the clock at every step.

.. list-table:: Cell count steps
   :header-rows: 1

   * - Step
     - Cells
     - Registers
     - Workload cycles, 3 / 4 / 5 lanes
     - Kept
   * - RTL of f3f395b
     - 68,246
     - 14,985
     - 33,546 / 27,415 / 23,580
     -
   * - Lane products by bytes
     - 66,336
     - 14,553
     - 33,546 / 27,415 / 23,580
     - yes, commit a287ed2
   * - Commit unit, one part a cycle
     - 64,099
     - 14,126
     - 35,042 / not run / not run
     - no
   * - Rate unit walks the insertion file in place
     - 61,948
     - 13,486
     - 36,737 / not run / not run
     - no
   * - Rate unit forms q in the level multiplier
     - 59,876
     - 13,432
     - 37,211 / 31,224 / 25,449
     - no

The lane change was carried through the whole flow. It placed 74,688
cells against 77,225 for the same flow with the old lanes, and the
router's setup slack at SS was 15.6 ps against 15.0 ps.

3 Why the Rest Was Not Kept
===========================

- Walking the insertion file in place removes the second level file, which
  the plan's schedule and design review item DR-8 require so that one
  candidate's walk overlaps the next candidate's insertions. It costs
  1,695 cycles at three lanes.
- With all steps, the workload takes 25,449 cycles at five lanes against a
  bound of 25,600, a margin of 0.6%, and 31,224 at four lanes against
  32,000. The commit step alone adds 1,496 cycles at every lane count, which
  leaves five lanes about 2% of margin.
- Even with every step, about 68,000 placed cells would remain, estimated
  from the growth between synthesis and placement in route-3. The 13,400
  to 15,000 registers that the schedule needs, each a scan flop as placed,
  keep the block far above 50,000 at three lanes.

The three changes that were not kept are in ``runs/area-1/`` as patches to
the RTL, each to be applied after the ones above it in the table, so that
the figures can be made again.

4 Not Checked
=============

The rejected steps were not taken through the layout flow, the equivalence
check or sign-off. Their bit-exactness rests on the 11 testbench runs, on
eight further random vector sets (generator seeds 3 to 10), and on function
sign-off (bench, coverage and mutants), which passed on the version with
every step. The four- and five-lane
workload figures of the middle steps were not measured.
