.. ===========================================================================
.. handoff-2.rst    Abstract and timing models that the chip takes as written
.. ===========================================================================

==========================================================
Run handoff-2: Abstract and Timing Models for the Chip
==========================================================

The hand-off views of release 1.0 were read as the chip's integrator reads
them, and two faults were found. The abstract covered every pin with an
obstruction on its own layer and wrote the clock pins as signals, and the
timing models carried the block's derates on their setup and hold arcs but
not on their clock-to-output arcs. This run rewrote both views from the
release-1.0 layout, rebuilt from commit 61a0aa8 with the layout unchanged
(setup +20.1 ps at SS and hold +9.3 ps at FF in sign-off's timing, as in
release-1.0), and extended the hand-off check to fail on either fault.

1 Abstract
==========

The router's ``write_abstract_lef -bloat_occupied_layers`` blocks every
layer in use over the whole die, pins included, adds the threshold-voltage
implant layers to the obstruction and writes every pin ``USE SIGNAL``. A
router that reads obstructions strictly cannot reach a pin inside one, and
the chip's V7 vias from its M8 grid would land in the M7 obstruction over
the supply straps. ``flow/handoff_lef.py`` now rewrites the abstract:

* each layer's obstruction is cut back from every pin shape on that layer
  by the spacing that the technology LEF asks of a shape of the pin's
  width, and what is left is written as rectangles,
* the reserved M7 bands stay open, as before,
* the implant layers are left out, since a router does not read them and
  the chip's placement keeps its own cells outside the block,
* the ports of the constraints' clocks (clk, and clk_reg of the generated
  clock) are written ``USE CLOCK``.

The table below compares the obstruction before and after.

.. list-table:: Obstruction rectangles of the abstract
   :header-rows: 1

   * - Layer
     - Release 1.0
     - handoff-2
     - Keep-out around each pin
   * - M1 to M3, M6
     - 1 each, whole die
     - 1 each, whole die
     - no pins
   * - M4
     - 1, whole die
     - 204
     - 0.024 µm around 201 edge pins
   * - M5
     - 1, whole die
     - 23
     - 0.024 µm around 21 edge pins
   * - M7
     - 35 track spans
     - 106
     - 0.072 µm around 35 VDD and VSS straps, from the wide row of the
       spacing table (the plain spacing is 0.032 µm)
   * - LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP
     - 1 each, whole die
     - none
     -

In the routed GDS no other metal lies within 0.072 µm of an M7 strap, and
on M4 other metal comes to within 0.024 to 0.032 µm of three pins, so a
wider keep-out there would show the chip space that is not free.

The hand-off check now fails on an obstruction within the keep-out of a pin
shape of its layer, overlap and touching included, on a clock port of the
constraints that is not ``USE CLOCK`` or a ``USE CLOCK`` pin that is no
clock port, and on an obstruction on a layer other than M1 to M7 and V1 to
V6. The obstruction and the pin keep-outs together must cover the die on
M1 to M6 and the M7 track spans. On the new abstract it printed the lines
below.

.. code-block:: text

   ABSTRACT obstructions only on routing and cut layers: M1 M2 M3 M4 M5 M6 M7
   ABSTRACT obstructions keep the spacing from pins: M4 0.024 um (201 shapes), M5 0.024 um (21 shapes), M7 0.072 um (35 shapes)
   ABSTRACT obstructions and pin keep-outs cover the die on M1 to M6 and the 35 M7 track spans (337 rectangles)
   ABSTRACT clock ports clk, clk_reg from the constraints, 2 USE CLOCK
   PASS handoff views

The abstract of release 1.0 fails it on all four new rules. The faults
below were planted in copies of the new abstract and run with
``make handoff-abstract-check-run``, which checks the abstract alone in a
few seconds. The first two are ``[[fault]]`` entries of the sign-off
configuration, as is ``blocked_m7``, which now uses the same target.

.. code-block:: text

   obstructed_pins (M4 blocked over the whole die again)
   FAIL abstract: M4 obstructions closer than the spacing to 201 pin shapes (1 rectangles), first chan_tdata[0] at (0.000, 104.784), 0.024 um needed
   clock_as_signal (clk written USE SIGNAL)
   FAIL abstract: clock port clk is USE SIGNAL, not USE CLOCK
   M4 keep-out widened to 0.048 um
   FAIL abstract: M4 open over 1.621 um2 outside the pin keep-outs, first at (0.000, 48.528)
   rst_n written USE CLOCK
   FAIL abstract: 1 pins USE CLOCK without a clock in the constraints, first rst_n

2 Timing Models
===============

A trial wrote the SS model twice from the same session, with the
constraints' derates and with them removed. The setup, hold, pulse width
and period arcs changed, and every clock-to-output and clock tree path arc
stayed the same, so the router's ``write_timing_model`` writes those two
kinds underated. The chip would then have had to derate one cell's arcs in
two ways.

``flow/handoff_views.tcl`` now scales them after writing each model: the
latest arc of each pair by the late derate of 1.05 and the earliest, which
the writer marks with an ``sdf_cond``, by the early derate of 0.95. Both
factors are read from the constraints, which must give cells and nets the
same ones. No port path passes through a macro, so the 10% macro derate
does not enter these arcs. Each model states its derates in a comment at
its head, and the chip applies no derate of its own to them. The SS model
had 1,541 table rows scaled.

The hand-off check now compares the models as written, with no derate of
its own, and compares the clock tree path arcs with the earliest and latest
clock arrival that OpenSTA finds at the registers and macros. Its
tolerances were narrowed to what the figures below need.

.. list-table:: Models against the layout's timing, run handoff-2, in ps
   :header-rows: 1

   * - Arcs
     - SS, model less layout
     - FF, model less layout
   * - Setup, pessimism
     - -0.13 (scan_in[5]) to +7.19
     - -0.08 to +6.84
   * - Hold, pessimism
     - -0.12 to +9.37 (csr_bready)
     - -0.06 to +7.85
   * - Clock-to-output late, pessimism
     - -0.11 to +0.85
     - -0.07 to +0.38
   * - Clock-to-output early, pessimism
     - -0.05 to +0.66
     - -0.02 to +0.39
   * - Minimum clock tree path
     - -0.06 to +0.06
     - -0.04 to +0.03
   * - Maximum clock tree path
     - -0.09 to +0.05
     - 0.00 to +0.03

The largest optimism, 0.13 ps on the setup of scan_in[5] at SS, lies at a
table point (no input slew on either pin), so it is a difference between
the router's timer that writes the model and OpenSTA that times the layout,
and not an interpolation. Interpolation at an output's 12.5 fF adds under
0.1 ps. The largest pessimism, 9.4 ps, comes from the router's timer
reading a few complex gates at high input slew slower than OpenSTA. The
check now allows 0.25 ps of optimism (2 ps before), 10 ps of pessimism
(12 ps before) and 0.25 ps on the clock tree paths.

.. list-table:: Tolerances of the port-arc comparison, in ps
   :header-rows: 1

   * - Tolerance
     - Release 1.0
     - handoff-2
   * - Optimism
     - 2
     - 0.25
   * - Pessimism
     - 12
     - 10
   * - Clock tree paths
     - not compared
     - 0.25

Two faults show the comparison failing. A copy of the SS model with its
latest clock-to-output arcs underated again, its header untouched, is the
``[[fault]]`` entry ``underated_model``, run with
``make handoff-compare-run`` on the port timing of the build. A copy of the
FF model without the derate comment fails the header rule.

.. code-block:: text

   underated_model
   FAIL ss: 170 port arcs differ from the layout's timing, first chan_tready clock_to_output_late fall to clk: model 635.4 ps, layout 666.9 ps, optimistic by 31.5 ps
   derate comment removed from the FF model
   FAIL ff: the model states no derates of its delay arcs

3 Not Checked
=============

* No chip-level router or timer has read the new views. They were read by
  the hand-off check and by OpenROAD, which took both clock pins as
  ``CLOCK``.
* The TT model is written and derated in the same way and is not compared
  with the layout's timing.
* The pulse width and period arcs take their derates from the timing
  itself and are not compared.
* The faults were run by hand on copies of the views. Sign-off runs the
  three ``[[fault]]`` entries of the abstract and the model only at a
  release.
* The keep-out of 0.024 µm on M4 and M5 was judged against the pin's width
  alone. A trial chip top later showed that a router spaces from the wide
  obstruction and reaches no edge pin of this abstract (run chiptrial-1).
  The abstract was repaired in run chiptrial-2.
