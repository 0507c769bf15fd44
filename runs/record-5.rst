.. ===========================================================================
.. record-5.rst    Whole sign-off of release 2.0 with the record renewed
.. ===========================================================================

========================================================
Run record-5: Whole Sign-off of the Release 2.0 Layout
========================================================

``make signoff SIGNOFF_RECORD=--record`` ran on the build of run grade-1
(commit 3903025, the layout after the spare stage's fix), beside a CI run
and the trial chip top of run chiptrial-7. It ran the project's checks
(four-state reset check, scan flush, target checks, hand-off views, pin
check, sign-off's timing at 983.04 MHz), then the whole sign-off with the
final netlist's proof beside it, and renewed ``runs/signoff.csv``, since
the clock, slacks, power and cell area all moved. The sign-off took 71
minutes.

1 Verdicts
==========

Every check passed but one fault. The lines below are from the log.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 185 s
   PASS  slack        36 of 36 items passed, 765 s
   PASS  power        4 of 4 items passed, 993 s
   PASS  ir           2 of 2 items passed, 1636 s
   PASS  drc          3 of 3 items passed, 3669 s
   PASS  gatesim      24 of 24 items passed, 3856 s
   PASS  mutants      2 of 2 items passed, 4077 s
   PASS  goals        3 of 3 items passed, 0 s
   ERROR faults       6 of 7 items passed, 180 s
           error bypassed_scan_flop: the fault's build failed, which is no catch ...: bad escape \u at position 4
   SIGNOFF FAIL ilish_mus (not signed off): 28 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels, record
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...   (final netlist against the RTL)

The planted fault bypassed_scan_flop damages the final netlist by moving
one flop's scan input. In this layout the first flop that it picks is fed
from a flop with an escaped name, and the script passed that name to a
regular expression's replacement, which read the backslash as an escape.
A second fault of the same script showed at once when tried by hand: the
escaped name lost the blank that ends it, so the netlist no longer parsed.
The script now gives the name as literal text with its blank. On a copy of
this build it moves the scan input of core_rst_q and the scan flush fails
as the fault expects:

.. code-block:: text

   scan_chains: ERROR 1 scan flops are in no chain, for example \u_seq.u_select.pf_i[1]$_DFFE_PP_
   SCANFLUSH FAIL

The six faults that only a release plants were run by hand on a copy of
this build's hand-off views, with the commands of the configuration, and
each printed what the configuration expects. The release run plants all
thirteen.

2 Figures
=========

The table below gives the main figures against release 1.3's (run
release-1.3).

.. list-table:: Release 2.0 against release 1.3
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 2.0
   * - Clock period
     - 1017.2 ps
     - 904.2 ps
   * - Setup slack at SS
     - +21.6 ps
     - +28.5 ps
   * - Hold slack at FF
     - +7.6 ps
     - +9.2 ps
   * - Power on the workload at TT
     - 33.50 mW
     - 35.33 mW (goal 37.3 mW)
   * - Static IR drop, VDD
     - 0.46%
     - 0.52%
   * - Cells as placed
     - 76,126
     - 77,821
   * - Cell area
     - 12,292.9 µm²
     - 12,470.3 µm²
   * - Clock skew
     -
     - 27.7 ps
   * - Mutants, all and in control
     - 96.7%, 75.0%
     - 96.7%, 75.0%
   * - Coverage, lines and branches
     - 98.9%, 97.5%
     - 98.9%, 97.5%

Power is 1.83 mW above release 1.3's at 12.5% more clock, so a decision
takes less energy than in release 1.3: sign-off counts the macros' stated
access power of 14.4 mW at any clock, and the rest rose from 19.1 to
20.9 mW.

3 Not Checked
=============

The record check does not run when another check fails, so it is first
judged in the release run. DRC was judged on the windows that sign-off
samples; the full deck over the whole die ran on the trial chip top (run
chiptrial-7).
