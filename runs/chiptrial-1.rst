.. ===========================================================================
.. chiptrial-1.rst    Trial chip top on the views of commit 1449e6d
.. ===========================================================================

=======================================================
Run chiptrial-1: A Trial Chip Top on the Release Views
=======================================================

A small chip top was built around one instance of the block from the
hand-off views of run release-1.0.1-rc1 (commit 1449e6d), read as a chip's
integrator reads them. The die is 283.5 µm by 222.48 µm, with the block
placed fixed at (34.56, 34.56), so that about 35 µm of rows surround it. The
top holds 114 standard cells besides the taps: 16 registers that launch into
or capture from the block on both clocks, four input buffers for the clocks
and resets, 17 tie cells on the other inputs and a BUFx2 load on every other
output, so that all 222 signal pins of the block are routed to. The chip's
grid has M1 and M2 rails, straps on M5 to M8, and pairs of M8 straps every
20 µm over the block, joined to its M7 straps by V7 arrays at a cut pitch of
0.078 µm.

``tests/chip_trial/run_trial.sh`` with the cases ``release obstructed
keepout rule_width`` runs ``chip_trial.tcl`` on the abstract as released,
on the control and on two repaired copies, and checks the V7 vias
of each layout with ``v7_landing.py``. The script keeps to OpenROAD's
commands. It was run by the router of the implementation flow, in about a
minute a case, and by OpenROAD 26Q2 as a second reader, in about five.

1 Pin Access
============

Neither the router nor OpenROAD can reach a signal pin of the released
abstract. The router found no access point for all 222 pins (201 on M4, 21
on M5), put one spacing violation on each in its first pass and ended with
471 violations. OpenROAD stopped in its pin access step at the first pin and
routed nothing.

.. code-block:: text

   [ERROR DRT-0073] No access point for u_block/chan_tdata[0] (ilish_mus). 222 pins have none (...)
   Viol/Layer          M4     M5
   Metal Spacing      201     21
   violation type: Metal Spacing
           srcs: net:chan_tvalid inst:u_block
           bbox = (34.5600, 83.1120) - (34.6440, 83.1360) on Layer M4
   [WARNING DRT-9910] 471 violations are left after 4 rounds; this layout does not close.

The cause is the keep-out of Section 3 of the integration notes. The kit's
technology LEF states ``USEMINSPACING OBS OFF``, so a router spaces to an
obstruction by the obstruction's own width, and the spacing table of M4 and
M5 asks 0.072 µm next to any shape wider than 0.025 µm. Every obstruction
rectangle beside a pin is wider than that, but the abstract leaves only the
0.024 µm that a shape of the pin's width needs. A wire that lands on the
pin's track therefore lies 0.024 µm from the obstruction on both sides,
which the violation above shows exactly. The M7 keep-out was already
derived from the wide row of the table and is not affected.

The table below gives the result for each abstract. The control is
``tests/faults/obstructed_pins.py`` applied to a copy of the released
abstract. The repaired copies come from
``tests/chip_trial/abstract_variant.py``.

.. list-table:: Pin access and detailed routing by abstract
   :header-rows: 1

   * - Abstract
     - Router, pins without access
     - Router, violations left
     - OpenROAD
   * - Commit 1449e6d as handed off
     - 222
     - 471
     - DRT-0073 at chan_tdata[0], no route
   * - Control, M4 blocked over the die
     - 21 (the M5 pins)
     - 221
     - DRT-0073 at clk, no route
   * - M4 blocked over the die, M5 keep-out 0.072 µm
     - 0
     - 0
     - 0 without access, 0 violations
   * - Keep-out 0.072 µm on M4 and M5
     - 0
     - 0
     - 0 without access, 0 violations
   * - Obstruction as released, ``DESIGNRULEWIDTH 0.024`` on M4 and M5
     - 0
     - 0
     - 0 without access, 0 violations

Either repair routes clean in both tools, and every west and east pin is
then entered by a short M4 wire from outside the block (chan_tdata[0] ends
0.012 µm inside the die). A keep-out of 0.072 µm shows as free a strip that
the block's own M4 reaches on three pins, but no other wire fits there
beside the wide obstruction, so only the wire onto the pin can use it. The
hand-off check fails that copy, because it reads the wider opening as open
area outside the keep-outs:

.. code-block:: text

   FAIL abstract: M4 open over 3.705 um2 outside the pin keep-outs, first at (0.000, 48.504)
   FAIL abstract: M5 open over 0.387 um2 outside the pin keep-outs, first at (133.656, 0.000)

The keep-out table of the integration notes and the check must therefore
change with the abstract. The copy with ``DESIGNRULEWIDTH`` passes the check
as it stands, which does not read that statement. It also lets a chip wire
pass 0.024 µm from the block's outline anywhere on M4 and M5, which holds
only if the block's own metal near its edges is of minimum width there. That
was not checked.

The control shows that the trial can fail, but not in the way that run
handoff-2 expected. Both routers reach a pin that lies inside an
obstruction of its own layer, and with M4 blocked over the die and the M5
keep-out widened both routed with no violation. The release-1.0 abstract
therefore blocked no pin for these two routers, and the rewrite of release
1.0.1 made every pin unreachable.

2 Power Grid Over the Block
===========================

The M8 pairs of the chip are centred 10 µm above the block's south edge and
every 20 µm after, as Section 4 of the integration notes asks. A pair of
1.6 µm straps needs 1.0 µm between them, so VSS lies 1.3 µm below and VDD
1.3 µm above each line. The notes do not say how the two nets share a
crossing. ``v7_landing.py`` read the V7 arrays from the chip's DEF and
compared them with the abstract, with the lines below on every layout of
both tools.

.. code-block:: text

   V7 arrays over u_block: 280 with 39732 cuts, VDD 136, VSS 144
   V7 arrays inside a strap of their own net 280, on the other net 0, off every strap 0, on an M7 obstruction 0
   V7 arrays per strap 8 to 8, over 35 straps
   V7 rows of VDD at y = 11.30, 31.30, 51.30, 71.30, 91.30, 111.30, 131.30, 150.85 um above the block's south edge
   V7 rows of VSS at y = 8.70, 28.70, 48.70, 68.70, 88.70, 108.70, 128.70, 148.70 um above the block's south edge
   PASS v7 landing

The last VDD row overlaps the straps' ends at 151.209 µm and has 19 rows of
cuts instead of 21. The check failed as expected on a copy of the abstract
with M7 blocked over the die (``tests/faults/blocked_m7.py``):

.. code-block:: text

   FAIL v7 landing: 0 arrays on the other net, 0 off every strap, 280 on an obstruction, 0 straps without a via

3 Timing at the Top
===================

The top reads the SS and FF models in two corners, creates clk and clk_reg
on its ports at 1017.2 ps and 2034.4 ps and derates its own cells and nets
by 1.05 and 0.95. The block's instance is derated by 1.0. Parasitics were
extracted from the routed layout with the kit's rules. The table below gives
the paths of the repaired abstract with a 0.072 µm keep-out, as read by the
router. OpenROAD's own placement and routes gave arcs within 5 ps of these,
at other loads and slews.

.. list-table:: Top-level paths into and out of the block
   :header-rows: 1

   * - Path
     - Corner
     - Arc of the model
     - Slack
   * - Register to chan_tdata[0], setup
     - SS
     - 51.2 ps setup
     - +887.6 ps
   * - Register to chan_tdata[0], hold
     - SS
     - 185.8 ps hold
     - -30.1 ps
   * - Register to chan_tdata[0], hold
     - FF
     - 133.2 ps hold
     - -48.6 ps
   * - res_tvalid to register, setup
     - SS
     - 653.8 ps clock-to-output, latest
     - +378.5 ps
   * - res_tvalid to register, hold
     - FF
     - 279.9 ps clock-to-output, earliest
     - +230.1 ps
   * - Register to csr_awvalid, setup
     - SS
     - 59.6 ps setup
     - +1971.6 ps
   * - Register to csr_awvalid, hold
     - FF
     - 147.0 ps hold
     - -87.5 ps
   * - csr_awready to register, setup
     - SS
     - 602.7 ps clock-to-output, latest
     - +1440.3 ps
   * - csr_awready to register, hold
     - FF
     - 246.2 ps clock-to-output, earliest
     - +204.2 ps

Each clock-to-output arc appears once in its path, at the value of the
model's table. The SS arc of res_tvalid equals the latest group's lookup
(report_dcalc ``Table value = 653.77`` at 103.2 ps of clock slew), and the
FF hold path takes the earliest group, which carries the ``sdf_cond``
(``Table value = 279.92``). With the chip's 1.05 put on the instance as
well, the same arc read 686.5 ps, 32.7 ps more. The setup and hold arcs
agree with the port table of the integration notes (Section 8).

The hold misses into the block are the chip's to repair and show no fault
in the views. The hold arcs count from the block's clock pin and hold its
clock insertion, so a register beside the block on the same edge arrives
50 to 90 ps too early at FF. A chip needs hold buffers, or a later launch,
on every input, as Section 8 of the notes implies.

4 Reserved M7 Bands
===================

The abstract was also read against Section 5 of the notes, by its geometry
alone, with the chip's M7 tracks in step with the block's as here. Each
band opens exactly its 32 track pitches, so the outermost track on each
side of a band lies 0.016 µm from the obstruction, under even the
plain M7 spacing of 0.032 µm. A chip router can use 30 of the 32 tracks of
each band and 31 of the first, which borders the west edge, so 1,051 tracks
in all rather than 1,120. The table of bands counts 36 open bands, of which
the last is a sliver from x = 214.000 µm to the die edge at 214.002 µm. No
net was routed over the block to confirm this.

5 What Was Not Checked
======================

* The chip's GDS was not merged or checked against the kit's rules, so the
  V7 arrays under 1.6 µm M8 straps (rule V7.M8.AUX.2 of the flow's deck) and
  the M6 to M7 vias of the chip grid are unchecked. Neither LVS nor drop
  analysis was run.
* The top has no clock tree and no hold repair. The clocks are two
  BUFx12f_ASAP7_75t_R, the resets are false paths, scan_en is tied low and
  scan mode is not timed. The TT model was not read.
* Only 16 of the 222 pins carry timed paths. The others are tied or end in
  loads and were checked for routing alone.
* OpenROAD's pin access step stops at the first pin without access, so the
  counts of pins come from the router.
* The released abstract and the control were timed on their faulty routes,
  and those figures are not given.
