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

3 Open
======

The flow's hold margin at FF is 1.0 ps in the router's timer and 6.0 ps in
sign-off's.
