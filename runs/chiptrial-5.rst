.. ===========================================================================
.. chiptrial-5.rst    Kit's full deck over the whole merged trial top
.. ===========================================================================

=================================================================
Run chiptrial-5: The Full Deck Over the Whole Merged Trial Top
=================================================================

In run chiptrial-4 the kit's full deck ran on windows over 26% of the block
and on the upper layers of the whole die, because a single run over the
whole merged top had not ended after 33 minutes and grew past 16 GB. The
chip trial's command now runs the full deck on tiles that cover the whole
merged die:

.. code-block:: text

   tests/chip_trial/merge_drc.sh PNR_EXECUTABLE HANDOFF_DIR OUT_DIR tiles

It was run first on the release 1.2 views and then on the release 1.2.1
views of run record-4, whose GDS and abstract have the SHA-256 prefixes
``724a153c633c8ae7`` and ``20ec094d0094c64e`` (the abstract is release
1.2's). The router of the implementation flow ran the trial, as before.

1 Tiles
=======

The full deck runs flat on 189 tiles whose cores are 13.5 µm by 24.72 µm,
each cut with a halo of 1.0 µm. Below M6 the deck's distances reach at most
0.24 µm (M4.W.2 and M5.W.2), so a marker that only the cut makes lies in the
halo, and only markers that touch a core count. A marker that two tiles
hold with the same box counts once. The upper sections, M6 to V9, still run
once on the whole die and once on the block alone, and the tiles' upper
markers are dropped. Narrow tiles run fastest: flat, the V0, V1 and M1
enclosure rules along the rails take time with the square of the cut's
width (about 5.5, 19 and 72 s a rule at 10, 20 and 40 µm, and 2,205 s for a
48 µm square).

The latch-up rule ACTIVE.LUP.1 sizes every device by 30 µm. Its two lines
run again on 99 tiles of 25.77 µm by 24.72 µm, with the same halo. In a cut
under 30 µm a side every sized device covers the whole cut, so a latch-up
tile with no marker has a tap within 30 µm of each of its devices. The
block's tap columns stand 24.948 µm apart, which the narrow tiles can miss.

A tile counts only if its run exited 0, its log ends with the deck's last
line and its report can be read. The command fails on any other run, and
checks that the cores of each set cover the die with no gap or overlap.
Each of the three bad inputs below was seen to fail it:

.. code-block:: text

   FAIL drc: 1 of the 290 runs of the deck failed or did not finish, none is read as clean
   FAIL drc: the report drc/full_tile_12_05.lyrdb cannot be read (XML parser error: no element found ...)
   DRC run failed: the latchup deck on latchup_06_04 wrote no report ...

The first is a tile stopped after 30 s, which still wrote a readable report
of 44 of the 258 rules, the second a report cut to half its size and the
third a deleted report.

2 Results
=========

On the release 1.2.1 views the trial routed with no violation and a
carrier net on every reserved M7 track, the merge passed its checks, and
every tile finished. The whole command took 61 minutes with four deck runs
side by side, and no run of the deck held more than 0.62 GB. The lines
below are from its log.

.. code-block:: text

   PASS chip trial
   CARRIER nets 1120 over u_block: 1120 of 1120 reserved tracks crossed by one M7 wire, 1118 nets straight on their own track, 0 unrouted
   PASS merge
   DRC tiles of the full deck: 189 of 189 finished, cores 13.500 by 24.720 um at most, each cut with a halo of 1.0 um
   DRC tiles of the full deck: cores cover 63073 um2 against the die's 63073 um2 (100.0%), cuts 78276 um2
   DRC tiles of the latchup deck: 99 of 99 finished, cores 25.773 by 24.720 um at most, each cut with a halo of 1.0 um
   DRC markers within 0.24 um of their tile's cut, counted in each tile that holds them: 0
   DRC ACTIVE.LUP.1 on the latch-up tiles: 0 markers in 0 tiles, so a tap lies within 30 um of every device
   DRC 258 rules run, 237900 markers; columns: block, chip at block, chip, abstract, window cut
   DRC markers of rules that stock blocks keep: 0 added by the top, 0 of the block
   PASS drc

The table below gives the markers of rules that stock blocks keep, in the
classes of run chiptrial-4.

.. list-table:: Markers of other rules, whole die
   :header-rows: 1

   * - Rule
     - Block
     - Chip at block
     - Chip
     - Abstract
     - Window cut
   * - M4.S.2, release 1.2 views
     - 0
     - 0
     - 0
     - 556
     - 0
   * - M4.S.2, release 1.2.1 views
     - 0
     - 0
     - 0
     - 556
     - 0
   * - ACTIVE.LUP.1, both
     - 0
     - 0
     - 0
     - 0
     - 0

The M4.S.2 markers lie in the memories' own LEF pins, as in run
chiptrial-4, now over all eight memories. The latch-up markers that the
windows' cuts made in run chiptrial-4 are gone, because each latch-up tile
holds a tap column. The table below gives the markers of rules that stock
blocks also break.

.. list-table:: Markers of rules that stock blocks also break, release 1.2.1 views
   :header-rows: 1

   * - Rule
     - Block
     - Chip at block
     - Chip
     - Abstract
   * - GATE.S.1
     - 22
     - 0
     - 0
     - 0
   * - LIG.LISD.S.7
     - 396
     - 68
     - 0
     - 0
   * - LIG.S.4-5
     - 14,671
     - 16
     - 0
     - 0
   * - M1.S.2
     - 14,760
     - 0
     - 0
     - 0
   * - M4.S.3
     - 87
     - 0
     - 0
     - 972
   * - M4.S.4
     - 25
     - 0
     - 0
     - 0
   * - M4.S.5
     - 4,640
     - 0
     - 0
     - 0
   * - M5.S.5
     - 888
     - 0
     - 0
     - 0
   * - V0.S.1
     - 638
     - 17
     - 0
     - 0
   * - V1.S.4
     - 0
     - 16
     - 0
     - 0
   * - V2.M3.AUX.2
     - 15,797
     - 911
     - 8,831
     - 0
   * - V4.M5.AUX.2
     - 40,858
     - 1,822
     - 17,662
     - 0
   * - V5.M6.AUX.2
     - 22,051
     - 85
     - 929
     - 0
   * - V6.M7.AUX.2
     - 5,880
     - 420
     - 11,928
     - 0
   * - V7.M8.AUX.2
     - 0
     - 40,908
     - 32,046
     - 0

Against the release 1.2 views (237,215 markers) the block's own columns
grew where the spares sit: LIG.LISD.S.7 from 60 to 396, V0.S.1 from 554 to
638, LIG.S.4-5, M1.S.2 and V5.M6.AUX.2 by 84 to 85 each, M5.S.5 from 890
to 888 and M4.S.5 from 4,626 to 4,640. All are rules that stock blocks
break, and sign-off's DRC check passed on the block (run record-4). The
chip columns of V2.M3.AUX.2, V4.M5.AUX.2 and V5.M6.AUX.2 lie in the top's
own area, which no earlier run checked below M6.

3 Not Checked
=============

No LVS or short check of the merged top ran. The ASAP7 platform has no
KLayout LVS deck, and this machine has no Magic or Netgen setup for it. The
DRC deck checks no connectivity, so shapes of two nets that overlap on one
layer merge and raise no marker, such as a carrier wire on M7 laid over one
of the block's M7 straps. The router's own count of the top (no violation)
sees only the block's abstract. A check by connectivity with KLayout's net
extractor over M6 to V9, with each shape named by its net from the two
DEFs, would cover where the top's metal meets the block's, and was not
written. The memories are still the kit's empty stubs, drawn as their LEF
pins, and a latch-up tile that reported a marker would go to the class
window cut without failing the command.
