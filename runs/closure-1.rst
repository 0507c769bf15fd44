.. ===========================================================================
.. closure-1.rst    Worst paths by class on the clean-3 layout
.. ===========================================================================

==================================================
Run closure-1: Worst Paths by Class on clean-3
==================================================

The routed layout of run clean-3 (commit dcdca5a) was timed path class by
path class, to show where each kind of path stands and what limits it. The
script ``flow/report_closure.tcl`` reads the final DEF, the flow's extracted
parasitics (``6_final.spef``) and one mode's constraints, in one openroad
session for each mode and corner, with the libraries of that corner. The
constraints set the 5% derates on cells and nets and the 10% on the SRAM
macros, clocks are propagated, and port budgets count from the built tree.
Setup is judged at SS and hold at FF. The make target ``closure-report``
runs the four sessions and writes ``build/closure/``.

1 Path Classes
==============

Each class takes the five worst paths to distinct endpoints, as the table
below defines them.

.. list-table:: Path classes
   :header-rows: 1

   * - Class
     - Mode
     - Paths
   * - Lane loop
     - func
     - from the accumulator registers (``acc_re``, ``acc_im``) of each
       ``u_lane[*]`` to their own data pins
   * - Macro read
     - func
     - from any SRAM macro output
   * - Macro write
     - func
     - to any SRAM macro input
   * - clk to clk_reg, clk_reg to clk
     - func
     - launched by one clock and captured by the other, registers and macros
       only
   * - Input, output
     - func
     - from every input but the clocks, and to every output
   * - Shift
     - shift
     - to the scan inputs of the scan flops and to ``scan_out``

Every path is broken down into the columns below.

.. list-table:: Columns of the path tables
   :header-rows: 1

   * - Column
     - Meaning
   * - Cells
     - cell arcs on the data path, the launching register's clock-to-output
       included
   * - Cell ps
     - sum of those cell delays; the first step from an input port is the
       driving cell that the constraints set
   * - Wire
     - share of the data path delay spent in interconnect, from driver
       pin to load pin
   * - Skew ps
     - capture clock latency less launch clock latency; a port counts from
       the reference register of its budget
   * - CRPR ps
     - common path pessimism given back, the late less the early arrival at
       the last clock pin that both paths share
   * - Limiter
     - the first that applies: ``macro`` where an SRAM's clock-to-output is
       over 40% of the data path (setup); ``skew`` where the skew, with the
       CRPR credit, costs the margin over 15 ps; ``wire`` where wires carry
       over 30% of the data path (setup); ``logic`` (setup) or
       ``short path`` (hold) otherwise

Every register had a clock in both modes (none of 14,561 without one).

2 Agreement With Sign-off
=========================

With the flow's extraction the script reads 6.6 ps less setup slack and
1.0 ps more hold slack than sign-off. Read with sign-off's own extraction of
the same layout, it gives sign-off's figures exactly, so the difference
comes from the parasitics and not from the settings. The table below
compares the worst slack of the functional mode.

.. list-table:: Worst slack against sign-off, functional mode
   :header-rows: 1

   * - Figure
     - Sign-off
     - Script, sign-off's extraction
     - Script, flow's extraction
   * - Setup at SS
     - +22.2 ps
     - +22.2 ps
     - +15.6 ps
   * - Hold at FF
     - +9.1 ps
     - +9.1 ps
     - +10.1 ps

The worst paths of the block lie outside the five classes. Sign-off's worst
setup path runs inside the commit unit (``u_commit.capture_v[4]`` to
``u_commit.rr_low_1[23]``), and its worst hold path inside a lane
(``u_lane[1].u_lane.s1_g_idx[1]`` to ``u_lane[1].u_lane.g_conj[11]``).

By class, the two extractions differ by up to 14.8 ps in setup and 3.3 ps
in hold, as the table below gives for the worst path of each class.

.. list-table:: Worst slack of each class with either extraction (ps)
   :header-rows: 1

   * - Class
     - Setup, flow's
     - Setup, sign-off's
     - Hold, flow's
     - Hold, sign-off's
   * - Lane loop
     - 34.9
     - 40.4
     - 44.3
     - 43.1
   * - Macro read
     - 676.6
     - 674.3
     - 151.0
     - 152.7
   * - Macro write
     - 272.9
     - 287.7
     - 13.9
     - 10.8
   * - clk to clk_reg
     - 425.8
     - 427.4
     - 22.6
     - 23.1
   * - clk_reg to clk
     - 238.3
     - 249.0
     - 31.0
     - 27.7
   * - Inputs
     - 157.4
     - 160.5
     - 11.6
     - 11.7
   * - Outputs
     - 235.1
     - 241.4
     - 47.9
     - 47.9

3 Setup at SS
=============

The tables below list the five worst setup paths of each class at SS, in
picoseconds.

3.1 Lane Loop
-------------

.. code-block:: text

      Slack  Cells  Cell ps  Wire  Skew ps  CRPR ps  Limiter     Start, end
       34.9     26    893.4    0%    -54.2     30.5  skew        u_lane[1].u_lane.acc_re[1]$_DFFE_PP_/QN
                                                                 u_lane[1].u_lane.acc_re[39]$_DFFE_PP_/D
       44.5     25    877.1    0%    -54.2     30.5  skew        u_lane[1].u_lane.acc_re[1]$_DFFE_PP_/QN
                                                                 u_lane[1].u_lane.acc_re[38]$_DFFE_PP_/D
       57.1     24    884.1    0%    -46.4     37.3  logic       u_lane[2].u_lane.acc_re[0]$_DFFE_PP_/QN
                                                                 u_lane[2].u_lane.acc_re[39]$_DFFE_PP_/D
       58.8     25    867.5    0%    -54.2     30.5  skew        u_lane[1].u_lane.acc_re[1]$_DFFE_PP_/QN
                                                                 u_lane[1].u_lane.acc_re[37]$_DFFE_PP_/D
       60.7     25    882.4    0%    -51.9     39.5  logic       u_lane[0].u_lane.acc_im[0]$_DFFE_PP_/QN
                                                                 u_lane[0].u_lane.acc_im[39]$_DFFE_PP_/D

3.2 Macro Read
--------------

.. code-block:: text

      Slack  Cells  Cell ps  Wire  Skew ps  CRPR ps  Limiter     Start, end
      676.6      1    239.8    8%    -27.4     11.0  macro       u_amem[0].u_bank.u_macro/rd_out[38]
                                                                 u_amem[0].q[38]$_DFF_P_/D
      679.4      1    239.8    7%    -27.6     11.0  macro       u_amem[0].u_bank.u_macro/rd_out[59]
                                                                 u_amem[0].q[59]$_DFF_P_/D
      680.3      1    239.8    7%    -27.4     11.0  macro       u_amem[0].u_bank.u_macro/rd_out[6]
                                                                 u_amem[0].q[6]$_DFF_P_/D
      680.9      1    239.8    7%    -27.4     11.0  macro       u_amem[0].u_bank.u_macro/rd_out[49]
                                                                 u_amem[0].q[49]$_DFF_P_/D
      681.4      1    239.8    6%    -27.5     11.0  macro       u_amem[0].u_bank.u_macro/rd_out[55]
                                                                 u_amem[0].q[55]$_DFF_P_/D

3.3 Macro Write
---------------

.. code-block:: text

      Slack  Cells  Cell ps  Wire  Skew ps  CRPR ps  Limiter     Start, end
      272.9      8    606.2    4%    -48.4     16.6  skew        u_commit.active_bank$_DFFE_PP_/QN
                                                                 u_amem[1].u_bank.u_macro/addr_in[3]
      286.9      8    589.2    5%    -48.4     16.6  skew        u_commit.active_bank$_DFFE_PP_/QN
                                                                 u_amem[1].u_bank.u_macro/addr_in[0]
      290.7      8    589.8    4%    -48.4     16.6  skew        u_commit.active_bank$_DFFE_PP_/QN
                                                                 u_amem[1].u_bank.u_macro/addr_in[2]
      292.5      8    582.4    5%    -48.4     16.6  skew        u_commit.active_bank$_DFFE_PP_/QN
                                                                 u_amem[1].u_bank.u_macro/addr_in[1]
      293.3      8    577.2    6%    -48.4     16.6  skew        u_commit.active_bank$_DFFE_PP_/QN
                                                                 u_amem[1].u_bank.u_macro/addr_in[4]

3.4 clk to clk_reg
------------------

.. code-block:: text

      Slack  Cells  Cell ps  Wire  Skew ps  CRPR ps  Limiter     Start, end
      425.8     10    482.7    1%    -24.1      0.0  skew        u_seq.done_event$_DFF_P_/QN
                                                                 u_csr.last_cycles[6]$_DFFE_PP_/D
      428.2     10    480.2    1%    -24.1      0.0  skew        u_seq.done_event$_DFF_P_/QN
                                                                 u_csr.last_cycles[5]$_DFFE_PP_/D
      428.7      9    473.8    2%    -24.7      0.0  skew        u_seq.done_event$_DFF_P_/QN
                                                                 u_csr.last_cycles[8]$_DFFE_PP_/D
      429.9      9    471.0    2%    -24.9      0.0  skew        u_seq.done_event$_DFF_P_/QN
                                                                 u_csr.last_cycles[31]$_DFFE_PP_/D
      430.3      9    470.0    2%    -25.0      0.0  skew        u_seq.done_event$_DFF_P_/QN
                                                                 u_csr.last_cycles[21]$_DFFE_PP_/D

3.5 clk_reg to clk
------------------

.. code-block:: text

      Slack  Cells  Cell ps  Wire  Skew ps  CRPR ps  Limiter     Start, end
      238.3     10    606.3    5%    -61.6      0.0  skew        u_csr.ctrl[0]$_DFFE_PP_/QN
                                                                 u_chan_rx.ready_q$_DFF_P_/D
      241.8     12    619.9    4%    -61.5      0.0  skew        u_csr.ctrl[0]$_DFFE_PP_/QN
                                                                 u_chan_rx.beat_data[11]$_DFFE_PP_/D
      242.0     12    621.3    4%    -61.5      0.0  skew        u_csr.ctrl[0]$_DFFE_PP_/QN
                                                                 u_chan_rx.beat_data[4]$_DFFE_PP_/D
      242.3     12    621.2    4%    -61.6      0.0  skew        u_csr.ctrl[0]$_DFFE_PP_/QN
                                                                 u_chan_rx.beat_data[3]$_DFFE_PP_/D
      244.8     13    606.4    4%    -62.2      0.0  skew        u_csr.ctrl[0]$_DFFE_PP_/QN
                                                                 u_chan_rx.skid_data[3]$_DFFE_PP_/D

3.6 Inputs
----------

.. code-block:: text

      Slack  Cells  Cell ps  Wire  Skew ps  CRPR ps  Limiter     Start, end
      157.4     10    325.6    4%    -46.4      0.0  skew        res_tready
                                                                 u_res_tx.res_tdata[23]$_DFFE_PP_/D
      158.5     10    324.4    4%    -46.4      0.0  skew        res_tready
                                                                 u_res_tx.res_tdata[22]$_DFFE_PP_/D
      161.5     10    320.0    4%    -46.4      0.0  skew        res_tready
                                                                 u_res_tx.res_tdata[15]$_DFFE_PP_/D
      164.3     10    319.3    4%    -45.0      0.0  skew        res_tready
                                                                 u_res_tx.res_tdata[13]$_DFFE_PP_/D
      167.8     10    316.8    4%    -46.5      0.0  skew        res_tready
                                                                 u_res_tx.res_tdata[17]$_DFFE_PP_/D

3.7 Outputs
-----------

.. code-block:: text

      Slack  Cells  Cell ps  Wire  Skew ps  CRPR ps  Limiter     Start, end
      235.1      3    199.7   20%     -1.4      0.0  logic       u_lane[1].u_lane.s5_im[31]$_DFF_P_/QN
                                                                 scan_out[1]
      235.2      3    197.7    8%    -16.5      0.0  skew        u_csr.ctrl[0]$_DFFE_PP_/QN
                                                                 scan_out[7]
      239.2      6    320.2    7%      6.1      0.0  logic       core_rst_q$_DFF_P_/QN
                                                                 res_tvalid
      268.9      3    187.3   18%      9.1      0.0  logic       u_seq.u_tiler.h_addr[3]$_DFF_P_/QN
                                                                 scan_out[0]
      276.1      2    173.9   19%      2.3      0.0  logic       u_seq.out_data[15]$_DFFE_PP_/QN
                                                                 scan_out[6]

3.8 Shift
---------

At the 100 MHz shift clock, the worst paths are those of the scan ports.

.. code-block:: text

      Slack  Cells  Cell ps  Wire  Skew ps  CRPR ps  Limiter     Start, end
     5710.2      6    201.4    0%    -45.6      0.0  skew        scan_in[4]
                                                                 u_commit.x_re_low_3[32]$_DFF_P_/SI
     5715.8      3    197.7    8%    -18.7      0.0  skew        u_csr.ctrl[0]$_DFFE_PP_/QN
                                                                 scan_out[7]
     5749.5      3    187.3   18%      6.9      0.0  logic       u_seq.u_tiler.h_addr[3]$_DFF_P_/QN
                                                                 scan_out[0]
     5766.5      2    161.6   22%      2.6      0.0  logic       u_seq.u_tiler.h_addr[6]$_DFF_P_/QN
                                                                 scan_out[3]
     9702.3      3    238.4    2%    -44.8     44.7  logic       u_commit.shift_4[2]$_DFF_P_/QN
                                                                 u_commit.q_re_5[2]$_DFF_P_/SI

4 Hold at FF
============

The tables below list the five worst hold paths of each class at FF, in
picoseconds.

4.1 Lane Loop
-------------

.. code-block:: text

      Slack  Cells  Cell ps  Wire  Skew ps  CRPR ps  Limiter     Start, end
       44.3      3     60.0    1%     27.3     27.0  short path  u_lane[1].u_lane.acc_re[0]$_DFFE_PP_/QN
                                                                 u_lane[1].u_lane.acc_re[1]$_DFFE_PP_/D
       44.7      3     57.9    0%     25.7     25.5  short path  u_lane[2].u_lane.acc_im[0]$_DFFE_PP_/QN
                                                                 u_lane[2].u_lane.acc_im[1]$_DFFE_PP_/D
       49.4      3     64.7    0%     26.8     26.3  short path  u_lane[0].u_lane.acc_im[0]$_DFFE_PP_/QN
                                                                 u_lane[0].u_lane.acc_im[1]$_DFFE_PP_/D
       50.2      3     64.6    0%     26.8     26.8  short path  u_lane[0].u_lane.acc_im[3]$_DFFE_PP_/QN
                                                                 u_lane[0].u_lane.acc_im[3]$_DFFE_PP_/D
       50.4      3     64.9    1%     27.3     27.1  short path  u_lane[0].u_lane.acc_re[0]$_DFFE_PP_/QN
                                                                 u_lane[0].u_lane.acc_re[1]$_DFFE_PP_/D

4.2 Macro Read
--------------

.. code-block:: text

      Slack  Cells  Cell ps  Wire  Skew ps  CRPR ps  Limiter     Start, end
      151.0      1    196.2    1%     38.1      6.2  skew        u_amem[0].u_bank.u_macro/rd_out[10]
                                                                 u_amem[0].q[10]$_DFF_P_/D
      151.5      1    196.2    1%     38.0      6.2  skew        u_amem[0].u_bank.u_macro/rd_out[1]
                                                                 u_amem[0].q[1]$_DFF_P_/D
      151.5      1    196.2    1%     38.1      6.2  skew        u_amem[0].u_bank.u_macro/rd_out[4]
                                                                 u_amem[0].q[4]$_DFF_P_/D
      152.0      1    196.2    1%     38.0      6.2  skew        u_amem[0].u_bank.u_macro/rd_out[3]
                                                                 u_amem[0].q[3]$_DFF_P_/D
      152.0      1    196.2    1%     38.0      6.2  skew        u_amem[0].u_bank.u_macro/rd_out[5]
                                                                 u_amem[0].q[5]$_DFF_P_/D

4.3 Macro Write
---------------

.. code-block:: text

      Slack  Cells  Cell ps  Wire  Skew ps  CRPR ps  Limiter     Start, end
       13.9      2     65.5   22%     15.9      6.2  short path  u_seq.u_tiler.gw_data[11]$_DFFE_PP_/QN
                                                                 u_gmem[1].u_bank.u_macro/wd_in[11]
       15.7      2     60.2   14%     12.5     18.0  short path  u_seq.load_bus[42]$_DFFE_PP_/QN
                                                                 u_hmem[3].u_bank.u_macro/wd_in[42]
       15.8      3     69.9    8%     17.1     17.0  short path  u_seq.u_tiler.h_addr[10]$_DFF_P_/QN
                                                                 u_hmem[1].u_bank.u_macro/addr_in[2]
       15.8      3     69.5    8%     17.1     17.0  short path  u_seq.u_tiler.h_addr[8]$_DFF_P_/QN
                                                                 u_hmem[1].u_bank.u_macro/addr_in[0]
       16.1      2     60.1   15%     12.5     18.0  short path  u_seq.load_bus[41]$_DFFE_PP_/QN
                                                                 u_hmem[3].u_bank.u_macro/wd_in[41]

4.4 clk to clk_reg
------------------

.. code-block:: text

      Slack  Cells  Cell ps  Wire  Skew ps  CRPR ps  Limiter     Start, end
       22.6      4     87.1    0%     29.0      0.0  skew        u_seq.done_cycles[24]$_DFFE_PP_/QN
                                                                 u_csr.last_cycles[24]$_DFFE_PP_/D
       23.3      4     88.9    1%     30.9      0.0  skew        u_seq.done_result[8]$_DFFE_PP_/QN
                                                                 u_csr.last_result[8]$_DFFE_PP_/D
       23.7      5     89.3    0%     30.0      0.0  skew        u_seq.done_cycles[22]$_DFFE_PP_/QN
                                                                 u_csr.last_cycles[22]$_DFFE_PP_/D
       23.8      4     89.5    1%     31.2      0.0  skew        u_seq.done_result[26]$_DFFE_PP_/QN
                                                                 u_csr.last_result[26]$_DFFE_PP_/D
       23.8      5     89.4    0%     30.0      0.0  skew        u_seq.done_cycles[29]$_DFFE_PP_/QN
                                                                 u_csr.last_cycles[29]$_DFFE_PP_/D

4.5 clk_reg to clk
------------------

.. code-block:: text

      Slack  Cells  Cell ps  Wire  Skew ps  CRPR ps  Limiter     Start, end
       31.0      4     88.7    1%     21.8      0.0  skew        u_csr.cfg_budget[29]$_DFFE_PP_/QN
                                                                 u_seq.dec_budget[29]$_DFFE_PP_/D
       31.9      4     90.5    0%     22.0      0.0  skew        u_csr.cfg_budget[28]$_DFFE_PP_/QN
                                                                 u_seq.dec_budget[28]$_DFFE_PP_/D
       31.9      4     89.0    0%     21.1      0.0  skew        u_csr.cfg_budget[18]$_DFFE_PP_/QN
                                                                 u_seq.dec_budget[18]$_DFFE_PP_/D
       32.0      3     85.7    1%     18.9      0.0  skew        u_csr.cfg_max_users[4]$_DFFE_PP_/QN
                                                                 u_seq.dec_k_eff[0]$_DFFE_PP_/D
       32.2      5     90.9    0%     21.8      0.0  skew        u_csr.cfg_budget[17]$_DFFE_PP_/QN
                                                                 u_seq.dec_budget[17]$_DFFE_PP_/D

4.6 Inputs
----------

.. code-block:: text

      Slack  Cells  Cell ps  Wire  Skew ps  CRPR ps  Limiter     Start, end
       11.6      4     42.0    0%     19.6      0.0  skew        csr_wstrb[0]
                                                                 u_csr.w_strb[0]$_DFFE_PP_/D
       12.0      4     42.3    1%     19.5      0.0  skew        csr_wdata[28]
                                                                 u_csr.w_data[28]$_DFFE_PP_/D
       12.1      4     42.6    0%     19.6      0.0  skew        csr_wdata[24]
                                                                 u_csr.w_data[24]$_DFFE_PP_/D
       12.4      5     50.8    0%     23.1      0.0  skew        csr_awaddr[7]
                                                                 u_csr.aw_word[5]$_DFFE_PP_/D
       12.4      5     50.9    0%     23.2      0.0  skew        csr_awaddr[3]
                                                                 u_csr.aw_word[1]$_DFFE_PP_/D

4.7 Outputs
-----------

.. code-block:: text

      Slack  Cells  Cell ps  Wire  Skew ps  CRPR ps  Limiter     Start, end
       47.9      3     60.3    3%      4.0      0.0  short path  u_csr.r_resp[0]$_DFFE_PP_/QN
                                                                 csr_rresp[0]
       56.8      3     69.2    4%      5.0      0.0  short path  u_csr.r_data[2]$_DFFE_PP_/QN
                                                                 csr_rdata[2]
       57.3      3     65.6    7%      3.0      0.0  short path  u_csr.r_data[18]$_DFFE_PP_/QN
                                                                 csr_rdata[18]
       57.8      3     68.2    6%      4.4      0.0  short path  u_csr.r_data[9]$_DFFE_PP_/QN
                                                                 csr_rdata[9]
       58.4      3     66.1    8%      3.1      0.0  short path  u_csr.r_data[19]$_DFFE_PP_/QN
                                                                 csr_rdata[19]

4.8 Shift
---------

.. code-block:: text

      Slack  Cells  Cell ps  Wire  Skew ps  CRPR ps  Limiter     Start, end
       10.8      1     28.2    0%     25.5     25.2  short path  u_seq.u_tiler.bits_max[5]$_DFFE_PP_/QN
                                                                 u_seq.dec_n[2]$_DFFE_PP_/SI
       11.0      1     37.9    0%     27.2     17.5  short path  u_commit.a_1[27]$_DFF_P_/QN
                                                                 u_commit.a_1[21]$_DFF_P_/SI
       11.3      1     36.9    0%     24.5     16.4  short path  u_commit.op_5[5]$_DFF_P_/QN
                                                                 u_commit.op_5[8]$_DFF_P_/SI
       11.4      1     38.1    0%     26.5     16.1  short path  u_seq.dec_sigma2[4]$_DFFE_PP_/QN
                                                                 u_seq.dec_sigma2[29]$_DFFE_PP_/SI
       11.4      1     36.5    0%     27.4     20.6  short path  u_commit.capture_v[20]$_DFF_P_/QN
                                                                 u_commit.capture_v[15]$_DFF_P_/SI

5 Next Steps by Class
=====================

5.1 Lane Loop
-------------

The loop is 24 to 26 cells deep with about 880 ps of cell delay, and its
wires carry under 1% of it. In ``u_lane[1]`` the carry starts at
``acc_re[1]``, clocked at 335.6 ps, and ends at ``acc_re[39]``, clocked at
281.3 ps, so 54 ps of skew lie between two branches of one accumulator, and
the common path gives back only 30.5 ps of it. Putting the accumulator bits
of each lane on one branch of the tree, or delaying the top bits' branch
with ``insert_buffer -load_pins`` after the tree, would add up to 24 ps.
Beyond that, only a shorter carry path helps, such as a carry-select upper
half of the 40-bit add or more SLVT cells on the carry chain (the block is
at 7.55% SLVT against a cap of 25%). Hold on the loop has 43 ps or more.

5.2 Macro Read
--------------

The SRAM's own clock-to-output, 240 ps at SS with the 10% derate, is nearly
the whole path, and the margin is about 675 ps. Nothing needs doing here,
and this margin can pay for an earlier SRAM clock (section 5.3).

5.3 Macro Write
---------------

Setup has 273 ps. Hold at FF is the tightest of all classes: +13.9 ps with
the flow's extraction and +10.8 ps with sign-off's, from
``u_seq.u_tiler.gw_data[11]`` into ``wd_in[11]`` of ``u_gmem[1]`` through
two cells, with the SRAM clocked 15.9 ps after the launching register.
Clocking the SRAMs about 20 ps earlier, on a shorter branch to their clock
pins, would raise this hold by as much and cost only read and write setup,
which have 270 ps and more. A larger hold margin on the SRAM inputs in the
routed-layout ECO would do the same for a few buffers at the left-edge
pins.

5.4 Crossings
-------------

Both directions have 238 ps or more of setup, since each transfer is timed
at one clk period with 50 ps of inter-clock uncertainty. At FF hold the
paths are three to five cells, and the capture registers are clocked 19 to
31 ps after the launching ones, on top of the 30 ps inter-clock hold
uncertainty: +22.6 ps from clk to clk_reg and +31.0 ps back. The hook after
the tree aligns only the mean register arrivals of the two clocks (181.8
and 180.4 ps at FF in sign-off), and the registers on these paths lie about
10 to 18 ps to either side of the means. Moving the branches of the
crossing registers towards the means with ``insert_buffer -load_pins``
after the tree would give the crossing hold up to 20 ps more.

5.5 Ports
---------

The worst input setup path, ``res_tready`` to the ``u_res_tx`` output
registers, has 157 ps: ten cells, 326 ps, against a 410 ps budget that
counts from the mean arrival, while these registers are clocked 46 ps
earlier than that, derates included. Fewer levels between ``res_tready`` and
the register enables would raise it most. Input hold at FF has +11.6 ps, on
the register-interface inputs into ``u_csr``, whose gated registers are
clocked about 20 ps after the mean arrival that the zero minimum delay
counts from; hold buffers at those inputs or an earlier ``u_csr`` gate
branch would widen it. Outputs have 235 ps of setup and 48 ps of hold.

5.6 Shift
---------

Shift setup has over 5.7 ns at the 100 MHz tester clock. Shift hold at FF
has +10.8 ps, on neighbouring flops joined directly from QN to SI, where
the common path gives back most of the 25 to 27 ps of skew. The
routed-layout ECO repairs hold up to its 10 ps margin, so these paths sit
just above it. A larger margin for scan inputs alone would raise them
without padding the functional paths.

6 Not Checked
=============

Setup at FF, hold at SS and the TT corner were not reported by class;
sign-off judges them. Launch and capture latencies are taken at the rising
clock edge, since every register and SRAM here is clocked on it. The
wire share counts the interconnect delay only, and a load's effect on its
driver counts as cell delay.
