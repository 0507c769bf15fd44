.. ===========================================================================
.. integration.rst    Ilish-MUS integration notes
.. ===========================================================================

=============================
Ilish-MUS Integration Notes
=============================

1 Placement in the Chip
=======================

Ilish-MUS is one flat hard macro per carrier of the radio unit. The channel
estimator sits next to its west edge, and the result consumer and the
AXI4-Lite interconnect reach its east edge. Clocks, resets and scan come in
on the south edge. Inside, the data flows from west to east: the channel
stream enters between the two western macro pairs, the three lanes stand at
the centre, and the reciprocal, rate unit, commit engine, sequencer,
registers and result stream follow towards the east edge.
``make picture-units`` draws the placement with every unit in its own
colour into ``runs/ilish_mus_units.png``.

Release 2.0 is a speed grade of release 1.3, synthesized and laid out anew
for a clk of 1,105.92 MHz in the same outline (214.002 µm by 153.360 µm),
with the same signal pins, pin order and M7 reservation, so it takes
release 1.3's place in the chip. Release 2.0.1 is a new layout of release
2.0 with two mends of the RTL, at the same clocks, outline, pins and M7
reservation. The channel port takes ENABLE and the configuration in the
one cycle that accepts a packet's first beat, so that clearing ENABLE, a
register write or a register reset at that moment can no longer stall the
port or decide the packet with another configuration, and STATUS.LAST_ERROR
is bit 31 of LAST_RESULT, so a lone rst_reg_n clears it (interface
specification, sections 2 and 4). Every other cycle at the ports is
unchanged, and the ID register still reads version 0x03.

A chip that holds release 1.3 or 2.0 takes the new GDS, netlist, SPEF, scan
description and timing models (SS, TT and FF Liberty) of release 2.0.1. The
models are written from the functional constraints with clk at 904.2 ps,
and Section 6 gives the clocks. The LEF abstract keeps release 1.3's size
and origin and each of the 222 signal pins, with its layer, shape and
place, in release 1.3's order. ``make check-pins`` (``checks/lef_pins.py``)
compares the abstract with release 1.3's, which the repository holds as
``lef/ilish_mus_release_1.3.lef``, and ``make signoff`` stops when they
differ. Release 1.3's abstract lists VDD and VSS ahead of the signal pins,
which is no change for the chip. The supply straps are compared with
release 1.3's in Section 4. The obstructions are drawn from the new layout
by the rules of Sections 3 and 5. A third of the M7 tracks stay reserved
for the chip, all of them usable, and the block has nothing on M8 and M9.

Power rises with the clock. Section 4 gives sign-off's power and drop, and
an estimate of the macros' access power at the new clock, of which
sign-off counts only the stated figure. The spares are a new set of 841
spare cells in 42 clusters, placed by the same spare stage on the new
routed database, and none of them is in use (Section 11).

Each table of figures in these notes is written by
``flow/integration_tables.py`` from the hand-off folder, the final clock
reports, the stage logs and the sign-off reports of one run, and its
caption names that run, so the figures of a later run replace them with one
command. The same script checks every figure that the text gives against
that run and stops where one no longer matches.

The table below gives the clk period of that run, its worst slacks, and
the worst slacks of the same layout with clk at release 1.3's period
(Section 6).

.. begin generated signoff by flow/integration_tables.py from sign-off and make signoff-983; do not edit

.. list-table:: Sign-off figures, run record-6 (2143f3f)
   :header-rows: 1

   * - Figure
     - Value
   * - Period of clk
     - 904.2 ps
   * - Worst setup slack, functional mode at SS
     - +15.9 ps
   * - Worst hold slack, functional mode at FF
     - +9.2 ps
   * - Worst setup slack with clk at 1017.2 ps, functional mode at SS
     - +128.9 ps
   * - Worst hold slack with clk at 1017.2 ps, functional mode at FF
     - +9.2 ps

.. end generated signoff

Earlier releases are rebuilt from their own commits. Release 1.0.1 changed
only the hand-off views of release 1.0 (commit e13c071). Its abstract left
every pin clear of obstructions by its layer's spacing, and its timing
models carry the block's derates on every arc, so a chip that took the
models of release 1.0 and derated their clock-to-output arcs must stop
doing so. After release 1.0.1 the M7 obstruction was drawn back from the
reserved bands, so that a chip router can use every reserved track.
Release 1.1 is the base layout of the 1.x releases. Release 1.2 (commit
47f749f) added the MIN_GAIN register at 0x2C and the minimum-gain stop rule
(specification, section 1.1) as an ECO on release 1.1's routed database.
Release 1.2.1 (commit 4e9d390) added spare cells to release 1.2's routed
database. Release 1.3 added the stop reason in bits 30:29 of the summary
beat and of LAST_RESULT (specification, section 1.2), made from those
spares in M1 to M4 and their vias alone. Software that took bits 30:29 of
the summary as 0 must mask them from release 1.3 on.

2 Hand-off Views
================

``make handoff`` builds the views from the final layout into one folder and
checks them. The table below lists them.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 22 24 8 22 24

   * - File
     - Contents
     - Corner
     - Written by
     - Checked by
   * - ``ilish_mus.gds``
     - Layout, M1 to M7
     -
     - GDS merge of the flow
     - Hand-off check, sign-off's drc and lvs
   * - ``ilish_mus.lef``
     - Abstract: size, pins with clk and clk_reg as clock pins,
       obstructions on M1 to M6 and on M7 over the block's own tracks, each
       opened around the pins of its layer, nothing on M8, M9 or the
       implant layers
     -
     - The router's abstract, obstruction and clock pins rewritten by
       ``flow/handoff_lef.py``
     - Hand-off check, and ``make check-pins`` against release 1.3
   * - ``ilish_mus_ss.lib``, ``ilish_mus_tt.lib``, ``ilish_mus_ff.lib``
     - Timing model: setup and hold at the inputs, clock-to-output at the
       outputs, clock tree paths, pin capacitance, leakage
     - SS, TT, FF
     - ``write_timing_model``, one session per corner, in
       ``flow/handoff_views.tcl``
     - Hand-off check, SS and FF against the layout's port timing
   * - ``ilish_mus.v``
     - Final netlist with the scan chains
     -
     - The router
     - Sign-off's equiv and gatesim, the scan flush
   * - ``ilish_mus_ss.spef``, ``ilish_mus_ff.spef``
     - Parasitics of the final layout
     - SS, FF
     - Extraction in each model's session
     - Hand-off check
   * - ``ilish_mus_func.sdc``, ``ilish_mus_shift.sdc``
     - Block constraints of both modes
     -
     - By hand
     - Sign-off's sdc, constrained and slack checks
   * - ``ilish_mus_views.sdc``
     - The functional constraints that the models were written from
     -
     - ``make handoff``
     -
   * - ``ilish_mus_scan.txt``
     - Scan chains: ports, clock, length, order and polarity of every cell
     -
     - ``flow/handoff_scan.py`` from the netlist and the stitch log
     - The generator, the hand-off check and the scan flush
   * - ``ilish_mus.def``
     - Final layout as DEF
     -
     - The router
     - Sign-off

Each timing model is written in a session with only its own corner loaded,
from the functional constraints without ``set_driving_cell``, so that no
driver is counted into the arcs. scan_en is left free in them, so that the
scan ports carry arcs too. Every arc of the models carries the block's
sign-off derates: 1.05 late and 0.95 early on cells and nets, and 1.10 and
0.90 on the SRAM macros, whose typical view stands for every corner. The
setup, hold, pulse width and period arcs take them from the timing itself.
The clock-to-output and clock tree path arcs are written underated and then
scaled, the latest arc of each pair by 1.05 and the earliest by 0.95. No
port path passes through a macro, and cells and nets share one factor, so
the scaled arcs equal the derated paths. Each model states its derates in a
comment at the head of the library.

A clock-to-output table has load points at the pin's own capacitance and at
11.52, 23.04, 46.08 and 92.16 fF, and the delay bends between them, so the
table interpolated at the 10 fF of Section 8 can read a late arc early. The
views session therefore times every output again at that load and with no
clock slew, and where a table falls short of it, moves the two load points
around 10 fF in every row by the difference, up for a late arc and down for
an early one. A difference of more than 2 ps stops the session, since no
bend of a table explains it. In release 2.0.1 this moved 7 SS tables by up
to 0.40 ps, 17 TT tables by up to 0.18 ps and 23 FF tables by up to
0.34 ps. The chip must therefore time the
block's instance with no derate of its own on the model's arcs, for example
with ``set_timing_derate`` of 1.0 on the instance, while its own cells and
nets keep theirs. The kit has one set of extraction rules, so the SS and FF
parasitics are equal, apart from the last digits of a few nets, which the
threaded extraction rounds differently in each session.

The hand-off check (``checks/handoff_check.py``) fails on any of the
following:

* a size of the abstract that differs from the die in the DEF or from the
  outline in the GDS,
* a pin shape of the abstract without an equal pin shape and label in the
  GDS, or a label in the GDS that names no pin of the abstract,
* a pin of the abstract that is not a port of the netlist, or differs in
  direction,
* a part of M1 to M6, of the M7 track spans as far as the wires of their
  outermost tracks, or of the block's own M7 metal, that neither an
  obstruction nor a pin keep-out of Section 3 covers, where M7 metal wider
  than the obstruction's design rule width counts with the further spacing
  that it asks, an M7 obstruction in a reserved band, or any shape on M8 or
  M9,
* a reserved M7 track on which a chip wire of minimum width, over the
  block's full height, comes closer to an M7 obstruction or pin shape than
  the spacing of Section 5,
* an obstruction closer to a pin shape than the spacing that the wider of
  the pin and the obstruction asks (the obstruction's design rule width
  where it has one), or an obstruction on a layer other than M1 to M7 and
  V1 to V6,
* a design rule width of an obstruction that the block's own metal of that
  layer exceeds within the layer's widest spacing of the die's edge,
* a clock port of the constraints whose pin is not ``USE CLOCK``, or a
  ``USE CLOCK`` pin that is no clock port,
* an input without setup and hold, an output without clock-to-output, or a
  model without capacitance or leakage,
* a model whose header does not state the derates of the constraints,
* a port arc of the SS or FF model more than 0.4 ps optimistic or more
  than 10 ps pessimistic, or a clock tree path arc more than 0.25 ps off,
  against OpenSTA on the hand-off netlist and parasitics with the same
  derates.

The last item times every port again from a port delay of 0, at no input
slew and 10 fF of load, and takes the earliest and latest clock arrival at
the registers and macros. The arcs are compared as the models state them.
The table below gives the differences, from the most optimistic arc to the
most pessimistic, with the port and edge at each end. A positive figure is
pessimistic for the chip.

.. begin generated model timing by flow/integration_tables.py from the hand-off check's log; do not edit

.. list-table:: Models less the layout's timing, run record-6 (2143f3f), in ps
   :header-rows: 1

   * - Arcs
     - SS
     - FF
   * - Setup
     - -0.07 (res_tready fall) to +0.26 (scan_en fall)
     - -0.03 (scan_in[3] fall) to +0.18 (scan_en rise)
   * - Hold
     - -0.10 (scan_en rise) to +0.06 (csr_araddr[4] rise)
     - -0.08 (chan_tlast fall) to +0.05 (scan_en fall)
   * - Clock-to-output, latest
     - -0.17 (scan_out[2] fall) to +0.99 (csr_rdata[13] rise)
     - -0.03 (scan_out[4] rise) to +0.66 (chan_tready fall)
   * - Clock-to-output, earliest
     - -0.05 (res_tdata[2] fall) to +0.72 (csr_rdata[24] fall)
     - -0.05 (chan_tready rise) to +0.38 (scan_out[7] rise)
   * - Clock tree paths, model less layout
     - -0.03 (clk rise) to +0.02 (clk fall)
     - -0.03 (clk rise) to +0.04 (clk fall)

.. end generated model timing

The models are written by the router's timer, and the layout is timed by
OpenSTA, as in sign-off. Both reduce every net of the parasitics to the same
pi model, but they reach slightly different effective loads from it, so a
gate's delay can differ by a small fraction of a picosecond between them.
The differences add up along a path, for example along the scan_en buffer
tree, 10 stages deep. The most optimistic arc of the table is the late
clock-to-output arc of scan_out[2] at SS. The differences are inherent to the two timers and
stand. The chip must budget 0.4 ps at the block's ports against the models,
on setup and hold alike, for example as clock uncertainty on the paths to
and from the block. The hand-off check allows the same 0.4 ps of optimism.

Both timers take each input of a gate alone. Where two inputs of one cell
share a net they switch together, and a transistor-level simulation of
AO32x1 with A2 and A3 on one net found its falling output 3.9 ps faster at
FF and 8.3 to 8.7 ps faster at SS than with one input switching, and its
rising output 1.3 to 2.7 ps slower (run handoff-3). Synthesis joins such
inputs where its own timer counts the speed-up, so after synthesis every
cell with two inputs on one net on a path from an input port to the first
register, or from the last register to an output port, is rebuilt from
cells whose inputs are all apart (``flow/shared_inputs.py``, one cell of
fewer inputs or two cells). No port path of the hand-off netlist then
passes such a cell, so the single-input arcs of the models, and the 0.4 ps
budget above, hold for every port. The hand-off check fails on a port path
through a cell with two inputs on one net. Inside the block such cells
remain, and sign-off times them with one input switching, which is
optimistic for hold by up to the figures above for each such cell on a
path. The setup arcs of the
reset pins are not compared, because the layout's timing bounds them by a
maximum delay instead. The TT model is written in the same way and is not
compared.

``make handoff-abstract-check-run`` checks the abstract alone against the
DEF, GDS, netlist and constraints, without the port timing, in a few
seconds.

3 Pins
======

Signal pins are 0.024 µm by 0.084 µm shapes at the die edge, on M4 at the
west and east edges and on M5 at the south edge. The table below gives them
by edge and layer, with the centres of their shapes along the edge, from
north to south and from west to east. The supply pins are the M7 straps of
Section 4.

.. begin generated pins by flow/integration_tables.py from the LEF abstract; do not edit

.. list-table:: Pins by edge and layer, run record-6 (2143f3f)
   :header-rows: 1
   :widths: 10 6 34 8 22

   * - Edge
     - Layer
     - Pins
     - Shapes
     - Centres (µm)
   * - West
     - M4
     - chan_tdata[63:0]
     - 64
     - y = 51.132 to 104.796
   * - West
     - M4
     - chan_tlast
     - 1
     - y = 50.268
   * - West
     - M4
     - chan_tready
     - 1
     - y = 49.452
   * - West
     - M4
     - chan_tvalid
     - 1
     - y = 48.588
   * - East
     - M4
     - res_tdata[31:0]
     - 32
     - y = 114.060 to 146.652
   * - East
     - M4
     - res_tlast
     - 1
     - y = 113.004
   * - East
     - M4
     - res_tready
     - 1
     - y = 111.948
   * - East
     - M4
     - res_tvalid
     - 1
     - y = 110.892
   * - East
     - M4
     - csr_araddr[7:0]
     - 8
     - y = 102.444 to 109.836
   * - East
     - M4
     - csr_arready
     - 1
     - y = 101.436
   * - East
     - M4
     - csr_arvalid
     - 1
     - y = 100.380
   * - East
     - M4
     - csr_awaddr[7:0]
     - 8
     - y = 91.932 to 99.324
   * - East
     - M4
     - csr_awready
     - 1
     - y = 90.876
   * - East
     - M4
     - csr_awvalid
     - 1
     - y = 89.820
   * - East
     - M4
     - csr_bready
     - 1
     - y = 88.764
   * - East
     - M4
     - csr_bresp[1:0]
     - 2
     - y = 86.700 to 87.756
   * - East
     - M4
     - csr_bvalid
     - 1
     - y = 85.644
   * - East
     - M4
     - csr_irq
     - 1
     - y = 84.588
   * - East
     - M4
     - csr_rdata[31:0]
     - 32
     - y = 50.892 to 83.532
   * - East
     - M4
     - csr_rready
     - 1
     - y = 49.836
   * - East
     - M4
     - csr_rresp[1:0]
     - 2
     - y = 47.724 to 48.780
   * - East
     - M4
     - csr_rvalid
     - 1
     - y = 46.668
   * - East
     - M4
     - csr_wdata[31:0]
     - 32
     - y = 13.020 to 45.612
   * - East
     - M4
     - csr_wready
     - 1
     - y = 11.964
   * - East
     - M4
     - csr_wstrb[3:0]
     - 4
     - y = 7.740 to 10.908
   * - East
     - M4
     - csr_wvalid
     - 1
     - y = 6.684
   * - South
     - M5
     - clk
     - 1
     - x = 133.740
   * - South
     - M5
     - clk_reg
     - 1
     - x = 134.748
   * - South
     - M5
     - rst_n
     - 1
     - x = 135.756
   * - South
     - M5
     - rst_reg_n
     - 1
     - x = 136.764
   * - South
     - M5
     - scan_en
     - 1
     - x = 137.724
   * - South
     - M5
     - scan_in[7:0]
     - 8
     - x = 138.732 to 145.740
   * - South
     - M5
     - scan_out[7:0]
     - 8
     - x = 146.748 to 153.756
   * - Over the die
     - M7
     - VSS
     - 18
     - x = 2.464 to 211.360
   * - Over the die
     - M7
     - VDD
     - 17
     - x = 4.008 to 200.616

.. end generated pins

clk and clk_reg are ``USE CLOCK`` in the abstract, as the two clocks of the
block's constraints. Every other signal pin is ``USE SIGNAL``.

The obstruction of the abstract is opened around every pin shape, so that a
router which reads obstructions strictly can reach the pins and the chip's
V7 vias land on the straps outside any obstruction. The kit's technology
LEF states ``USEMINSPACING OBS OFF``, so a router spaces a wire from an
obstruction by the obstruction's own width, and next to a wide shape M4 and
M5 ask 0.072 µm. The M4 and M5 obstructions therefore carry a
``DESIGNRULEWIDTH`` equal to the width of the pins, which none of the
block's own M4 and M5 metal near the die's edge exceeds, and their openings
keep the spacing that two such shapes need. The M7 straps are wide, so
their openings keep the wide row of the spacing table. Each opening ends at
the die edge where it would reach past it. The table below gives the
openings by layer.

.. begin generated keep-outs by flow/integration_tables.py from the LEF abstract and the hand-off check's log; do not edit

.. list-table:: Pin keep-outs of the abstract, run record-6 (2143f3f)
   :header-rows: 1

   * - Layer
     - Pins
     - Pin width
     - Keep-out
     - Rule of the technology LEF
   * - M4
     - Signal pins, west and east edges
     - 0.024 µm
     - 0.024 µm
     - SPACING, obstruction with DESIGNRULEWIDTH 0.024 µm
   * - M5
     - Signal pins, south edge
     - 0.024 µm
     - 0.024 µm
     - SPACING, obstruction with DESIGNRULEWIDTH 0.024 µm
   * - M7
     - VDD and VSS straps
     - 0.544 µm
     - 0.072 µm
     - SPACINGTABLE, row of the pin's width

.. end generated keep-outs

The plain M7 spacing is 0.032 µm. The straps are wide metal, so the block's
own M7 wiring keeps the wider keep-out of the table from them, and that is
the space the abstract shows free. On M4 the block's own wiring comes as
close as the plain spacing to some of the pins, so a wider opening would
show space that is not free. A trial chip top routed to every signal pin
of the abstract and landed its V7 arrays on the straps with no violation
on the views of release 1.0 (run chiptrial-2) and routed with no violation
on those of releases 1.3 and 2.0 (runs chiptrial-6 and chiptrial-7). No
trial chip top has been built on the views of release 2.0.1.

4 Power
=======

The block's supply pins are its M7 straps (VDD and VSS), listed in the
table below with a comparison against release 1.3's abstract. They run over
the full height of the core, on free M7 tracks outside the reserved bands.

.. begin generated supply by flow/integration_tables.py from the LEF abstract and release 1.3's; do not edit

.. list-table:: Supply pins, run record-6 (2143f3f)
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width
     - First centre
     - Pitch
     - Extent in y
     - Against release 1.3
   * - VDD
     - M7
     - 17
     - 0.544 µm
     - 4.008 µm
     - 12.288 µm
     - 2.151 to 151.209 µm
     - equal
   * - VSS
     - M7
     - 18
     - 0.544 µm
     - 2.464 µm
     - 12.288 µm
     - 2.151 to 151.209 µm
     - equal

.. end generated supply

The chip's M8 grid must cross the straps every 20 µm, the first crossing
10 µm above the die's south edge, with a via stack to each strap. The
block's static IR-drop figure is computed with feed points at exactly these
crossings, so a coarser M8 pitch invalidates it. The block's own drop is
held to 3% per rail. The chip grid's drop down to M8 adds to it, so the chip
must keep the block's 3% out of its own budget.

Power and drop are taken on the testbench's workload (back-to-back full
decisions) at the signed-off period, with the figures below.

.. begin generated power by flow/integration_tables.py from sign-off and the timing models; do not edit

.. list-table:: Power and static drop, run record-6 (2143f3f)
   :header-rows: 1

   * - Figure
     - Value
   * - Power on the workload at TT
     - 35.56 mW
   * - Clock tree, buffers and gates, within it
     - 5.63 mW
   * - Registers within it
     - 6.25 mW
   * - Logic within it
     - 5.02 mW
   * - Macros, Liberty views, within it
     - 4.26 mW
   * - Macros, stated access power, within it
     - 14.40 mW
   * - Leakage at TT, sign-off, within the classes above
     - 1.15 mW
   * - Macros, access power scaled to clk at 904.2 ps, estimate
     - 16.20 mW
   * - Power on the workload with that access power, estimate
     - 37.36 mW
   * - Leakage in the SS model
     - 1.78 mW
   * - Leakage in the TT model
     - 1.13 mW
   * - Leakage in the FF model
     - 1.10 mW
   * - Static drop on VDD
     - 0.45% (3.15 mV) of the block's 3%
   * - Static drop on VSS
     - 0.45% (3.16 mV) of the block's 3%

.. end generated power

Every register group that idles is clock-gated. The chip's power budget can
take the block's share of each class from the table above.

Sign-off adds the access power that the specification states for the
macros, 2.0 mW per fakeram_256x64 and 1.2 mW per fakeram7_128x64 or
14.4 mW for all eight, at any clock and whatever the workload. The
specification states those figures at 983.04 MHz, and access power follows
the access rate. At 1,105.92 MHz, 9/8 of that clock, they draw 2.25 mW per
fakeram_256x64 and 1.35 mW per fakeram7_128x64, 16.20 mW in all, 1.80 mW
more than sign-off counts. The rows of the table above marked as an
estimate add that access power to sign-off's figure. The static drop of the
table counts only sign-off's access power. With the further access power,
the static drop is estimated at about 0.47% (3.3 mV) on each rail, sign-off's
figure scaled by the power drawn, 37.36 mW against 35.56 mW (run record-6).
The extra current enters at the macros' pins, so the estimate holds only
as far as the drop grows with the total current. It leaves a wide margin to
the block's 3%.

5 Routing Over the Block
========================

The block uses M1 to M7. One third of the M7 tracks, spread evenly across
the width, carry nothing of the block and are free for the chip's carrier
buses. Counted from the block's west edge, the first 32 of every 96 M7
tracks are reserved, in the bands that the table below gives, and the
abstract leaves these bands free of obstruction over the block's full
height. M8 and M9 are free except for the chip's own grid.

Every reserved track takes a chip wire of minimum width (0.032 µm) at the
plain M7 spacing of 0.032 µm. The M7 obstruction of each span of the
block's tracks therefore ends 0.016 µm outside the band, at the edge of the
block's wire on the span's outermost track, and carries a
``DESIGNRULEWIDTH`` of 0.032 µm. Without that width a router takes the
obstruction as wide metal and keeps 0.072 µm from it. The hand-off check
holds all of the block's own M7 metal under the obstruction, and the
straps, its only wider M7 metal, with a further 0.040 µm, the wide spacing
less the plain one. Where the block's metal reaches further towards a band,
the obstruction follows it and the check counts the reserved tracks that
are lost. Tracks that the block leaves empty beside a band stay obstructed,
because they belong to the block and a later layout may use them. A trial
chip top on the views of release 1.3 crossed the block with one M7 wire on
every reserved track and no violation (run chiptrial-6). The abstract of
release 1.0.1 drew the obstruction to the edge of each band, which left
some of the reserved tracks unusable (run chiptrial-1).

The obstruction of the abstract covers the whole die on M1 to M6 and, on
M7, every span of the block's tracks between the bands as far as the wires
of its outermost tracks, less the pin keep-outs of Section 3.
It is written as plain rectangles, one each on M1, M2, M3 and M6, and more
on M4, M5 and M7, where the pins cut into it. The threshold-voltage implant
layers (LVTN, LVTP, RVTN, RVTP, SLVTN and SLVTP) are left out. The router's
abstract blocks them only because the block's cells draw them. No router
uses them, and a placer keeps its cells off the block by the block's
outline. The block's rows stand 2.16 µm inside that outline, so the implant
of a chip cell placed against it keeps its distance from the block's own.
The bands are listed below.

.. begin generated bands by flow/integration_tables.py from the DEF, the LEF abstract and the hand-off check's log; do not edit

.. list-table:: Reserved M7 bands, run record-6 (2143f3f)
   :header-rows: 1

   * - Figure
     - Value
   * - Reserved bands
     - 35
   * - Reserved tracks
     - 1,120
   * - Band width, inside the die
     - 2.048 µm
   * - Band pitch
     - 6.144 µm
   * - First band
     - x = 0.000 to 2.032 µm
   * - Open M7 width of the abstract
     - 72.786 µm of 214.002 µm (34.0%)
   * - Reserved tracks usable beside the obstruction
     - 1,120 of 1,120

.. end generated bands

6 Clocks
========

The chip's clock controller divides clk_reg from clk, so both clocks must
reach the block with their rising edges aligned. In release 2.0.1 clk runs at
1,105.92 MHz (904.2 ps) and clk_reg at 552.96 MHz (1808.4 ps), up from
983.04 MHz and 491.52 MHz in release 1.3. The block's timing allows at most
20 ps of skew between the clk and clk_reg pins, in either direction, as
before. The SDC adds those 20 ps to the setup and hold uncertainty of every
path between the two domains, so a larger skew at the pins can break
transfers that pass at block level. Balance the two chip-level trees to
this figure and check it in chip timing.

The same layout is timed again with clk at 1017.2 ps (983.04 MHz) by
``make signoff-983``, which ``make signoff`` runs into a folder of its own.
Its worst slacks are given in the table of Section 1, so the chip can also
run release 2.0.1 at release 1.3's clocks. Only sign-off's slack and
electrical checks run at that period.

The block's clk_reg tree is balanced to its clk tree. The insertion delay
from each clock pin to the registers and macros is given below. The chip's
tree must allow for it at both corners.

.. begin generated clocks by flow/integration_tables.py from the final clock reports and sign-off; do not edit

.. list-table:: Clock insertion delay in ps, derates included, run record-6 (2143f3f)
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Count
     - Earliest
     - Mean
     - Latest
     - Spread
   * - clk
     - SS
     - registers
     - 14,425
     - 267.6
     - 335.0
     - 349.8
     - 82.2
   * - clk
     - SS
     - srams
     - 8
     - 268.9
     - 329.6
     - 340.5
     - 71.6
   * - clk_reg
     - SS
     - registers
     - 253
     - 309.2
     - 361.2
     - 363.5
     - 54.3
   * - clk
     - FF
     - registers
     - 14,425
     - 161.6
     - 196.5
     - 205.3
     - 43.8
   * - clk
     - FF
     - srams
     - 8
     - 163.1
     - 195.4
     - 200.7
     - 37.6
   * - clk_reg
     - FF
     - registers
     - 253
     - 173.2
     - 201.9
     - 204.6
     - 31.4

Sign-off reads 32 ps of clock skew between registers in run record-6 (2143f3f).

.. end generated clocks

7 Resets
========

Both resets are active low and may be asserted asynchronously. Each passes a
two-flop synchroniser in its own domain and must be held, with both clocks
running, for the minimum length that the specification, section 6.4, gives.

A lone rst_reg_n keeps the AXI4-Lite responses that were owed and gives
them with SLVERR afterwards, so a master that stays out of reset is never
left waiting. A lone rst_n closes an open result packet with an error
summary beat and discards the rest of an open channel packet. The AXI4-Lite
master, the channel source and the result sink must therefore stay out of
reset and keep their transfers and packets through a lone reset of the
block.

Both block resets together clear the owed responses, the discard and the
closing beat. The AXI4-Lite master, the channel source and the result sink
must be reset, or drop their open transfers and packets, whenever both
block resets are asserted together. A sink that is not reset then joins the
cut packet to the next one (four beats of one decision followed by another
decision's users and summary, read as one packet), and a source that is not
reset has the tail of its packet taken as a new packet, which frames as a
valid decision when the tail is 32 N' beats long.

In the timing models each reset pin has a setup arc from the 1 ns bound on
its way to the synchroniser, and no hold arc.

8 Timing at the Ports
=====================

The port budgets assume the outside delays of the table below, each against
the mean clock arrival at the port registers. Inputs are driven as by a
BUFx4_ASAP7_75t_R and outputs see 10 fF. The outside delays are release
1.3's in picoseconds, so the chip's paths to and from the block keep the
same budgets at the new clock, and the time left inside the block is
shorter by the difference of the periods.

.. begin generated outside delays by flow/integration_tables.py from the constraints of the hand-off; do not edit

.. list-table:: Outside delays of the constraints, run record-6 (2143f3f)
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
     - 4,000 ps

.. end generated outside delays

Every input and output of the channel and result streams meets a register
at the port, and the AXI4-Lite slave registers its outputs. chan_tready is
its register gated by CTRL.ENABLE, which sits on clk_reg, so it also has a
clock-to-output arc from clk_reg. The table below
gives the worst arc of each interface in the timing models, at no input
slew and 10 fF of load, derates included. Setup and hold count from the
clock pin's edge, so the block's insertion delay is already in them.

.. begin generated ports by flow/integration_tables.py from the timing models; do not edit

.. list-table:: Port timing of the models in ps, run record-6 (2143f3f)
   :header-rows: 1

   * - Interface
     - Clock
     - Setup at SS, worst
     - Hold at FF, worst
     - Clock-to-output at SS, latest
     - Clock-to-output at FF, earliest
   * - Channel stream
     - clk, clk_reg
     - 120
     - 140
     - 694
     - 291
   * - Result stream
     - clk
     - 116
     - 129
     - 572
     - 233
   * - AXI4-Lite
     - clk_reg
     - 95
     - 157
     - 623
     - 234
   * - Scan chains
     - clk, clk_reg
     - -92
     - 147
     - 577
     - 251
   * - Scan enable
     - clk, clk_reg
     - 576
     - 136
     - no arc
     - no arc
   * - Resets
     - clk, clk_reg
     - -176
     - no arc
     - no arc
     - no arc

.. end generated ports

The address bits csr_araddr[1:0] and csr_awaddr[1:0] are not decoded and
have no arcs. The setup arcs of scan_en to the functional clocks, given in
the Scan enable row of the table above, need not be met. scan_en must be
held at 0 by case analysis in functional chip timing, and it is timed at the
100 MHz shift clock in test mode.

9 Scan
======

Every flop is a scan flop, stitched by location into the eight chains
below. scan_en is active high. In shift mode both clock pins run at 100 MHz
with rising edges aligned, and every clock gate is open through its test
enable. Chains 0 to 6 hold the clk domain and chain 7 the clk_reg domain, so
no chain crosses clocks. The scan flops shift their inverted output, so
every cell of a chain holds the complement of its neighbour's bit.
``ilish_mus_scan.txt`` gives the order of the cells from scan_in to
scan_out and the polarity of each against scan_in. Release 2.0.1 has new
chains, so test patterns must be generated again from its scan description.

.. begin generated scan by flow/integration_tables.py from the scan chain description; do not edit

.. list-table:: Scan chains, run record-6 (2143f3f)
   :header-rows: 1

   * - Chain
     - Scan in
     - Scan out
     - Clock
     - Length
     - Bit at scan out
   * - 0
     - scan_in[0]
     - scan_out[0]
     - clk
     - 2,061
     - inverted
   * - 1
     - scan_in[1]
     - scan_out[1]
     - clk
     - 2,063
     - inverted
   * - 2
     - scan_in[2]
     - scan_out[2]
     - clk
     - 2,053
     - inverted
   * - 3
     - scan_in[3]
     - scan_out[3]
     - clk
     - 2,061
     - inverted
   * - 4
     - scan_in[4]
     - scan_out[4]
     - clk
     - 2,064
     - true
   * - 5
     - scan_in[5]
     - scan_out[5]
     - clk
     - 2,063
     - inverted
   * - 6
     - scan_in[6]
     - scan_out[6]
     - clk
     - 2,060
     - true
   * - 7
     - scan_in[7]
     - scan_out[7]
     - clk_reg
     - 253
     - inverted

.. end generated scan

10 Cells and Macro Views
========================

The threshold voltage mix of the standard cells is given below. The
requirement allows at most 25% SLVT.

.. begin generated cells by flow/integration_tables.py from the final netlist; do not edit

.. list-table:: Threshold voltage mix, run record-6 (2143f3f)
   :header-rows: 1

   * - Flavour
     - Cells
     - Share
   * - RVT
     - 54,061
     - 69.7%
   * - LVT
     - 15,732
     - 20.3%
   * - SLVT
     - 7,815
     - 10.1%
   * - All standard cells
     - 77,608
     - 100%

.. end generated cells

The eight SRAM macros (fakeram_256x64 and fakeram7_128x64) have a typical
view only. Several figures rest on it:

* Arcs through the macros carry a 10% derate at every corner in place of a
  corner view. The streams meet a register at every port and the AXI4-Lite
  slave registers its outputs (the specification, section 6.3), so the port
  arcs do not pass through a macro, but the block's minimum period does.
* The macros' leakage in every model is their typical figure.
* Power and static drop count the access power that the specification,
  section 8, states for each macro on top of the macros' Liberty power, so
  both are estimates (Section 4).

11 Spare Cells
==============

The block carries clusters of spare cells for a later fix in the metal
layers. The specification, section 7.1, gives their contents and the rules
by which they were placed, tied, clocked and stitched. Release 2.0.1 has a
new set, placed by the same spare stage on its own routed database. The
clusters stand on release 1.3's lattice points, because the outline and the
lattice are unchanged, but their cells are legalized into the new placement
and take their clocks and chains from the new clock tree and scan chains.
Their places, clocks and chains therefore come from the new layout, not
from release 1.3's. The figures of the plan are given below.

.. begin generated spare plan by flow/integration_tables.py from the spare stage's log; do not edit

.. list-table:: Spare plan, run record-6 (2143f3f)
   :header-rows: 1

   * - Figure
     - Value
   * - Clusters
     - 42, on a lattice of 8 by 7 points, those on rows
   * - Lattice pitch
     - 26.21 µm by 21.29 µm
   * - Spare cells
     - 841, 1.10% of the 76,745 cells placed before
   * - Largest distance of a spare from its lattice point
     - 3.43 µm
   * - Largest distance of a logic cell from a cluster's centre
     - 24.49 µm

.. end generated spare plan

The spares are dont_touch in the routed database but not in the DEF or the
netlist, so a fix made on either must keep them itself. To use a spare, a
metal fix lifts the inputs that it needs off the cluster's low tie net
(spare_NN_low), wires them and the output into the logic, and leaves the
other inputs tied. A spare flop's data input comes off the tie in the same
way. Its only output is inverted (QN) and already drives the next scan
input of its chain, which the fix leaves in place. Its clock runs on its
own leaf (spare_NN_clock_N). The table below gives each cluster's centre,
its flops' clock arrival at SS and the arrival at the flops on the same
feed net of the tree, and the chain that holds its flops.

.. begin generated spares by flow/integration_tables.py from the spare stage's log; do not edit

.. list-table:: Spare clusters, run record-6 (2143f3f)
   :header-rows: 1

   * - Cluster
     - Lattice point (µm)
     - Vt
     - Clock
     - Clock buffers
     - Flops' clock (ps)
     - Flops on the same feed (ps)
     - Chain
   * - spare_00
     - 15.27, 55.39
     - RVT
     - clk
     - 2
     - 331.1
     - 337.3 to 342.2 (90)
     - 0
   * - spare_01
     - 15.27, 76.68
     - RVT
     - clk
     - 2
     - 328.1
     - 334.1 to 339.0 (60)
     - 0
   * - spare_02
     - 15.27, 97.97
     - RVT
     - clk
     - 2
     - 343.7
     - 340.4 to 341.9 (22)
     - 0
   * - spare_03
     - 41.48, 55.39
     - RVT
     - clk
     - 2
     - 329.4
     - 332.0 to 337.5 (117)
     - 0
   * - spare_04
     - 41.48, 76.68
     - RVT
     - clk
     - 3
     - 344.6
     - 335.2 to 347.2 (200)
     - 0
   * - spare_05
     - 41.48, 97.97
     - RVT
     - clk
     - 2
     - 328.1 to 328.2
     - 332.5 to 337.6 (96)
     - 0
   * - spare_06
     - 67.69, 12.80
     - RVT
     - clk
     - 2
     - 338.5
     - 335.7 to 339.5 (32)
     - 1
   * - spare_07
     - 67.69, 34.10
     - RVT
     - clk
     - 2
     - 343.2 to 343.3
     - 339.3 to 347.5 (80)
     - 1
   * - spare_08
     - 67.69, 55.39
     - RVT
     - clk
     - 2
     - 344.1
     - 340.7 to 343.8 (102)
     - 1
   * - spare_09
     - 67.69, 76.68
     - RVT
     - clk
     - 2
     - 324.9
     - 340.2 to 341.7 (31)
     - 1
   * - spare_10
     - 67.69, 97.97
     - RVT
     - clk
     - 2
     - 330.3 to 330.4
     - 344.6 to 347.1 (32)
     - 1
   * - spare_11
     - 67.69, 119.26
     - RVT
     - clk
     - 3
     - 343.9 to 344.0
     - 332.4 to 343.5 (475)
     - 1
   * - spare_12
     - 67.69, 140.55
     - RVT
     - clk
     - 2
     - 331.5
     - 336.5 to 339.1 (90)
     - 1
   * - spare_13
     - 93.89, 55.39
     - RVT
     - clk
     - 2
     - 334.9 to 335.0
     - 340.2 to 340.9 (19)
     - 3
   * - spare_14
     - 93.89, 76.68
     - RVT
     - clk
     - 2
     - 332.9 to 333.0
     - 338.3 to 342.8 (32)
     - 2
   * - spare_15
     - 93.89, 97.97
     - RVT
     - clk
     - 2
     - 335.0
     - 336.2 to 343.4 (150)
     - 2
   * - spare_16
     - 120.11, 34.10
     - RVT
     - clk
     - 2
     - 332.7 to 332.8
     - 335.1 to 338.4 (90)
     - 3
   * - spare_17
     - 120.11, 55.39
     - RVT
     - clk
     - 2
     - 329.2 to 329.3
     - 334.6 to 338.6 (60)
     - 3
   * - spare_18
     - 120.11, 76.68
     - RVT
     - clk
     - 1
     - 318.9
     - 325.6 to 332.0 (210)
     - 3
   * - spare_19
     - 120.11, 97.97
     - RVT
     - clk
     - 1
     - 320.7 to 320.8
     - 325.6 to 332.0 (210)
     - 3
   * - spare_20
     - 120.11, 119.26
     - RVT
     - clk
     - 3
     - 335.0
     - 325.1 to 337.3 (236)
     - 3
   * - spare_21
     - 146.32, 12.80
     - RVT
     - clk
     - 2
     - 332.3
     - 331.6 to 337.2 (162)
     - 4
   * - spare_22
     - 146.32, 34.10
     - LVT
     - clk
     - 2
     - 328.4 to 328.5
     - 328.8 to 335.0 (122)
     - 4
   * - spare_23
     - 146.32, 55.39
     - RVT
     - clk
     - 2
     - 319.7
     - 326.8 to 331.5 (76)
     - 4
   * - spare_24
     - 146.32, 76.68
     - RVT
     - clk
     - 3
     - 335.5 to 335.6
     - 327.0 to 337.0 (24)
     - 4
   * - spare_25
     - 146.32, 97.97
     - RVT
     - clk
     - 1
     - 312.3 to 312.4
     - 318.5 to 339.3 (293)
     - 4
   * - spare_26
     - 146.32, 119.26
     - RVT
     - clk
     - 3
     - 342.4
     - 327.0 to 337.7 (229)
     - 4
   * - spare_27
     - 146.32, 140.55
     - RVT
     - clk
     - 2
     - 331.9 to 332.0
     - 334.8 to 336.1 (27)
     - 4
   * - spare_28
     - 172.53, 12.80
     - RVT
     - clk
     - 2
     - 330.2
     - 331.1 to 335.6 (188)
     - 5
   * - spare_29
     - 172.53, 34.10
     - RVT
     - clk
     - 2
     - 330.2
     - 331.4 to 335.5 (134)
     - 5
   * - spare_30
     - 172.53, 55.39
     - RVT
     - clk
     - 2
     - 327.5
     - 330.1 to 335.1 (129)
     - 5
   * - spare_31
     - 172.53, 76.68
     - RVT
     - clk
     - 2
     - 323.9
     - 326.8 to 334.5 (82)
     - 5
   * - spare_32
     - 172.53, 97.97
     - RVT
     - clk
     - 1
     - 314.6 to 314.7
     - 320.6 to 328.1 (197)
     - 5
   * - spare_33
     - 172.53, 119.26
     - RVT
     - clk
     - 2
     - 331.7 to 331.8
     - 329.3 to 340.2 (127)
     - 5
   * - spare_34
     - 172.53, 140.55
     - LVT
     - clk
     - 2
     - 331.8 to 331.9
     - 335.4 to 337.3 (31)
     - 5
   * - spare_35
     - 198.74, 12.80
     - RVT
     - clk
     - 2
     - 329.5 to 329.6
     - 329.3 to 334.4 (144)
     - 6
   * - spare_36
     - 198.74, 34.10
     - RVT
     - clk
     - 2
     - 332.0
     - 326.9 to 338.6 (169)
     - 6
   * - spare_37
     - 198.74, 55.39
     - RVT
     - clk
     - 2
     - 327.4
     - 328.0 to 333.2 (156)
     - 6
   * - spare_38
     - 198.74, 76.68
     - RVT
     - clk_reg
     - 2
     - 363.5
     - 352.9 to 362.8 (251)
     - 7
   * - spare_39
     - 198.74, 97.97
     - LVT
     - clk
     - 2
     - 329.1
     - 329.0 to 331.5 (117)
     - 6
   * - spare_40
     - 198.74, 119.26
     - RVT
     - clk
     - 2
     - 331.2
     - 329.0 to 336.4 (163)
     - 6
   * - spare_41
     - 198.74, 140.55
     - LVT
     - clk
     - 2
     - 323.6
     - 329.7 to 332.8 (92)
     - 6

.. end generated spares

Release 1.3 wired its stop reason from spares of release 1.2.1 in M1 to M4
and their vias. Releases 2.0 and 2.0.1 synthesize the stop reason from the
RTL like every other register, so their spares are all free.
