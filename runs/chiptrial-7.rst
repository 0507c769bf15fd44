.. ===========================================================================
.. chiptrial-7.rst    Trial chip top on the release 2.0 views
.. ===========================================================================

========================================================
Run chiptrial-7: Trial Chip Top on the Release 2.0 Views
========================================================

The trial chip top was built again on the hand-off views of release 2.0,
from the final layout of run grade-1 after the spare stage's fix, and its
merged GDS went through the kit's full deck on tiles over the whole die,
with the command of runs chiptrial-5 and chiptrial-6:

.. code-block:: text

   DRC_JOBS=4 tests/chip_trial/merge_drc.sh PNR_EXECUTABLE HANDOFF_DIR OUT_DIR tiles

The views' GDS and abstract have the SHA-256 prefixes ``271101d761effa46``
and ``20ec094d0094c64e``. The router of the implementation flow ran the
trial.

1 Results
=========

The trial routed with no violation and a carrier net on every reserved M7
track, the merge passed its checks, and every tile of both decks finished.
The whole command took 62 minutes with four deck runs side by side, beside
a whole sign-off and a CI run, and no run of the deck held more than
0.61 GB. The lines below are from its log.

.. code-block:: text

   PASS chip trial
   CARRIER nets 1120 over u_block: 1120 of 1120 reserved tracks crossed by one M7 wire, 1118 nets straight on their own track, 0 unrouted
   PASS merge
   DRC tiles of the full deck: 189 of 189 finished, cores 13.500 by 24.720 um at most, each cut with a halo of 1.0 um
   DRC tiles of the full deck: cores cover 63073 um2 against the die's 63073 um2 (100.0%), cuts 78276 um2
   DRC tiles of the latchup deck: 99 of 99 finished, cores 25.773 by 24.720 um at most, each cut with a halo of 1.0 um
   DRC markers within 0.24 um of their tile's cut, counted in each tile that holds them: 0
   DRC ACTIVE.LUP.1 on the latch-up tiles: 0 markers in 0 tiles, so a tap lies within 30 um of every device
   DRC 258 rules run, 239256 markers; columns: block, chip at block, chip, abstract, window cut
   DRC other M4.S.2                        0        0        0      556        0
   DRC markers of rules that stock blocks keep: 0 added by the top, 0 of the block
   PASS drc

The markers all lie in rules that stock blocks break too. Against run
chiptrial-6 (237,904 markers on the release 1.3 views) the count rose by
1,352, since release 2.0 is a new layout. M4.S.5 in the block, for
example, went from 4,644 to 4,698.

2 Not Checked
=============

As in run chiptrial-6, no LVS or short check of the merged top ran, since
the ASAP7 platform has no KLayout LVS deck and the DRC deck checks no
connectivity. The memories are still the kit's empty stubs, drawn as their
LEF pins.
