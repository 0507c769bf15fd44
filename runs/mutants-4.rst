.. ===========================================================================
.. mutants-4.rst    Macro rules asserted in the RTL
.. ===========================================================================

============================================
Run mutants-4: Macro Rules as RTL Assertions
============================================

Run mutants-3 wrote the two rules of section 3 of the specification as
checkers bound into the macro cells, and saw them catch mutants 9 and 97.
Sign-off's design check refuses a bench that binds into the design, so they
were taken out again and both mutants survived. This run states the same
rules as assertions in the RTL, which the sign-off rules allow, and checks
whether they reach sign-off's mutant runs. They catch both mutants in the
sign-off bench on mutated copies of the RTL. Sign-off's mutant check does
not see them, and the draw is unchanged.

1 Assertions
============

The table below gives the assertions. The logic is unchanged. Every
assertion is a concurrent property on the rising edge of clk, with no
action block, so a failure is reported by the simulator's own message.

.. list-table:: Assertions in the RTL
   :header-rows: 1

   * - Name
     - Module and place
     - Property
     - Mutant
   * - q_after_read
     - ilish_mus, each bank of u_hmem, u_gmem and u_amem (eight instances)
     - Without a read of the macro (ce high, we low) in one cycle, the
       enable of the output register's gate is low in the next, unless the
       core reset is high
     - 9, a_read[0] stuck at 1
   * - first_commit_bank
     - commit_unit, at the bank write
     - A bank write of a commit that starts from an empty selected set
       (s_q = 0) goes to inverse bank 1, outside reset
     - 97, commit_clear never pulses

The second rule is checked where the commit unit writes the bank, because
the selected set size latched at the start of a commit marks the first
commit of a decision without further state. The first rule is checked on
the gate enable of each output register, in the generate block that holds
the register.

2 Checks on Mutated Copies
==========================

Each mutant was applied by hand to a copy of the RTL with the assertions,
and the copy was run through the sign-off bench (``--only bench``).
Mutant 9 was made by loading 1 into a_read[0] at every edge, and mutant 97
by setting commit_clear to 0 in the idle branch of the sequencer. The lines
below are from the run logs.

.. code-block:: text

   mutant 9, all 11 runs
   [2.000 ns] %Error: ilish_mus.sv:578: Assertion failed in ilish_mus_tb.dut.u_amem[0].q_after_read: 'assert' failed.
   mutant 97, corners
   [1045.000 ns] %Error: commit_unit.sv:700: Assertion failed in ilish_mus_tb.dut.u_commit.first_commit_bank: 'assert' failed.

Mutant 9 fails at the second clock edge, before the core reset has passed
its synchroniser, when the output register of u_amem[0] is first clocked
without a read. Mutant 97 fails 6 of the 11 runs (corners, corners with
scales, both random runs, errors and stalls), as many as with the checker
of run mutants-3, and the workload, registers, resets and sweep runs pass.

The four-state reset check in the simulator also evaluates the assertions.
On the copy with mutant 9 it fails with the line below. On the copy with
mutant 97 it passes, because it sends a single decision.

.. code-block:: text

   ERROR: .../rtl/ilish_mus.sv:578: [ProcAssertFail] concurrent assertion failed
          Time: 19851  Scope: ilish_mus_xcheck_tb.dut.u_amem[0].q_after_read

3 Sign-off
==========

The design with the assertions and no other change passed lock, design
and bench (``signoff run signoff/ilish_mus.toml --only lock,design,bench``),
all 11 runs with BENCH PASS and the design check with 14 of 14 items.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 19 s
   PASS  bench        15 of 15 items passed, 59 s
   figures: bench_selection_cycles=33546 bench_lanes=3

The design check counts no system task outside assertions and no place
where one tool reads other code than another.

.. code-block:: text

   pass rtl/system_tasks: 0 system tasks outside assertions
   pass rtl/tool_switches: 0 places where one tool reads other code than another, assertions aside

Sign-off's mutant check (``--only mutants``, 567 s) was also run on a
clean clone of commit 61a0aa8 without the assertions. Both runs drew the
same 52 mutants (22 in control logic, two of them proved equivalent and
replaced), wrote the same mutated.v and gave every mutant the same
verdict. Mutants 22 and 91 were caught in both, by the resets run here and
by the resets run with seed 3 on the unchanged RTL, both of which fail on
them. The line of mutant 9 moved from 552 to 560 with the assertions above
it. Mutants 9 and 97 still survive.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 567 s
           note: survivor 9 (all): rtl/ilish_mus.sv:560: a_read[0] stuck at 1
           note: survivor 97 (control): rtl/sequencer.sv:238: the case match for 'if (beat_fire) begin' stuck at 0, in the logic of u_seq.commit_clear

The assertions do not reach the mutant runs. Sign-off reads the RTL with
``read_slang --ignore-assertions`` and removes what formal cells remain
(``chformal -remove``). Each mutant run then simulates a flat module
ilish_mus that Yosys writes from that netlist (mutated.v), which holds no
assertion. The RTL files are compiled beside it, with the top renamed, but
no instance of them is simulated. This is what the mutant check states for
its input (the RTL as Yosys reads it, without delays or assertions).

The table below compares the figures with those of the unchanged RTL.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Without assertions, 61a0aa8
     - With assertions
   * - Mutants, all modules
     - 29 of 30 caught (96.7%)
     - 29 of 30 caught (96.7%)
   * - Mutants, control logic
     - 15 of 20 caught (75.0%), 2 proved equivalent
     - 15 of 20 caught (75.0%), 2 proved equivalent
   * - Survivors
     - 9, 90, 97, 98, 99, 105
     - 9, 90, 97, 98, 99, 105
   * - Line coverage
     - 2045 of 2065 (99.03%)
     - 2045 of 2065 (99.03%)
   * - Branch coverage
     - 893 of 915 (97.60%)
     - 893 of 915 (97.60%)

4 Synthesis
===========

Synthesis of the RTL with the assertions (``make synth THREADS=4`` in a
separate clone and build folder) gave the same netlist as the RTL without
them, byte for byte. The equivalence reference and the register record are
identical as well.

.. list-table:: Synthesis results
   :header-rows: 1

   * - Figure
     - Without assertions
     - With assertions
   * - Cells
     - 66,336
     - 66,336
   * - Registers
     - 14,553
     - 14,553
   * - Area
     - 14,964.234 µm²
     - 14,964.234 µm²

The four-state reset check (``make xcheck``) passed on the RTL with the
assertions.

5 Not Checked
=============

- Mutants 9 and 97 survive sign-off's mutant check, because its mutant runs
  do not contain the RTL's assertions. The assertions catch both only in
  benches that simulate the RTL as written.
- The assertions are not in the netlists, so gate-level simulation does not
  check the two rules. Gate-level simulation was not run.
- The release run release-1.0.1-rc1 later rebuilt the layout from the RTL with
  the assertions. Its synthesized netlist, final DEF, netlist and SPEF
  equal those rebuilt from commit 61a0aa8 byte for byte, and its GDS has
  the same geometry.
