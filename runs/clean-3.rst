.. ===========================================================================
.. clean-3.rst    make signoff from a clean checkout of dcdca5a
.. ===========================================================================

===============================================
Run clean-3: make signoff From a Clean Checkout
===============================================

Commit dcdca5a was cloned into an empty folder, with build/ linked to an
empty folder under /var/cache, and ``make signoff SIGNOFF_RECORD=--record``
was run with an empty environment apart from PATH. It synthesized the RTL,
took the layout through the routed-layout ECO to GDS, ran the four-state
reset check, the scan flush, the target checks and the hand-off views with
their check, and then the whole sign-off at four jobs. This layout is the
one that the README's figures come from.

Two earlier clean runs lead up to it. Run clean-1 made ``make signoff`` from
a clean checkout of b33a53d and repeated the whole sign-off of route-3
exactly (SIGNOFF PASS, 29 passed, setup +21.8 ps, hold +6.0 ps), which shows
that the flow rebuilds its results from committed files. Run clean-2 on
de44cca had the lane change and the ECO, and failed only sign-off's record
check, since cells, power and wire length had moved away from
runs/signoff.csv. Clean-3 renewed that file with --record.

1 Layout
========

.. code-block:: text

   cells      74,688 placed standard cells, 8 macros; synthesis 66,328
   die        214.002 x 153.360 um (aspect 1.3954)
   utilisation 51.66% at the floorplan, 54.8% at the end
   SLVT       7.55% of standard cells
   scan       8 chains, 2,041 to 2,047 flops on clk and 235 on clk_reg, all flushed
   lane loops u_lane[0] 60.7 ps, u_lane[1] 34.9 ps, u_lane[2] 57.1 ps at SS

The utilisation at the floorplan comes from the floorplan check in the CI
run of the same commit, which make signoff does not run.

The clock report of the final layout at SS, derates included:

.. code-block:: text

   Clock    Sinks       Count     Early      Mean      Late    Spread
   clk      gates         592      92.4     264.3     273.4     181.1
   clk      registers   14318     271.7     330.4     341.0      69.3
   clk      srams           8     268.0     315.1     319.6      51.6
   clk_reg  gates           6     223.3     280.9     287.5      64.2
   clk_reg  registers     235     299.7     346.8     349.5      49.8

2 Routed-Layout ECO
===================

After detailed routing the layout is extracted, read at both corners, and
repaired where setup is under 0, hold under the flow's 10 ps margin, or a
slew or capacitance limit is broken. In this run it added 20 hold buffers
and resized 3 cells, and 6 nets lost their wires and were routed again:

.. code-block:: text

   route_eco before: setup 15.6 ps, hold 2.3 ps, slew misses 0, capacitance misses 0
   route_eco after: setup 15.6 ps, hold 10.1 ps, slew misses 0, capacitance misses 0

The ECO was tried first on the route-3 netlist, each time from the
floorplan in a build folder of its own. Hold repair that also pads ends
already meeting the margin cost far more cells for the same result, so the
flow limits it to the ends under the margin. Sign-off read the layout of
the last trial alone with its slack and electrical checks.

.. list-table:: ECO trials on the route-3 netlist
   :header-rows: 1

   * - Margin
     - Ends padded
     - Buffers
     - Resized
     - Router's hold after
   * - 10 ps
     - all
     - 1,787
     - 607
     - 12.3 ps
   * - 5 ps
     - all
     - 917
     - 500
     - 9.9 ps
   * - 5 ps
     - under the margin
     - 0
     - 1
     - 7.7 ps
   * - 10 ps
     - under the margin
     - 7
     - 7
     - 10.2 ps, sign-off +9.5 ps at FF, setup +21.8 ps

3 Hand-off Views
================

``make handoff`` wrote the LEF abstract and the SS, TT and FF timing
models, each in a session with only its corner loaded, and its check
passed:

.. code-block:: text

   ABSTRACT reserved M7 bands 36, 71.666 um of 214.002 um (33.5%)
   MODEL ff outputs 85, worst clock-to-output 330.8 ps
   MODEL tt outputs 85, worst clock-to-output 428.8 ps
   MODEL ss outputs 85, worst clock-to-output 607.0 ps
   PASS handoff views

The check was seen to fail on an SS model given as the FF model and on an
abstract with M7 blocked over the whole die.

4 Whole Sign-off
================

The whole run (65 minutes for all of make signoff, at four jobs) ended as
below. The feed-point file that make signoff writes from the final DEF and
runs/signoff.csv that --record writes are committed from this run.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 27 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    7 of 7 items passed, 49 s
   PASS  grid         7 of 7 items passed, 51 s
   PASS  design       14 of 14 items passed, 60 s
   PASS  lvs          7 of 7 items passed, 223 s
   PASS  equiv        6 of 6 items passed, 451 s
   PASS  electrical   13 of 13 items passed, 627 s
   PASS  parasitics   3 of 3 items passed, 629 s
   PASS  slack        36 of 36 items passed, 632 s
   PASS  corners      11 of 11 items passed, 632 s
   PASS  macros       11 of 11 items passed, 727 s
   PASS  crossings    3 of 3 items passed, 793 s
   PASS  rtl          7 of 7 items passed, 1008 s
   PASS  constrained  19 of 19 items passed, 1050 s
   PASS  exceptions   3 of 3 items passed, 1050 s
   PASS  clocks       16 of 16 items passed, 1050 s
   PASS  sdc          23 of 23 items passed, 1050 s
   PASS  coverage     3 of 3 items passed, 1140 s
   PASS  power        4 of 4 items passed, 1492 s
   PASS  bench        15 of 15 items passed, 1612 s
   PASS  ir           2 of 2 items passed, 1724 s
   PASS  routing      6 of 6 items passed, 1756 s
   PASS  drc          3 of 3 items passed, 3267 s
   PASS  gatesim      22 of 22 items passed, 3390 s
   PASS  mutants      2 of 2 items passed, 3665 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ilish_mus: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.022167 hold_slack_ns=0.009146 power_mw=38.746
            ir_drop_pct=0.628 placed_cells=74688 synth_cells=66328
            clock_skew_ns=0.017 port_skew_ns=0.006 drc_violations=0

The DRC deck ran on 71 of the die's 352 windows, the sample that sign-off
draws. Power and IR drop rest on the macros' typical Liberty and the stated
2.0 mW and 1.2 mW, so they are estimates. The mutant draw caught 29 of 30
over all modules and 15 of 20 in control logic (runs/mutants-2.rst).

5 Open
======

The cell count (74,688 against about 50,000) stays pending, and the locked
clk_reg period stays listed as misstated. Both are in signoff/pending.
