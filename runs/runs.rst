.. ===========================================================================
.. runs.rst    Table of implementation runs
.. ===========================================================================

====================
Ilish-MUS Run Table
====================

Each run that decided something has a record in this folder. The table
below gives the stage each run reached and its main figures. Timing is at SS
(setup) and FF (hold) with the sign-off derates and uncertainty, from the
flow's own reports unless the sign-off command is named. Cells are standard
cells without taps and fill.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - RTL and flow
     - Lanes
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Core area
   * - trial-1
     - working copy before d62c28e, c8330b9
     - 4
     - placement
     - -0.3 ps
     - -0.3 ps
     - not timed
     - not routed
     - not routed
     - 140,746
     - 50,911 µm²
   * - full-1
     - RTL copy of 05:35, flow of 586efcb
     - 4
     - sign-off
     - +25.9 ps (sign-off)
     - 0
     - +8.0 ps (sign-off)
     - 0
     - 0
     - 92,943
     - 36,079 µm²
   * - route-2
     - 194fe9f
     - 3
     - sign-off, stopped
     - +21.6 ps
     - 0
     - +2.2 ps
     - 0
     - 0
     - 77,278
     - 31,477 µm²
   * - route-3
     - 5be4f13
     - 3
     - SIGNOFF PASS
     - +21.8 ps (sign-off)
     - 0
     - +6.0 ps (sign-off)
     - 0
     - 0
     - 77,218
     - 31,477 µm²
   * - clean-1
     - b33a53d, clean checkout
     - 3
     - SIGNOFF PASS
     - +21.8 ps (sign-off)
     - 0
     - +6.0 ps (sign-off)
     - 0
     - 0
     - 77,218
     - 31,477 µm²
   * - area-1
     - RTL of f3f395b with unit changes
     - 3
     - synthesis
     -
     -
     -
     -
     -
     - 66,336 to 59,876 synthesized
     -
   * - clean-2
     - de44cca, clean checkout
     - 3
     - sign-off, record failed
     - +22.2 ps (sign-off)
     - 0
     - +9.1 ps (sign-off)
     - 0
     - 0
     - 74,688
     - 31,251 µm²
   * - clean-3
     - dcdca5a, clean checkout
     - 3
     - SIGNOFF PASS
     - +22.2 ps (sign-off)
     - 0
     - +9.1 ps (sign-off)
     - 0
     - 0
     - 74,688
     - 31,251 µm²
   * - stamps-1
     - e55a4b6 with content-hashed stages
     - 3
     - finish
     -
     -
     -
     -
     -
     -
     -
   * - closure-1
     - clean-3 layout; flows of the working tree with the bar lifted or kept
     - 3
     - sign-off slack and electrical
     - +19.3 to +22.2 ps (sign-off)
     - 0
     - +9.1 to +9.6 ps (sign-off)
     - 0
     - not run
     - 74,557 to 75,291
     - 31,251 µm²
   * - mutants-3
     - bench of e55a4b6, proofs of four mutants
     - 3
     - function sign-off
     -
     -
     -
     -
     -
     -
     -
   * - release-1.0
     - e13c071, clean checkout, make release
     - 3
     - SIGNOFF PASS, release bars
     - +20.1 ps (sign-off)
     - 0
     - +9.3 ps (sign-off)
     - 0
     - 0
     - 74,557
     - 31,251 µm²
   * - record-1
     - e13c071, same checkout and build, --record
     - 3
     - SIGNOFF PASS, record written
     - +20.1 ps (sign-off)
     - 0
     - +9.3 ps (sign-off)
     - 0
     - 0
     - 74,557
     - 31,251 µm²
   * - handoff-2
     - release-1.0 layout rebuilt from 61a0aa8; views of 8f8cf89
     - 3
     - hand-off views and their check
     - +20.1 ps (sign-off)
     - 0
     - +9.3 ps (sign-off)
     - 0
     - not run
     - 74,557
     - 31,251 µm²
   * - closure-2
     - release-1.0 layout rebuilt from 61a0aa8
     - 3
     - sign-off slack and electrical
     - +20.1 ps (sign-off)
     - 0
     - +9.3 ps (sign-off)
     - 0
     - not run
     - 74,557
     - 31,251 µm²
   * - mutants-4
     - 61a0aa8 with the macro rules asserted in the RTL
     - 3
     - function sign-off, synthesis
     -
     -
     -
     -
     -
     - 66,336 after synthesis
     -
   * - release-1.0.1-rc1
     - 1449e6d, clean checkout, make release; abstract then failed chiptrial-1
     - 3
     - SIGNOFF PASS, release bars
     - +20.1 ps (sign-off)
     - 0
     - +9.3 ps (sign-off)
     - 0
     - 0
     - 74,557
     - 31,251 µm²
   * - chiptrial-1
     - trial chip top on the views of 1449e6d
     - 3
     - chip top routed; no access to the block's edge pins
     -
     -
     -
     - 0
     - 471 (router)
     -
     -
   * - chiptrial-2
     - trial chip top on the views of cddd3a0
     - 3
     - chip top routed
     -
     -
     -
     - 0
     - 0 (router)
     -
     -
   * - release-1.0.1
     - cddd3a0, clean checkout, make release
     - 3
     - SIGNOFF PASS, release bars
     - +20.1 ps (sign-off)
     - 0
     - +9.3 ps (sign-off)
     - 0
     - 0
     - 74,557
     - 31,251 µm²
   * - accuracy-2026
     - model of f4483b8
     -
     - model
     -
     -
     -
     -
     -
     -
     -
   * - chiptrial-3
     - trial chip top with a carrier net on every reserved M7 track, on the views of 6748569 (layout of ed53565)
     - 3
     - chip top routed; 1,120 of 1,120 reserved tracks crossed (1,051 on the release 1.0.1 abstract)
     -
     -
     -
     - 0
     - 0 (router); 158 on the release 1.0.1 abstract
     -
     -
   * - power-1
     - ed53565 rebuilt, sign-off power check
     - 3
     - power on the workload, 38.75 mW
     -
     -
     -
     -
     -
     - 74,557
     - 31,251 µm²
   * - power-2
     - thirteen trials from ed53565 to 56dd4fd, sign-off power check on each routed layout
     - 3
     - power on the workload, 33.19 mW kept
     - +21.9 ps (sign-off, 56dd4fd)
     - 0
     - +9.3 ps (sign-off, 56dd4fd)
     - 0
     - not run
     -
     - 31,251 µm²
   * - record-2
     - f35b7b1, make signoff with the record renewed
     - 3
     - SIGNOFF PASS, 33.19 mW
     - +21.9 ps (sign-off)
     - 0
     - +9.3 ps (sign-off)
     - 0
     - 0
     - 75,051
     - 31,251 µm²
   * - release-1.1
     - 4050e01, clean checkout, make release
     - 3
     - SIGNOFF PASS, release bars, 33.19 mW
     - +21.9 ps (sign-off)
     - 0
     - +9.3 ps (sign-off)
     - 0
     - 0
     - 75,051
     - 31,251 µm²
   * - handoff-3
     - the release 1.1 layout, views written with every gate input timed alone
     - 3
     - hand-off check passed, model pessimism within 10 ps
     -
     -
     -
     -
     -
     - 75,051
     - 31,251 µm²
   * - eco-1
     - ECO of 68366e6 to 004f815 on release 1.1's database, three tries
     - 3
     - ECO routed; frozen, slack, electrical, clocks and parasitics passed
     - +21.9 ps (sign-off)
     - 0
     - +8.8 ps (sign-off)
     - 0
     - 0
     - 75,265 (214 added)
     - 31,251 µm²
   * - record-3
     - 882fb7e, make signoff with the record renewed, ECO layout of eco-1
     - 3
     - SIGNOFF PASS, frozen kept, 33.19 mW
     - +21.9 ps (sign-off)
     - 0
     - +8.8 ps (sign-off)
     - 0
     - 0
     - 75,265
     - 31,251 µm²
   * - chiptrial-4
     - trial chip top on the release 1.1 and 1.2 views, merged with the block's GDS, the kit's deck on windows and upper layers
     - 3
     - chip top routed and merged; no marker of a rule that stock blocks keep
     -
     -
     -
     - 0
     - 0 (router)
     -
     -
   * - release-1.2
     - 47f749f, clean checkout, make release
     - 3
     - SIGNOFF PASS, release bars, frozen kept, 33.19 mW
     - +21.9 ps (sign-off)
     - 0
     - +8.8 ps (sign-off)
     - 0
     - 0
     - 75,265
     - 31,251 µm²
   * - spare-1
     - spare stage of 18fc99b to 8bda320 on release 1.2's database, three tries
     - 3
     - spares routed; frozen, structure, equiv, slack, electrical, clocks and routing passed
     - +21.6 ps (sign-off)
     - 0
     - +7.6 ps (sign-off)
     - 0
     - 0
     - 76,126 (861 added)
     - 31,251 µm²
   * - record-4
     - 8312538, make signoff with the record renewed, spare layout of spare-1
     - 3
     - SIGNOFF PASS, frozen kept, 33.50 mW
     - +21.6 ps (sign-off)
     - 0
     - +7.6 ps (sign-off)
     - 0
     - 0
     - 76,126
     - 31,251 µm²
   * - chiptrial-5
     - trial chip top on the release 1.2 and 1.2.1 views, the kit's full deck on tiles over the whole merged die
     - 3
     - chip top routed and merged; no marker of a rule that stock blocks keep, whole die
     -
     -
     -
     - 0
     - 0 (router)
     -
     -
   * - release-1.2.1
     - 4e9d390, clean checkout, make release
     - 3
     - SIGNOFF PASS, release bars, lock, frozen kept, 33.50 mW
     - +21.6 ps (sign-off)
     - 0
     - +7.6 ps (sign-off)
     - 0
     - 0
     - 76,126
     - 31,251 µm²
   * - metal-1
     - metal-only stage of 23d2ce1 to c2079b8 on release 1.2.1's database, two layouts
     - 3
     - spares rewired on M1 to M4; frozen with its cell goals, structure, equiv, slack, electrical, clocks, crossings, placement and routing passed; own proof INCONCLUSIVE
     - +21.6 ps (sign-off)
     - 0
     - +7.6 ps (sign-off)
     - 0
     - 0
     - 76,126 (0 added)
     - 31,251 µm²
   * - chiptrial-6
     - trial chip top on the release 1.3 views, the kit's full deck on tiles over the whole merged die
     - 3
     - chip top routed and merged; no marker of a rule that stock blocks keep, whole die
     -
     -
     -
     - 0
     - 0 (router)
     -
     -
   * - release-1.3-rc1
     - 627ee85, clean checkout, make release
     - 3
     - SIGNOFF PASS, release bars, lock, frozen with no cell added, 33.50 mW; own proof INCONCLUSIVE, open, so no release
     - +21.6 ps (sign-off)
     - 0
     - +7.6 ps (sign-off)
     - 0
     - 0
     - 76,126
     - 31,251 µm²
   * - proof-open-1
     - final netlist and job of release-1.3-rc1 (627ee85)
     - 3
     - the direct proof's open points listed against the RTL and the synthesis; one guide tried, INCONCLUSIVE
     -
     -
     -
     -
     -
     - 76,126
     - 31,251 µm²
   * - release-1.3
     - 4576504, clean checkout, make release
     - 3
     - SIGNOFF PASS, release bars, lock, frozen with no cell added, 33.50 mW; the direct proof INCONCLUSIVE and listed open; release 1.3
     - +21.6 ps (sign-off)
     - 0
     - +7.6 ps (sign-off)
     - 0
     - 0
     - 76,126
     - 31,251 µm²
   * - grade-1
     - release 1.3 RTL at 904.2 ps, 5a82322 and 232c3bf with the spare stage's port fix
     - 3
     - routed with spares; sign-off slack and electrical at 904.2 and 1017.2 ps; final proof EQUIVALENT after the fix
     - +28.5 ps (sign-off)
     - 0
     - +9.2 ps (sign-off)
     - 0
     - not run
     - 77,821
     - 31,251 µm²
   * - chiptrial-7
     - trial chip top on the release 2.0 views of run grade-1, the kit's full deck on tiles over the whole merged die
     - 3
     - chip top routed and merged; no marker of a rule that stock blocks keep, whole die
     -
     -
     -
     - 0
     - 0 (router)
     -
     -
   * - record-5
     - 3903025, make signoff with the record renewed, layout of grade-1
     - 3
     - SIGNOFF FAIL on one planted fault's script (mended), every design check passed, 35.33 mW
     - +28.5 ps (sign-off)
     - 0
     - +9.2 ps (sign-off)
     - 0
     - 0
     - 77,821
     - 31,251 µm²
   * - release-2.0
     - 1711471, clean checkout, make release
     - 3
     - SIGNOFF PASS, release bars, nothing open, 35.33 mW, final netlist's proof EQUIVALENT; release 2.0
     - +28.5 ps (sign-off)
     - 0
     - +9.2 ps (sign-off)
     - 0
     - 0
     - 77,821
     - 31,251 µm²
   * - mend-1
     - release 2.0 RTL with the first-beat and LAST_ERROR mends, port-path cells rebuilt after synthesis, models held at the port load; deddfee to a2fe53c
     - 3
     - routed with spares; hand-off check passed after the load correction; sign-off slack and electrical at 904.2 and 1017.2 ps
     - +15.9 ps (sign-off)
     - 0
     - +9.2 ps (sign-off)
     - 0
     - not run
     - 77,608
     - 31,251 µm²
   * - record-6
     - 2143f3f, make signoff with the record renewed, layout of mend-1
     - 3
     - SIGNOFF PASS, 29 passed, 35.56 mW, final netlist's proof EQUIVALENT
     - +15.9 ps (sign-off)
     - 0
     - +9.2 ps (sign-off)
     - 0
     - 0
     - 77,608
     - 31,251 µm²
   * - release-2.0.1-rc1
     - 2143f3f, clean checkout, make release
     - 3
     - stopped unfinished in the gate-level runs; every check that had ended passed; files equal to record-6
     - +15.9 ps (sign-off)
     - 0
     - +9.2 ps (sign-off)
     - 0
     - not ended
     - 77,608
     - 31,251 µm²
   * - release-2.0.1
     - 01654cb, clean checkout, make release
     - 3
     - SIGNOFF PASS, release bars, 29 passed (lock passed apart), 35.56 mW, final netlist's proof EQUIVALENT, files equal to record-6; release 2.0.1
     - +15.9 ps (sign-off)
     - 0
     - +9.2 ps (sign-off)
     - 0
     - 0
     - 77,608
     - 31,251 µm²
