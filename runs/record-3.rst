.. ===========================================================================
.. record-3.rst    Whole sign-off of the release 1.2 ECO
.. ===========================================================================

===========================================
Run record-3: Whole Sign-off of Release 1.2
===========================================

``make signoff SIGNOFF_RECORD=--record`` ran in the working folder on
commit 882fb7e, with the ECO layout of run eco-1. It rebuilt nothing of
the layout, ran the four-state reset check, the scan flush, the target
checks, the hand-off views with their check and the equivalence proof of
the final netlist, then the whole sign-off, and renewed
``runs/signoff.csv``. It took 84 minutes, of which the mutants took 73
beside the other checks.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 149 s
   PASS  equiv        6 of 6 items passed, 518 s
   PASS  slack        36 of 36 items passed, 886 s
   PASS  power        4 of 4 items passed, 1278 s
   PASS  rtl          7 of 7 items passed, 1713 s
   PASS  drc          3 of 3 items passed, 3285 s
   PASS  gatesim      24 of 24 items passed, 3936 s
   PASS  mutants      2 of 2 items passed, 4378 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       5 of 5 items passed, 255 s
   figures: synth_cells=67069 cell_area_um2=12183 wire_length_um=4.7769e+05 power_mw=33.193
            setup_slack_ns=0.021859 hold_slack_ns=0.008832 timed_endpoints=60746
   SIGNOFF PASS ilish_mus: 30 passed; not applicable: antenna, rebuilt, levels, record

The goals are the throughput, the die area, the power target of 34.8 mW
and the ECO's bounds of no cell moved and none removed. The frozen check
reported 214 cells added, none removed, resized or moved, and 352 nets
rerouted. The mutant check caught 29 of 30 and 15 of 20 in control logic;
mutants 9 and 103 survive as before, and the testbench shows why no port
can see them (README, open items).

The table below sets the main figures against release 1.1.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - release-1.1 (4050e01)
     - record-3 (882fb7e)
   * - Power on the workload at TT
     - 33.19 mW
     - 33.19 mW
   * - Clock, registers, logic, macros
     - 5.22, 5.31, 4.37, 18.29 mW
     - 5.23, 5.31, 4.37, 18.29 mW
   * - Setup slack at SS
     - +21.9 ps
     - +21.9 ps
   * - Hold slack at FF
     - +9.3 ps
     - +8.8 ps
   * - Static IR drop, worst rail
     - 0.45%
     - 0.45%
   * - Synthesized cells (release 1.1 and 1.2 RTL)
     - 66,831
     - 67,069
   * - Cells as placed
     - 75,051
     - 75,265
   * - Wire length
     - 474,819 µm
     - 477,689 µm

Power rose by 2 µW: the new flops are gated, and their copies load only at
a packet's first beat. DRC is judged on the windows that sign-off samples,
and power, IR drop and timing through the macros rest on the macros'
typical views.
