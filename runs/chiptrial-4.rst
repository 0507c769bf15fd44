.. ===========================================================================
.. chiptrial-4.rst    Trial top merged with the block's GDS and checked
.. ===========================================================================

=====================================================================
Run chiptrial-4: The Trial Top Merged and Checked by the Kit's Deck
=====================================================================

The trial chip top of runs chiptrial-1 to chiptrial-3 was built again on the
hand-off views of release 1.1 (commit 4050e01). For the first time its GDS
was merged with the block's own hand-off GDS, placed where the top's DEF
places the block, and checked with the flow's KLayout deck for ASAP7.
Sections 1 to 5 give the figures of the release 1.1 views, whose GDS and
abstract have the SHA-256 prefixes ``6908dff285097194`` and
``20ec094d0094c64e``, and Section 6 those of the release 1.2 views.

One command runs the trial, the merge and the DRC on a views folder:

.. code-block:: text

   tests/chip_trial/merge_drc.sh PNR_EXECUTABLE HANDOFF_DIR OUT_DIR

The router of the implementation flow was given as ``PNR_EXECUTABLE``, as
in the earlier trials, and it ran every step of the trial. The command runs
``run_trial.sh`` on the case ``release``, ``merge_gds.py`` on its DEF,
``drc_markers.py prepare``, each run of the deck, and
``drc_markers.py classify``. It exits with 0 only when the trial, the merge
and the DRC pass.

1 Trial on the Release 1.1 Views
================================

The trial routed with no violation and carried a net on every reserved M7
track. The lines below are from the command's log.

.. code-block:: text

   release: exit 0
   ROUTE violations 0
   PASS chip trial
   V7 arrays over u_block: 280 with 39732 cuts, VDD 136, VSS 144
   PASS v7 landing
   CARRIER nets 1120 over u_block: 1120 of 1120 reserved tracks crossed by one M7 wire, 1118 nets straight on their own track, 0 unrouted
   PASS carrier tracks

The controls failed as in run chiptrial-3. ``wide`` left 444 violations
with DRT-0073 at the pins, and ``band_edge`` left 158 violations with 1,051
of the 1,120 tracks crossed.

The table below gives the paths at the top. Each arc is the model's setup
or hold at the block's input, or its clock-to-output at the block's output.

.. list-table:: Top-level paths on the release 1.1 views
   :header-rows: 1

   * - Path
     - Corner
     - Arc of the model
     - Slack
   * - Register to chan_tdata[0], setup
     - SS
     - 6.8 ps setup
     - +863.3 ps
   * - Register to chan_tdata[0], hold
     - SS
     - 168.5 ps hold
     - -32.7 ps
   * - Register to chan_tdata[0], hold
     - FF
     - 123.1 ps hold
     - -46.8 ps
   * - res_tvalid to register, setup
     - SS
     - 682.6 ps clock-to-output, latest
     - +351.3 ps
   * - res_tvalid to register, hold
     - SS
     - 437.7 ps clock-to-output, earliest
     - +362.7 ps
   * - res_tvalid to register, hold
     - FF
     - 247.5 ps clock-to-output, earliest
     - +198.1 ps
   * - Register to csr_awvalid, setup
     - SS
     - 30.6 ps setup
     - +1943.9 ps
   * - Register to csr_awvalid, hold
     - FF
     - 129.6 ps hold
     - -70.9 ps
   * - csr_awready to register, setup
     - SS
     - 584.0 ps clock-to-output, latest
     - +1458.4 ps
   * - csr_awready to register, hold
     - FF
     - 230.3 ps clock-to-output, earliest
     - +189.4 ps

On the views of release 1.0.1 (run chiptrial-3) the same top had 886.7 ps
of setup slack into chan_tdata[0], 377.3 ps out of res_tvalid and -29.4 ps
of hold into chan_tdata[0] at SS. The latest clock-to-output arc of
res_tvalid grew from 653.8 ps to 682.6 ps, and the chip's 1.05 put on the
instance as well would make it 716.7 ps. The trial now also reports the
worst hold path. It is csr_wdata[31] at SS, at -116.6 ps against a hold arc
of 243.6 ps, and the chip must repair it like the other hold misses into
the block. The next worst, -90.1 ps, lies on the trial's own input din,
which has an input delay of 0.

2 Merge
=======

``merge_gds.py`` streams the top's DEF with the platform's .lyt and fills
the cells of the kit from its GDS, as the flow's merge does. The cell of
the block's instance receives a copy of the block's hand-off GDS, in which
the block's own copies of the kit's cells are kept apart from the top's
(clashing names get a suffix such as ``$1``). The merged top holds 275
cells. Before it is written, the script checks the items in the table
below.

.. list-table:: Checks of the merge
   :header-rows: 1

   * - Check
     - Release 1.1 views
     - Bad input seen to fail
   * - The block's outline in its GDS, placed by the DEF, equals the DEF's
       placement and the abstract's size
     - 214.002 µm by 153.360 µm at (34.560, 34.560)
     - Abstract 0.432 µm wider: ``FAIL merge: the block's outline lies at
       (34.56,34.56;248.562,187.92), the DEF and LEF place it at
       (34.56,34.56;248.994,187.92)``
   * - Every via that the DEF's routing names is a placed via of the GDS
     - 32,712 vias of 16 kinds
     - LEF paths of the .lyt as shipped: ``FAIL merge: 655 vias of the
       DEF's routing are missing from the GDS, first ['VIA12']``
   * - No empty cell but the kit's memories, and no unplaced cell
     - 2 empty memory cells
     - Not tried

The platform's .lyt names its technology LEF relative to the DEF's folder,
and a DEF read from elsewhere loses the signal vias of the technology LEF
with only a warning, as the second row shows. The script therefore gives
the reader absolute paths to the technology LEF, the cell LEF and the
block's abstract.

The block's GDS holds its eight memories (six ``fakeram_256x64`` and two
``fakeram7_128x64``) as the empty stubs that the kit ships. They stay empty
in the merged GDS. For the DRC each is drawn as the pins of its LEF (1,882
shapes), so that the block's wires onto them land on metal, and a marker
inside such a pin on its own layer is counted as the abstract's.

The kit's layer map puts pin shapes on datatype 251, and the deck reads
datatype 0 alone. In the block's GDS 0.008 µm² of M4 pin area lies on
datatype 251 only, so every pin shape (2,945) is also drawn on datatype 0
in the copy that the deck reads. The merged GDS keeps the pins as streamed.

3 DRC
=====

3.1 Scope
---------

The deck was first run whole on the merged top, in its own deep mode with
4 threads. It was stopped after 33.5 minutes, when it had written 43 of its
outputs, had spent over ten minutes on the latch-up rule ACTIVE.LUP.1 and
held 7.5 GB. It did not end on the first stop signal and ran on to 51
minutes and 16 GB before it was killed. The full deck was therefore run on
windows, and the sections that hold what the top adds over the block were
run on the whole die.

The deck was run in the three ways listed in the table below. Each run
reads a flattened layout, with the deck in flat mode and 4 threads. In
deep mode, and in flat mode for shapes that a rule selects unchanged, the
deck reports a marker inside a cell once for every placement of that cell,
so those counts could not be read. The windows also ran twice as fast flat.

.. list-table:: Runs of the deck
   :header-rows: 1

   * - Deck
     - Layout
     - Area
   * - Full
     - 14 windows of the merged top, each cut with 1 µm around it
     - 8,620 µm², 26% of the block
   * - Sections M6 to V9
     - M6 to M9 and V6 to V9 of the whole merged die
     - 63,073 µm², the die
   * - Sections M6 to V9
     - M6 to M9 and V6 to V9 of the block alone, in its place
     - 32,819 µm², the block

The windows are listed in the table below in the chip's coordinates, where
the block spans (34.560, 34.560) to (248.562, 187.920). The edge strips
reach 3 µm beyond the outline and 5 µm into it, so that they hold the 222
signal pins, the top's wires onto them, the halo with the top's cells and
the 2,240 carrier pins. The two bands cover the carrier tracks over the
block's full height. Only markers that touch a window count.

.. list-table:: DRC windows
   :header-rows: 1

   * - Windows
     - x (µm)
     - y (µm)
     - Contents
   * - west
     - 31.560 to 39.560
     - 31.560 to 190.920
     - West edge, 67 M4 pins
   * - east
     - 243.562 to 251.562
     - 31.560 to 190.920
     - East edge, 134 M4 pins
   * - south_1 to south_5
     - 39.560 to 243.562, in five equal pieces
     - 31.560 to 39.560
     - South edge, 21 M5 pins, south carrier pins
   * - north_1 to north_5
     - 39.560 to 243.562, in five equal pieces
     - 182.920 to 190.920
     - North edge, north carrier pins
   * - band_west
     - 39.560 to 46.848
     - 39.560 to 182.920
     - With west, the first 12.288 µm of the block
   * - band_centre
     - 141.568 to 153.856
     - 39.560 to 182.920
     - One chip M7 strap pitch at the block's centre

The south strip was first run whole, and the deck took 853 s on it, of
which about 150 s went to each V1 enclosure rule on the M1 and M2 rails,
whose vias run into thousands along the strip. Its five pieces took 285 s
in the next run.

3.2 Origin of the Markers
-------------------------

``drc_markers.py classify`` puts each marker in one of the classes below.

* **Abstract**: inside a pin of a memory's LEF, on the pin's layer.
* **Block**: inside the block's outline and clear of the top's shapes on
  the layer that the rule names first, or, for the sections M6 to V9, also
  found in the run on the block alone.
* **Chip at block**: touching a shape of the top on the rule's first layer,
  or outside the outline, within 3 µm of it.
* **Chip**: elsewhere on the die.
* **Window cut**: ACTIVE.LUP.1 in a window, which asks for a tap within
  30 µm and so can read a tap outside the cut as missing.

The rules that stock blocks break are sign-off's list for ASAP7, read where
it stands at run time. The command fails on any marker of another rule in
the classes block, chip at block and chip. A marker that two windows hold
with the same box counts once. Rules that the deck writes as single edges
count each edge of a pair.

Beyond the edge strips the top adds 1,298 M7 shapes inside the block
(1,058 carrier wires and the M7 of 240 V7 arrays), 15 M8 straps and 33,600
V7 cuts. All of them lie on layers of the sections M6 to V9,
which were checked over the whole die, and the command fails if the top
has a shape of a lower layer there.

3.3 Markers
-----------

The table below gives the markers of rules that stock blocks keep.

.. list-table:: Markers of other rules, release 1.1 views
   :header-rows: 1

   * - Rule
     - Block
     - Chip at block
     - Chip
     - Abstract
     - Window cut
   * - M4.S.2
     - 0
     - 0
     - 0
     - 166
     - 0
   * - ACTIVE.LUP.1
     - 0
     - 0
     - 0
     - 0
     - 2

No marker of these rules lies in the block or comes from the top, so the
command passed:

.. code-block:: text

   DRC shapes of the top inside the block beyond the edge windows: M7 1298, M8 15, V7 33600
   DRC 258 rules run, 109041 markers; columns: block, chip at block, chip, abstract, window cut
   DRC markers of rules that stock blocks keep: 0 added by the top, 0 of the block
   PASS drc

The 166 M4.S.2 markers lie in the memories' own LEF pins. Each power
stripe of a ``fakeram_256x64`` on M4 ends 0.024 µm from the signal pin at
the memory's edge, where 0.040 µm is needed, for example at x = 53.392 µm
and 53.416 µm, y = 36.768 µm. Sign-off reads such a macro as a black box
and passes over these markers too. The two ACTIVE.LUP.1 markers cover the
whole width of band_west (9.3 µm by 61 µm, from y = 80.8 µm), and the
nearest taps of the block lie 1.7 µm outside that cut, so they were not
judged.

The table below gives the markers of rules that stock blocks also break.

.. list-table:: Markers of rules that stock blocks also break, release 1.1 views
   :header-rows: 1

   * - Rule
     - Block
     - Chip at block
     - Chip
     - Abstract
   * - GATE.S.1
     - 11
     - 0
     - 0
     - 0
   * - LIG.LISD.S.7
     - 8
     - 68
     - 0
     - 0
   * - LIG.S.4-5
     - 1,469
     - 16
     - 0
     - 0
   * - M1.S.2
     - 1,447
     - 0
     - 0
     - 0
   * - M4.S.3
     - 2
     - 0
     - 0
     - 297
   * - M4.S.4
     - 2
     - 0
     - 0
     - 0
   * - M4.S.5
     - 388
     - 0
     - 0
     - 0
   * - M5.S.5
     - 128
     - 0
     - 0
     - 0
   * - V0.S.1
     - 39
     - 17
     - 0
     - 0
   * - V1.S.4
     - 0
     - 16
     - 0
     - 0
   * - V2.M3.AUX.2
     - 1,626
     - 911
     - 0
     - 0
   * - V4.M5.AUX.2
     - 6,028
     - 1,822
     - 0
     - 0
   * - V5.M6.AUX.2
     - 3,311
     - 85
     - 0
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

Every cut of the top's 280 V7 arrays over the block (39,732) breaks
V7.M8.AUX.2, because the deck wants a V7 exactly as wide as the M8 above
it and the M8 straps are 1.6 µm wide. This rule was left unchecked in run
chiptrial-1, and it is one that stock blocks break under their wide
straps. Apart from these cuts, the markers that the top adds at the block
lie outside the outline, in the top's cells, rails and grid vias of the
halo. Those in the column chip lie in the top's own grid away from the
block. The block's
own V6.M7.AUX.2 markers include 528 under its M7 straps that the top's V7
arrays cover, which the run on the block alone showed as its own. The
carrier wires add no marker. No M7 spacing marker appears anywhere on the
die.

3.4 Control
-----------

The layout of the control ``band_edge``, whose router moved 69 carrier
nets off their tracks, was merged and checked with the sections M6 to V9
on the die and on the block, and with the full deck on the window
south_1. The command failed:

.. code-block:: text

   DRC other M6.S.2                        0        8        0        0        0
   DRC other V6.S.1-2-3                    0       19        0        0        0
   DRC markers of rules that stock blocks keep: 27 added by the top, 0 of the block
   FAIL drc: 27 markers added by the top and 0 of the block, of rules that stock blocks keep

The markers lie at the north edge (y = 188.16 µm), where the router took
the moved nets down to M6. The shorts that its route report counts on M7
give no marker, because the deck checks no connectivity.

4 Run Times and Memory
======================

The table below gives the steps of the last run of the command on the
release 1.1 views, each in its own process. The machine was shared, and
three runs of the whole command took 25 to 31 minutes.

.. list-table:: Run times and peak memory, release 1.1 views
   :header-rows: 1

   * - Step
     - Wall time
     - Peak memory
   * - Trial, case release
     - 5 s
     - 0.42 GB
   * - Merge and the DRC copy
     - 12 s
     - 0.41 GB
   * - Windows and upper layers written
     - 13 s
     - 0.43 GB
   * - Sections M6 to V9 on the die
     - 22 s
     - 0.46 GB
   * - Sections M6 to V9 on the block alone
     - 12 s
     - 0.42 GB
   * - Full deck on the 14 windows
     - 28 min, of which 8.6 min on band_centre
     - 1.16 GB
   * - Classification
     - 1 min
     - 0.49 GB
   * - Whole command
     - 30 min
     - 1.16 GB

5 Not Checked
=============

* The full deck was not run on the block's inside beyond 5 µm from its
  edge, outside the two bands, which is 74% of its area. There the front
  end and M1 to M5 belong to the block alone, and the block's sign-off
  judges them on sampled windows. The top has no shape there below M6.
* The top's own area more than 3 µm from the block was checked on M6 to M9
  alone. Its cells, rails and M5 straps there were not checked. A run of the
  full deck on the top without the block was tried and dropped, because its
  flattened layout grew to 214 MB with the via rows of the rails.
* ACTIVE.LUP.1 was not judged in the windows.
* Shorts and opens: the deck checks no connectivity, and no LVS of the
  merged top was run.
* The memories are empty stubs, so only their LEF pins were checked.
* Rules that the deck leaves uncoded or switched off (its grid section,
  M4.W.4 and the like) were not checked.
* A marker is put with the top when it touches the top's shape on its
  rule's first layer. Below M6 a marker on the block's metal that a top
  shape of another layer causes would be counted as the block's. Above M6
  the run on the block alone settles it.
* A long marker that two windows cut differently counts twice.
* OpenROAD was not run as a second reader on these views.
* Everything that run chiptrial-1 lists as not checked at the trial's
  timing holds here too.

6 Release 1.2 Views
===================

The same command ran on the hand-off views of release 1.2, made by
``make handoff`` on the ECO layout of run eco-1 (commit 882fb7e's build),
whose GDS has the SHA-256 prefix ``9b5b992fb0266a65``. Its abstract is
that of release 1.1 to the byte (``20ec094d0094c64e``). The trial, the
merge and the DRC passed in 26 minutes.

.. code-block:: text

   ROUTE violations 0
   CARRIER nets 1120 over u_block: 1120 of 1120 reserved tracks crossed by one M7 wire, 1118 nets straight on their own track, 0 unrouted
   MERGE vias of the DEF's routing all placed: 32712 of 16 kinds
   DRC 258 rules run, 109044 markers; columns: block, chip at block, chip, abstract, window cut
   DRC markers of rules that stock blocks keep: 0 added by the top, 0 of the block
   PASS drc

The markers differ from those on the release 1.1 views only in the block's
own column of two rules that stock blocks also break, where the ECO's
wires cross the windows: M4.S.5 from 388 to 390 and V5.M6.AUX.2 from 3,311
to 3,312. The table below gives the top-level paths that moved.

.. list-table:: Top-level paths, release 1.1 and release 1.2 views
   :header-rows: 1

   * - Path
     - Corner
     - Release 1.1 views
     - Release 1.2 views
   * - Register to chan_tdata[0], setup
     - SS
     - +863.3 ps
     - +863.7 ps
   * - res_tvalid to register, setup
     - SS
     - +351.3 ps
     - +350.9 ps
   * - Register to csr_awvalid, setup
     - SS
     - +1943.9 ps
     - +1947.2 ps
   * - csr_awready to register, setup
     - SS
     - +1458.4 ps
     - +1377.7 ps
   * - Register to csr_awvalid, hold
     - FF
     - -70.9 ps
     - -72.9 ps
   * - csr_awready to register, hold
     - FF
     - +189.4 ps
     - +192.7 ps

csr_awready's latest clock-to-output grew by 80 ps, because the ECO's
register logic loads aw_full's output, which the port's logic reads too.
Its slack against the AXI4-Lite budget stays above 1.3 ns.

The hold misses into the block at the top (chan_tdata[0] at -32.7 and
-46.8 ps, unchanged) are the trial's own, since it repairs no hold, and a
chip repairs them as Section 1 says.
