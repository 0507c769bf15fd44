.. ===========================================================================
.. route-3.rst    Three-lane layout without weak repair drivers
.. ===========================================================================

=====================================================
Run route-3: Three Lanes Without Weak Repair Drivers
=====================================================

The layout of commit 5be4f13 is the one that the README's figures come from.
It differs from route-2 only in the repair cells, since INVx1 and BUFx2 are
barred from layout repair.

1 Figures
=========

.. code-block:: text

   final      77,218 standard cells, 3,403 taps, 8 macros
   die        215.514 x 153.360 um (aspect 1.4053), core 211.194 x 149.040 um
   utilisation 52.38% at the floorplan, 55.68% at the end
   SLVT       8.17% of standard cells
   flow, SS   setup WNS +14.8 ps, TNS 0; FF hold +1.0 ps
   global route: no overflow in the final congestion report (M7 at 28.5%)
   detailed route: 0 violations
   scan       8 chains, 2,107 to 2,108 flops on clk and 235 on clk_reg, all flushed

Sign-off's slack and electrical checks on this layout, run alone before the
whole run:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   figures: setup_slack_ns=0.021794 hold_slack_ns=0.006024

The project's clock report gives the arrivals at every sink, at SS with
derates, on the routed layout. clk_reg's mean arrival at its registers is
15.6 ps later than clk's, so transfers between the domains see that as skew
on top of the 20 ps allowed for the pins.

.. code-block:: text

   Clock    Sinks       Count     Early      Mean      Late    Spread
   clk      gates         592      90.2     265.8     283.6     193.4
   clk      registers   14750     275.9     331.5     349.1      73.2
   clk      srams           8     269.3     325.7     339.2      70.0
   clk_reg  gates           6     227.3     281.0     286.2      58.9
   clk_reg  registers     235     300.0     347.1     349.8      49.7

2 Before and After
==================

The table below compares the two layouts.

.. list-table:: route-2 against route-3
   :header-rows: 1

   * - Figure
     - route-2
     - route-3
   * - Pins over the slew limit (sign-off)
     - 13, worst 0.356 ns
     - 0
   * - Setup slack at SS (sign-off)
     - not judged
     - +21.8 ps
   * - Hold slack (sign-off)
     - not judged
     - +6.0 ps
   * - Standard cells
     - 77,278
     - 77,218

3 Whole Sign-off
================

The whole run on this layout (73 minutes at four jobs, with --record) ended
as below. It ran on the build of the committed files in the working tree,
not on a clean checkout.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 31 s
   PASS  size         2 of 2 items passed, 43 s
   PASS  grid         7 of 7 items passed, 47 s
   PASS  structure    7 of 7 items passed, 50 s
   PASS  design       14 of 14 items passed, 71 s
   PASS  equiv        6 of 6 items passed, 243 s
   PASS  lvs          7 of 7 items passed, 255 s
   PASS  parasitics   3 of 3 items passed, 525 s
   PASS  electrical   13 of 13 items passed, 525 s
   PASS  slack        36 of 36 items passed, 526 s
   PASS  corners      11 of 11 items passed, 526 s
   PASS  crossings    3 of 3 items passed, 612 s
   PASS  macros       11 of 11 items passed, 886 s
   PASS  exceptions   3 of 3 items passed, 1044 s
   PASS  constrained  19 of 19 items passed, 1044 s
   PASS  clocks       16 of 16 items passed, 1044 s
   PASS  sdc          23 of 23 items passed, 1045 s
   PASS  power        4 of 4 items passed, 1363 s
   PASS  ir           2 of 2 items passed, 1542 s
   PASS  rtl          7 of 7 items passed, 1762 s
   PASS  coverage     3 of 3 items passed, 2448 s
   PASS  bench        15 of 15 items passed, 2448 s
   PASS  routing      6 of 6 items passed, 2780 s
   PASS  drc          3 of 3 items passed, 3648 s
   PASS  gatesim      22 of 22 items passed, 3676 s
   PASS  mutants      2 of 2 items passed, 3974 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ilish_mus: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.021794 hold_slack_ns=0.006024 power_mw=39.979
            ir_drop_pct=0.450 placed_cells=77218 synth_cells=68238
            clock_skew_ns=0.018 port_skew_ns=0.008 drc_violations=0
            selection_cycles_four_lanes=25160

The DRC deck ran on 71 of the die's 352 windows, the sample that sign-off
draws; 31,490 markers lie in the 12 rules that stock blocks break too and
are not judged. Power and IR drop rest on the macros' typical Liberty and
the stated 2.0 mW and 1.2 mW, so they are estimates, and the macros' timing
views are typical only. Glitch power is left out.

4 Open
======

The flow's hold margin at FF is 1.0 ps in the router's timer and 6.0 ps in
sign-off's.
