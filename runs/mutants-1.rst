.. ===========================================================================
.. mutants-1.rst    Mutant survivors and the bench cases added for them
.. ===========================================================================

======================================
Run mutants-1: Mutants and Bench Cases
======================================

The sign-off's mutant check first caught 25 of the 30 mutants drawn over all
modules (at least 26 needed) and 14 of the 20 drawn in control logic (at
least 14). New vector sets and checks were written for each survivor from
the specification, and the draw of commit c56eebf then gave the figures
below.

.. code-block:: text

   all modules    29 of 30 caught (96.7%)
   control logic  14 of 20 caught (70.0%)

The table below gives the survivors of the first run and the cases that
answer them.

.. list-table:: Survivors
   :header-rows: 1

   * - Mutant
     - Case
     - Result
   * - Zero-energy test of a user's energy bit length (gram_tiler)
     - Weak users of every energy bit length at every index
     - Caught
   * - Constant 40 of the left-shift saturation (rate_shift)
     - Noise levels saturated by a left shift
     - Caught
   * - Leading-one position of c (recip_unit)
     - Tiny energies and nearly collinear users with no Schur floor
     - Caught
   * - Bit 3 of σ² rm before q is rounded (rate_mult)
     - σ² chosen so that σ² rm sits next to a rounding tie
     - Caught
   * - peak_v search of the commit unit (control)
     - Tiny energies and collinear users
     - Caught
   * - write_orphan term of the register slave (control)
     - Requests presented while a register reset takes effect
     - Caught
   * - Read enable of inverse bank 0 stuck at 1
     - None found
     - Survives: the extra reads only reload the held read data
   * - na_valid_q reset, commit_clear, pt_conj, val_lane_valid, ce_commit
       (control)
     - Resets spread over a decision, among others
     - Survive: each flag is reloaded before use or only matters while
       its valid bit is high, and no output change was found
   * - rate_v_bank inverted (control, drawn after the lanes were reduced)
     - Varied stall seeds
     - Survives: only the cycle count changes (31,816 against 33,546)

The survivors are listed as weaknesses of the bench. None of them was
proved equivalent, and the control-logic figure has no margin.
