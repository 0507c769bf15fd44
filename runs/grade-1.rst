.. ===========================================================================
.. grade-1.rst    First layout at the speed grade's clock
.. ===========================================================================

=====================================================
Run grade-1: First Layout at 1,105.92 MHz
=====================================================

Release 1.3's RTL, unchanged, was synthesized with the functional
constraints at 904.2 ps (clk_reg 1808.4 ps) and laid out on release 1.3's
floorplan by the same flow: scan swap, stitching, placement, clock trees,
routing with its timing ECO, fill, and the spare stage on the routed
database. Scan flops, clock gates, the 5% derates and the uncertainties
were in from the start. The files were those of commits 5a82322 and 232c3bf,
and the flow ran with 8 threads. The whole flow took about 12 minutes.

1 Area Against the Frozen Core
==============================

Synthesis at 904.2 ps gave 67,997 cells and 14,589 registers. The floorplan
script measures the scan netlist against the frozen core and stops beyond
52% +-0.5. The table below compares it with release 1.1's netlist, which
sized the core.

.. list-table:: Scan netlist at the floorplan
   :header-rows: 1

   * - Netlist
     - Standard cells
     - Utilisation
   * - Release 1.1, 1017.2 ps (run release-1.3-rc1's rebuild)
     - 11,244.8 µm²
     - 51.78%
   * - Release 2.0, 904.2 ps
     - 11,395.6 µm²
     - 52.26%

Synthesis for the new clock used 150.8 µm² of the 225 µm² that the
specification's tolerance leaves. No RTL change was needed, so nothing
else claims the rest.

2 Placement
===========

Synthesis's own estimate, with ideal clocks and wires by fan-out, read
-276.6 ps. After placement and its repair the flow's placement report, with
ideal clocks, read -38.9 ps, on two paths only:

.. code-block:: text

   scan_out[0] (output)                  374.20  413.09  -38.89 (VIOLATED)
   scan_out[2] (output)                  374.20  412.80  -38.60 (VIOLATED)
   u_rate.walk_level[1][35]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  832.72  827.40    5.32 (MET)

Both are the last flop of a chain driving its scan output across the die
against the 500 ps that the specification gives scan ports in functional
mode, 404 ps of the new period. The repair after the clock tree buffers
them (section 3). The lane loops had 45.3 to 66.3 ps of slack at
placement, and 7.3% of the cells were SLVT.

3 Classes After Routing
=======================

``make closure-report`` timed the final layout class by class, with the
flow's parasitics, at SS for setup and FF for hold. No endpoint of any
class fails. The table below gives each class's worst slack and what
limits it.

.. list-table:: Worst slack by class, final layout, in ps
   :header-rows: 1

   * - Class
     - Setup at SS
     - Setup limiter
     - Hold at FF
   * - Lane loop
     - 62.3
     - skew (capture 52 ps before launch)
     - 44.8
   * - Macro read
     - 559.1
     - macro clock-to-output
     - 160.2
   * - Macro write
     - 247.0
     - skew
     - 11.5
   * - clk to clk_reg
     - 295.4
     - skew
     - 21.5
   * - clk_reg to clk
     - 128.6
     - skew
     - 20.4
   * - Inputs
     - 84.5 (res_tready)
     - skew
     - 10.5
   * - Outputs
     - 144.3 (scan_out[1])
     - logic
     - 54.9
   * - Scan shift
     - 5,752.6
     - logic
     - 11.0

Outside these classes the worst setup paths lie in a lane's multiplier
stage (23.6 ps, from s2_b_im to s3_ii), the commit unit (23.8 ps) and the
rate unit's multiplier (24.1 ps), with the flow's parasitics, which read
about 5 ps less than sign-off's (section 4). The review of the speed grade had expected
the lane loops 56 to 76 ps short and the commit unit about 91 ps short.
Neither appeared: the repair after the clock tree and after routing swapped
and sized cells until every class met.

4 Sign-off Timing
=================

``make signoff-timing`` and ``make signoff-983`` ran sign-off's slack and
electrical checks on the final layout, at 904.2 ps and at the
specification's 1017.2 ps, each in its own folder:

.. code-block:: text

   figures: period_ns=0.9042 setup_slack_ns=0.028482 hold_slack_ns=0.009154
   figures: period_ns=1.0172 setup_slack_ns=0.14148 hold_slack_ns=0.009154

Both passed every slack and electrical item. The table below follows the
layout through the flow.

.. list-table:: Figures through the flow
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Cells
     - SLVT
   * - Placement, ideal clocks
     - -38.9 ps
     - not timed
     - 71,534
     - 7.3%
   * - Routed, before the spares (flow's timer)
     - +22.5 ps
     - +10.1 ps
     - 76,959
     - 9.5%
   * - Spare stage (its timer)
     - +23.7 ps
     - +8.7 ps
     - 77,821
     - 9.4%
   * - Sign-off, 904.2 ps
     - +28.5 ps
     - +9.2 ps
     - 77,821
     - 9.4%
   * - Sign-off, 1017.2 ps
     - +141.5 ps
     - +9.2 ps
     - 77,821
     - 9.4%

The spare stage placed 838 spare cells in 42 clusters and added 24 repair
cells on the nets that it touched. The lane loops had 62.4 to 73.4 ps of
setup slack at SS before the spare stage and 62.3 to 71.4 ps after it
(``make check-targets``), and the LEF abstract's 222 signal pins equal
release 1.3's (``make check-pins``).

5 Spare Stage Fault Found by the Proof
======================================

The project's proof of the final netlist against the RTL (``make
equivalence-final``) first ended INCONCLUSIVE, "no relation between the
registers was found". The same proof passed on the placed netlist and on
the routed netlist before the spare stage, so the stage was suspect. The
checker's listing of what stays open named a difference at res_tdata[7],
and the netlists showed the cause:

.. code-block:: text

   before the spare stage:  BUFx3_ASAP7_75t_R output954 (.A(net946), .Y(res_tdata[7]));
   after the spare stage:   BUFx3_ASAP7_75t_R output954 (.A(spare_41_flop_0_scan_out), .Y(res_tdata[7]));

Cluster spare_41 had joined chain 4 behind u_res_tx.res_tdata[7], whose
output reaches the result port through an inverter and the port buffer.
The stage followed buffers and inverters from the flop towards any port
and took the port buffer's input for a scan link, so it moved the result
port onto the spare flop. In release 1.2.1 no cluster stood behind a
port's register, so it did not show. The stage now takes only a scan
output port for the end of a scan path, and treats any other port on a
net as logic. After the fix the port buffer is back on net946, timing is
unchanged (setup 23.7 ps and hold 8.7 ps by the stage's timer), and the
proof ends EQUIVALENT in 4 minutes, with the 838 spares out of its copy
after their inertness check. Sign-off's equivalence check and its
gate-level simulation would have failed on the faulty netlist too, but
neither had run on it.

6 Not Checked
=============

This run did not run the whole sign-off: power, IR drop, DRC, LVS,
equivalence, gate-level simulation and the faults come with the release
run.
