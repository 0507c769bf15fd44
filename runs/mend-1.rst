.. ===========================================================================
.. mend-1.rst    First beat, LAST_ERROR and port-path cells
.. ===========================================================================

=============================================================
Run mend-1: First Beat, LAST_ERROR and Port-Path Cells
=============================================================

Release 2.0 had three faults. The channel port could stall when ENABLE
cleared as a first beat was taken, STATUS.LAST_ERROR survived a lone
register reset, and the hold arcs of the hand-off models left out the
speed-up of cells whose two inputs share a net. This run mended the RTL,
the synthesis step and the views, laid the block out anew with the files of
commits deddfee to 4af4b0a, and checked the result. The flow ran with 8
threads and took about 11 minutes to GDS.

1 The First Beat
================

chan_tready was a register loaded from ENABLE of the cycle before. The
sequencer took a beat from the port's output register one cycle after the
port had accepted it, on ENABLE of that later cycle, and loaded the
configuration then. Where ENABLE cleared on the accepting edge or the edge
before, the port held beat 0 with ready low while the sequencer stayed idle.
The testbench's new sweeps (``+first_beat`` in the random2 run) showed it on
the release 2.0 RTL, among 44 failures:

.. code-block:: text

   chan_tready low on clk edge E+2 in a packet whose source never idles
   first beat accepted on clk edge 4192 with CTRL.ENABLE 0 since clk edge 4191
   MAX_USERS 0 to 2, lead 2: first beat on clk edge 29161, csr_bvalid on 29161:
     summary 02006f86, expected 00000000

ENABLE now gates chan_tready for a first beat in the cycle itself, the
sequencer takes every beat that the port holds, and the port loads the
configuration in every cycle in which it is open for a first beat, so that
the last load is in the accepting cycle. The phase timing is unchanged, and
the workload still takes 33,546 cycles with LAST_CYCLES equal to it. The
path from the ENABLE register to chan_tready is a transfer between the
domains to an output, with 494 ps inside the block.

2 LAST_ERROR
============

STATUS.LAST_ERROR read the sequencer's error flag, which only the joint
reset cleared. It now reads bit 31 of LAST_RESULT. On the release 2.0 RTL
the resets runs failed 10 checks each and the sweep run 14, all of them
STATUS reading 0x2 (or 0x3) after a lone rst_reg_n with LAST_RESULT 0.
Every run passes on the mended RTL, at three, four and five lanes.

3 Cells With Two Inputs on One Net
==================================

Synthesis joins two inputs of one cell where its own timer counts the two
as switching together. The synthesis netlist had 11,299 such cells, most of
them AO32x1 with A2 and A3 on one net, which is smaller than AO22x1. Run
handoff-3 measured that cell's falling output 3.9 ps faster at FF and 8.3
to 8.7 ps faster at SS than with one input switching, which neither
sign-off nor the models count. ``flow/shared_inputs.py`` now rebuilds every
such cell on a port path after synthesis. The table below gives what it did
on this netlist.

.. list-table:: Port-path cells rebuilt after synthesis
   :header-rows: 1

   * - Cell, joined inputs
     - Cells
     - Rebuilt as
   * - AO32x1, A2 and A3
     - 176
     - AO22x1
   * - OA332x1, A2 and A3, B2 and B3
     - 19
     - OA222x2
   * - AO332x1, A2 and A3, B2 and B3
     - 13
     - AO222x2
   * - OA331x1, A2 and A3, B2 and B3
     - 3
     - OA221x2
   * - AO32x1 with B1 and B2, AO221x1 with A1 and A2
     - 3
     - AO31x2, AO211x2
   * - AO221x1, AO331x1 and AO332x1 with inputs of two or three terms
       joined
     - 3
     - Two cells each, split on the shared net

The 217 cells stood on the paths of 81 ports. The netlist grew by 3 cells
and 3.8 µm², and the scan netlist fills the core to 52.35% at the
floorplan (52.26% in release 2.0), 179.1 µm² of the 225 µm² that the
specification leaves. 11,082 cells inside the block keep two inputs on one
net.

The hand-off check now traces every port path of the hand-off netlist and
fails on such a cell. On release 2.0's hand-off files it fails:

.. code-block:: text

   SHARED 77829 cells, 197 with two inputs on one net on the paths of 81 ports,
     cells without Liberty taken as path ends: fakeram7_128x64, fakeram_256x64
   FAIL shared inputs: 197 cells on port paths have two inputs on one net, first
     \u_chan_rx._293_ (AO32x1_ASAP7_75t_R) on chan_tdata[1]

On this run's files it passes with none.

4 Load Points of the Clock-to-Output Tables
===========================================

The first hand-off check of the new layout failed one arc:

.. code-block:: text

   TIMING ss clock-to-output late   pessimism  -0.42 ps (scan_out[6] fall) to  +0.99 ps (csr_rdata[13] rise)
   FAIL ss: 1 port arcs differ from the layout's timing, first scan_out[6]
     clock_to_output_late fall to clk: model 550.6 ps, layout 551.0 ps, optimistic by 0.4 ps

The router's timer and OpenSTA time that path alike, 550.977 and
551.001 ps. The difference lies in the model's table, whose load points are
the pin's own 6.51 fF and 11.52, 23.04, 46.08 and 92.16 fF, interpolated at
16.51 fF over a delay that bends. The views session now times every output
at the constraints' 10 fF and moves the two load points around it where
the table falls short. It moved 7 SS tables by up to 0.40 ps, 17 TT tables
by up to 0.18 ps and 23 FF tables by up to 0.34 ps, and the check then
passed:

.. code-block:: text

   TIMING ff clock-to-output late   pessimism  -0.03 ps (scan_out[4] rise) to  +0.66 ps (chan_tready fall)
   TIMING ss clock-to-output late   pessimism  -0.17 ps (scan_out[2] fall) to  +0.99 ps (csr_rdata[13] rise)
   TIMING ss 872 arcs compared, at most 0.4 ps optimistic and 10 ps pessimistic, clock tree paths within 0.25 ps
   SHARED 77616 cells, 0 with two inputs on one net on the paths of 0 ports
   PASS handoff views

The models have 872 port arcs, four more than before, because chan_tready
now has clock-to-output arcs from clk_reg too. The planted fault
``underated_model`` therefore expects 172 failing arcs in place of 170.

5 Timing
========

Sign-off's slack and electrical checks passed on the final layout, with
its spare cells: setup +15.9 ps and hold +9.2 ps at 904.2 ps, and +128.9 ps
and +9.2 ps with clk at 1017.2 ps. The worst setup path runs from res_tready through the result
port's rebuilt cells to ``u_res_tx.res_tdata[0]``, where release 2.0's
worst was +28.5 ps inside the lanes.

6 Mutants
=========

Sign-off's mutant check passed with two survivors of 30 and five of 20 in
control. Survivor 8 is new: ``~rst`` in the port's configuration load
stuck at 1. A configuration loaded during a core reset is loaded again in
every later cycle in which the port is open for a first beat, so the last
load before any decision is still the accepting cycle's, and no test can
tell the two apart. Survivor 10 is release 2.0's survivor 9 (the read
enable of inverse bank 0's output register), and the control survivors 91,
103, 104, 112 and 114 are those of release 2.0.

7 Not Checked Here
==================

* The 11,082 cells with two inputs on one net inside the block are timed by
  sign-off with one input switching, which reads hold optimistic by up to
  the measured figures for each such cell on a path.
* The load correction holds each clock-to-output table at no clock slew
  and 10 fF. Other clock slews take the same shift, which no timer checked.
