.. ===========================================================================
.. chiptrial-2.rst    Trial chip top on the repaired abstract
.. ===========================================================================

==================================================
Run chiptrial-2: The Repaired Abstract at the Top
==================================================

Run chiptrial-1 found that no router could reach an edge pin of the
abstract of commit 1449e6d. The kit's technology LEF states
``USEMINSPACING OBS OFF``, so a router spaces a wire from an obstruction by
the obstruction's own width, and next to a shape wider than 0.025 µm M4
and M5 ask 0.072 µm, while the abstract left 0.024 µm around each pin. The
hand-off check had derived the keep-out from the pin's width alone and
passed it.

``flow/handoff_lef.py`` now gives the M4 and M5 obstructions a
``DESIGNRULEWIDTH`` of 0.024 µm, the width of their pins, so a router
spaces from them as from a minimum-width wire. This is true of the block:
all of its own M4 and M5 metal within 0.072 µm of the die's edge is of
minimum width. The M7 straps are wide and keep their 0.072 µm opening. The
layout is unchanged; only the abstract was written again from the layout
of release 1.0, rebuilt from commit 61a0aa8.

1 Check
=======

The hand-off check now takes the spacing of the wider of the pin and the
obstruction, with the obstruction's design rule width where it has one,
and fails where an obstruction comes closer. It also reads the GDS and
fails where the block's metal of a layer exceeds that layer's design rule
width within the layer's widest spacing of the die's edge. On the new
abstract it printed:

.. code-block:: text

   ABSTRACT obstructions keep the spacing from pins: M4 0.024 um (201 shapes), M5 0.024 um (21 shapes), M7 0.072 um (35 shapes)
   ABSTRACT M4 obstruction design rule width 0.024 um: 218 shapes within 0.072 um of the die's edge, none wider
   ABSTRACT M5 obstruction design rule width 0.024 um: 42 shapes within 0.072 um of the die's edge, none wider
   PASS handoff views

The abstract of commit 1449e6d now fails it, and so does the new
``[[fault]]`` entry ``wide_obstruction``, which takes the design rule
widths off a copy. A copy with a design rule width of 0.024 µm on M6, whose
metal at the edge is 0.032 µm wide, fails the second rule:

.. code-block:: text

   commit 1449e6d, as released
   FAIL abstract: M4 obstructions closer than the spacing to 201 pin shapes (204 rectangles), first chan_tdata[0] at (0.000, 104.784), 0.072 um needed
   FAIL abstract: M5 obstructions closer than the spacing to 21 pin shapes (23 rectangles), first clk at (133.728, 0.000), 0.072 um needed
   M6 given DESIGNRULEWIDTH 0.024
   FAIL abstract: M6 has metal wider than its design rule width of 0.024 um within 0.072 um of the die's edge, first at (0.037, 85.312)

``tests/faults/obstructed_pins.py`` was changed to keep the design rule
width when it puts the whole-die M4 rectangle back, and still fails the
check.

2 Trial
=======

``tests/chip_trial/run_trial.sh`` ran the trial of chiptrial-1 with the
router of the implementation flow on the new views (case ``release``), on
the control ``wide`` (the fault above, which is the abstract of 1449e6d
again) and on ``obstructed``.

.. list-table:: Trial chip top by abstract
   :header-rows: 1

   * - Abstract
     - Routing violations
     - Pin access
     - V7 arrays on their own strap
   * - New abstract
     - 0
     - every pin
     - 280 of 280
   * - wide (design rule widths removed)
     - 471
     - DRT-0073, no access
     - 280 of 280
   * - obstructed (M4 blocked over the die)
     - 0
     - every pin
     - 280 of 280

OpenROAD, run as a second reader on the new abstract alone, also routed it
with no violation and found all 280 V7 arrays on their own straps.

As in chiptrial-1, the router reaches a pin that lies inside an obstruction
of its own layer, so the ``obstructed`` case routes; the hand-off check
rejects that abstract instead. The paths at the top were those of
chiptrial-1 to within 0.4 ps: 887.6 ps of setup slack into chan_tdata[0]
and 378.1 ps out of res_tvalid at SS, where the latest clock-to-output arc
reads 653.8 ps once, and 686.5 ps when the chip derates the block's
instance as well.

3 Not Checked
=============

Everything that chiptrial-1 lists as not checked holds here too, among it
the chip's DRC of the merged GDS. The reserved M7 bands still open exactly
their 32 track pitches, so the outermost track of each band lies closer to
the obstruction than the M7 spacing, and a chip router can use 1,051 of the
1,120 reserved tracks (chiptrial-1, Section 4). That was not repaired.
