.. ===========================================================================
.. interface.rst    Ilish-MUS ports, packets and registers
.. ===========================================================================

==============================
Ilish-MUS Interface
==============================

1 Ports
=======

Ilish-MUS has a channel stream in, a result stream out, an AXI4-Lite
register slave, two clocks with their resets, and the scan ports. The table
below lists every port.

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - clk
     - in
     - 1
     -
     - Core clock, 1,105.92 MHz in release 2.0.1 (983.04 MHz in the specification)
   * - clk_reg
     - in
     - 1
     -
     - Register clock, clk divided by two, rising edges aligned with clk
   * - rst_n
     - in
     - 1
     -
     - Core reset, active low, asynchronous assertion
   * - rst_reg_n
     - in
     - 1
     -
     - Register reset, active low, asynchronous assertion
   * - chan_tdata
     - in
     - 64
     - clk
     - Two channel entries, the even antenna in bits 31:0
   * - chan_tvalid, chan_tlast
     - in
     - 1
     - clk
     - AXI4-Stream slave
   * - chan_tready
     - out
     - 1
     - clk
     - AXI4-Stream slave
   * - res_tdata
     - out
     - 32
     - clk
     - Result beat
   * - res_tvalid, res_tlast
     - out
     - 1
     - clk
     - AXI4-Stream master
   * - res_tready
     - in
     - 1
     - clk
     - AXI4-Stream master
   * - csr_awaddr, csr_araddr
     - in
     - 8
     - clk_reg
     - AXI4-Lite byte addresses
   * - csr_awvalid, csr_wvalid, csr_bready, csr_arvalid, csr_rready
     - in
     - 1
     - clk_reg
     - AXI4-Lite handshakes
   * - csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid
     - out
     - 1
     - clk_reg
     - AXI4-Lite handshakes
   * - csr_wdata
     - in
     - 32
     - clk_reg
     - Write data
   * - csr_wstrb
     - in
     - 4
     - clk_reg
     - Byte enables, honoured
   * - csr_bresp, csr_rresp
     - out
     - 2
     - clk_reg
     - OKAY (00) or SLVERR (10)
   * - csr_rdata
     - out
     - 32
     - clk_reg
     - Read data
   * - csr_irq
     - out
     - 1
     - clk_reg
     - Interrupt, level, IRQ_STATUS.DONE and CTRL.IRQ_ENABLE
   * - scan_en
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - scan_in
     - in
     - 8
     -
     - Chains 0 to 6 on clk, chain 7 on clk_reg
   * - scan_out
     - out
     - 8
     -
     - Chain outputs

2 Channel Packet
================

A channel packet carries N users of 64 antennas, user by user, in N · 32
beats. Beat t holds user t div 32 and antennas 2 (t mod 32) and
2 (t mod 32) + 1. Each entry is a signed 16-bit I in bits 15:0 and a signed
16-bit Q in bits 31:16, with 15 fraction bits, and the even antenna stands
in bits 31:0 of the beat. tlast marks beat 32 N - 1.

The core takes its configuration (CANDIDATES, MAX_USERS, NOISE_POWER,
POWER_BUDGET, SCHUR_FLOOR, MIN_GAIN and CTRL.STOP_RULE) from the registers
in the cycle in which it accepts a packet's first beat, that is the cycle
that ends with the accepting clk edge. It accepts a first beat only in a
cycle in which CTRL.ENABLE is 1 and after the previous result packet has
been sent completely. A register write whose csr_bvalid rises on the
accepting edge is therefore not seen by that packet, and one whose
csr_bvalid rose on an earlier edge is. A packet that has started is
consumed to its tlast whatever ENABLE or a register reset does later, and
while the source keeps chan_tvalid high the port takes one beat a cycle, so
the load of N users takes 32 N cycles.

A packet is in error when N is outside 1 to 32, when tlast comes before
beat 32 N - 1, or when beat 32 N - 1 has no tlast. It is consumed up to and
including its tlast, no selection runs, and the result packet is one
summary beat with ERROR set.

3 Result Packet
===============

A result packet has 2 · count + 1 beats. The users come in the order in
which they were selected, each as the two beats below, and a summary beat
with tlast ends the packet.

.. list-table:: Result beats
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - User, first
     - 31:16
     - Rate, unsigned Q6.10 bit/s/Hz
   * -
     - 4:0
     - User index
   * - User, second
     - 31:0
     - Power, unsigned, in the unit of POWER_BUDGET
   * - Summary
     - 31
     - ERROR
   * -
     - 30:29
     - STOP_REASON, how the selection ended
   * -
     - 28:24
     - Count of selected users, 0 to 16
   * -
     - 19:0
     - Sum rate, unsigned Q10.10

Bits not listed are 0. K_eff = min(MAX_USERS, N, 16) bounds the count, and
MAX_USERS = 0 gives a summary beat with count 0, STOP_REASON 00 and no
error. A low res_tready holds the block, and res_tdata and res_tlast stay
stable while res_tvalid is high and res_tready low.

STOP_REASON takes the codes in the table below. A count check comes before
every step, so a selection that reaches K_eff ends there with 00 and no
further step is evaluated. A step that has no candidate above its floor
reports 01 even when the stop rule is on, because the rule then has no best
candidate to compare.

.. list-table:: STOP_REASON codes
   :header-rows: 1

   * - Code
     - The selection ended because
   * - 00
     - The count reached K_eff (K_eff = 0 included), or the packet is in
       error. ERROR tells the two apart. Every error summary is
       0x8000_0000, including the one that closes a result packet after a
       lone rst_n.
   * - 01
     - No remaining candidate has a Schur complement above its floor.
   * - 10
     - The stop rule ended it (specification, section 1.1), MIN_GAIN = 0
       included.
   * - 11
     - Never produced.

4 Registers
===========

The registers sit on clk_reg at byte addresses that are multiples of four.
The table below gives the register map.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
   * - 0x00
     - CTRL
     - 0 ENABLE, 1 STOP_RULE, 2 IRQ_ENABLE
     - RW
     - 0x0000_0000
   * - 0x04
     - STATUS
     - 0 BUSY, 1 LAST_ERROR
     - RO
     - 0x0000_0000
   * - 0x08
     - CANDIDATES
     - 5:0 N
     - RW
     - 0x0000_0020
   * - 0x0C
     - MAX_USERS
     - 4:0 K
     - RW
     - 0x0000_0010
   * - 0x10
     - NOISE_POWER
     - 31:0 σ²
     - RW
     - 0x0000_1000
   * - 0x14
     - POWER_BUDGET
     - 31:0 P
     - RW
     - 0x0010_0000
   * - 0x18
     - SCHUR_FLOOR
     - 4:0 F
     - RW
     - 0x0000_0008
   * - 0x1C
     - LAST_RESULT
     - 31:0 the last summary beat
     - RO
     - 0x0000_0000
   * - 0x20
     - LAST_CYCLES
     - 31:0 clk cycles of the last decision
     - RO
     - 0x0000_0000
   * - 0x24
     - IRQ_STATUS
     - 0 DONE
     - RW1C
     - 0x0000_0000
   * - 0x28
     - ID
     - 31:16 0x1D5E, 15:8 version 0x03, 3:0 LANES
     - RO
     - 0x1D5E_030\ *L*
   * - 0x2C
     - MIN_GAIN
     - 15:0 gain, unsigned Q6.10 bit/s/Hz
     - RW
     - 0x0000_0000

BUSY is set from the first beat of a packet until its summary beat has been
accepted. It shows the core's state, so a lone rst_reg_n leaves it set
while a decision runs, and it stays 0 while the channel port discards beats
after a lone rst_n. LAST_RESULT holds all 32 bits of the last decision's
summary beat, STOP_REASON included, and LAST_ERROR is its bit 31, the ERROR
bit, so the two always change together. LAST_CYCLES is the difference
between the clk edges that accept the summary beat and the first channel
beat (33,546 on the workload at three lanes). DONE is set when a decision's
summary beat is accepted. MIN_GAIN is the gain in sum rate that the stop
rule asks of every user after the first (specification, section 1.1), and
it has no effect while STOP_RULE is 0.

The status registers follow the core with the latencies below, counted from
the clk edges that accept the first channel beat and the summary beat.

.. list-table:: Status latencies
   :header-rows: 1

   * - Change
     - Seen from
   * - BUSY reads 1
     - A read accepted two or more clk edges after the first beat's edge
   * - BUSY reads 0
     - A read accepted after the summary's edge
   * - DONE, LAST_RESULT with LAST_ERROR, and LAST_CYCLES take their new
       values, and csr_irq rises
     - The first rising clk_reg edge at least two clk edges after the
       summary's edge

Version 0x02 of the ID register (release 1.2) added MIN_GAIN, and version
0x03 (release 1.3) adds STOP_REASON. A later version keeps everything that
an earlier one has, so software that needs a feature tests for a version of
at least the one that added it.

Bits not listed read 0 and ignore writes. A write honours csr_wstrb, so
csr_wstrb[0] writes MIN_GAIN bits 7:0 and csr_wstrb[1] bits 15:8. An
address of 0x30 or above is not in the map. It reads 0 and answers SLVERR,
and a write to it changes nothing and answers SLVERR. Writes to read-only
registers are ignored with OKAY.

5 Concurrent Requests
=====================

The table below gives the outcome wherever two requests meet on one
address or resource.

.. list-table:: Outcomes of concurrent requests
   :header-rows: 1

   * - Case
     - Outcome
   * - AXI4-Lite write address and write data
     - Accepted in either order or together. One write is outstanding at a
       time, and the next is accepted after its response.
   * - A read and a write of one register accepted in the same clk_reg
       cycle
     - The read returns the value from before the write, and csr_rvalid is
       asserted in the next cycle. csr_bvalid is asserted two cycles after
       the later of the write's address and data is accepted, when the
       register takes the new value. A read accepted one cycle after the
       write also returns the value from before it, and its csr_rvalid is
       asserted together with csr_bvalid.
   * - A write of 1 to DONE in the cycle in which the core sets DONE
     - DONE stays set.
   * - A register write during a decision
     - The register changes at once. The running decision keeps the
       configuration sampled at its first beat, and the next packet uses
       the new value, so a write of STOP_RULE or MIN_GAIN cannot change
       how the running decision stops or the STOP_REASON that it reports.
   * - A write of MIN_GAIN during a decision
     - MIN_GAIN changes at once and reads the new value. The running
       decision keeps the MIN_GAIN sampled at its first beat, and the new
       value takes effect from the next packet's first beat.
   * - A read and a write of MIN_GAIN accepted in the same clk_reg cycle
     - The read returns the value from before the write, as for the other
       read-write registers.
   * - Clearing ENABLE during a packet or decision
     - The packet and its decision complete. No further packet is
       accepted.
   * - A register write or a register reset that acts on the clk edge
       that accepts a first beat
     - The packet takes ENABLE and the configuration from before the write
       or reset. It is consumed to its tlast and decided with that
       configuration.
   * - A channel packet while a decision or result is in progress
     - chan_tready stays low until the summary beat has been accepted.
   * - rst_n alone during a channel packet
     - The decision is dropped. After the reset the channel port accepts
       and discards beats through the next tlast.
   * - rst_n alone during a decision before any result beat
     - The decision is dropped and no result packet is sent. A result
       packet is open from the transfer of its first beat, so a first beat
       that was presented but not taken is withdrawn by the reset, and no
       closing beat follows.
   * - rst_n alone during a result packet
     - After the reset the result port sends one summary beat
       0x8000_0000 (ERROR set, STOP_REASON 00) with tlast, which closes
       the open packet. That beat belongs to no decision, so LAST_RESULT,
       LAST_CYCLES, LAST_ERROR and DONE keep their values.
   * - rst_reg_n alone during a decision
     - The registers return to their reset values, so MIN_GAIN reads 0.
       The decision completes with the configuration sampled at its first
       beat, MIN_GAIN included. A decision whose summary beat is accepted
       after the 2nd rising clk_reg edge after rst_reg_n is asserted has
       its LAST_RESULT, LAST_CYCLES and DONE recorded after the reset. One
       whose summary beat is accepted by then is recorded before the reset
       and cleared with the registers.
   * - rst_reg_n alone with a write or read response owed
     - After the reset the response is given with SLVERR (and read data
       0). The write itself is lost. A write of which only the address or
       only the data was accepted takes its other half after the reset and
       is answered with SLVERR, without being written.
   * - rst_n and rst_reg_n together
     - Everything returns to reset, including the flags that carry the
       cases above across a lone reset: the discard of an open channel
       packet, the closing beat of an open result packet, the record kept
       for a decision and the owed responses. The channel source, the
       result sink and the AXI4-Lite master must therefore be reset, or
       drop their open packets and transfers, whenever both resets are
       asserted together. Through a lone rst_n the source and the sink must
       stay out of reset and keep their packets.

6 Resets
========

The table below gives what each reset does and its timing, in cycles of the
domain's own clock.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Scope
     - Outputs at reset value
     - Minimum length
   * - rst_n
     - Core: streams, lanes, units, sequencer
     - From the 4th rising clk edge after assertion
     - 16 clk cycles
   * - rst_reg_n
     - Registers and the AXI4-Lite slave
     - From the 4th rising clk_reg edge after assertion
     - 8 clk_reg cycles

Until then an output can still show the value it had, for example a
res_tvalid or csr_rvalid that was high. Up to the 3rd rising edge after the
assertion the ports still accept transfers, which count as made before the
reset. A channel or result beat then belongs to the open packet, and an
AXI4-Lite response still owed on the 4th edge is given with SLVERR after
the reset. From the 4th edge no port of the domain accepts a transfer until
its internal reset has ended.

The first transfer after a reset can be presented in the first cycle after
the pin is released. The AXI4-Lite port accepts it on the 4th rising
clk_reg edge after the release, and the channel port, with ENABLE set, on
the 5th rising clk edge.

Nothing of a selection that a reset cut short reaches a later result. The
first decision after a reset of either kind, or of both, reports the
STOP_REASON of its own selection.
