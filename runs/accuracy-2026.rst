.. ===========================================================================
.. accuracy-2026.rst    Fixed-point selection against double precision
.. ===========================================================================

=====================================
Run accuracy-2026: Model Accuracy
=====================================

The model's accuracy script was run at its defaults (seed 2026, 40 channels
of 32 users for each gain spread, K = 16, σ² = 2\ :sup:`12`,
P = 2\ :sup:`20`, F = 8). It compares the bit-exact selection with the
double-precision greedy selection of the same rules.

.. code-block:: text

   spread_db  trials  same_selection  max_rate_error  max_rate_loss  max_gap_at_split
           0      40              22          0.0112         0.1869            0.0053
          10      40              35          0.0104         0.0000            0.0018
          20      40              38          0.0119         0.0000            0.0092
          30      40              36          0.0138         0.0000            0.0074
          42      40              33          0.0132         0.0047            0.0047
          50      40              29          0.0119         0.0031            0.0065

The per-user Gram scale was in from the first run, so there is no figure
without it. Divergence comes from near ties between two candidates, whose
double-precision rates differ by less than the fixed-point rate error. The
gain spread does not lower the agreement up to 50 dB. Spreads above 50 dB
and other budgets and noise powers were not run.
