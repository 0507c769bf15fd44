.. ===========================================================================
.. chiptrial-3.rst    Every reserved M7 track usable at the chip
.. ===========================================================================

===========================================================
Run chiptrial-3: Every Reserved M7 Track Usable at the Chip
===========================================================

The abstract of release 1.0.1 drew the M7 obstruction of each span of the
block's tracks out to the edge of the reserved band beside it, half a track
pitch from the band's outermost track. The kit's technology LEF states
``USEMINSPACING OBS OFF``, so a router spaces a wire from that obstruction
by the obstruction's own width and asks 0.072 µm, and even a narrow
obstruction would ask 0.032 µm. A chip wire on the outermost track lay
0.016 µm from it, so a router could use 1,051 of the 1,120 reserved tracks
(run chiptrial-1). In the layout those tracks are free, because the block's
nearest M7 wire lies at least the plain spacing away.

``flow/handoff_lef.py`` now ends the M7 obstruction of each span at the
edge of a wire on the span's outermost track, 0.016 µm outside the band,
and gives it a ``DESIGNRULEWIDTH`` of 0.032 µm, the layer's minimum width.
It reads the block's M7 metal from the GDS and draws the obstruction further
only where that metal reaches beyond the wire's edge, with wide metal, the
straps, grown by 0.040 µm, the wide spacing less the plain one. On this
layout none of the 2,153 M7 shapes reaches that far. Tracks that the block
leaves empty beside a band stay obstructed, so that the chip is shown
nothing free that a later layout may take. The layout was built in this
work tree from commit ed53565 and is unchanged by the later commits, which
touch only the views, the checks and the trial. The hand-off views were
written and checked with ``make handoff`` at commit 6748569, and their port
timing figures are those of run handoff-2.

1 Check
=======

The hand-off check now places a wire of the minimum width of 0.032 µm on
each reserved track over the block's full height and counts the tracks on
which it keeps, from every M7 obstruction and pin shape, the spacing that
the wider of the two asks. It fails when any track is lost. The M7
obstruction with the pin keep-outs must cover the track spans as far as
their outermost wires, and all of the block's own M7 metal from the GDS,
wide metal with its further 0.040 µm. The M7 design rule width is held
against the GDS at the die's edge, as on M4 and M5. On the new views it
printed the lines below.

.. code-block:: text

   ABSTRACT obstructions and pin keep-outs cover the die on M1 to M6 and the 35 M7 track spans to 0.016 um inside their edges (337 rectangles)
   ABSTRACT reserved M7 tracks usable beside the obstruction: 1120 of 1120, for a 0.032 um wire over the die's height, tightest at x = 67.600 um, 0.032 um from the obstruction where 0.032 um is needed
   ABSTRACT M7 obstruction and pin keep-outs cover the block's 2153 M7 shapes, 35 wider than 0.032 um with 0.040 um more around them
   ABSTRACT M7 obstruction design rule width 0.032 um: 6 shapes within 0.072 um of the die's edge, none wider
   PASS handoff views

The abstract that the first ``make handoff`` of this work tree wrote, with
the scripts of release 1.0.1, fails it on the count alone. The planted
fault ``band_edge_m7`` widens the outermost obstruction of each span to
the span's edge and takes the design rule width off, which gives the M7
obstruction of release 1.0.1 rectangle for rectangle. It is a ``[[fault]]``
entry of the sign-off configuration, run with
``make handoff-abstract-check-run``, and fails the same way.

.. code-block:: text

   ABSTRACT reserved M7 tracks usable beside the obstruction: 1051 of 1120, for a 0.032 um wire over the die's height, tightest at x = 67.600 um, 0.016 um from the obstruction where 0.072 um is needed
   FAIL abstract: 69 of 1120 reserved M7 tracks lie too close to the obstruction or a pin for a 0.032 um wire, first at x = 2.000 um, 0.016 um from the obstruction, 0.072 um needed
   FAIL handoff abstract

The other four abstract faults fail with their expected messages on the
new abstract. A copy with one M7 rectangle moved 0.020 µm back from the
block's wire on the outermost track fails both covers, and an abstract
drawn to the first metal of each span instead, which would also have shown
62 of the block's 2,224 own tracks free, fails the cover of the track
spans.

2 Trial
=======

The trial chip top of run chiptrial-1 now carries one net on each reserved
track, between an M7 pin 0.5 µm below the block and one 0.5 µm above it.
The router's global step filled the bands with fewer nets than tracks and
moved 854 of the 1,120 nets off their tracks, with no routing violation, so
each carrier net is given
one M7 route guide up its own track before detailed routing, and the
detailed router decides whether the track is free. M7 keeps its full
capacity in global routing. ``carrier_tracks.py`` counts the reserved
tracks that one M7 wire crosses from below the block to above it.
``tests/chip_trial/run_trial.sh`` ran the cases below with the router of
the implementation flow, in about 20 s a case.

.. code-block:: text

   release: exit 0
   ROUTE violations 0
   PASS chip trial
   PASS v7 landing
   CARRIER nets 1120 over u_block: 1120 of 1120 reserved tracks crossed by one M7 wire, 1118 nets straight on their own track, 0 unrouted
   band_edge: exit 1
   ROUTE violations 158
   Error: chip_trial.tcl, 224 chip trial failed: 158 routing violations, extraction (RCX-0577)
   CARRIER nets 1120 over u_block: 1051 of 1120 reserved tracks crossed by one M7 wire, 974 nets straight on their own track, 0 unrouted
   FAIL carrier tracks: 69 reserved tracks carry no wire across the block, first at x = 2.000 um in the block

The table below compares the abstracts.

.. list-table:: Reserved M7 tracks by abstract
   :header-rows: 1

   * - Abstract
     - Usable in the hand-off check
     - Crossed by a carrier wire in the trial
     - Routing violations
     - V7 arrays on their own strap
   * - Release 1.0.1 style (``band_edge``)
     - 1,051 of 1,120
     - 1,051
     - 158 (117 shorts, on M6 and M7)
     - 280 of 280
   * - New abstract (``release``)
     - 1,120 of 1,120
     - 1,120
     - 0
     - 280 of 280
   * - ``wide`` (M4 and M5 design rule widths removed)
     - 1,120 of 1,120
     - 1,120
     - 444, DRT-0073 at all 222 pins
     - 280 of 280
   * - ``obstructed`` (M4 blocked over the die)
     - 1,120 of 1,120
     - 1,120
     - 0
     - 280 of 280

Two carrier nets of the new abstract swapped their neighbouring tracks in
the halo, so 1,118 run straight on their own track while every track is
crossed. On the old abstract the router moved the nets of the 69 lost
tracks onto a neighbour and left shorts. The trial script of release 1.0.1,
which has no carrier nets, routed both abstracts with no violation, so it
could not tell them apart. The ``wide`` control left 444 violations here
against 471 in run chiptrial-2, because the carrier nets and the full M7
capacity change its routes.

OpenROAD 26Q2, run as a second reader on the new abstract in about 14
minutes, routed it with no violation and put all 1,120 carrier nets
straight on their own tracks, with all 280 V7 arrays on their own straps.
The count was taken again after ``carrier_tracks.py`` was made to read the
extension that OpenROAD writes with each route point, without which it had
read none of the wires. On the copy drawn as in release 1.0.1, OpenROAD
still had 77 violations on M7 (46 spacing, 31 shorts) after three passes of
its detailed router, and was stopped after 30 minutes.

The paths at the top are those of chiptrial-2 to within 0.9 ps: 886.7 ps of
setup slack into chan_tdata[0] and 377.3 ps out of res_tvalid at SS, and
-29.4 ps of hold into chan_tdata[0] at SS, which the chip is to repair as
before.

3 Not Checked
=============

* The carrier nets run on guides that the trial writes, so the global
  router's own placing of nets in a full band was not judged. With only
  the 70 outermost tracks carried and no guides, it moved 23 of them into
  the next column of routing cells on the new abstract and 69 on the old.
* The chip's GDS was not merged or checked against the kit's rules, so the
  carrier wires beside the block's real metal were checked only by the
  hand-off check's reading of the GDS.
* End-of-line and corner rules of M7 were not taken into the count of
  usable tracks. The carrier wires cross the whole block, and the router
  found no such violation on the new abstract.
* Everything that chiptrial-1 lists as not checked holds here too.
