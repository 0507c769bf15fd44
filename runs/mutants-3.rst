.. ===========================================================================
.. mutants-3.rst    Macro rules and equivalence proofs for the survivors
.. ===========================================================================

=============================================
Run mutants-3: Macro Rules and Mutant Proofs
=============================================

Sign-off's mutant check of run clean-3 (commit dcdca5a) left six survivors,
29 of 30 caught over all modules and 15 of 20 in control logic. Run
mutants-2 shows that none of them changes a port in any bench run. Two of
them break rules of the macros that no port shows, and four change only
signals that nothing reads. This run added the two rules to the
specification, wrote checks for them and saw the checks catch their
mutants, and proved the other four equivalent, with three facts about
their surroundings read from the RTL.

1 Rules and Checks on the Macros
================================

Section 3 of the specification now states two rules. The register at each
macro's output is clocked only in the cycle after a read of that macro and
during reset, and every decision starts with u_amem[0] as the active
inverse bank, so that its first commit writes u_amem[1].

The checks were written as checkers bound into the macro cells
(fakeram_256x64 and fakeram7_128x64) and the clock-gate cells
(ICGx1_ASAP7_75t_R), which keep their instance names in the RTL, in the
mutant copy and, for the macros, in the flat netlists. The table below gives
the three rules that they check.

.. list-table:: Checks bound into the macros and clock gates
   :header-rows: 1

   * - Rule
     - Seen at
     - Mutant
   * - A macro's clock rises only with its chip enable, outside reset
     - Macro pins
     - none (gate of u_hmem[0] held open in a copy)
   * - An output register is clocked only in the cycle after a read
     - Macro pins and the gate of the output register
     - 9, read enable of inverse bank 0 stuck at 1
   * - The first inverse write after the channel banks are loaded goes to
       u_amem[1]
     - Macro pins
     - 97, commit_clear never pulses

With the checkers in place, all 11 runs of the bench pass on the unchanged
RTL. In the corners run they saw 117,596 reads, 117,596 output-register
clocks and 17 first inverse writes. On mutated copies of the RTL they fail
as below. Mutant 9 fails every run and mutant 97 six of the 11. In the
other five no decision starts after an odd number of commits without a core
reset in between (the workload run commits 16 users in every decision).

.. code-block:: text

   mutant 9, every run
   BENCH FAIL u_amem[0] output register clocked at clk edge 21 without a read of its macro at the edge before (t=21.082 ns, clk 21)
   mutant 97, corners
   BENCH FAIL first inverse write of a decision goes to u_amem[0] at clk edge 1029, expected u_amem[1] (t=1045.210 ns, clk 1029)
   gate of u_hmem[0] held open, every run
   BENCH FAIL u_hmem[0] clocked at clk edge 21 without an access (t=21.082 ns, clk 21)

Sign-off's design check refuses a bench that binds into the design, so the
checkers could not stay in the sign-off bench:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 30 s
           fail bench/inside: 3 places where the bench reaches inside the design: tb/ilish_mus_tb.sv:2136 bind fakeram_256x64, tb/ilish_mus_tb.sv:2137 bind fakeram7_128x64, tb/ilish_mus_tb.sv:2138 bind ICGx1_ASAP7_75t_R

They were taken out again, and mutants 9 and 97 still survive. A bench that
sees only the ports cannot catch them, and catching them needs a bench that
sign-off lets observe the macro pins.

2 Proofs of Equivalence
=======================

The equivalence checker was tried first on mutant 99, with the mutated RTL
synthesized and compared with the design's reference as the equivalence
target compares them. It gave no answer (642 registers without partner, no
relation between the registers found). The proofs were therefore made with
SymbiYosys on Yosys and slang at three lanes, by ``tb/mutant_proofs.py``.

The mutated module and the design's are read side by side with the same
inputs, and every port and register of one is paired by name with the
other's and asserted equal. A signal that the mutant may change is compared
only under the condition that the table gives, through a helper that both
copies carry. Both copies start from zeros, the reset being a free input,
and k-induction proves the assertions for every later cycle. Each proof has
a control that puts a real difference in, and every control fails. The
command ``python3 tb/mutant_proofs.py --out build/mut3/proofs_final`` took
15 minutes at four jobs and ended with ``MUTANT PROOFS PASS``.

In the rate unit the solver did not finish the multipliers of the two
copies within an hour. Each product (the three rate_mult instances, the
squares of v, m times the level and m times Lg(μ)) was therefore cut out of
both copies and given back as a free value, with the assumption that the
two copies' products agree whenever their operands agree. Products of equal
operands are equal, so the cut loses nothing, and the proof then closed in
about 15 minutes.

.. list-table:: Proofs
   :header-rows: 1

   * - Mutant
     - Compared only
     - Result
     - Control and its failure
   * - 98, ce_commit set to 1 while idle (select_ctrl)
     - a_rd_addr with a_rd_en, ce_commit outside the idle state
     - Proved, k = 8
     - ce_commit set to 1 on a take: proof_ce_commit differs at step 8
   * - 99, pt_conj loaded in every state (select_ctrl)
     - g_wconj with a g write enable, pt_conj with pt_valid
     - Proved, k = 8
     - g_wconj compared always: g_wconj differs at step 11
   * - 105, val_lane_valid loaded during reset (select_ctrl)
     - val_lane_valid once loaded after the last reset
     - Proved, k = 8, with the lane lemma below
     - val_lane_valid compared always: val_lane_valid differs at step 9
   * - 90, na_valid_q not cleared (rate_unit)
     - the level pipeline from the 10th cycle of a reset
     - Proved, k = 12, with the products cut
     - no rule on clear: na_valid_q differs at step 1

Each exception ends at a reader that the RTL shows to be blind to it.

- Mutant 98. seq_a_rd_addr only addresses the inverse macros (ilish_mus,
  inverse banks). Without seq_a_rd_en a macro that takes this address has
  its chip enable low, and the macro ignores the address then.
- Mutant 99. g_wconj is read only by the lanes' g buffers, under g_we
  (cmac_lane, operand buffers).
- Mutant 105. The proof assumes that lane 0 returns a Schur result only
  after select_ctrl has sent it a Schur operation since the last reset. A
  second proof shows of cmac_lane that every stage from the operation port
  to the result register holds a Schur operation only after one was taken
  since the reset (k = 4), and its control, which counts vector
  operations instead, fails at step 2. The sequencer passes select_ctrl's mode to the
  lanes except in the load, which sends MODE_RAW, and in the Gram phase,
  which sends MODE_GRAM. It also ORs the tiler's valid bits in, and the
  tiler is idle outside the Gram phase. That last step was read from the
  RTL and not proved.
- Mutant 90. The proof assumes the specification's minimum reset of 16
  cycles, which the synchroniser passes on unshortened, that na_we is low
  in the cycle after a reset cycle (commit_unit clears it at the same edge),
  and that na_we is low when a decision starts (the commit unit is idle
  then). The last two were read from the RTL and not proved.

3 Figures
=========

The function sign-off of this run (``signoff run signoff/ilish_mus.toml
--only design,bench,coverage,mutants --out build/mut3/so``) passed design,
bench, coverage and mutants with the bench unchanged. The table below
compares its draw with that of run clean-3.

.. list-table:: Mutant draw
   :header-rows: 1

   * - Draw
     - clean-3, commit dcdca5a
     - mutants-3, build/mut3/so
   * - All modules
     - 29 of 30 caught (96.7%)
     - 29 of 30 caught (96.7%)
   * - Control logic
     - 15 of 20 caught (75.0%)
     - 15 of 20 caught (75.0%)
   * - Survivors
     - 9, 90, 97, 98, 99, 105
     - 9, 90, 97, 98, 99, 105

Sign-off's own analysis does not take the proofs of section 2, so its
figures stay as they were. The table below gives where each survivor now
stands.

.. list-table:: Survivors after this run
   :header-rows: 1

   * - Mutant
     - Standing
   * - 9 (all), read enable of inverse bank 0 stuck at 1
     - Survives. It breaks the rule of the output registers, which only a
       bench on the macro pins can see.
   * - 97 (control), commit_clear never pulses
     - Survives. It breaks the rule of the first commit, which only a bench
       on the macro pins can see.
   * - 98 (control), ce_commit set to 1 while idle
     - Proved equivalent.
   * - 99 (control), pt_conj loaded in every state
     - Proved equivalent.
   * - 105 (control), val_lane_valid loaded during reset
     - Proved equivalent, with one step read from the RTL.
   * - 90 (control), na_valid_q not cleared
     - Proved equivalent, with two assumptions read from the RTL.

4 Not Checked
=============

- Mutants 9 and 97 survive. Their checks work but sign-off refuses them in
  the bench, and the bench with the checkers was not run on the netlists.
- The proofs hold at three lanes only. Those of select_ctrl and rate_unit
  start both copies from zeros rather than from any common state, and the
  lane proof holds from any state after the first reset.
- Three facts that the proofs of 105 and 90 assume were read from the RTL
  and not proved, as section 2 gives.
- Gate-level simulation was not run, because the sign-off bench is
  unchanged. It is left to the next whole run.
