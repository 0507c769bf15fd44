.. ===========================================================================
.. proof-open-1.rst    What the final netlist's direct proof leaves open
.. ===========================================================================

==============================================================
Run proof-open-1: Open Points of the Final Netlist's Proof
==============================================================

The project's direct proof of release 1.3's final netlist against the
release 1.3 RTL ends INCONCLUSIVE (run metal-1). This run reads what the
checker itself leaves open. Its ``open`` command was given the job of
``make equivalence-final`` from run release-1.3-rc1 (commit 627ee85),
with the same netlist copy, reference and keys, and 4 threads. It was run
once with the RTL as the golden and once with the release 1.3 synthesis
(``build/flow/synth_stop/ilish_mus.v``, scan outputs taken off as in the
netlist's copy) in its place. Nothing in the design, the golden or the
netlist was changed.

1 Against the RTL
=================

After 180 s the listing gives a relation that pairs registers by name, and
under it 34,640 of 59,730 goals hold. The excerpt below is shortened at
the dots.

.. code-block:: text

   storage cells of A with no partner, in no map or inv line: _12804_[7] .. _12804_[0] (8 bits),
     _12816_[7] .. _12816_[0] (8 bits), _13051_[41], _13051_[40], _13053_[41], _13053_[40],
     _13377_[19] .. _13377_[0] (20 bits), _13469_[15] .. _13469_[0] (16 bits),
     _13644_[36] .. _13644_[0] (16 bits), _13645_[36] .. _13645_[0] (16 bits),
     u_lane[2].u_buf_gate.u_cell .. u_lane[0].u_buf_gate.u_cell (3 bits), ...
   storage cells of B with no partner, in no map or inv line: eco_u_gain_gate_u_cell,
     u_chan_rx.clockgate$_3 .. u_chan_rx.clockgate$_1 (3 bits), ...
     u_seq.u_select.prev_rate[19]$_DFFE_PP_ .. u_seq.u_select.prev_rate[0]$_DFFE_PP_ (20 bits), ...
   34640 of 59730 goals proved
   false under this relation: $box.cell:fakeram7_128x64.ce_in, ... chan_tready, csr_arready, ...
   not proved: unmatched-registers: chan_tready differs under a relation that names alone do not give

The golden's unnamed registers are those that drive the RTL signals in the
table below, read from the reference netlist. The first row is the
register that the release 1.2 ECO added: the final netlist keeps release
1.1's name for it, so no name pairs the two. The other rows are bits that
release 1.1's synthesis left out or joined, and the clock gates are those
that the RTL instantiates and those that synthesis inferred, which stand in
neither design under a common name.

.. list-table:: Golden registers that no name pairs
   :header-rows: 1

   * - Golden cell
     - RTL register
     - Bits
   * - ``_13377_``
     - ``u_seq.u_select.stop_level`` (``prev_rate`` in the final netlist)
     - 20
   * - ``_12804_``, ``_12816_``
     - ``u_recip.low_q3``, ``u_recip.low_q6``
     - 8 each
   * - ``_13051_``, ``_13053_``
     - ``u_commit.x_re_high_3``, ``u_commit.x_im_high_3``
     - 41:40 each
   * - ``_13469_``
     - ``u_rate.u_mu_mult.p``
     - 16
   * - ``_13644_``, ``_13645_``
     - ``u_seq.u_tiler.ds_rd_user[0]``, ``[1]``
     - 16 each

2 Against the Synthesis
=======================

With the release 1.3 synthesis as the golden, the listing leaves nothing
open after 120 s. The only storage cells without a partner are clock
gates.

.. code-block:: text

   storage cells of A with no partner, in no map or inv line: u_csr.clockgate$_4 .. u_csr.clockgate$_1 (4 bits),
     u_seq.clockgate$_3 .. u_seq.clockgate$_1 (3 bits)
   storage cells of B with no partner, in no map or inv line: eco_u_gain_gate_u_cell,
     u_csr.clockgate$_4 .. u_csr.clockgate$_1 (4 bits), u_seq.clockgate$_3 .. u_seq.clockgate$_1 (3 bits)
   60108 of 60108 goals proved
   proved, with all lemmas taken as true: nothing is open

3 The Hint Tried
================

The listing against the RTL asks for a relation that names do not give. A
hint of the job can supply one: synthesis's stage netlists (cells, adders,
mapped) and the release 1.3 synthesized netlist were given as middle
netlists, with a guide through them in that order, so that the search can
follow the RTL's names into the synthesis and from there into the final
netlist. The design, the golden and the netlist copy were those of the job
above. It was tried once. The proof ended as before, in 173 s:

.. code-block:: text

   diagnosis: 16345 registers have no partner
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; ...

Its report gives the hints as "data only". Nothing else was tried
again.

4 Outcome
=========

The direct proof stays open under equivalence-final in
``signoff/pending``, whose reason now names the registers above. The final
netlist is carried back to the release 1.3 RTL in two steps that each
pass: sign-off's equiv check compares it register by register with the
release 1.3 synthesis and fails on any undecided point, and ``make
equivalence-synth`` proves that synthesis EQUIVALENT to the RTL, with
synthesis's stages as its guide, in 23 s. Both run in every ``make
signoff``.
