.. ===========================================================================
.. closure-2.rst    Worst paths by class on the release layout
.. ===========================================================================

===================================================
Run closure-2: Worst Paths by Class on Release 1.0
===================================================

Run closure-1 timed the layout of run clean-3 class by class. This run
repeats it on the released layout of release 1.0 (commit e13c071), rebuilt
from commit 61a0aa8 on a clean build folder. Sign-off's timing of the
rebuild gave the release's figures exactly: setup +20.1 ps at SS and hold
+9.3 ps at FF. ``make closure-report`` ran the four sessions of
``flow/report_closure.tcl`` on the flow's parasitics (``6_final.spef``), and
a second time on sign-off's parasitics of the same layout
(``FINAL_SPEF=build/signoff-timing/parasitics/SS.spef``). The path classes,
columns and limiters are those of closure-1. Every register had a clock in
both modes.

1 Agreement With Sign-off
=========================

Read with sign-off's parasitics, the script gives sign-off's worst slack of
both checks. With the flow's own extraction it reads 5.7 ps less setup and
0.7 ps more hold, as in closure-1. The table below gives the worst path of
each class with either extraction.

.. list-table:: Worst slack of each class with either extraction, in ps
   :header-rows: 1

   * - Class
     - Setup, flow's
     - Setup, sign-off's
     - Hold, flow's
     - Hold, sign-off's
   * - Whole block
     - 14.4
     - 20.1
     - 10.0
     - 9.3
   * - Lane loop
     - 59.2
     - 67.0
     - 43.5
     - 42.3
   * - Macro read
     - 680.4
     - 678.2
     - 148.0
     - 148.8
   * - Macro write
     - 274.3
     - 285.0
     - 15.5
     - 14.5
   * - clk to clk_reg
     - 427.7
     - 430.1
     - 22.1
     - 22.5
   * - clk_reg to clk
     - 234.6
     - 244.5
     - 31.6
     - 28.8
   * - Inputs
     - 150.9
     - 154.5
     - 11.0
     - 11.6
   * - Outputs
     - 238.6
     - 245.3
     - 48.2
     - 47.8
   * - Shift
     - 5,718.0
     - 5,722.6
     - 10.2
     - 10.2

Against closure-1 on clean-3, each class moved by less than 25 ps, and the
order of the classes is the same. The two layouts differ from the tree
repair on, where release 1.0 freed the held scan-enable inputs for
electrical repair, so repair and routing differ throughout. The worst lane
loop moved from ``u_lane[1]`` to ``u_lane[0]`` and has 24.3 ps more.

2 Skew Within One Accumulator
=============================

In both layouts the worst lane loop runs from a low bit of a 40-bit
accumulator to its top bit, and the capture clock reaches the top bit about
53 ps before the launch clock reaches the low bit, derates included. The
cause is the clock gating of synthesis. The accumulators acc_re and acc_im
of a lane share one enable, and synthesis gives each group of at most 16
registers of an enable its own clock gate (``SYNTH_GATE_BITS``). The 80 bits
therefore sit behind five gates, in the same way in every lane:

.. list-table:: Clock gates of the accumulators of u_lane[0], release layout
   :header-rows: 1

   * - Gate
     - Registers
     - Leaf buffer above the gate
   * - clockgate$_93
     - acc_re[0] to acc_re[15]
     - clkbuf_leaf_0__3170_
   * - clockgate$_94
     - acc_re[16] to acc_re[31]
     - clkbuf_leaf_0__3170_
   * - clockgate$_95
     - acc_re[32] to acc_re[39], acc_im[0] to acc_im[7]
     - clkbuf_leaf_0__3170_
   * - clockgate$_96
     - acc_im[8] to acc_im[23]
     - clkbuf_leaf_1__3170_
   * - clockgate$_97
     - acc_im[24] to acc_im[39]
     - clkbuf_leaf_0__3170_

The tree builder buffers each gate's 16 registers as a branch of its own.
Behind gate 93 it placed a BUFx4 (42.0 ps, 39 ps slew), behind gate 95 a
BUFx8 (30.7 ps), so the carry's start and end bits hang on branches that
differ by a gate, a buffer and their wires. The common path of the two
clocks ends at the lane gate's leaf buffer, 265.5 ps after the clock pin at
the late derate and 225.6 ps at the early one. Of the 53.0 ps of skew, the
39.9 ps that the derates open on that common path come back as CRPR, and
12.9 ps remain: 69.2 ps from the common point to acc_re[1] at the late
derate against 56.3 ps to acc_re[39] at the early one. In u_lane[1], gate 93
hangs on another leaf buffer than gate 95, so the common path ends one
level earlier and CRPR gives back only 30.8 ps of 54.7 ps, which is the
case that closure-1 met in clean-3.

Grouping each accumulator's carry chain under one gate, or letting the
tree builder treat the five gates of a lane as one cluster, would remove
most of the 12.9 ps that remain after CRPR. The loop has 59 ps or more, so
nothing changes for it now.

3 Setup at SS
=============

The tables below list the five worst setup paths of each class at SS with
the flow's parasitics, in picoseconds.

3.1 Lane Loop
-------------

.. code-block:: text

      Slack  Cells  Cell ps  Wire  Skew ps  CRPR ps  Limiter     Start, end
       59.2     25    879.3    1%    -53.0     39.9  logic       u_lane[0].u_lane.acc_re[1]$_DFFE_PP_/QN
                                                                 u_lane[0].u_lane.acc_re[39]$_DFFE_PP_/D
       60.7     25    876.5    0%    -53.0     39.9  logic       u_lane[0].u_lane.acc_re[1]$_DFFE_PP_/QN
                                                                 u_lane[0].u_lane.acc_re[38]$_DFFE_PP_/D
       63.1     26    865.2    0%    -54.7     30.8  skew        u_lane[1].u_lane.acc_re[1]$_DFFE_PP_/QN
                                                                 u_lane[1].u_lane.acc_re[39]$_DFFE_PP_/D
       65.0     24    877.6    0%    -46.0     37.8  logic       u_lane[2].u_lane.acc_re[0]$_DFFE_PP_/QN
                                                                 u_lane[2].u_lane.acc_re[39]$_DFFE_PP_/D
       68.6     25    874.5    0%    -52.2     39.9  logic       u_lane[0].u_lane.acc_im[0]$_DFFE_PP_/QN
                                                                 u_lane[0].u_lane.acc_im[39]$_DFFE_PP_/D

3.2 Macro Read
--------------

.. code-block:: text

      Slack  Cells  Cell ps  Wire  Skew ps  CRPR ps  Limiter     Start, end
      680.4      1    239.8    8%    -24.9     10.9  macro       u_amem[0].u_bank.u_macro/rd_out[38]
                                                                 u_amem[0].q[38]$_DFF_P_/D
      680.8      1    239.8    7%    -25.4     10.9  macro       u_amem[0].u_bank.u_macro/rd_out[62]
                                                                 u_amem[0].q[62]$_DFF_P_/D
      681.8      1    239.8    6%    -33.6     17.3  macro       u_hmem[0].u_bank.u_macro/rd_out[59]
                                                                 u_hmem[0].q[59]$_DFF_P_/D
      681.9      1    239.8    6%    -34.1     17.3  macro       u_hmem[0].u_bank.u_macro/rd_out[57]
                                                                 u_hmem[0].q[57]$_DFF_P_/D
      682.1      1    239.8    6%    -34.1     17.3  macro       u_hmem[0].u_bank.u_macro/rd_out[58]
                                                                 u_hmem[0].q[58]$_DFF_P_/D

3.3 Macro Write
---------------

.. code-block:: text

      Slack  Cells  Cell ps  Wire  Skew ps  CRPR ps  Limiter     Start, end
      274.3      8    599.6    5%    -47.0     16.4  skew        u_commit.active_bank$_DFFE_PP_/QN
                                                                 u_amem[1].u_bank.u_macro/addr_in[3]
      284.5      8    593.8    5%    -47.0     16.4  skew        u_commit.active_bank$_DFFE_PP_/QN
                                                                 u_amem[1].u_bank.u_macro/addr_in[0]
      288.6      8    589.2    5%    -47.0     16.4  skew        u_commit.active_bank$_DFFE_PP_/QN
                                                                 u_amem[1].u_bank.u_macro/addr_in[4]
      289.5      8    579.1    6%    -47.0     16.4  skew        u_commit.active_bank$_DFFE_PP_/QN
                                                                 u_amem[1].u_bank.u_macro/addr_in[1]
      290.6      8    589.8    4%    -47.0     16.4  skew        u_commit.active_bank$_DFFE_PP_/QN
                                                                 u_amem[1].u_bank.u_macro/addr_in[2]

3.4 clk to clk_reg
------------------

.. code-block:: text

      Slack  Cells  Cell ps  Wire  Skew ps  CRPR ps  Limiter     Start, end
      427.7     10    482.0    1%    -23.1      0.0  skew        u_seq.done_event$_DFF_P_/QN
                                                                 u_csr.last_cycles[6]$_DFFE_PP_/D
      429.3      9    473.2    2%    -23.5      0.0  skew        u_seq.done_event$_DFF_P_/QN
                                                                 u_csr.last_cycles[8]$_DFFE_PP_/D
      430.2     10    479.5    1%    -23.1      0.0  skew        u_seq.done_event$_DFF_P_/QN
                                                                 u_csr.last_cycles[5]$_DFFE_PP_/D
      431.6      9    469.2    2%    -23.8      0.0  skew        u_seq.done_event$_DFF_P_/QN
                                                                 u_csr.last_cycles[21]$_DFFE_PP_/D
      432.9      9    469.8    2%    -23.5      0.0  skew        u_seq.done_event$_DFF_P_/QN
                                                                 u_csr.last_cycles[12]$_DFFE_PP_/D

3.5 clk_reg to clk
------------------

.. code-block:: text

      Slack  Cells  Cell ps  Wire  Skew ps  CRPR ps  Limiter     Start, end
      234.6     10    611.7    5%    -59.4      0.0  skew        u_csr.ctrl[0]$_DFFE_PP_/QN
                                                                 u_chan_rx.ready_q$_DFF_P_/D
      246.6     13    607.2    4%    -60.1      0.0  skew        u_csr.ctrl[0]$_DFFE_PP_/QN
                                                                 u_chan_rx.skid_data[3]$_DFFE_PP_/D
      248.8     13    617.7    4%    -59.2      0.0  skew        u_csr.ctrl[0]$_DFFE_PP_/QN
                                                                 u_chan_rx.beat_data[11]$_DFFE_PP_/D
      250.2     10    595.9    5%    -59.5      0.0  skew        u_csr.ctrl[0]$_DFFE_PP_/QN
                                                                 u_chan_rx.tail$_DFF_P_/D
      256.3     13    600.6    3%    -59.3      0.0  skew        u_csr.ctrl[0]$_DFFE_PP_/QN
                                                                 u_chan_rx.skid_data[19]$_DFFE_PP_/D

3.6 Inputs
----------

.. code-block:: text

      Slack  Cells  Cell ps  Wire  Skew ps  CRPR ps  Limiter     Start, end
      150.9     10    330.8    4%    -48.0      0.0  skew        res_tready
                                                                 u_res_tx.res_tdata[23]$_DFFE_PP_/D
      152.4     10    329.1    4%    -48.0      0.0  skew        res_tready
                                                                 u_res_tx.res_tdata[22]$_DFFE_PP_/D
      154.9     10    325.2    4%    -48.0      0.0  skew        res_tready
                                                                 u_res_tx.res_tdata[15]$_DFFE_PP_/D
      157.8     10    324.5    4%    -46.6      0.0  skew        res_tready
                                                                 u_res_tx.res_tdata[13]$_DFFE_PP_/D
      161.3     10    322.0    4%    -48.0      0.0  skew        res_tready
                                                                 u_res_tx.res_tdata[17]$_DFFE_PP_/D

3.7 Outputs
-----------

.. code-block:: text

      Slack  Cells  Cell ps  Wire  Skew ps  CRPR ps  Limiter     Start, end
      238.6      3    196.0    8%    -15.2      0.0  skew        u_csr.ctrl[0]$_DFFE_PP_/QN
                                                                 scan_out[7]
      241.5      3    206.7   15%     -2.6      0.0  logic       u_lane[1].u_lane.s5_im[31]$_DFF_P_/QN
                                                                 scan_out[1]
      241.8      6    321.1    7%      8.4      0.0  logic       core_rst_q$_DFF_P_/QN
                                                                 res_tvalid
      267.4      3    187.2   18%      7.4      0.0  logic       u_seq.u_tiler.h_addr[3]$_DFF_P_/QN
                                                                 scan_out[0]
      277.8      6    326.3    9%      8.4      0.0  logic       core_rst_q$_DFF_P_/QN
                                                                 chan_tready

3.8 Shift
---------

.. code-block:: text

      Slack  Cells  Cell ps  Wire  Skew ps  CRPR ps  Limiter     Start, end
     5718.0      3    196.0    8%    -18.6      0.0  skew        u_csr.ctrl[0]$_DFFE_PP_/QN
                                                                 scan_out[7]
     5736.7      5    173.0    0%    -46.4      0.0  skew        scan_in[4]
                                                                 u_commit.x_re_low_3[32]$_DFF_P_/SI
     5746.8      3    187.2   18%      4.0      0.0  logic       u_seq.u_tiler.h_addr[3]$_DFF_P_/QN
                                                                 scan_out[0]
     5767.0      2    161.7   22%      3.3      0.0  logic       u_seq.u_tiler.h_addr[6]$_DFF_P_/QN
                                                                 scan_out[3]
     9705.3      3    235.7    2%    -44.6     44.5  logic       u_commit.shift_4[2]$_DFF_P_/QN
                                                                 u_commit.q_re_5[2]$_DFF_P_/SI

4 Hold at FF
============

The tables below list the five worst hold paths of each class at FF with
the flow's parasitics, in picoseconds.

4.1 Lane Loop
-------------

.. code-block:: text

      Slack  Cells  Cell ps  Wire  Skew ps  CRPR ps  Limiter     Start, end
       43.5      3     59.4    1%     27.6     27.3  short path  u_lane[1].u_lane.acc_re[0]$_DFFE_PP_/QN
                                                                 u_lane[1].u_lane.acc_re[1]$_DFFE_PP_/D
       44.6      3     58.0    0%     26.1     25.9  short path  u_lane[2].u_lane.acc_im[0]$_DFFE_PP_/QN
                                                                 u_lane[2].u_lane.acc_im[1]$_DFFE_PP_/D
       49.7      3     64.8    0%     27.1     26.6  short path  u_lane[0].u_lane.acc_im[0]$_DFFE_PP_/QN
                                                                 u_lane[0].u_lane.acc_im[1]$_DFFE_PP_/D
       50.3      3     64.6    0%     27.1     27.1  short path  u_lane[0].u_lane.acc_im[3]$_DFFE_PP_/QN
                                                                 u_lane[0].u_lane.acc_im[3]$_DFFE_PP_/D
       50.4      3     63.2    1%     26.4     26.2  short path  u_lane[1].u_lane.acc_im[0]$_DFFE_PP_/QN
                                                                 u_lane[1].u_lane.acc_im[1]$_DFFE_PP_/D

4.2 Macro Read
--------------

.. code-block:: text

      Slack  Cells  Cell ps  Wire  Skew ps  CRPR ps  Limiter     Start, end
      148.0      1    196.2    1%     41.3      6.2  skew        u_amem[0].u_bank.u_macro/rd_out[4]
                                                                 u_amem[0].q[4]$_DFF_P_/D
      148.5      1    196.2    1%     41.2      6.2  skew        u_amem[0].u_bank.u_macro/rd_out[5]
                                                                 u_amem[0].q[5]$_DFF_P_/D
      148.6      1    196.2    1%     41.1      6.2  skew        u_amem[0].u_bank.u_macro/rd_out[1]
                                                                 u_amem[0].q[1]$_DFF_P_/D
      148.8      1    196.2    1%     41.3      6.2  skew        u_amem[0].u_bank.u_macro/rd_out[10]
                                                                 u_amem[0].q[10]$_DFF_P_/D
      148.8      1    196.2    1%     41.2      6.2  skew        u_amem[0].u_bank.u_macro/rd_out[3]
                                                                 u_amem[0].q[3]$_DFF_P_/D

4.3 Macro Write
---------------

.. code-block:: text

      Slack  Cells  Cell ps  Wire  Skew ps  CRPR ps  Limiter     Start, end
       15.5      3     69.6    8%     17.5     17.3  short path  u_seq.u_tiler.h_addr[10]$_DFF_P_/QN
                                                                 u_hmem[1].u_bank.u_macro/addr_in[2]
       16.1      3     69.8    9%     17.5     17.3  short path  u_seq.u_tiler.h_addr[8]$_DFF_P_/QN
                                                                 u_hmem[1].u_bank.u_macro/addr_in[0]
       16.3      3     70.6   15%     16.9     10.2  short path  u_seq.u_tiler.h_addr[22]$_DFF_P_/QN
                                                                 u_hmem[2].u_bank.u_macro/addr_in[6]
       17.2      2     60.8   15%     12.6     18.3  short path  u_seq.load_bus[42]$_DFFE_PP_/QN
                                                                 u_hmem[3].u_bank.u_macro/wd_in[42]
       17.7      2     60.8   16%     13.0     18.3  short path  u_seq.load_bus[42]$_DFFE_PP_/QN
                                                                 u_hmem[2].u_bank.u_macro/wd_in[42]

4.4 clk to clk_reg
------------------

.. code-block:: text

      Slack  Cells  Cell ps  Wire  Skew ps  CRPR ps  Limiter     Start, end
       22.1      4     87.4    0%     29.9      0.0  skew        u_seq.done_cycles[24]$_DFFE_PP_/QN
                                                                 u_csr.last_cycles[24]$_DFFE_PP_/D
       22.6      5     89.1    0%     30.9      0.0  skew        u_seq.done_cycles[29]$_DFFE_PP_/QN
                                                                 u_csr.last_cycles[29]$_DFFE_PP_/D
       22.9      5     89.4    0%     30.9      0.0  skew        u_seq.done_cycles[22]$_DFFE_PP_/QN
                                                                 u_csr.last_cycles[22]$_DFFE_PP_/D
       23.2      4     84.7    1%     26.7      0.0  skew        u_seq.done_event$_DFF_P_/QN
                                                                 u_csr.irq_done$_DFF_P_/D
       23.3      4     89.1    1%     31.2      0.0  skew        u_seq.done_result[8]$_DFFE_PP_/QN
                                                                 u_csr.last_result[8]$_DFFE_PP_/D

4.5 clk_reg to clk
------------------

.. code-block:: text

      Slack  Cells  Cell ps  Wire  Skew ps  CRPR ps  Limiter     Start, end
       31.6      4     89.0    0%     21.0      0.0  skew        u_csr.cfg_budget[26]$_DFFE_PP_/QN
                                                                 u_seq.dec_budget[26]$_DFFE_PP_/D
       32.4      3     85.8    1%     18.6      0.0  skew        u_csr.cfg_max_users[4]$_DFFE_PP_/QN
                                                                 u_seq.dec_k_eff[0]$_DFFE_PP_/D
       32.6      5     90.0    0%     21.2      0.0  skew        u_csr.cfg_budget[1]$_DFFE_PP_/QN
                                                                 u_seq.dec_budget[1]$_DFFE_PP_/D
       32.7      5     90.2    0%     20.6      0.0  skew        u_csr.cfg_budget[17]$_DFFE_PP_/QN
                                                                 u_seq.dec_budget[17]$_DFFE_PP_/D
       32.9      5     89.1    0%     19.7      0.0  skew        u_csr.cfg_budget[19]$_DFFE_PP_/QN
                                                                 u_seq.dec_budget[19]$_DFFE_PP_/D

4.6 Inputs
----------

.. code-block:: text

      Slack  Cells  Cell ps  Wire  Skew ps  CRPR ps  Limiter     Start, end
       11.0      4     42.0    0%     20.1      0.0  skew        csr_wstrb[0]
                                                                 u_csr.w_strb[0]$_DFFE_PP_/D
       11.5      4     42.4    1%     20.1      0.0  skew        csr_wdata[28]
                                                                 u_csr.w_data[28]$_DFFE_PP_/D
       11.6      4     42.6    0%     20.1      0.0  skew        csr_wdata[24]
                                                                 u_csr.w_data[24]$_DFFE_PP_/D
       11.9      5     50.8    0%     23.6      0.0  skew        csr_awaddr[7]
                                                                 u_csr.aw_word[5]$_DFFE_PP_/D
       11.9      5     50.9    0%     23.7      0.0  skew        csr_awaddr[3]
                                                                 u_csr.aw_word[1]$_DFFE_PP_/D

4.7 Outputs
-----------

.. code-block:: text

      Slack  Cells  Cell ps  Wire  Skew ps  CRPR ps  Limiter     Start, end
       48.2      3     60.3    3%      3.6      0.0  short path  u_csr.r_resp[0]$_DFFE_PP_/QN
                                                                 csr_rresp[0]
       56.5      3     64.6    6%      2.5      0.0  short path  u_csr.r_data[18]$_DFFE_PP_/QN
                                                                 csr_rdata[18]
       58.1      3     70.0    4%      4.7      0.0  short path  u_csr.r_data[2]$_DFFE_PP_/QN
                                                                 csr_rdata[2]
       58.5      3     70.8    3%      4.6      0.0  short path  u_csr.r_data[1]$_DFFE_PP_/QN
                                                                 csr_rdata[1]
       58.8      3     66.5    7%      2.6      0.0  short path  u_csr.r_data[19]$_DFFE_PP_/QN
                                                                 csr_rdata[19]

4.8 Shift
---------

.. code-block:: text

      Slack  Cells  Cell ps  Wire  Skew ps  CRPR ps  Limiter     Start, end
       10.2      1     37.4    0%     25.9     16.2  short path  u_commit.op_delay[0][2]$_DFF_P_/QN
                                                                 u_commit.a_wr_addr[3]$_DFF_P_/SI
       10.8      1     28.2    0%     25.3     25.0  short path  u_seq.u_tiler.bits_max[5]$_DFFE_PP_/QN
                                                                 u_seq.dec_n[2]$_DFFE_PP_/SI
       11.1      1     37.9    0%     26.9     17.2  short path  u_commit.a_1[27]$_DFF_P_/QN
                                                                 u_commit.a_1[21]$_DFF_P_/SI
       11.1      1     36.9    0%     24.5     16.2  short path  u_commit.op_5[5]$_DFF_P_/QN
                                                                 u_commit.op_5[8]$_DFF_P_/SI
       11.3      1     37.2    0%     24.7     16.2  short path  u_commit.capture_op[7]$_DFF_P_/QN
                                                                 u_commit.op_3[3]$_DFF_P_/SI

5 The Block's Worst Margins
===========================

5.1 Setup at SS
---------------

The worst setup path of the block, +20.1 ps with sign-off's parasitics,
runs inside the rate unit from ``u_rate.w_operand[3]`` through the
quantized-weight multiplier to its product register
``u_rate.u_qw_mult.p[41]``. From the launch clock pin to the data pin it
takes 918 ps over 26 cells, mostly full adders of the partial-product array
and the carry chain of the final adder, and its wires carry under 2% of
it. Both clocks pass the rate unit's gate ``u_rate_gate`` and six buffer
levels below it, one of them on each side a single BUFx4 with one load,
which the tree builder added to balance the gated tree against the rest of
the block. The branches part after the third level. The launch clock
arrives 49.8 ps after the capture clock, derates included, and CRPR gives
back 32.8 ps of that. The remaining 17.0 ps lie in the last three levels,
99.2 ps at the late derate on the launch side against 82.2 ps at the early
derate on the capture side, about half of it from the derates and half
from the different loads of the two leaf buffers.

With sign-off's parasitics at SS, 20 endpoints of the block have less than
30 ps: 14 product registers ``p[*]`` of that multiplier, two other rate
unit registers, one in each lane and one in the reciprocal unit. The 63
product registers feed only paths with 251.9 ps or more of setup. The
steps below would raise the worst setup margin, in the order of their
gain for their cost:

* Useful skew on the product registers. Delaying their clock by about
  20 ps with ``insert_buffer -load_pins`` on their leaf nets after the tree
  costs the outgoing paths as much, which have 251.9 ps. The block's worst
  path then moves to the next endpoints, which lie below 30 ps.
* Balancing delay above the gate. The one-load buffers sit below the
  point where the branches part, so the derates act on them on each side.
  Put as delay on the gate's input, above the common point, they would
  give about 3 ps back through CRPR.
* A faster multiplier. The array and its ripple-style final adder set the
  path. A tree of compressors with a prefix adder for the top bits, or a
  pipeline stage in the rate unit, would gain most, but changes the RTL
  and, for a stage, the schedule of the specification.

5.2 Hold at FF
--------------

The worst hold path, +9.3 ps with sign-off's parasitics, is a scan hop in
the rate unit: ``u_rate.ins_level[9][1]`` drives the scan input of
``u_rate.level_q[7]`` directly, 38.5 ps from clock to the pin. The capture
register sits one leaf further and behind a one-load BUFx4, and is clocked
32.3 ps after the launch register at the early and late derates, of which
CRPR gives back 18.8 ps. The routed-layout ECO repairs hold up to a margin
of 10 ps in the router's timer. With the flow's parasitics the block's
worst hold reads 10.0 ps, and sign-off's parasitics give 0.7 ps less.

With sign-off's parasitics at FF, the hold margins are as below.

.. list-table:: Hold endpoints at FF by margin, functional mode
   :header-rows: 1

   * - Endpoints
     - Under 10 ps
     - Under 15 ps
     - Under 20 ps
     - Under 30 ps
   * - Scan inputs (SI)
     - 6
     - 1,362
     - 5,037
     - 12,376
   * - Data inputs (D)
     - 0
     - 49
     - 174
     - 1,569
   * - Other (macro and gate pins)
     - 0
     - 1
     - 22
     - 115

Nearly all thin hold margins are scan hops, which join neighbouring flops
with no logic. The steps below would raise the worst hold margin:

* Stitch the chains by clock branch. The chains are ordered by place
  only, so a hop can join flops on different leaf buffers or behind
  different gates, and the skew between them then sets its hold. Ordering
  each chain leaf by leaf takes that skew off most hops for no cells.
* A larger hold margin for scan inputs alone in the routed-layout ECO. A
  margin of 15 ps pads about 1,400 hops with one delay cell each, and 20 ps
  about 5,000, against a few data ends.
* Sign-off's parasitics read some hops up to 1 ps worse than the flow's
  extraction, so the ECO margin must allow for that difference as well.

6 Equivalence Compare Points
============================

A sign-off run of release 1.0's sources reported that its equivalence check
had left 1,206 of 44,342 compare points, among them
``u_commit.ii_high_1[*]``, to 20,000 random cycles instead of a proof. That
report is not kept on this machine, so its points were not read here. In
the release run of 1449e6d (run release-1.0.1-rc1), on the same netlists, the
check proved every point and left none to simulation, as its items and its
empty list of unproved points show:

.. code-block:: text

   equiv outputs pass 77 of 77 outputs proved equal to the synthesised netlist
   equiv registers pass 14561 of 14561 registers' next states proved equal to the synthesised netlist
   equiv macros pass 598 of 598 macro inputs proved equal to the synthesised netlist

Until now the project's own equivalence step proved only the placed
netlist, in CI, so when sign-off fell back on simulation nothing of the
project's proved those points in the final netlist.

The same step was therefore run on the final netlist of this layout
(``make equivalence-final``, now part of ``make signoff``). It proved the
final netlist equivalent to the RTL in 39 s, with registers free rather
than paired one to one, under these assumptions: scan_en held at 0, clock
gates taken as the enables of their flops, any start state of the RTL, no
glitch search on clocks and resets, and the eight SRAM macros compared at
their pins. Its 747 compare points are the 77 outputs, 72 register inputs
and the 598 macro input pins.

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0; ...

A register such as ``u_commit.ii_high_1[*]`` is therefore proved through
every output and macro pin that it reaches, in every cycle, and not one by
one. A difference in such a register that reached no output or macro pin
would not be found, which is also a difference that no user of the block
can see. The assumptions are where the proof stops: scan shift is covered
by the scan flush, not by this proof.

7 Not Checked
=============

Setup at FF, hold at SS and the TT corner were not reported by class;
sign-off judges them. The gains given in Section 5 are estimates from the
timing of this layout, and none of the steps was tried. The counts of
Section 5.2 are of functional mode; shift mode holds the same scan hops.
