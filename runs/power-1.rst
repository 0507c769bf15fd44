.. ===========================================================================
.. power-1.rst    Workload power of release 1.0.1 by unit and gate
.. ===========================================================================

=====================================================================
Run power-1: Workload Power of Release 1.0.1 by Unit and Clock Gate
=====================================================================

Release 1.0.1 draws 38.7 mW on the testbench's workload at TT. This run
takes that figure apart before anything in the design is changed. Commit
ed53565, which builds the layout of release 1.0.1, was rebuilt through the
final layout, and sign-off's power check alone was run on it (sign-off
1.6d, 596 s). The check simulated the workload run (``+test=workload``,
four back-to-back full decisions of 33,546 cycles, 134,311 clk cycles in
all) on the final netlist and reported:

.. code-block:: text

   pass  annotated        100 % (at least 95), of 324537 pins
   pass  total            38.75 mW on the run test=workload, mode func, corner TT
   pass  period/clk       the workload test=workload runs clk at 1.016 ns, and the mode func signs it off at 1.0172 ns
   pass  period/clk_reg   the workload test=workload runs clk_reg at 2.032 ns, and the mode func signs it off at 2.0344 ns

``make power-report`` then ran ``flow/power_report.py`` on the check's
output folder and the rebuild's final netlist, with ``POWER_SIGNOFF`` and
``POWER_NETLIST`` pointed at them. The script takes each instance's power
from the check, the class of each instance from the check's own grouping,
and the activity of every pin from the simulation. It traces the clock
network of the netlist from clk and clk_reg through buffers, inverters and
clock gates to every register and macro. The tables below are its output.
The figures are estimates (Section 8).

1 Power by Class
================

The sum of the instances gives sign-off's figure of every class. The table
below gives them.

.. list-table:: Power by class on the workload at TT, mW
   :header-rows: 1

   * - Class
     - Sign-off
     - Sum of instances
     - Share
   * - Clock tree, buffers and gates
     - 6.300
     - 6.300
     - 16.3%
   * - Registers
     - 9.121
     - 9.121
     - 23.5%
   * - Logic
     - 4.707
     - 4.707
     - 12.1%
   * - Macros
     - 18.618
     - 18.618
     - 48.1%
   * - Macros, Liberty views
     -
     - 4.218
     - 10.9%
   * - Macros, added by the configuration
     -
     - 14.400
     - 37.2%
   * - Total
     - 38.747
     - 38.747
     - 100.0%

Of the 18.6 mW of the macros, 14.4 mW is not a measurement. The locked
limits add 2.0 mW to each fakeram_256x64 and 1.2 mW to each fakeram7_128x64
(``macro_mw``), whatever the macro does in the workload. The cells and the
macros' Liberty views make the remaining 24.3 mW: internal 16.34 mW,
switching 6.89 mW and leakage 1.11 mW, of which 1.03 mW is the macros'
leakage.

2 Power by Unit
===============

The table below gives each unit's power by class. A clock buffer counts in
the unit whose registers and macros it alone serves, and a gate in its own
unit, so the clock column is the unit's branch of the tree. The 149 buffers
that serve several units are the trunk of clk, and 10 more that of clk_reg.
A bank's row holds the macro, its two gates, its output register and its
read flag.

.. list-table:: Power by unit on the workload at TT, mW
   :header-rows: 1

   * - Unit
     - Cells
     - Clock branch
     - Registers
     - Logic
     - Macros
     - Total
     - Share
   * - Lane 0
     - 7,904
     - 0.761
     - 1.308
     - 1.094
     - 0.000
     - 3.164
     - 8.2%
   * - Lane 1
     - 7,973
     - 0.639
     - 1.298
     - 1.119
     - 0.000
     - 3.057
     - 7.9%
   * - Lane 2
     - 7,929
     - 0.730
     - 1.252
     - 1.039
     - 0.000
     - 3.021
     - 7.8%
   * - Reciprocal unit
     - 2,714
     - 0.115
     - 0.258
     - 0.014
     - 0.000
     - 0.386
     - 1.0%
   * - Rate unit
     - 18,948
     - 1.362
     - 1.246
     - 0.258
     - 0.000
     - 2.867
     - 7.4%
   * - Sequencer, Gram tiler
     - 5,044
     - 0.246
     - 0.781
     - 0.091
     - 0.000
     - 1.119
     - 2.9%
   * - Sequencer, phases
     - 1,276
     - 0.116
     - 0.390
     - 0.028
     - 0.000
     - 0.535
     - 1.4%
   * - Sequencer, selection controller
     - 3,274
     - 0.189
     - 0.620
     - 0.034
     - 0.000
     - 0.842
     - 2.2%
   * - Commit unit
     - 9,146
     - 0.687
     - 1.498
     - 0.211
     - 0.000
     - 2.396
     - 6.2%
   * - Registers (csr)
     - 781
     - 0.056
     - 0.096
     - 0.000
     - 0.000
     - 0.152
     - 0.4%
   * - Channel input
     - 458
     - 0.067
     - 0.140
     - 0.001
     - 0.000
     - 0.208
     - 0.5%
   * - Result output
     - 220
     - 0.018
     - 0.042
     - 0.000
     - 0.000
     - 0.060
     - 0.2%
   * - Channel bank 0
     - 91
     - 0.011
     - 0.030
     - 0.003
     - 2.617
     - 2.660
     - 6.9%
   * - Channel bank 1
     - 90
     - 0.012
     - 0.028
     - 0.003
     - 2.614
     - 2.657
     - 6.9%
   * - Channel bank 2
     - 89
     - 0.009
     - 0.031
     - 0.005
     - 2.639
     - 2.684
     - 6.9%
   * - Channel bank 3
     - 96
     - 0.013
     - 0.029
     - 0.005
     - 2.637
     - 2.684
     - 6.9%
   * - Gram bank 0
     - 76
     - 0.004
     - 0.007
     - 0.000
     - 2.253
     - 2.264
     - 5.8%
   * - Gram bank 1
     - 76
     - 0.004
     - 0.008
     - 0.000
     - 2.277
     - 2.290
     - 5.9%
   * - Inverse bank 0
     - 85
     - 0.010
     - 0.020
     - 0.003
     - 1.753
     - 1.786
     - 4.6%
   * - Inverse bank 1
     - 85
     - 0.013
     - 0.024
     - 0.001
     - 1.829
     - 1.866
     - 4.8%
   * - Top level and resets
     - 1,096
     - 0.023
     - 0.012
     - 0.085
     - 0.000
     - 0.121
     - 0.3%
   * - Hold buffers
     - 3,664
     - 0.000
     - 0.000
     - 0.098
     - 0.000
     - 0.098
     - 0.3%
   * - Repair buffers
     - 3,084
     - 0.000
     - 0.000
     - 0.612
     - 0.000
     - 0.612
     - 1.6%
   * - Port buffers
     - 207
     - 0.000
     - 0.000
     - 0.004
     - 0.000
     - 0.004
     - 0.0%
   * - Clock trunk, clk
     - 149
     - 1.184
     - 0.000
     - 0.000
     - 0.000
     - 1.184
     - 3.1%
   * - Clock trunk, clk_reg
     - 10
     - 0.031
     - 0.000
     - 0.000
     - 0.000
     - 0.031
     - 0.1%
   * - Fill, taps and decaps
     - 90,815
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0%
   * - Total
     - 165,380
     - 6.300
     - 9.121
     - 4.707
     - 18.618
     - 38.747
     - 100.0%

Among the cells, the lanes (9.2 mW) and the rate unit (2.9 mW) draw the
most, followed by the sequencer (2.5 mW in its three parts) and the commit
unit (2.4 mW). Of
the 24.3 mW of cells and Liberty macro power, 6.3 mW is the clock tree and
7.6 mW is the registers' internal power on their clock edges, at 1.21 fJ a
register and cycle, so that the clock costs 13.9 mW in all.

3 Clock Gates
=============

The block has 598 clock gates. The wrappers instantiate 24 of them: the
lane gate and the g-buffer gate of each lane, the reciprocal and rate unit
gates, and the macro and output register gates of each bank. Synthesis
inferred the other 574 from register enables. They hold 11,693 of the
14,553 registers. The table below lists the twenty gates whose own power
and that of the buffers below them is highest, and the rest in one row.
The open fraction is the gate's clock edges over those of its root clock,
clk for every gate listed, and new values are the output toggles of the
registers right behind the gate, a clk cycle, on average. Idle clocking is
the energy of those registers on open cycles without a new value, at 1.21 fJ
a cycle.

.. list-table:: The twenty most costly clock gates, mW
   :header-rows: 1

   * - Gate
     - Above
     - Open
     - Registers
     - New values
     - Gate and buffers
     - Registers' power
     - Idle clocking
     - Registers behind
   * - u_rate_gate.u_cell
     - clk
     - 0.999
     - 896 and 182 gates
     - 0.016
     - 1.230
     - 1.064
     - 1.050
     - u_rate.u_qw_mult.p[62:0], u_rate.u_q_mult.p[47:0], u_rate.u_mu_mult.p[60:16] and 104 more
   * - u_lane[0].u_gate.u_cell
     - clk
     - 0.995
     - 645 and 17 gates
     - 0.287
     - 0.559
     - 1.124
     - 0.544
     - u_lane[0].u_lane.s3_ii[47:0], u_lane[0].u_lane.s3_ir[47:0], u_lane[0].u_lane.s3_ri[47:0] and 62 more
   * - u_lane[2].u_gate.u_cell
     - clk
     - 0.995
     - 642 and 17 gates
     - 0.276
     - 0.525
     - 1.094
     - 0.550
     - u_lane[2].u_lane.s3_ii[47:0], u_lane[2].u_lane.s3_ir[47:0], u_lane[2].u_lane.s3_ri[47:0] and 60 more
   * - u_lane[1].u_gate.u_cell
     - clk
     - 0.995
     - 642 and 17 gates
     - 0.291
     - 0.427
     - 1.122
     - 0.538
     - u_lane[1].u_lane.s3_ii[47:0], u_lane[1].u_lane.s3_ir[47:0], u_lane[1].u_lane.s3_ri[47:0] and 60 more
   * - u_lane[1].u_buf_gate.u_cell
     - clk
     - 0.602
     - 32 and 83 gates
     - 0.062
     - 0.156
     - 0.027
     - 0.021
     - u_lane[1].u_lane.rd_data[31:0]
   * - u_lane[2].u_buf_gate.u_cell
     - clk
     - 0.602
     - 32 and 83 gates
     - 0.061
     - 0.142
     - 0.026
     - 0.021
     - u_lane[2].u_lane.rd_data[31:0]
   * - u_lane[0].u_buf_gate.u_cell
     - clk
     - 0.602
     - 32 and 83 gates
     - 0.061
     - 0.130
     - 0.028
     - 0.021
     - u_lane[0].u_lane.rd_data[31:0]
   * - u_recip_gate.u_cell
     - clk
     - 0.602
     - 382
     - 0.005
     - 0.115
     - 0.258
     - 0.272
     - u_recip.high_q3[25:0], u_recip.low_q3[32:8], u_recip.frac_q1[23:0] and 24 more
   * - u_hmem[3].u_q_gate.u_cell
     - clk
     - 0.180
     - 64
     - 0.086
     - 0.009
     - 0.027
     - 0.007
     - u_hmem[3].q[63:0]
   * - u_lane[0].u_lane.clockgate$_95
     - u_lane[0].u_gate.u_cell
     - 0.709
     - 16
     - 0.192
     - 0.009
     - 0.021
     - 0.010
     - u_lane[0].u_lane.acc_im[7:0], u_lane[0].u_lane.acc_re[39:32]
   * - u_amem[1].u_q_gate.u_cell
     - clk
     - 0.175
     - 64
     - 0.049
     - 0.009
     - 0.023
     - 0.010
     - u_amem[1].q[63:0]
   * - u_seq.clockgate$_5
     - clk
     - 1.000
     - 16
     - 0.125
     - 0.008
     - 0.021
     - 0.017
     - u_seq.cycle_count[15:0]
   * - u_seq.clockgate$_6
     - clk
     - 1.000
     - 16
     - 0.000
     - 0.008
     - 0.019
     - 0.019
     - u_seq.cycle_count[31:16]
   * - u_lane[1].u_lane.clockgate$_95
     - u_lane[1].u_gate.u_cell
     - 0.677
     - 16
     - 0.183
     - 0.007
     - 0.019
     - 0.009
     - u_lane[1].u_lane.acc_im[7:0], u_lane[1].u_lane.acc_re[39:32]
   * - u_hmem[1].u_q_gate.u_cell
     - clk
     - 0.171
     - 64
     - 0.081
     - 0.007
     - 0.027
     - 0.007
     - u_hmem[1].q[63:0]
   * - u_lane[2].u_lane.clockgate$_95
     - u_lane[2].u_gate.u_cell
     - 0.590
     - 16
     - 0.174
     - 0.007
     - 0.017
     - 0.008
     - u_lane[2].u_lane.acc_im[7:0], u_lane[2].u_lane.acc_re[39:32]
   * - u_hmem[0].u_q_gate.u_cell
     - clk
     - 0.171
     - 64
     - 0.082
     - 0.006
     - 0.028
     - 0.007
     - u_hmem[0].q[63:0]
   * - u_lane[2].u_lane.clockgate$_97
     - u_lane[2].u_gate.u_cell
     - 0.590
     - 16
     - 0.077
     - 0.006
     - 0.014
     - 0.010
     - u_lane[2].u_lane.acc_im[39:24]
   * - u_lane[2].u_lane.clockgate$_96
     - u_lane[2].u_gate.u_cell
     - 0.590
     - 16
     - 0.274
     - 0.006
     - 0.022
     - 0.006
     - u_lane[2].u_lane.acc_im[23:8]
   * - u_lane[2].u_lane.clockgate$_93
     - u_lane[2].u_gate.u_cell
     - 0.590
     - 16
     - 0.288
     - 0.006
     - 0.022
     - 0.006
     - u_lane[2].u_lane.acc_re[15:0]
   * - Other 578 gates
     -
     - 0.045
     - 8,006
     - 0.012
     - 0.393
     - 0.736
     - 0.321
     -
   * - All 598 gates
     -
     - 0.308
     - 11,693
     - 0.060
     - 3.765
     - 5.740
     - 3.452
     -

The inferred gates do their work: the 578 below the top twenty open on
4.5% of cycles, for 1.2% new values. The four instantiated gates at the top
do not. The rate unit gate is enabled by ``core_busy`` and each lane gate
by ``busy_lanes``, so both stay open through the whole decision, while
their registers take a new value on 1.6% and 28% of cycles. The
reciprocal unit gate follows ``busy_select`` and opens on 60% of cycles for
registers that change on 0.5%.

4 Registers Behind No Gate
==========================

The 2,860 registers of the table below take every edge of their clock. A
unit's own buffers are the clock buffers that serve only such registers of
that unit.

.. list-table:: Registers behind no gate, mW
   :header-rows: 1

   * - Unit
     - Clock
     - Registers
     - New values
     - Registers' power
     - Own buffers
     - Idle clocking
   * - Sequencer, Gram tiler
     - clk
     - 559
     - 0.045
     - 0.690
     - 0.208
     - 0.636
   * - Sequencer, phases
     - clk
     - 282
     - 0.038
     - 0.349
     - 0.085
     - 0.323
   * - Sequencer, selection controller
     - clk
     - 512
     - 0.029
     - 0.608
     - 0.136
     - 0.592
   * - Commit unit
     - clk
     - 1,217
     - 0.041
     - 1.492
     - 0.668
     - 1.391
   * - Registers (csr)
     - clk_reg
     - 162
     - 0.000
     - 0.096
     - 0.044
     - 0.097
   * - Channel input
     - clk
     - 71
     - 0.014
     - 0.081
     - 0.027
     - 0.083
   * - Result output
     - clk
     - 37
     - 0.000
     - 0.042
     - 0.017
     - 0.044
   * - Channel bank 0
     - clk
     - 1
     - 0.204
     - 0.002
     - 0.000
     - 0.001
   * - Channel bank 1
     - clk
     - 1
     - 0.204
     - 0.002
     - 0.000
     - 0.001
   * - Channel bank 2
     - clk
     - 1
     - 0.223
     - 0.002
     - 0.000
     - 0.001
   * - Channel bank 3
     - clk
     - 1
     - 0.223
     - 0.002
     - 0.000
     - 0.001
   * - Gram bank 0
     - clk
     - 1
     - 0.038
     - 0.001
     - 0.000
     - 0.001
   * - Gram bank 1
     - clk
     - 1
     - 0.041
     - 0.001
     - 0.000
     - 0.001
   * - Inverse bank 0
     - clk
     - 1
     - 0.007
     - 0.001
     - 0.000
     - 0.001
   * - Inverse bank 1
     - clk
     - 1
     - 0.008
     - 0.001
     - 0.000
     - 0.001
   * - Top level and resets
     - clk
     - 12
     - 0.005
     - 0.012
     - 0.023
     - 0.012
   * - Total
     -
     - 2,860
     - 0.036
     - 3.381
     - 1.208
     - 3.188

They are of two kinds. 1,819 registers are written on every cycle in the
RTL and have no enable to gate (``$_DFF_P_`` and two ``$_SDFF_PP0_``):
1,169 in the commit unit, 622 in the sequencer and 28 elsewhere. The other
1,041 have an enable, but in groups below the 16 bits that synthesis needs
before it gives them a gate (``SYNTH_GATE_BITS``), or with a late enable,
so each holds its value through a multiplexer on every edge. The register
block's byte-wide write enables, the sequencer's list and table entries
and the stream skid buffers are of this kind. Synthesis reported 1,024
enabled bits without a gate, 863 in small groups and 161 with a late
enable, and the netlist's names give 1,041.

5 Macro Accesses
================

Reads and writes are counted from the chip enable and write enable pins of
each macro. Every write of the schedule asserts the chip enable too, so
reads are the enabled cycles less the written ones. The counts are per
decision, and the schedule's figures follow the block specification
(Section 5) at 32 candidates, 16 selected users and three lanes, with
each word read once a pass. The table below gives them with the power of
each macro and its gates.

.. list-table:: Macro accesses a decision and macro power, mW
   :header-rows: 1

   * - Bank
     - Reads
     - Writes
     - Schedule's reads
     - Reads beyond
     - Macro, Liberty
     - Macro, added
     - Gates and buffers
     - Output register
   * - Channel bank 0 (fakeram_256x64)
     - 5,728
     - 256
     - 5,728
     - 0
     - 0.617
     - 2.000
     - 0.011
     - 0.028
   * - Channel bank 1 (fakeram_256x64)
     - 5,728
     - 256
     - 5,728
     - 0
     - 0.614
     - 2.000
     - 0.012
     - 0.027
   * - Channel bank 2 (fakeram_256x64)
     - 6,048
     - 256
     - 6,048
     - 0
     - 0.639
     - 2.000
     - 0.009
     - 0.030
   * - Channel bank 3 (fakeram_256x64)
     - 6,048
     - 256
     - 6,048
     - 0
     - 0.637
     - 2.000
     - 0.013
     - 0.027
   * - Gram bank 0 (fakeram_256x64)
     - 1,422
     - 128
     - with the pair
     -
     - 0.253
     - 2.000
     - 0.004
     - 0.006
   * - Gram bank 1 (fakeram_256x64)
     - 1,705
     - 144
     - with the pair
     -
     - 0.277
     - 2.000
     - 0.004
     - 0.007
   * - Gram banks, pair
     - 3,127
     - 272
     - 3,112
     - 15
     -
     -
     -
     -
   * - Inverse bank 0 (fakeram7_128x64)
     - 4,860
     - 408
     - 2,570
     - 2,290
     - 0.553
     - 1.200
     - 0.010
     - 0.019
   * - Inverse bank 1 (fakeram7_128x64)
     - 5,883
     - 372
     - 3,381
     - 2,502
     - 0.629
     - 1.200
     - 0.013
     - 0.023

The writes are those of the schedule exactly: 1,024 channel words, the 272
Gram words on or above the diagonal and the 780 inverse words of 16
commits. The channel banks read exactly the 23,552 words of the 192 upper
pass tiles. The Gram banks read 15 words more than the schedule, one a
commit from the second on, where the recompute fetches the winner's
G[k][k] again with its g.

The inverse banks read 10,743 words a decision where the schedule's passes
need 5,951. A word holds two entries, and the broadcast of A to the lanes
and the commit unit's inner products read one word for every entry, so
each word is read twice and half of each read is thrown away. The
recompute reads every word of a pair of rows once, but for an odd set size
it also reads the missing last row. The 4,792 reads beyond the schedule
cost 2.74 pJ each in the macro's Liberty view, 0.38 mW on the workload,
and their output register loads 0.02 mW more.

6 Hold and Repair Buffers
=========================

The repair added 3,664 hold buffers, 15 of them delay cells, 3,084 other
buffers and 207 port buffers. The table below gives the hold buffers by
the pins that their chain ends on, and the others by kind.

.. list-table:: Buffers added by repair, mW
   :header-rows: 1

   * - Group
     - Cells
     - Power
     - Share
   * - Hold buffers to data inputs
     - 1,010
     - 0.011
     - 0.0%
   * - Hold buffers to scan and data inputs
     - 31
     - 0.001
     - 0.0%
   * - Hold buffers to scan inputs
     - 2,623
     - 0.085
     - 0.2%
   * - Hold buffers, all
     - 3,664
     - 0.098
     - 0.3%
   * - Hold buffers, delay cells among them
     - 15
     - 0.000
     - 0.0%
   * - Port buffers, input
     - 122
     - 0.001
     - 0.0%
   * - Port buffers, output
     - 77
     - 0.000
     - 0.0%
   * - Port buffers, scan_out
     - 8
     - 0.003
     - 0.0%
   * - Repair buffers, load_slew
     - 6
     - 0.003
     - 0.0%
   * - Repair buffers, rebuffer
     - 3,078
     - 0.609
     - 1.6%

The hold buffers cost 0.10 mW, 0.3% of the total. Most sit on scan hops,
whose scan inputs move with the data of the register before them in the
chain even while scan_en is 0. The 3,084 buffers that repair added for
timing and slew cost 0.61 mW.

7 Causes
========

The largest item, the 14.4 mW that the configuration adds to the macros,
is fixed, and only fewer macros would lower it. The clock trunk (1.18 mW) and
the logic (4.71 mW, 3.25 mW of it in the lanes' multipliers and adders)
follow from the work the block does. The causes below are in the order of
the saving each one bounds. Each bound takes the registers' clock energy
on the cycles that they need no edge, at 1.192 µW for a register clocked on
every cycle, and the buffers below the gate in the same proportion. No
bound counts the gates and enable logic that a fix would add, and none
overlaps another, so together they bound the saving at 8.2 mW, about 21% of
the total.

1. Commit unit pipeline without enables, at most 1.95 mW. Its 1,169
   ``$_DFF_P_`` registers take every clk edge, but the unit's stages hold
   valid data on 4.5% to 5.2% of cycles:

   .. code-block:: text

      Unit          Clock  Registers  New values  Registers' power  Own buffers  Idle clocking
      Commit unit   clk    1,217      0.041       1.492             0.668        1.391

      u_commit.valid_1$_DFF_P_.D      {7.09366e+06 0.0445533}
      u_commit.issue_valid$_DFF_P_.D  {1.81738e+06 0.0517009}

   Clocking them only on valid cycles bounds the saving at 1.32 mW in the
   registers and 0.63 mW in the unit's own buffers. Enables from the stage
   valid flags would let synthesis gate them.

2. Rate unit gate open through the whole decision, at most 1.88 mW. Its
   896 registers right behind the gate, 698 of them without an enable
   (the multiplier products, the shifter, the log units and the level
   pipeline), take a new value on 1.6% of cycles, and the level pipeline
   holds valid data on 9.0% of cycles:

   .. code-block:: text

      Gate                Above  Open   Registers          New values  Gate and buffers  Registers' power  Idle clocking
      u_rate_gate.u_cell  clk    0.999  896 and 182 gates  0.016       1.230             1.064             1.050

      u_rate.lv_valid[1]$_DFF_P_.D    {8.03166e+06 0.0895831}
      u_rate.tail_valid[0]$_DFF_P_.D  {2.18086e+07 0.0117042}

   Clocking the 698 on valid cycles alone bounds the saving at 0.76 mW in
   the registers, and the gate's 192 buffers, 1.23 mW, could fall by at most
   1.12 mW. The buffers also feed the 182 gates below, so the tree's share
   is the loosest figure of this record.

3. Lane gates open through the whole decision, at most 1.28 mW. Each lane
   gate follows ``busy_lanes`` and opens on 99.5% of cycles, while the
   lane's pipeline holds an operation on 71%, 68% and 59% of cycles in
   lanes 0, 1 and 2. The inferred gates of the accumulators already open on
   exactly those fractions:

   .. code-block:: text

      Gate                     Above  Open   Registers         New values  Gate and buffers  Registers' power  Idle clocking
      u_lane[0].u_gate.u_cell  clk    0.995  645 and 17 gates  0.287       0.559             1.124             0.544

      u_lane[0].u_lane.s1_valid$_DFF_P_.D  {1.79393e+07 0.709398}
      u_lane[2].u_lane.s1_valid$_DFF_P_.D  {1.79393e+07 0.590123}

   Clocking the 642 or 643 registers of each lane that have no enable only
   with a valid operation bounds the saving at 0.77 mW in the registers and
   0.51 mW in the buffers below the three gates.

4. Enabled registers left without a gate, at most 1.14 mW. The 1,041
   registers of Section 4 that hold their value through a multiplexer lose
   1.14 mW of idle clocking, 0.87 mW of it in the sequencer:

   .. code-block:: text

      Unit                             Clock  Registers  New values  Registers' power  Own buffers  Idle clocking
      Sequencer, Gram tiler            clk    559        0.045       0.690             0.208        0.636
      Sequencer, selection controller  clk    512        0.029       0.608             0.136        0.592

   The rows hold the sequencer's registers of both kinds. A smaller
   ``SYNTH_GATE_BITS`` would gate more of them, at the cost of more gates
   and more skew between the branches of one enable (run closure-2). The
   bound counts a register's edges on the cycles it takes
   no new value, so real enables save less.

5. Sequencer pipeline without enables, at most 1.11 mW. Its 622
   registers without an enable lose 0.68 mW of idle clocking, and the
   sequencer's own buffers, 0.43 mW, also serve the registers of cause 4.
   No single valid flag covers them, so only the bound on new values is
   given.

6. Inverse bank reads beyond the schedule, at most 0.40 mW. Each inverse
   word is read once for each of its two entries:

   .. code-block:: text

      Bank                              Reads  Writes  Schedule's reads  Reads beyond  Macro, Liberty
      Inverse bank 0 (fakeram7_128x64)  4,860  408     2,570             2,290         0.553
      Inverse bank 1 (fakeram7_128x64)  5,883  372     3,381             2,502         0.629

   Holding the other half of a word for the next cycle would save 0.38 mW
   in the macros and 0.02 mW in their output registers, less the 32
   registers that it needs. Under the typical views a read costs the same
   as any other clock edge of the macro, so the bound is only as good as
   those views.

7. Reciprocal unit gate on the selection phase, at most 0.38 mW. Its 382
   registers, none with an enable, take a new value on 0.5% of cycles and
   hold valid data on 1.2%:

   .. code-block:: text

      Gate                 Above  Open   Registers  New values  Gate and buffers  Registers' power  Idle clocking
      u_recip_gate.u_cell  clk    0.602  382        0.005       0.115             0.258             0.272

      u_recip.valid_q[0]$_DFF_P_.D  {7.97303e+06 0.0116744}

   Clocking them only with valid data bounds the saving at 0.27 mW in the
   registers and 0.11 mW in the gate and its buffers.

8. Hold buffers, at most 0.10 mW. The 3,664 hold buffers cost 0.098 mW, of
   which 0.085 mW on the scan hops:

   .. code-block:: text

      Group                        Cells  Power  Share
      Hold buffers to scan inputs  2,623  0.085  0.2%
      Hold buffers, all            3,664  0.098  0.3%

   They are not worth removing for power.

Every fix above changes enables or the reading of a word inside the block,
never the port timing, so the bench's 33,546 cycles a decision must stay
exact. None was tried.

8 Estimates and Not Checked
===========================

Sign-off notes that the activity comes from a run without cell delays, so
glitch power is left out, and that the power of fakeram7_128x64 and
fakeram_256x64 is only what Liberty and ``macro_mw`` state. The macros'
views are typical only and charge the same energy for every clock edge,
read or write. The 14.4 mW that the configuration adds is not a figure of
the layout. The multipliers of the lanes, the rate unit and the commit unit
would add glitch power to the 4.71 mW of logic. Every figure is at TT, on
one workload, with sign-off's own parasitics.

The clock energy of a register, 1.21 fJ a cycle, is the median of the 658
registers that held their value on a running clock throughout the
workload, and it is applied to all registers. For 99% of those 658 it lies
within 18% of the median. Reads and writes come from the static
probabilities of the chip enable and write enable, which change only at
clock edges in a simulation without delays. The write counts equal the
schedule's exactly. The report reads a folder of the power check alone,
and was not run on that of a whole sign-off. The rebuild's layout was not
compared byte for byte with that of release 1.0.1, but it gives the same
power.
