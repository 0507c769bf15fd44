.. ===========================================================================
.. release-2.0.1-rc1.rst    Release run of the 2.0.1 candidate, unfinished
.. ===========================================================================

====================================================
Run release-2.0.1-rc1: Release Run, Not Finished
====================================================

``make release`` ran from a clean checkout of commit 2143f3f in a build
folder of its own, with 8 threads for the flow and 4 jobs for sign-off. It
started at 22:12 and was stopped unfinished with the session, during
sign-off's gate-level runs, which took 1 hour 45 minutes in run record-6.

The flow rebuilt every result. The synthesis netlist, the final DEF,
netlist and SPEF, the LEF abstract and the SS model equal those of run
record-6 byte for byte (SHA-256 prefixes ``0fd37404fc1b68da``,
``d5474f8a7fe2ad2c``, ``991df98ce87446eb``, ``8bf05dfecace0e39``,
``20ec094d0094c64e`` and ``beb809b8e5043509``). The GDS differs in its
bytes. The abstract equals release 2.0's, whose prefix is the same.

Before sign-off, the four-state reset check, the scan flush, the target
check, the hand-off views with their check, the pin check and sign-off's
timing at 1017.2 ps passed. The checks of the release bars that had ended
when the run was stopped all passed:

.. code-block:: text

   PASS  placement, size, grid, structure, design, lvs, equiv, crossings,
         macros, parasitics, electrical, slack, corners, exceptions,
         constrained, clocks, sdc, power, bench, ir, routing, coverage, rtl,
         drc

The release bars also run six planted faults that the default bars leave
out. Each was run by hand on a copy of run record-6's hand-off folder, with
the fault's own build and command, and each check failed with the message
that the fault expects:

.. list-table:: Planted faults of the release bars, run by hand
   :header-rows: 1

   * - Fault
     - Message found
   * - blocked_m7
     - M7 obstructions reach into a reserved band
   * - obstructed_pins
     - M4 obstructions closer than the spacing
   * - wide_obstruction
     - 0.072 um needed
   * - clock_as_signal
     - clock port clk is USE SIGNAL, not USE CLOCK
   * - band_edge_m7
     - reserved M7 tracks lie too close to the obstruction
   * - underated_model
     - ss: 172 port arcs differ from the layout's timing

Not run to the end: gatesim, mutants, faults, goals and record of the
release run itself. Run record-6 passed each of them on equal
files under the default bars. Run release-2.0.1 then ran ``make release``
of commit 01654cb, which holds the same code, to its end.
