.. ===========================================================================
.. route-2.rst    Three-lane layout and the slew misses after routing
.. ===========================================================================

==================================================
Run route-2: Three Lanes, Slew Misses After Route
==================================================

The first layout of the three-lane design was built from commit 194fe9f,
with the reduced rate unit, the single-buffered lanes and inferred clock
gates, and went through the whole sign-off.

1 Lane Count
============

After the area work, synthesis at three and four lanes gave the counts below
(the design at each lane count, with the clock-gate inference of that day).
The placed count adds about 9,000 cells of repair, clock and hold buffers,
so three lanes come nearest the planned 50,000, and the block is built with
three. A full decision then takes 33,546 cycles against a bound of 42,667.

.. code-block:: text

   lanes  synthesized cells  registers  clock estimate at synthesis
       3             68,248     14,985  met, +1 ps
       4             78,736     17,285  missed by 17 ps in the rate unit

2 Figures
=========

.. code-block:: text

   synthesis  68,246 cells, 14,985 registers, 598 clock gates
   final      77,278 standard cells, 3,403 taps, 8 macros
   die        215.514 x 153.360 um (aspect 1.4053), core 211.194 x 149.040 um
   floorplan  utilisation 52.38%
   flow, SS   setup WNS +21.6 ps, TNS 0; FF hold +2.2 ps
   global route: no overflow in the final congestion report
   detailed route: 0 violations

The core height is a multiple of eight rows so that the macro pins meet the
M4 tracks, which moves the aspect 0.38% off 1.4.

3 Sign-off
==========

The whole run was stopped after 28 minutes, once the fix below was found, so
gatesim, power, ir, drc, mutants and the project checks were not judged on
this layout. Up to then every check passed except electrical:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 13 pins over; worst rebuffer1582/A 0.356 ns (at most 0.32)
         fail slew/shift/SS: 13 pins over; worst rebuffer1582/A 0.356 ns (at most 0.32)
   PASS  slack 36 of 36, clocks 16 of 16, rtl 7 of 7, equiv 6 of 6, lvs 7 of 7,
         crossings, structure, sdc, constrained, exceptions, corners, macros, coverage

4 Diagnosis
===========

All 13 pins are loads of one net. Timing repair after global routing had
put an INVx1 (rebuffer1382) in front of 12 repair inverters, 24 fF in all.
OpenSTA with the flow's own SPEF at SS reads 363 ps of slew there, close to
sign-off's 356 ps, but the router's timer reads 12 ps on the same files, so
neither its repair after global routing nor a scripted repair after detailed
routing saw the net. A post-route repair with the routed wires extracted and
read for each corner was tried and changed nothing for that reason.

5 Fix
=====

Layout repair may no longer use INVx1 or BUFx2 (commit 5be4f13). Run route-3
gives the result.
