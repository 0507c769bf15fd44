.. ===========================================================================
.. design_review.rst    Ilish-MUS plan review findings
.. ===========================================================================

===========================
Ilish-MUS Design Review
===========================

1 Findings
==========

The plan was reviewed before design work, from the requirements and the plan
alone, by readings that worked concrete cases through it. A second reading
later added four cases (SR-1 to SR-4). The cases MG-1 to MG-6 belong to
the minimum-gain stop rule of release 1.2. The stop reason of release 1.3
was worked through in the same way, from the documents and the RTL change,
and ST-1 and ST-2 are its findings. The table below keeps every finding
with its failing case, its severity, the fix or the reason for none, and
the test or run that covers it. Bench runs are named by their plusargs.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With clk_reg at 2034.5 ps the timer finds no common period, and
       every clk to clk_reg transfer gets a 0.1 ps setup window.
     - Serious
     - clk_reg is a clock generated from clk, divided by two, exactly
       2034.4 ps in the SDC, design description and testbench.
     - Placed timing report, clk to clk_reg paths at one clk period;
       sign-off slack in func
   * - DR-2
     - A stage built to 860 ps fails by about 60 ps once uncertainty,
       setup, derated clock-to-output and tree derate are counted.
     - Serious
     - Every stage is cut to about 800 ps at SS before derate
       (specification, Section 6.2).
     - Placed timing at SS with scan flops, clock gates, OCV and
       uncertainty, worst paths in the run records
   * - DR-3
     - With K = 1 and P = 0xFFFF_FFFF one beat cannot hold a 5-bit index
       and a 32-bit power.
     - Serious
     - Two beats per user, the index with its Q6.10 rate, then the power.
     - Bench run test=corners (K = 1, largest POWER_BUDGET)
   * - DR-4
     - Sizing the synthesized netlist to 50,000 cells picks five lanes and
       places about 56,000.
     - Serious
     - LANES brings the placed count, taps and fill excluded, nearest
       50,000.
     - First synthesis and placement counts in the run records
   * - DR-5
     - The stop rule ended selection after the step's best had overwritten
       the kept set's powers.
     - Serious
     - The report water-fills the committed set again from the committed
       inverse diagonal.
     - Bench run test=corners (decision ended by the stop rule)
   * - DR-6
     - Registers behind a closed clock gate missed the synchronous reset,
       so from an all-ones start a stale result-valid flag was used.
     - Serious
     - Every clock-gate enable is ORed with its domain's internal reset.
     - Gate-level bench runs from random and all-ones starts; bench run
       test=resets (core reset mid-decision, then a correct decision)
   * - DR-7
     - With two nearly collinear users and the floor at 0, c = 1 LSB set
       the inverse exponent and user 0's noise level became zero.
     - Serious
     - Relative Schur floor G[k][k] · 2\ :sup:`-F`, noise levels never
       below one LSB, and the per-user Gram scale of SR-1. The
       specification states the agreement with double precision.
     - Bench run test=corners (collinear pair, 42 dB spread); model
       accuracy run accuracy-2026
   * - DR-8
     - A rate unit that inserts and then walks one candidate at a time
       stalled the lanes by about 1,800 cycles at four lanes.
     - Minor
     - One level a cycle, two level files, and a group takes the longer of
       the lanes' and the rate unit's time.
     - Bench run test=workload, FIGURE selection_cycles
   * - DR-9
     - A stalled res_tready made a decision look thousands of cycles
       longer.
     - Minor
     - The figure comes only from full decisions with neither stream
       stalled.
     - Bench run test=workload
   * - DR-10
     - Free-running macro clocks charged 2.78 mW each, 36.6 mW in all
       against the 14.4 mW counted.
     - Minor
     - Each macro has its own clock gate, open only on access cycles, and
       the grid carries the Liberty power as well as the stated powers.
     - Sign-off power and ir
   * - DR-11
     - A catch-all 4 ns input delay in shift left the reset path 3 ns
       short of its 1.0 ns bound.
     - Minor
     - The resets carry no port delay, only their maximum delay.
     - Early sign-off run in func and shift
   * - DR-12
     - res_tvalid, csr_bvalid and csr_rvalid hold for up to three edges
       after a reset pin is asserted.
     - Minor
     - Not gated with the raw reset, which may reach only synchroniser
       chains. The specification states the delay, and the minimum reset
       length covers it.
     - Bench run test=resets (no transfer in reset, reset values from the
       4th edge)
   * - DR-13
     - The cell ceiling in the limits is twice the planned size.
     - None
     - Not changed. The ceiling allows for the spread of synthesis
       settings. The planned size was later corrected from 50,000 to
       about 75,000 placed cells at three lanes (specification, section
       2.1), and the README gives the requirement's estimate beside it.
     - Target check of the placed count, within 10% of 75,000
   * - SR-1
     - N = K = 3, F = 6: a weak orthogonal winner set the inverse
       exponent, the strong users' entries in A lost their bits, and a
       nearly collinear user passed the floor.
     - Serious
     - Each user's Gram row and column is scaled by a power of two from
       the diagonal pass, so that all diagonals lie within 4:1, and the
       scale is undone in the noise levels. Each matrix keeps one
       exponent.
     - Bench run test=corners (the case itself, equal to the
       double-precision selection); model accuracy run
   * - SR-2
     - The SDC took the clk and clk_reg edges as aligned at the pins, so
       30 ps of chip-level skew broke a transfer closed at zero hold slack.
     - Serious
     - The integration notes allow 20 ps of pin-to-pin skew, and the SDC
       adds it to the setup and hold uncertainty of every path between
       the domains.
     - Sign-off slack in func with the added uncertainty
   * - SR-3
     - After a lone core reset in mid-packet, the packet's tail was taken
       as a new packet, and a cut result packet had no tlast.
     - Serious
     - Packet-open flags survive a lone rst_n. The channel port discards
       through the next tlast, and the result port closes an open packet
       with an error summary. The flags clear only under both resets.
     - Bench run test=resets
   * - SR-4
     - A lone register reset after the AW and W handshakes left the
       master waiting for BVALID forever.
     - Serious
     - Owed write and read responses survive a lone rst_reg_n and are
       answered with SLVERR. The master is reset whenever both block
       resets are asserted (integration notes).
     - Bench run test=resets
   * - MG-1
     - A stop level formed at 20 bits wraps. A committed sum rate of
       1,040,000 (1,015.6 bit/s/Hz) plus a MIN_GAIN of 20,000
       (19.5 bit/s/Hz) wraps to 11,424, so a best candidate at 1,041,000,
       which adds only 1,000, is taken. A wrap needs a sum rate of at least
       983,041, and the rate unit gives at most 458,752 (16 users at noise
       level 1, P = 2\ :sup:`32` - 1).
     - Minor
     - The level is formed at 21 bits and held at 2\ :sup:`20` - 1 above
       that, which decides alike, so the rule does not rest on the rate
       unit's bound.
     - Bench run test=mingain (largest threshold). No channel reaches a
       held level, so no run exercises it.
   * - MG-2
     - Adding MIN_GAIN at the decision (best rate against previous rate
       plus MIN_GAIN) puts a 21-bit adder and its hold in front of the
       20-bit compare that ends a step, on the path into the step state,
       the user list and the commit start.
     - Minor
     - The level is formed at the commit into ``stop_level``, from the
       winner's sum rate, which stays put through the commit. The compare
       and its path are those of release 1.1, and a step takes as many
       cycles.
     - Bench run test=workload (33,546 cycles at three lanes, as in
       release 1.1); sign-off timing in func
   * - MG-3
     - With the stop level starting at MIN_GAIN, MIN_GAIN = 0xFFFF and the
       stop rule select nobody, because one user's sum rate is at most
       32,768 (32 bit/s/Hz). The carrier goes unused and the summary beat
       shows count 0.
     - Serious
     - The first user is taken whenever its sum rate is above zero, as in
       release 1.1. ``stop_level`` starts every decision at 0, and
       MIN_GAIN enters at the first commit.
     - Bench run test=mingain (largest threshold keeps exactly one user)
   * - MG-4
     - With the core reading MIN_GAIN live, a write from 0 to 0x0400
       (1 bit/s/Hz) during the fourth step stops a decision whose later
       steps add less than 1 bit/s/Hz, so the count depends on when the
       write lands rather than on the packet.
     - Serious
     - MIN_GAIN is sampled with the rest of the configuration at the
       packet's first beat, and a write acts from the next packet.
     - Bench run test=mingain (write during a decision)
   * - MG-5
     - rst_reg_n alone during a decision latched with MIN_GAIN = 0x0400
       returns the register to 0. A decision reading it live finishes
       under the release 1.1 rule and keeps users that add less than
       1 bit/s/Hz.
     - Serious
     - The decision completes with its latched MIN_GAIN, and the register
       reads 0 after the reset. rst_n alone leaves MIN_GAIN as it is.
     - Bench run test=mingain (rst_reg_n alone mid-decision)
   * - MG-6
     - The release 1.1 decode maps addresses up to 0x28 only. A write of
       MIN_GAIN answers SLVERR and changes nothing, and a read returns 0
       with SLVERR.
     - Serious
     - Address 0x2C is mapped for read and write and answers OKAY, and
       addresses of 0x30 and above answer SLVERR. ID reads version 0x02,
       so software can tell that MIN_GAIN exists.
     - Bench run test=registers (reset value, strobes, OKAY at 0x2C,
       SLVERR above, ID 0x02, read and write in one cycle)
   * - ST-1
     - A decision ends with the summary 0x0400_6FDD. The next decision's
       result packet is cut by a lone rst_n and closed with 0x8000_0000.
       The interface said that LAST_RESULT and LAST_ERROR follow the last
       summary beat and that DONE is set when one is accepted, which
       promises 0x8000_0000 with STOP_REASON 00. The sequencer records a
       summary only from PH_FINISH, which the reset leaves, so LAST_RESULT
       still reads 0x0400_6FDD, and after a decision that the stop rule
       ended it reads that decision's STOP_REASON 10.
     - Minor
     - The interface states that the closing beat belongs to no decision
       and leaves LAST_RESULT, LAST_CYCLES, LAST_ERROR and DONE as they
       were. The RTL is not changed, because release 1.2 behaves alike
       and the change is made in the metal layers.
     - Bench run test=resets (LAST_RESULT read after the closing beat)
   * - ST-2
     - Software that takes MIN_GAIN to exist when ID reads version 0x02,
       as MG-6 put it, finds 0x03 on release 1.3, leaves MIN_GAIN unwritten
       and runs the stop rule at MIN_GAIN = 0.
     - Minor
     - The interface states that a later version keeps everything that an
       earlier one has, so software tests for at least the version that
       added a feature.
     - Bench run test=registers (ID 0x03)

The other cases worked for the stop reason were found sound. A count check
clears ``stop_reason`` before every step, so neither its unknown state at
power-up nor a value left by a lone rst_n in mid-selection can reach a
summary, and the next decision reports its own code. K_eff = 0 ends at the
first count check with 00. An error packet right after a decision that the
stop rule ended sends 0x8000_0000, because the error word is a constant and
does not read the register. A step in which no candidate passes its floor
reports 01 with the stop rule on, because the decision writes the flag of a
valid best candidate and not the rule's compare. A selection whose last step
brings the count to K_eff reports 00 where one more step would have met the
stop rule, since no decision follows the count check that ends it. No step
takes another cycle, which bench run test=workload checks against the cycle
figures of the specification, section 5.2. The bench runs test=corners (k0,
krule, rank2, flrrule, stop, rulenone), test=mingain, test=errors and
test=resets (rst_n at eleven points of a decision, then a decision after
each kind of reset) cover these cases. No run sends an error packet right
after a stopped decision, and no run reaches K_eff at the step before the
stop rule would have ended the selection, so these two cases rest on the RTL
and the model.

2 Speed Grade
=============

The plan of release 2.0 was reviewed once, against its budgets and the
limits, from the requirements, the plan and the project at release 1.3
(commit 9ad0e2c). On paper the port budgets hold at 904.2 ps, with 514 ps
left inside at the channel stream, 464 ps at the result stream, 758 ps at
the AXI4-Lite slave and 854 ps for transfers from clk to clk_reg. The review
expected the lane loops to fall about 56 to 76 ps short and the commit unit
about 91 ps short. The table below gives its findings in the form of
section 1.

.. list-table:: Speed grade findings
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SG-1
     - The frozen core has no room for a much larger netlist. The
       floorplan script stops when the scan netlist fills the core to
       more than 0.5 points away from 52%, and release 1.1's netlist
       fills 51.78%, which leaves about 225 µm². Carry-save accumulators
       would need 240 more flops, 87 µm² before any of their adders.
     - Serious
     - Synthesis for the new clock and any RTL change must fit together
       within those 225 µm². Speed after the floorplan comes from Vt
       swaps, sizing and buffering.
     - Run grade-1 (52.26%, 150.8 µm² taken), the floorplan script's
       utilisation check
   * - SG-2
     - The plan bounded the cells by sign-off's size ceiling of 100,000.
       The target check holds the placed cells to 75,000 ±10%, at most
       82,500, and release 1.3 places 76,126.
     - Serious
     - At most 82,500 cells as placed, spares included.
     - make check-targets in run release-2.0 (77,821 in run grade-1)
   * - SG-3
     - Power scaled by 9/8, 39.1 mW, does not keep the energy of a
       decision, because sign-off adds the 14.4 mW of stated macro access
       power at any clock. It would allow 4.5% more energy per decision
       than release 1.1's target of 34.8 mW.
     - Serious
     - At most 37.3 mW as sign-off measures it (14.4 mW plus 9/8 of
       20.4 mW), with the macros' power at the new clock stated beside it
       in the integration notes.
     - Sign-off's power goal in run release-2.0
   * - SG-4
     - A mutant that survives in rewritten lane or commit logic cannot be
       killed, because the testbench and its vectors are locked.
     - Serious
     - An RTL change is kept only if the locked testbench still meets the
       mutant and coverage bars on it.
     - Release 2.0 changes no RTL, so its mutants and coverage are those
       of release 1.3. Sign-off's mutant and coverage checks in run
       release-2.0
   * - SG-5
     - The equivalence check named a reference that changed RTL no longer
       matches.
     - Serious
     - Sign-off's equivalence check runs against the synthesis of the
       release 2.0 RTL. Every touched module is proved equal to its
       release 1.3 version from reset before the change lands, and a
       change whose proof fails or stays undecided is not taken.
     - No module was touched. Sign-off's equivalence check against the
       release 2.0 synthesis and the proof of the final netlist against
       the RTL (make equivalence-final) in run release-2.0

The review also corrected two facts of the draft plan. Paths between clk and
clk_reg carry 50 ps of setup and 30 ps of hold uncertainty in the
constraints. Release 1.3's LEF lists VDD and VSS first, so the pin
comparison covers the signal pins and their order.

The expected shortfalls did not appear. At the first placement of run
grade-1 every path except two scan outputs met 904.2 ps with ideal clocks,
and in the final layout the lane loops had 62 to 71 ps of setup slack.
