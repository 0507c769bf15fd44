.. ===========================================================================
.. stamps-1.rst    Stages redone by content, not by file dates
.. ===========================================================================

==================================================
Run stamps-1: Stages Redone by Content, Not Dates
==================================================

Each stage of the build now keeps a record of the SHA-256 hash of its
inputs, and it is cleared and redone only when that hash changes. The hash
of a stage takes in the hash of the stage before it, so a change clears its
own stage and every later one. The stock flow's own rules compare file dates.
Its files from the stages whose record holds are therefore passed to it as
old files, up to the first one that is missing, so that a checkout, a
``touch`` or a copy of build/ makes it redo nothing.

The run was made on a scratch clone of e55a4b6 with the new make rules, with
build/ linked to an empty folder, at ``THREADS=4``.

1 Stage Records
===============

The records and the inputs that each hash takes in are given in the table
below. The thread count is not hashed.

.. list-table:: Stage records
   :header-rows: 1

   * - Record
     - Inputs
     - Cleared on a change
   * - synth/synth.sha256
     - RTL files of design.json, functional SDC, synthesis script, top,
       lanes, effort, gate bits, library names
     - synthesis
   * - flow.sha256
     - synthesis hash, flow/config.mk, the floorplan and placement hooks
       (floorplan, scan swap, tracks, pins, pdn, scan stitch), flow variant,
       router, barred cells
     - 1_synth to 3_place; the netlist and SDC are copied in
   * - cts.sha256
     - floorplan hash, clock-tree hooks
     - 4_*
   * - route.sha256
     - clock-tree hash, routed-layout ECO hook, its hold arguments
     - 5_*
   * - finish.sha256
     - routing hash
     - 6_*
   * - placed/placed.sha256
     - floorplan hash
     - the placed and floorplan DEF and the placed netlist

2 Results
=========

The first build from an empty folder ran synthesis and all 16 stock steps
and the GDS merge in 2 min 48 s. The checks below then ran on it. The counts
are of stage commands in the output: synthesis, stock steps, stage clearing
and the DEF export.

.. list-table:: Stages redone
   :header-rows: 1

   * - Case
     - make -n finish
     - make finish
     - Time
   * - (a) every tracked file touched
     - 0
     - 0
     - 3.8 s
   * - (b) flow/pdn.tcl changed
     - floorplan stage onwards
     - 1_synth to 6_report and the GDS merge, no synthesis
     - 132.5 s
   * - (b) flow/pdn.tcl restored
     - floorplan stage onwards
     - 1_synth to 6_report and the GDS merge, no synthesis
     - 132.4 s
   * - (c) build/ copied with ``cp -r`` to a fresh clone
     - 0
     - 0
     - 2.4 s

2.1 Touched checkout
--------------------

Every tracked file was touched, the flow settings and the functional SDC
included, and ``make finish`` was run again.

.. code-block:: text

   $ git ls-files -z | xargs -0 touch
   $ make finish THREADS=4
   make[2]: Nothing to be done for 'place'.
   make[2]: Nothing to be done for 'cts'.
   make[2]: Nothing to be done for 'route'.
   make[2]: '.../logs/asap7/ilish_mus/lanes3/6_report.log' is up to date.
   make[2]: Nothing to be done for '.../results/asap7/ilish_mus/lanes3/6_final.v'.
   make[2]: '.../results/asap7/ilish_mus/lanes3/6_final.sdc' is up to date.
   make[2]: '.../results/asap7/ilish_mus/lanes3/6_final.gds' is up to date.

``make -n`` printed no stage command for synth, place, cts, route, finish,
check-floorplan, check-placed, equivalence, early, handoff, signoff-timing
and signoff. Under the rules of e55a4b6, ``make -n finish`` lists
synthesis after the same touch, and the new netlist is copied in with its
new date.

2.2 Changed power grid script
-----------------------------

On the M1 rails of flow/pdn.tcl, ``-offset 0`` was written as
``-offset 0.0``, which changes the text but not the grid. ``make -n finish``
listed the clearing of the floorplan, placement, clock-tree, routing and
finish stages and the stock steps from 1_synth on. ``make finish`` then ran
them, and synthesis was not run:

.. code-block:: text

   clean_floorplan clean_place
   stage 1_synth, 2_1_floorplan, 2_2_floorplan_macro, 2_3_floorplan_tapcell,
         2_4_floorplan_pdn, 3_1_place_gp_skip_io, 3_2_place_iop, 3_3_place_gp,
         3_4_place_resized, 3_5_place_dp
   clean_cts      stage 4_1_cts
   clean_route    stage 5_1_grt, 5_2_route, 5_3_fillcell
   clean_finish   stage 6_1_fill, 6_report, GDS merge

Restoring the file ran the same steps again, since its hash had changed
back. ``make -n check-placed`` on the changed script listed the DEF export.

2.3 Copied build folder
-----------------------

The build folder was copied with ``cp -r``, which gives its files new dates
in the order of the copy (4_1_cts.odb came out older than
3_1_place_gp_skip_io.odb), and linked from a fresh clone of the same
commit. ``make -n finish`` and ``make finish`` printed no stage command.
With the old-file list left empty, the stock flow alone would have redone
18 steps, from 3_1_place_gp_skip_io to the GDS merge.

A fresh clone of the next commit, 863bae4, which changes only
flow/floorplan.tcl, redid the floorplan stage and everything after it on
such a copy in 2 min 8 s, and did not run synthesis.

3 Notes
=======

The check, report and sign-off targets still run their own commands on
every call, as before. Only the stages that they depend on are now left
alone. The stock finish step is asked for its final files, so that its time
summary no longer runs on every call. Under ``make -n``, the stock flow is
run in dry-run mode, and the input of the first stage to be cleared is
passed to it as new, so that it lists what would be redone. A build folder
from the old rules has no records, so its first run with these rules
clears and redoes the layout once.
