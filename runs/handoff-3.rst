.. ===========================================================================
.. handoff-3.rst    Timing models against the layout's port timing
.. ===========================================================================

===================================================
Run handoff-3: Timing Models Against Port Timing
===================================================

Release 1.1 passed the hand-off check only after its tolerances were
widened to 0.4 ps of optimism and 20 ps of pessimism (run record-2). The
SS hold arcs of chan_tdata[25] and chan_tdata[55] were 15.1 and 12.4 ps
pessimistic, and the setup arc of scan_en 0.28 ps optimistic. This run
traced both differences on the release 1.1 layout, rewrote the three models
from its ``6_final.odb`` with the fix, and checked them again. The layout
and its port timing in OpenSTA are unchanged, to the last digit of every
one of the 868 compared arcs at both corners.

1 Hold Behind the Channel Receiver
==================================

Both timers were given the hand-off netlist, the same SPEF, the port
constraints of the check and a port delay of 0 on chan_tdata[25]. The path
runs through two AO32x1 cells. The second, ``u_chan_rx._454_``, has A2 and
A3 on one net, the output of the first.

.. code-block:: text

   AO32x1_ASAP7_75t_R \u_chan_rx._454_  (.A1(net4137),
       .A2(\u_chan_rx._185_ ), .A3(\u_chan_rx._185_ ), .B1(_3689_), .B2(net3162), ...

   OpenSTA, hold, chan_tdata[25] falling
        Cap     Slew    Delay     Time   Description
      1.038   17.671   30.020  126.663 v u_chan_rx._402_/Y (AO32x1_ASAP7_75t_R)
      0.568   13.154   34.776  161.533 v u_chan_rx._454_/Y (AO32x1_ASAP7_75t_R)
                                197.681   data arrival time
                                316.150   u_chan_rx.beat_data[25]$_DFFE_PP_/CLK

   Router's timer, same path
      1.038   15.816   30.023  126.664 v u_chan_rx._402_/Y (AO32x1_ASAP7_75t_R)
      0.568   11.080   20.343  147.101 v u_chan_rx._454_/Y (AO32x1_ASAP7_75t_R)
                                182.561   data arrival time
                                316.099   u_chan_rx.beat_data[25]$_DFFE_PP_/CLK

   Router's delay calculation of _454_, A2 falling to Y falling
   Pi model C2=0.050 Rpi=0.090 C1=0.517, Ceff=0.566
   Table value = 36.067
   Inputs that switch together: delay -14.653, slew -3.356

The stages before the AO32 cells agree to 0.003 ps. The router's timer
takes A2 and A3 of ``_454_`` as switching together and subtracts 14.65 ps
from the Liberty arc before the 0.95 derate, and the buffer behind it is
then 0.69 ps faster on the sharper slew. At ``_402_`` the same happens
on A2 and A3, which share another net, and the faster edge there lowers the
least slew at its output from 17.67 to 15.82 ps, which ``_454_`` then
receives. OpenSTA takes every input alone, as sign-off does. The data
arrives 15.12 ps earlier in the router's timer, and the model's hold arc
(141.55 ps) is its own timing of this path, 316.099 less 182.561 plus the
hold time of 8.016. With the setting turned off in the same session, the
router's path reads 197.690 ps, against OpenSTA's 197.681.

The table below gives the causes that were ruled out, with the evidence.

.. list-table:: Candidate causes of the hold difference
   :header-rows: 1
   :widths: 28 52 20

   * - Candidate
     - Evidence
     - Result
   * - Parasitics or their reduction
     - The check reads the SPEF that the views session wrote and read back.
       Both timers build the same pi model (C2 0.050, Rpi 0.090, C1 0.517
       at ``_454_``), and every net delay on the path agrees to 0.001 ps.
     - ruled out
   * - Slew at the AO32 input
     - 15.82 against 17.67 ps, a result of the joint inputs of ``_402_``,
       and 17.68 against 17.67 ps without them
     - consequence
   * - Derates and OCV
     - Both apply 0.95 early to cells and nets, scalar OCV, CRPR on the
       same pin (0 on this path).
     - ruled out
   * - Arc of the multi-input cell
     - A2 to Y has three conditional arcs and a default. Both timers list
       the four and take the same, the earliest.
     - ruled out
   * - Table index and rounding
     - The check reads the model at its first index (0 ps on both pins),
       and the values carry 0.01 ps.
     - ruled out
   * - Ideal or propagated clock
     - Both propagate the clock. The capture latency is 316.099 against
       316.150 ps.
     - ruled out
   * - Driving cell and load
     - Neither SDC has ``set_driving_cell``, and the port slew is 0 in
       both.
     - ruled out
   * - Other SDC for the model
     - The router's timing of the path from the check's SDC gives the
       model's arc to 0.01 ps.
     - ruled out
   * - Inputs on one net switching together
     - 14.65 ps at ``_454_`` and the slew at ``_402_``
     - cause

The views session now turns the setting off. ``flow/handoff_views.tcl``
runs the timer settings that the make include passes to it, and
``tools.mk`` passes the router's command for it, so that the script keeps
to OpenROAD's commands. Only setup and hold arcs changed, on 67 to 76
inputs depending on the corner, by up to 15.1 ps at SS, 10.3 ps at TT and
7.5 ps at FF, together with the minimum period of clk and the last digit
of the SS leakage. The clock-to-output, clock tree path and capacitance
values, the abstract and the scan description are the same as before.

2 Setup of scan_en
==================

The setup arc of scan_en falling stays 0.28 ps optimistic at SS, and of
scan_en rising 0.21 ps at FF. The path runs through 12 stages of the
scan-enable tree. The router's arrival is 827.452 ps and OpenSTA's
827.744 ps, and the capture clock makes up 0.04 ps of it. The two timers
build the same pi model of every net but reach different effective loads
from it, as the lines below show.

.. code-block:: text

   rebuffer737, A rising to Y falling, SS
   OpenSTA         Pi model C2=1.0989 Rpi=0.6938 C1=12.3858, Ceff=8.7934   Delay = 13.9466
   Router's timer  Pi model C2=1.0989 Rpi=0.6938 C1=12.3858, Ceff=8.8405   Delay = 14.0038

The effective load differs by up to 0.54% and a stage's delay by up to
0.08 ps, with either sign. The router's timer accepts another delay
calculator but its delays do not change. The difference is inherent to the
two timers, and the integration notes ask the chip to budget 0.4 ps at the
ports for it.

3 Results
=========

The check's TIMING lines before and after are given below. The first block
is the release 1.1 build with the release 1.1 check (0.4 and 20 ps), the
second the new models with the new check (0.4 and 10 ps).

.. code-block:: text

   TIMING ff setup   pessimism  -0.21 ps (scan_en rise) to  +3.76 ps (chan_tlast rise)
   TIMING ff hold    pessimism  -0.01 ps (chan_tlast rise) to  +7.54 ps (chan_tdata[25] fall)
   TIMING ss setup   pessimism  -0.28 ps (scan_en fall) to  +8.26 ps (chan_tlast fall)
   TIMING ss hold    pessimism  -0.15 ps (chan_tlast fall) to +15.08 ps (chan_tdata[25] fall)
   PASS handoff views

   TIMING ff setup   pessimism  -0.21 ps (scan_en rise) to  +0.23 ps (scan_en fall)
   TIMING ff hold    pessimism  -0.06 ps (res_tready fall) to  +0.09 ps (csr_arvalid fall)
   TIMING ss setup   pessimism  -0.28 ps (scan_en fall) to  +0.19 ps (csr_araddr[7] fall)
   TIMING ss hold    pessimism  -0.15 ps (chan_tlast fall) to  +0.01 ps (scan_en rise)
   TIMING ss 868 arcs compared, at most 0.4 ps optimistic and 10 ps pessimistic, clock tree paths within 0.25 ps
   PASS handoff views

The clock-to-output and clock tree path lines are the same in both. The
table below sets the figures side by side.

.. list-table:: Models against the layout's timing, in ps
   :header-rows: 1

   * - Arcs
     - Release 1.1, SS
     - handoff-3, SS
     - Release 1.1, FF
     - handoff-3, FF
   * - Setup
     - -0.28 to +8.26
     - -0.28 to +0.19
     - -0.21 to +3.76
     - -0.21 to +0.23
   * - Hold
     - -0.15 to +15.08
     - -0.15 to +0.01
     - -0.01 to +7.54
     - -0.06 to +0.09
   * - Port arcs over 1 ps pessimistic
     - 54
     - 0
     - 56
     - 0
   * - Clock-to-output, latest
     - -0.12 to +0.84
     - -0.12 to +0.84
     - -0.06 to +0.43
     - -0.06 to +0.43
   * - Clock-to-output, earliest
     - -0.03 to +0.74
     - -0.03 to +0.74
     - 0.00 to +0.30
     - 0.00 to +0.30

The tolerances of the check are now 0.4 ps of optimism and 10 ps of
pessimism. Two inputs show it failing. The release 1.1 models, written with
the inputs switching together, fail at SS and still pass at FF, where the
worst arc is 7.54 ps. The planted fault ``underated_model`` on a copy of
the new SS model fails with the 170 arcs that its entry expects.

.. code-block:: text

   release 1.1 models
   FAIL ss: 2 port arcs differ from the layout's timing, first chan_tdata[25] hold fall to clk: model 141.6 ps, layout 126.5 ps, pessimistic by 15.1 ps
        chan_tdata[55] hold fall to clk: model 121.8 ps, layout 109.4 ps, pessimistic by 12.4 ps
   underated_model
   FAIL ss: 170 port arcs differ from the layout's timing, first chan_tready clock_to_output_late fall to clk: model 616.2 ps, layout 646.5 ps, optimistic by 30.3 ps

4 Inputs on One Net at the Transistor Level
===========================================

Whether the inputs of ``_454_`` do switch together was tried with ngspice
on the kit's AO32x1_ASAP7_75t_R netlist with its extracted parasitics and
BSIM-CMG models, A1 high and B1 and B2 low. At the Liberty's own input slew
and load the single-input delay came within 1.7 ps of the Liberty table at
SS (37.1 against 35.4 ps and 39.7 against 38.3 ps). The table below gives
the results.

.. list-table:: AO32x1 A2 alone against A2 and A3 together, 0.72 fF load
   :header-rows: 1

   * - Corner
     - Input slew
     - Output falling, A2 alone
     - Together
     - Output rising, A2 alone
     - Together
   * - SS, 0.63 V, 100 C
     - 10 ps
     - 37.13 ps
     - 28.87 ps
     - 36.06 ps
     - 38.27 ps
   * - SS
     - 20 ps
     - 39.69 ps
     - 31.04 ps
     - 38.45 ps
     - 41.18 ps
   * - FF, 0.77 V, 0 C
     - 10 ps
     - 18.08 ps
     - 14.19 ps
     - 18.25 ps
     - 19.58 ps

Two inputs on one net make the falling output 8 to 10 ps faster at SS and
about 4 ps faster at FF, and the rising one 2 to 4 ps slower. The router's
timer takes 13 to 15 ps off the falling edge. Sign-off's timer counts none
of it, and neither do the models now. The netlist has 11,393 cells with two
or more inputs on one switching net, among them 5,191 AO32x1 with A2 and A3
together, so this concerns the block's own hold margin at FF as well as the
hand-off. It was not pursued here.

5 Not Checked
=============

* The TT model is rewritten in the same way and is not compared with the
  layout's timing.
* The new check fails on the release 1.1 models at SS only. Its 10 ps
  pessimism would pass a model written with the inputs switching together
  at FF, where the difference is at most 7.5 ps.
* The clock-to-output arcs are up to 0.84 ps pessimistic at SS, unchanged
  by the fix. Their cause was not traced.
* The transistor-level runs used ideal ramps on one cell and no wire. They
  show the size of the effect, and they were not compared with a path.
* No whole sign-off ran on the new views. The run used the release 1.1
  layout, and the release 1.2 layout will need its own check.
