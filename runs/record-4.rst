.. ===========================================================================
.. record-4.rst    Whole sign-off of release 1.2.1 with the record renewed
.. ===========================================================================

==========================================================
Run record-4: Whole Sign-off of the Spare Layout, Recorded
==========================================================

``make signoff SIGNOFF_RECORD=--record`` ran in the working folder on commit
8312538, with the layout of run spare-1. The folder's head then read
1ed63d0, which held the same files and two unfinished scripts of the chip
trial, and was rewritten as 8312538 before it landed, so the generated
tables name 8312538. It rebuilt nothing in the flow,
ran the four-state reset check, the scan flush, the target checks, the
hand-off views with their check and the final netlist's proof, and then
the whole sign-off. It ended SIGNOFF PASS in 103 minutes, beside a DRC run
of the trial chip top, and renewed ``runs/signoff.csv``.

.. code-block:: text

   XCHECK PASS
   SCANFLUSH PASS
   PASS  SLVT share of standard cells (%)                       7.36  at most 25.0
   PASS  standard cells as placed                              76126  75000 +-10%
   PASS  u_lane[1] accumulate loop setup slack (ps)             37.4  at least 0
   PASS handoff views
   PASS  frozen       4 of 4 items passed, 370 s
   PASS  equiv        6 of 6 items passed, 720 s
   PASS  power        4 of 4 items passed, 2148 s
   PASS  ir           2 of 2 items passed, 2423 s
   PASS  drc          3 of 3 items passed, 4830 s
   PASS  gatesim      24 of 24 items passed, 4880 s
   PASS  mutants      2 of 2 items passed, 5246 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       5 of 5 items passed, 198 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ilish_mus: 30 passed; not applicable: antenna, rebuilt, levels, record

The scan flush found every chain whole, chains 0 to 6 at 2,054 to 2,071
flops and chain 7 at 253. The LEF abstract equals release 1.2's byte for
byte. The mutant check's survivors are those of release 1.2 (9, 91, 103,
104, 112 and 114).

The table below sets the main figures against release 1.2.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - release-1.2 (47f749f)
     - record-4 (8312538)
   * - Power on the workload at TT
     - 33.19 mW
     - 33.50 mW
   * - Spare cells' power (leakage, clock)
     -
     - 0.16 µW, 283.7 µW
   * - Setup slack at SS
     - +21.9 ps
     - +21.6 ps
   * - Hold slack at FF
     - +8.8 ps
     - +7.6 ps
   * - Static IR drop, worst rail
     - 0.45%
     - 0.46%
   * - SLVT share
     - 7.44%
     - 7.36%
   * - Cells as placed
     - 75,265
     - 76,126
   * - Cell area
     - 12,182.6 µm²
     - 12,292.9 µm²
   * - Worst lane loop slack
     - 37.9 ps
     - 37.4 ps
   * - Clock skew, sign-off
     -
     - 34.1 ps

Power rose by 0.31 mW, of which the spares' own clock leaves and flops take
0.28 mW (``make power-report``, section Spare Cells). Their leakage at the
typical corner is 0.16 µW, because the inputs are tied. Power, IR drop and
timing through the macros rest on the macros' typical views and are
estimates. DRC is judged on the windows that sign-off samples.
