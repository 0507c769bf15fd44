.. ===========================================================================
.. power-2.rst    Power recovery trials on the workload
.. ===========================================================================

==================================================
Run power-2: Power Recovery Trials on the Workload
==================================================

Run power-1 found that most of the 24.3 mW that the design controls went
into registers clocked in every cycle, and into the clock-tree leaves that
drive them, while those registers took a new value in a few cycles out of
a hundred. Each trial below changed one thing, was built through routing
and GDS, and was measured with sign-off's power check alone (``signoff run
signoff/ilish_mus.toml --only power``) on the locked workload at TT, the
figure that the target is judged on. A whole flow takes about three
minutes, so every idea was routed and measured. The flow's own power
estimate at placement or after the clock tree was not used.

1 Causes and Fixes
==================

Each fix answers a cause of power-1, in the order of its bound there.

* Commit engine, 1.95 mW bound. 1,169 pipeline registers took every edge
  while the engine held valid data in about 5% of the cycles. Every stage
  now loads under the valid that feeds it (38ccf02).
* Rate unit, 1.88 mW bound. Its top gate was open in 99.9% of the cycles
  while its pipeline was valid in 9%. The level pipeline, the products of
  the multiplier, scaler and log units, and the tail stages now load under
  their own valids, and so do the eight reciprocal stages (0.38 mW bound)
  (8baebf6, 92af262, 8c39c34).
* Lanes, 1.28 mW bound. Each lane's gate was open in 99.5% of the cycles
  while a lane carried an operation in 59 to 71%. Stages s1 to s5 and the
  accumulator's result fields now load under the valid entering them
  (9d4d074).
* Sequencer, 1.11 and 1.14 mW bounds. The Gram tiler, the selection
  controller, the decision constants, the summary, the diagonal sum, the
  channel skid entry and the upper 24 bits of the cycle count now load
  only when their value will be read (681be7b, 43bde54, 589a126, eb553f9,
  5fe1d4b).
* Inverse bank reads, 0.40 mW bound. Outside the recompute each inverse
  word was read once for each of its two columns. The odd column now takes
  its entry from the bank's output register, which still holds the word
  (3263992).
* Gate size. Synthesis split each enable into gates of about 16 registers,
  and each gate's clock pin and the trunk that reaches it switch in every
  cycle. At most 32 registers now share one gate (56dd4fd).
* Hold buffers, 0.10 mW. Left as they are.

Each narrowed enable carries an assertion in the RTL that its register is
not read while it holds. All eleven bench runs passed in Poppy, which
evaluates the assertions, and a copy with the inverse read skipped on the
wrong column failed ``odd_column_word_held`` at once.

2 Trials
========

The table below gives every trial, kept or dropped, in mW. Trials 2 to 5
were each built on release 1.0.1's RTL with the one change.

.. list-table:: Power on the workload at TT by trial, mW
   :header-rows: 1

   * - Trial
     - Commit
     - Total
     - Clock
     - Registers
     - Logic
     - Macros
     - Kept
   * - 0, release 1.0.1 rebuilt
     - ed53565
     - 38.75
     - 6.30
     - 9.12
     - 4.71
     - 18.62
     - reference
   * - 1, least gate of 4 bits
     - ed53565
     - 40.49
     - 8.69
     - 8.36
     - 4.83
     - 18.62
     - no: 1,548 gates, clock +2.39
   * - 2, lane stage enables
     - 9d4d074
     - 37.65
     - 6.09
     - 8.33
     - 4.62
     - 18.62
     - yes
   * - 3, commit stage enables
     - 38ccf02
     - 37.30
     - 6.27
     - 7.80
     - 4.61
     - 18.61
     - yes
   * - 4, rate and reciprocal enables
     - 8c39c34
     - 37.15
     - 5.61
     - 8.18
     - 4.74
     - 18.62
     - yes
   * - 5, sequencer enables
     - 5fe1d4b
     - 38.29
     - 6.61
     - 8.33
     - 4.73
     - 18.62
     - yes, its units -0.73
   * - 6, trial 2 with sink clusters of 40 within 60 µm
     - 77a7897
     - 37.38
     - 5.80
     - 8.34
     - 4.63
     - 18.62
     - no: within the clock tree's spread
   * - 7, trial 2 with at most 64 bits a gate
     - 77a7897
     - 36.88
     - 5.32
     - 8.35
     - 4.59
     - 18.62
     - no: utilisation 51.46%
   * - 8, trials 2 to 4 with at most 64 bits a gate
     - 4c3055b
     - 34.30
     - 5.18
     - 6.14
     - 4.36
     - 18.62
     - no: utilisation 51.39%
   * - 9, trials 2 to 5, at six threads
     - 8287c97
     - 33.79
     - 5.46
     - 5.32
     - 4.38
     - 18.62
     - yes
   * - 10, and the inverse word read once
     - 3263992
     - 33.98
     - 6.02
     - 5.30
     - 4.37
     - 18.29
     - yes
   * - 11, and at most 32 bits a gate
     - 56dd4fd
     - 33.19
     - 5.22
     - 5.31
     - 4.37
     - 18.29
     - yes
   * - 12, and at most 64 bits a gate
     - 3263992
     - 31.93
     - 3.94
     - 5.31
     - 4.39
     - 18.29
     - no: utilisation 51.45%

Trial 11 is the design of release 1.1. The registers' power fell by 3.8 mW
and the macros' by 0.33 mW, the read saving. The clock tree moves from
layout to layout by about 0.3 mW at the same RTL: trial 5 measured 37.95
and 38.29 mW on two layouts whose RTL differed in a counter, and trials 9
and 10 differ by 0.55 mW of clock power though the read change touches no
register. Trials 6 and 7 lie within that spread or outside the outline.

3 The Utilisation Window
========================

The die is frozen, and the floorplan script stops when the scan netlist
fills the core to more than 0.5 points away from 52%. Fewer gates take
area out (a gate is 0.26 µm²), so at most 64 registers a gate, which saved
1.3 mW more than 32, left 51.45% and stopped the floorplan. Those trials
were measured on a copy with the window widened to one point, which was
never committed. At most 32 gives 51.78%.

4 Not Checked Here
==================

Glitch power is not counted, since the workload runs without cell delays,
and the macros' power rests on their typical views. Each trial's timing
was read only from the flow's own report after routing, except trial 11,
whose layout sign-off's slack, electrical and clock checks passed with
setup +21.9 ps at SS and hold +9.3 ps at FF. The release run gives the
signed-off figures of trial 11's design.
