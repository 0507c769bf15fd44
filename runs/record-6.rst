.. ===========================================================================
.. record-6.rst    Whole sign-off of the mend-1 layout
.. ===========================================================================

=================================================
Run record-6: Whole Sign-off of the mend-1 Layout
=================================================

``make signoff SIGNOFF_RECORD=--record`` ran on the files of commit 2143f3f
(the layout of run mend-1), beside a CI run and, for its last hour, the
release run, which took it to 2 hours 25 minutes. It ended SIGNOFF PASS
with 29 checks passed and frozen, antenna, rebuilt, levels and record not
applicable, and renewed ``runs/signoff.csv``. The project's own proof of
the final netlist against the RTL, with the 841 unused spares taken out
after their inertness check, ended EQUIVALENT.

.. code-block:: text

   PASS  design       14 of 14 items passed, 83 s
   PASS  slack        36 of 36 items passed, 1694 s
   PASS  power        4 of 4 items passed, 3867 s
   PASS  ir           2 of 2 items passed, 4259 s
   PASS  drc          3 of 3 items passed, 7190 s
   PASS  gatesim      24 of 24 items passed, 7320 s
   PASS  mutants      2 of 2 items passed, 7848 s
   PASS  faults       7 of 7 items passed, 524 s
   SIGNOFF PASS ilish_mus: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The gate-level runs took most of the time. The random2 run now carries the
first-beat sweeps and took 380 s on the final netlist for each start state.

The table below sets the recorded figures beside those of run record-5
(release 2.0).

.. list-table:: Recorded figures
   :header-rows: 1

   * - Figure
     - record-5
     - record-6
   * - Setup slack at SS
     - +28.5 ps
     - +15.9 ps
   * - Hold slack at FF
     - +9.2 ps
     - +9.2 ps
   * - Power on the workload at TT
     - 35.33 mW
     - 35.56 mW
   * - Static drop
     - 0.52%
     - 0.45%
   * - Synthesis cells
     - 67,989
     - 68,181
   * - Cells as placed
     - 77,821
     - 77,608
   * - Wire length
     - 482,610 µm
     - 491,001 µm
   * - Timed endpoints
     - 60,924
     - 60,946
   * - Mutants caught, all and control
     - 29 of 30, 15 of 20
     - 28 of 30, 15 of 20

At 1017.2 ps (``make signoff-983``) the same layout has +128.9 ps of setup
slack and +9.2 ps of hold slack. The planted faults of the release bars did
not run here, since the run took the default bars.
