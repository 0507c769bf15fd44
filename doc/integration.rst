.. ===========================================================================
.. integration.rst    Ilish-MUS integration notes
.. ===========================================================================

=============================
Ilish-MUS Integration Notes
=============================

1 Placement in the Chip
=======================

Ilish-MUS is one flat hard macro per 100 MHz carrier, four in the chip. The
channel estimator sits next to its west edge, and the result consumer and
the AXI4-Lite interconnect reach its east edge. ``make handoff`` builds the
hand-off views of the final layout into one folder, listed in the table
below.

.. list-table:: Hand-off views
   :header-rows: 1

   * - File
     - Contents
   * - ``ilish_mus.gds``, ``ilish_mus.def``
     - Layout, M1 to M7
   * - ``ilish_mus.lef``
     - Abstract: pins, M1 to M6 blocked over the die, M7 blocked outside
       the reserved bands
   * - ``ilish_mus_ss.lib``, ``ilish_mus_tt.lib``, ``ilish_mus_ff.lib``
     - Timing models at SS, TT and FF, each written with only its own
       corner loaded
   * - ``ilish_mus.v``, ``ilish_mus.spef``
     - Final netlist and its extracted parasitics at the nominal corner
   * - ``ilish_mus_func.sdc``, ``ilish_mus_shift.sdc``
     - Block constraints of both modes

The timing models were written from the functional constraints without the
driving cell on the inputs, so that no driver is counted into the arcs
twice at chip level. The models include the block's clock tree. The macros
have typical views only, so arcs through them carry the block's 10%
derate at every corner.

2 Clocks
========

The chip's clock controller divides clk_reg from clk, so both clocks must
reach the block with their rising edges aligned. The block's timing allows
at most 20 ps of skew between the clk and clk_reg pins, in either
direction. The SDC adds those 20 ps to the setup and hold uncertainty of
every path between the two domains, so a larger skew at the pins can break
transfers that pass at block level. Balance the two chip-level trees to
this figure and check it in chip timing.

3 Resets
========

Both resets are active low and may be asserted asynchronously. The minimum
lengths are 16 clk cycles for rst_n and 8 clk_reg cycles for rst_reg_n, with
both clocks running. A lone rst_reg_n keeps the AXI4-Lite responses that
were owed and gives them with SLVERR afterwards, so a master that stays out
of reset is never left waiting. The AXI4-Lite master must be reset whenever
both block resets are asserted together, because that clears those owed
responses. A lone rst_n closes an open result packet with an error summary
beat and discards the rest of an open channel packet. The channel source
and the result sink need not be reset with the block.

4 Power
=======

The block's supply pins are its M7 straps (VDD and VSS). The chip's M8 grid
crosses them at a pitch of 20 µm, and the block's static IR-drop figure is
computed with feed points where such a grid crosses the M7 straps. The
block's own drop is held to 3% per rail. The chip grid's drop down to M8
adds to it, so the chip must keep its own share out of its total budget.
The figure counts 2.0 mW for each fakeram_256x64 and 1.2 mW for each
fakeram7_128x64 on top of the macros' Liberty power.

5 Routing Over the Block
========================

The block uses M1 to M7. One third of the M7 tracks, spread evenly across
the width, carry nothing of the block and are free for the chip's carrier
buses, and M8 and M9 are free except for the chip's own grid. Counted from
the block's west edge, the first 32 of every 96 M7 tracks are reserved, so
a band of 2.048 µm is open every 6.144 µm. The LEF abstract leaves these
bands free of obstruction over the block's full height.

6 Timing at the Ports
=====================

The port budgets assume the outside delays of the table below, each against
the mean clock arrival at the port registers. Inputs are driven as by a
BUFx4_ASAP7_75t_R and outputs see 10 fF.

.. list-table:: Outside delays
   :header-rows: 1

   * - Interface
     - Clock
     - Outside delay
   * - Channel stream
     - clk
     - 360 ps
   * - Result stream
     - clk
     - 410 ps
   * - AXI4-Lite and csr_irq
     - clk_reg
     - 1,020 ps
   * - Scan ports, functional mode
     - clk
     - 500 ps
   * - Every data and scan port, shift mode
     - 100 MHz shift clock
     - 4 ns
