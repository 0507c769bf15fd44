.. ===========================================================================
.. specification.rst    Ilish-MUS block specification
.. ===========================================================================

=============================
Ilish-MUS Block Specification
=============================

1 Design
========

Ilish-MUS selects up to 16 users out of up to 32 candidates for one 100 MHz
carrier of a 64T64R radio unit. It evaluates greedy zero-forcing selection
with a water-filled sum rate, and it is hardened as one flat ASAP7 macro.
Release 2.0.1 is clocked at 1,105.92 MHz, nine times the carrier's 122.88 Msps,
and the same layout also meets the specification's clock of 983.04 MHz. The
design, its sign-off level and its top module are all named ``ilish_mus``.

A decision has five phases.

1. Load. The channel matrix H (64 antennas by N users, N from 1 to 32)
   arrives on the channel stream and is written to the channel banks.
2. Gram. The lanes compute G = H\ :sup:`H` H. A diagonal pass gives every
   user's energy, from which each user gets a power-of-two scale and the
   matrix gets its shared exponent. A second pass computes the upper
   triangle and writes it to the Gram banks.
3. Select. Each step evaluates every remaining candidate k against the
   selected set S of size s. With A the inverse of the selected Gram matrix
   and g = G[S][k], the lanes compute v = A g and the Schur complement
   c = G[k][k] - Re(g\ :sup:`H` v). The reciprocal unit returns r = 1/c.
   The bordered diagonal is d\ :sub:`i` = A[i][i] + r \|v\ :sub:`i`\|\
   :sup:`2` for each selected user and d\ :sub:`k` = r. The rate unit
   water-fills the power budget over the noise levels σ² d\ :sub:`i` and
   sums the rates. The candidate with the highest sum rate wins, and a tie
   goes to the lower user index.
4. Commit. The winner's bordered inverse
   A' = [[A + r v v\ :sup:`H`, -r v], [-r v\ :sup:`H`, r]] is written to
   the idle inverse bank before the next step starts.
5. Report. The rate unit water-fills the committed set once more from the
   committed inverse diagonal, so that the reported powers and sum rate
   belong to the set that was kept. The result stream carries two beats per
   selected user and a summary beat with the count, the sum rate and the
   stop reason.

Selection stops in one of three ways: when the count reaches K_eff (the
interface specification, section 3), when no remaining candidate has a Schur
complement above its floor, or, with the stop rule enabled, as section 1.1
gives. The summary beat reports which of them ended it (section 1.2).

Release 2.0 is a speed grade of release 1.3, synthesized and laid out anew
in the same outline, with the same pins in the same order and the same M7
reservation, so it takes release 1.3's place in the chip. Release 2.0.1 is a
new layout of release 2.0 in which the channel port takes ENABLE and the
configuration in the one cycle that accepts a packet's first beat, and
STATUS.LAST_ERROR is bit 31 of LAST_RESULT (interface specification,
sections 2 and 4). Every other cycle at the ports is that of release 1.3.

1.1 Stop rule
-------------

CTRL.STOP_RULE enables the stop rule, and MIN_GAIN sets the gain in sum
rate that it asks of each added user. MIN_GAIN is an unsigned rate in
Q6.10, the format of the per-user rates. The first user is taken whenever
its sum rate is above zero, as in release 1.1. Every later step stops when
the best candidate's sum rate does not exceed the stop level, which is the
sum rate with which the last committed user won its step plus MIN_GAIN.
The first user is exempt because MIN_GAIN prices an added user against a
set that already serves the carrier, and an empty selection would leave the
carrier unused.

At MIN_GAIN = 0 the rule is exactly that of release 1.1, in which a step
stops when its best sum rate does not exceed that of the previous step.
With the stop rule off, MIN_GAIN has no effect. With the largest MIN_GAIN
(0xFFFF, about 64 bit/s/Hz) a decision keeps only its first user, because
no two users reach a sum rate above 63,488 (62 bit/s/Hz, both noise levels
at 1 and P = 2\ :sup:`32` - 1).

The stop level is formed at 21 bits, the 20-bit Q10.10 sum rate plus the
16-bit gain, so the addition never wraps. A level above 2\ :sup:`20` - 1 is
held at 2\ :sup:`20` - 1, which decides alike because no sum rate exceeds
2\ :sup:`20` - 1. The selection controller forms the level when a step
commits and loads it into its ``stop_level`` register, which holds 0 at the
start of every decision. The decision compares the best sum rate with that
register, as release 1.1 compared it with the previous sum rate, so the
compare, its path and the length of a step are unchanged.

1.2 Stop reason
---------------

From release 1.3 the summary beat reports how the selection ended, in its
STOP_REASON field (bits 30:29), with the codes that the interface
specification gives. A count check comes before every step, so a selection
that reaches K_eff ends at that check and reports the count, and no stop
rule is applied past it. A step whose candidates all fail their floor
reports the floor even with the stop rule on, because the rule compares the
step's best candidate and there is none. A packet in error runs no
selection, and its summary stays 0x8000_0000, as does the summary that
closes a result packet after a lone core reset. The ID register tells
release 1.3 by its version, 0x03. Releases 2.0 and 2.0.1 read the same
version, because their register map and features are those of release 1.3.

The selection controller holds the code in a 2-bit register,
``stop_reason``. Each count check clears it, and each decision writes 01
when no candidate passed its floor and 10 otherwise. A decision that takes
its winner goes on through the commit to the next count check, which clears
the register again, so after the last step it holds how the selection ended.
The sequencer places it in bits 30:29 of the summary word when the report
ends. The register has no reset, because every selection passes a count
check before its summary, and it holds its value through a core reset. It is
loaded from the flag of a valid best candidate (``best_valid``) and not from
the stop rule's compare, so the compare, its path and the length of a step
are those of release 1.2.

2 Units
=======

The block contains the units below. LANES (3 to 5) sets the number of
lanes, and the cycle bound scales with it. The default is 3, the fewest
allowed, because three lanes bring the placed cell count nearest the
requirement's estimate of about 50,000 (run records, trial-1 and the
placements after it).

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Instance
     - Function
   * - ``cmac_lane``
     - ``u_lane[LANES]``
     - Two-stage complex multiplier, registered product, 40-bit accumulator
       with clear, round and saturate, g and v operand buffers
   * - ``recip_unit``
     - ``u_recip``
     - Normalise c, 64-entry seed, two Newton steps
   * - ``rate_unit``
     - ``u_rate``
     - Noise levels, sorted level files, water level, interpolated log2,
       powers and sum rate
   * - ``sequencer``
     - ``u_seq``
     - Phases, address generation, Gram tiling, candidate and selected
       lists, exponents, argmax, report
   * - ``commit_unit``
     - ``u_commit``
     - Bordered inverse, inverse exponent and noise-level table
   * - ``csr_regs``
     - ``u_csr``
     - AXI4-Lite slave and registers on clk_reg
   * - ``chan_rx``, ``res_tx``
     - ``u_chan_rx``, ``u_res_tx``
     - Stream slave and master with skid buffers
   * - ``sram_256x64``, ``sram_128x64``, ``clock_gate``, ``reset_sync``
     - ``u_hmem[0..3]``, ``u_gmem[0..1]``, ``u_amem[0..1]`` and others
     - Macro, clock-gate and reset-synchroniser wrappers

2.1 Planned size
----------------

The requirement estimates about 50,000 cells as placed, taps and fill
excluded. The unit estimates behind that figure were low, and the planned
size is about 75,000 placed cells at three lanes. The table below derives it
by unit from the synthesized and placed netlists of run clean-3 (commit
dcdca5a). Registers are counted once, and each is placed as a scan flop.

.. list-table:: Planned size by unit, three lanes
   :header-rows: 1

   * - Unit
     - Synthesized cells
     - Placed cells
   * - Lanes, three of about 7,750
     - 23,242
     - 23,195
   * - Rate unit
     - 18,662
     - 18,566
   * - Commit unit
     - 9,059
     - 9,023
   * - Sequencer (Gram tiler 4,985, selection control 3,222, phases 1,252)
     - 9,459
     - 9,448
   * - Reciprocal unit
     - 2,709
     - 2,703
   * - Register block and stream ports
     - 1,424
     - 1,419
   * - Macro wrappers, clock gates, reset synchronisers and top-level logic
     - 1,773
     - 1,733
   * - Hold buffers
     - 0
     - 3,793
   * - Repair buffers
     - 0
     - 3,080
   * - Clock trees
     - 0
     - 1,510
   * - Port buffers and other layout cells
     - 0
     - 218
   * - Total
     - 66,328
     - 74,688

The synthesized netlist holds 14,553 registers, and the schedule of
section 5 needs them: the lanes' g and v buffers, the rate unit's three
16-entry level files and the pipeline registers of every unit. A study of
three further unit changes (run area-1) reached 59,876 synthesized cells at
best, and only by dropping the rate unit's second level file or most of the
five-lane cycle margin, so none was kept. The planned size of 75,000 is held
within 10% by the layout's target check. Nothing is added or removed to
approach the requirement's estimate, and the documents give that estimate
beside the measured count.

Release 2.0.1's synthesis at 904.2 ps fills the frozen core to 52.35% at
the floorplan in run mend-1. Its standard cells cover 11,423.9 µm²,
179.1 µm² more than the 11,244.8 µm² of release 1.1, which filled 51.78%.
That is within the window of 52% ±0.5 points (section 7) and the 225 µm²
that the window left above release 1.1. The final layout of run mend-1
places 77,608 cells, 841 of them spares, within 75,000 ±10%.

3 Memories
==========

Eight single-port macros hold all matrices, as the table below gives. Every
entry is a complex value with 16-bit I in bits 15:0 and 16-bit Q in bits
31:16, and a 64-bit word holds two entries, the lower index in bits 31:0.
The macros have no write mask, so a word is always written whole.

.. list-table:: Memory organisation
   :header-rows: 1

   * - Banks
     - Macro
     - Contents
     - Bank and address
   * - ``u_hmem[0..3]``
     - fakeram_256x64
     - Channel matrix, antennas 2w and 2w+1 of user k
     - Bank k mod 4, address 32 (k div 4) + w
   * - ``u_gmem[0..1]``
     - fakeram_256x64
     - Gram mantissas, row j, columns 2w and 2w+1
     - Bank w mod 2, address 8 j + (w div 2)
   * - ``u_amem[0..1]``
     - fakeram7_128x64
     - Inverse mantissas of the selected set, row i, columns 2w and 2w+1
     - Bank alternates per commit, address 8 i + w

Only Gram words with w ≥ j div 2 are written. An entry below the diagonal
is read as the conjugate of its transpose. The channel banks are idle during
selection. Each macro's clock passes its own clock gate, which opens only on
access cycles and during reset. The register at each macro's output has a
clock gate of its own, which opens only in the cycle after a read of that
macro and during reset.

Every decision starts with u_amem[0] as the active inverse bank, so the first
commit of a decision writes u_amem[1]. A core reset makes u_amem[0] active
too. Both rules are asserted in the RTL, so a simulation that breaks either
one fails.

4 Arithmetic
============

The Python model of the block (model directory) is the reference for every
figure in this section, and the RTL is bit-exact to it. RNE(x, n) below
means x / 2\ :sup:`n` rounded to nearest with ties to even for n > 0, and
x · 2\ :sup:`-n` for n ≤ 0. Saturation to a signed width clamps to its
range, and complex values are rounded and saturated part by part. A floor
shift is an arithmetic right shift.

4.1 Channel and Gram
--------------------

Channel entries are signed 16-bit I and Q with 15 fraction bits. The
diagonal pass computes each user's exact energy D\ :sub:`k` = Σ (I² + Q²),
below 2\ :sup:`38`. With b\ :sub:`k` its bit length and b the largest of
them, user k gets the scale e\ :sub:`k` = (b - b\ :sub:`k`) div 2 (0 for
an all-zero user) and the matrix gets the shift sh = max(b - 15, 0). Every
scaled diagonal then lies within 4:1 of the largest, so no user far weaker
than the strongest loses its mantissa bits in G or A.

The upper pass accumulates the exact inner product of users j and k and
stores G[j][k] = sat16(RNE(acc, sh - e\ :sub:`j` - e\ :sub:`k`)). The
scales are undone in the noise levels of Section 4.4.

4.2 Lane outputs
----------------

Lanes accumulate exactly in 40 bits and round to nearest even with
saturation at every output.

.. list-table:: Lane outputs
   :header-rows: 1

   * - Output
     - Formula
     - Format
   * - v\ :sub:`i`
     - sat16(RNE(Σ\ :sub:`j` A[i][j] g\ :sub:`j`, ea - 11))
     - Q4.11 complex
   * - c
     - sat26(RNE(G[k][k] · 2\ :sup:`11` - Re(Σ\ :sub:`i`
       conj(g\ :sub:`i`) v\ :sub:`i`), 2))
     - signed, c · 2\ :sup:`-9` in Gram units

A candidate is invalid when c · 2\ :sup:`F` ≤ G[k][k] · 2\ :sup:`9`, that
is when its Schur complement is at or below G[k][k] · 2\ :sup:`-F`, with F
from SCHUR_FLOOR. An all-zero user is therefore never valid.

4.3 Reciprocal
--------------

For 1 ≤ c < 2\ :sup:`25`, with p the position of the leading one, the
normalised value x = c · 2\ :sup:`24-p` indexes the seed table with its six
bits below the leading one. Seed entry i is 2\ :sup:`23` / (129 + 2i)
rounded, the reciprocal of the bin centre. Two Newton steps follow, each
t = (x y) >> 24 and y = (y (2\ :sup:`17` - t)) >> 16. The result is
rm = min(y, 65535) with er = p + 7, and r = rm · 2\ :sup:`-er` in inverse
Gram units.

4.4 Noise levels
----------------

The noise power σ² and the budget P are 32-bit unsigned values in one unit.
Noise levels are 40-bit unsigned values in that unit, never below 1, and
saturate at 2\ :sup:`40` - 1. With q = RNE(σ² rm, 16),
W\ :sub:`i` = \|v\ :sub:`i`\|\ :sup:`2` and NA\ :sub:`i` the level of
selected user i from the committed inverse (Section 4.6):

.. list-table:: Noise levels
   :header-rows: 1

   * - Level
     - Formula
   * - Selected user i
     - max(1, min(2\ :sup:`40` - 1, NA\ :sub:`i` + sat40(RNE(q
       W\ :sub:`i`, sh + er - 24 - 2 e\ :sub:`i`))))
   * - Candidate k
     - max(1, sat40(RNE(q, sh + er - 46 - 2 e\ :sub:`k`)))
   * - Committed user i
     - NA\ :sub:`i` = sat40(RNE(σ² A'[i][i], sh + ea' - 30 -
       2 e\ :sub:`i`))

4.5 Water-filling and rates
---------------------------

The levels are sorted in ascending order. With T\ :sub:`m` = P + the sum
of the m lowest levels, the number of active users m\* is the largest m for
which T\ :sub:`m` > m N\ :sub:`(m)`. The test is monotone in m, so equal
levels are never split between active and inactive. The water level is
μ = (T\ :sub:`m*` · ⌈2\ :sup:`16`/m\*⌉) >> 16, which is never below the
highest active level.

An active user gets the rate Lg(μ) - Lg(N\ :sub:`i`) in Q6.10 and the power
min(2\ :sup:`32` - 1, μ - N\ :sub:`i`). An inactive user gets neither. The
sum rate is the sum of the rates in unsigned Q10.10. Lg(x) is log2 in
Q6.10: with p the position of the leading one, the six bits below it index
a 64-entry table of log2(1 + i/64) in Q0.12, the next ten bits interpolate
linearly to the following entry, and the result is p · 1024 plus the
interpolated value rounded to ten fraction bits.

4.6 Commit
----------

The inverse holds 16-bit mantissas with one exponent ea for the matrix. The
new exponent comes from bounds on the bordered diagonal that are known
before any entry is written. For the first commit E = 16 - er. Otherwise,
with bA the bit length of the largest diagonal mantissa of A and bw that of
the largest part of any v\ :sub:`i`,
E = max(16 - er, max(bA - ea, 2 bw - 5 - er) + 1). Then ea' = 15 - E, and
no diagonal mantissa exceeds 2\ :sup:`15`.

.. list-table:: Bordered inverse entries
   :header-rows: 1

   * - Entry
     - Formula
   * - A'[i][j], i, j < s
     - sat16(RNE(⌊A[i][j] 2\ :sup:`ea'-ea+8`\ ⌋ + ⌊rm v\ :sub:`i`
       conj(v\ :sub:`j`) 2\ :sup:`ea'-er-14`\ ⌋, 8))
   * - A'[i][s], i < s
     - sat16(RNE(-rm v\ :sub:`i`, er + 11 - ea'))
   * - A'[s][i]
     - conj(A'[i][s])
   * - A'[s][s]
     - sat16(RNE(rm, er - ea'))

4.7 Accuracy against double precision
-------------------------------------

The model carries a double-precision reference of the same greedy
selection. The table below comes from the model's accuracy script at its
defaults (seed 2026, 40 random channels of 32 users for each gain spread,
K = 16, σ² = 2\ :sup:`12`, P = 2\ :sup:`20`, F = 8), run in
``accuracy-2026`` of the run records. A user's gain is drawn uniformly in
decibels over the stated spread. The rate error is the largest difference
between the reported sum rate and the double-precision sum rate of the same
set. The loss is the largest amount by which the double-precision sum rate
of the fixed-point selection falls short of the reference selection's.

.. list-table:: Fixed-point selection against double precision
   :header-rows: 1

   * - Gain spread
     - Same selection
     - Rate error
     - Rate loss
   * - 0 dB
     - 22 of 40
     - 0.011 bit/s/Hz
     - 0.187 bit/s/Hz
   * - 10 dB
     - 35 of 40
     - 0.010 bit/s/Hz
     - 0
   * - 20 dB
     - 38 of 40
     - 0.012 bit/s/Hz
     - 0
   * - 30 dB
     - 36 of 40
     - 0.014 bit/s/Hz
     - 0
   * - 42 dB
     - 33 of 40
     - 0.013 bit/s/Hz
     - 0.005 bit/s/Hz
   * - 50 dB
     - 29 of 40
     - 0.012 bit/s/Hz
     - 0.003 bit/s/Hz

Selection is not exact at any spread. Where the two differ, the two picks
at the first step where they part lie within 0.0092 bit/s/Hz of each other
in double precision, below the rate error, and the greedy paths part there. The loss stays below
0.2 bit/s/Hz on a sum near 100 bit/s/Hz. The per-user scale keeps the
weaker users' precision, so the agreement does not fall with the spread up
to 50 dB.

5 Schedule and Throughput
=========================

5.1 Phases
----------

Load writes one beat a cycle. In the Gram passes a tile is one row j against
up to LANES columns. The row's user is broadcast from bank j mod 4 and each
lane streams its own column from bank c mod 4. A word holds two antennas, so
a stream needs one bank read every second cycle and a bank serves at most two
streams. The diagonal pass takes the users LANES at a time, each lane
multiplying its column by itself. The upper pass takes, for each row j, the
columns from 2 (j div 2) to N - 1 in chunks of LANES. With five lanes a chunk
whose first column has the row's bank is cut to four columns, so that no bank
serves three streams. Tiles run back to back, 64 cycles each.

A selection step takes the remaining candidates in index order, LANES at a
time, one per lane. The sequencer prefetches each lane's g and G[k][k] from
the Gram banks into the lane's g buffer. The lanes then compute v row by row
with A[i][j] broadcast from the active inverse bank (s² cycles) and c
(s cycles). Each c goes through the reciprocal unit to the rate unit, which
reads the lane's v buffer. The next group's prefetch starts with the current
group's first Schur term. With three or four lanes each lane has one v
buffer, so the next group's v computation waits until the rate unit has read
every v buffer. With five lanes the v buffer is doubled, because the single
one leaves too little margin against the bound.

The diagonal pass runs during the load, lanes 0 and 1 accumulating the even
and odd antennas as the beats arrive. The commit recomputes the winner's v in
lanes 0 and 1 and the commit unit writes A' row by row, one entry a cycle, to
the idle inverse bank. The next step's first group is prefetched while the
commit runs. The report runs the rate unit once more and sends the result
packet.

5.2 Cycle count
---------------

The bound is 32,000 · 4 / LANES cycles from the first channel beat accepted
to the summary beat accepted. The testbench's workload run measures it on
back-to-back full decisions (N = 32, K = 16, stop rule off) with neither
stream stalled. The table below gives the figures of commit 5d4729a, from the
workload run at three lanes and from the same bench with the lane count set
to four and five.

.. list-table:: Cycles of a full decision
   :header-rows: 1

   * - LANES
     - Measured
     - Bound
     - Margin
   * - 3
     - 33,546
     - 42,667
     - 21%
   * - 4
     - 27,415
     - 32,000
     - 14%
   * - 5
     - 23,580
     - 25,600
     - 8%

The workload run requires exactly these figures for every decision, and
LAST_CYCLES must read the same after the run, so that any change of the
schedule is seen even while the bound holds.

The load takes 32 N cycles. Each Gram tile takes 64 cycles, 144 tiles at four
or five lanes and 192 at three. A selection group of step s takes about
(s+1) for the prefetch, s² + s for the lanes and LANES (s+1) in the rate
unit, and a commit about (s+1)² + 2s + 20.

6 Clocks, Resets and Modes
==========================

6.1 Clocks
----------

The chip's clock controller divides clk_reg from clk, so their rising edges
are aligned at the block's pins.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Frequency
     - Period in the SDC
   * - clk
     - 1,105.92 MHz
     - 904.2 ps
   * - clk_reg
     - 552.96 MHz, clk divided by two
     - 1808.4 ps, a clock generated from clk
   * - clk and clk_reg in shift
     - 100 MHz
     - 10 ns

The limits give the longest periods allowed, 1017.2 ps for clk and 2034.4 ps
for clk_reg at the specification's 983.04 MHz. The functional constraints set
the speed grade's shorter clock, and setting CLK_PERIOD_PS to 1017.2 times
the same layout at 983.04 MHz.

The clk_reg period is exactly twice that of clk, so the timer finds the
common period and times every transfer between the domains at one clk
period. Transfers between the domains are synchronous, with no
synchroniser. The register domain holds only the AXI4-Lite slave and the
registers. An event that the core sends to the register domain lasts two
clk cycles, so that exactly one clk_reg edge samples it. The clk_reg tree
is balanced to the clk tree. The SDC adds the allowed skew between the two
clock pins (Section 6 of the integration notes) to the uncertainty of every
path between the domains.

6.2 Stage budget
----------------

A register-to-register path at SS has 904.2 ps, less 30 ps of setup
uncertainty, about 35 ps of setup time, about 94 ps of derated
clock-to-output and about 20 ps of derate on the unshared part of the clock
tree. That leaves about 725 ps, or about 690 ps of logic and wire before the
5% derate.

The pipeline stages were cut for 983.04 MHz, where the same sum leaves about
838 ps, or about 800 ps before derate. Release 2.0 keeps those stages. The
layout makes up the difference after the floorplan with low-Vt cells, sizing
and buffering. LVT cells may be used anywhere, and SLVT cells stay within the
plan of section 6.6.

The lane accumulate loop (a registered product added into the 40-bit sum,
with clear) is one cycle. The multipliers take two stages, and every macro
output is registered next to its macro.

6.3 Port budgets
----------------

The table below derives the time left inside the block at each interface.

.. list-table:: Port budgets
   :header-rows: 1

   * - Interface
     - Outside delay
     - Clock period
     - Setup uncertainty
     - Left inside
   * - Channel stream
     - 360 ps
     - 904.2 ps
     - 30 ps
     - 514 ps
   * - Result stream
     - 410 ps
     - 904.2 ps
     - 30 ps
     - 464 ps
   * - AXI4-Lite
     - 1,020 ps
     - 1808.4 ps
     - 30 ps
     - 758 ps
   * - Transfers between clk and clk_reg
     - None
     - 904.2 ps
     - 50 ps
     - 854 ps
   * - Scan ports in shift
     - 4 ns
     - 10 ns
     - 30 ps
     - 5.97 ns

The 50 ps between the domains carries the 20 ps of pin skew that the
integration notes allow. The port delays are the limits' figures in
picoseconds, unchanged from release 1.3, because the neighbouring blocks and
the wires to them are the same. No port budget scales with the period.

Every input and output of the channel and result streams meets a register
at the port, and the AXI4-Lite slave registers its outputs. chan_tready is
its register gated by CTRL.ENABLE, because the port takes a packet's first
beat only in a cycle in which ENABLE is 1. Its path from the clk_reg
register has 494 ps inside the block, 904.2 ps less the 50 ps of
uncertainty between the domains and the 360 ps outside delay.

6.4 Resets
----------

Each domain has its own reset pin, asserted asynchronously at the pin. A
two-flop ``reset_sync`` in the domain's own clock and one fan-out register
follow, and the internal reset is applied synchronously, because the ASAP7
scan flops have no asynchronous reset. Every clock-gate enable is ORed with
its domain's internal reset, so that registers behind a closed gate are
reset too.

.. list-table:: Reset timing
   :header-rows: 1

   * - Reset
     - Outputs at reset value from
     - Minimum length
   * - rst_n
     - the 4th rising clk edge after assertion
     - 16 clk cycles
   * - rst_reg_n
     - the 4th rising clk_reg edge after assertion
     - 8 clk_reg cycles

The minimum lengths cover the synchroniser, the fan-out register and one
cycle of synchronous reset, with margin, and let the two internal resets
overlap when both pins are asserted together for their minimum lengths. No
port accepts a transfer while the logic behind it is in reset.

A core reset alone aborts any decision and keeps the registers. A channel
packet that was open is discarded through its tlast after the reset, and a
result packet that was open is closed with an error summary beat. A
register reset alone returns the registers to their defaults, which clears
ENABLE, and a decision in progress completes with its latched
configuration. AXI4-Lite responses that were owed are answered with SLVERR
after it. The flags that carry these facts across a reset clear only when
both internal resets are active together. The interface specification
gives the details.

6.5 Modes
---------

In ``func`` both clocks run at speed and scan_en is 0. In ``shift`` both
clocks run at 100 MHz, scan_en is 1 and every clock gate is open through its
test enable. All flops are scan flops, stitched by location into eight
chains. Chains 0 to 6 hold the clk domain and chain 7 the clk_reg domain, so
no chain crosses clocks, and no chain ends on a synchroniser's first stage.

6.6 Vt Plan
-----------

SLVT cells must make up at most 25% of the standard cells as placed.
Synthesis maps with all three flavours, and its netlist in run grade-1 held
9,234 SLVT cells of 67,989. The plan in the table below bounds each class's
SLVT cells for the repairs of the layout. The outcome is the final layout of
run mend-1, with 77,608 cells as placed, spares included, of which 7,815
(10.1%) are SLVT. A cell belongs to the class of the unit whose instance
name it carries, and a cell that carries none to the class of repair
buffers, clock trees, port buffers and spares.

.. list-table:: SLVT plan and outcome by class
   :header-rows: 1

   * - Class
     - SLVT plan
     - SLVT outcome
     - Cells of the class
     - SLVT share
   * - Lane datapaths and accumulate loops (``u_lane``, three lanes)
     - 3,000
     - 1,560
     - 23,649
     - 6.6%
   * - Rate unit
     - 5,000
     - 4,111
     - 19,520
     - 21.1%
   * - Commit unit
     - 2,000
     - 758
     - 9,383
     - 8.1%
   * - Reciprocal unit
     - 600
     - 246
     - 2,742
     - 9.0%
   * - Sequencer, registers and stream ports (``u_seq``, ``u_csr``,
       ``u_chan_rx``, ``u_res_tx``)
     - 600
     - 207
     - 10,599
     - 2.0%
   * - Repair buffers, clock trees, port buffers and spares outside the
       units
     - 2,500
     - 933
     - 11,069
     - 8.4%
   * - Bank wrappers and reset synchronisers
     - 0
     - 0
     - 646
     - 0
   * - Reserve for repair after routing
     - 5,750
     - 0
     -
     -
   * - Total
     - 19,450, 25% of 77,800
     - 7,815
     - 77,608
     - 10.1%

The plan was set after the first placement of run grade-1, and the repairs
of runs grade-1 and mend-1 stayed within every class's share. No repair was
steered by class, because the flow's repair takes no cap per class. The
plan is a bound on the outcome and not a setting of the flow.

7 Floorplan
===========

The die is a rectangle of width to height 1.4:1, with 52% utilisation at the
floorplan. Utilisation counts the standard cells of the scan-inserted netlist
and the macros over the core area. The eight macros (4,936 µm²) stand in two
rows, flush with the north and south core edges, in facing pairs that share
one pin channel of about 12 µm opening towards the core's centre. The left
macro of a pair is mirrored (MY) and the right one is not (R0).

.. list-table:: Macro rows
   :header-rows: 1

   * - Row
     - West pair
     - Centre pair
   * - North
     - u_hmem[0], u_hmem[1]
     - u_gmem[0], u_amem[0]
   * - South
     - u_hmem[2], u_hmem[3]
     - u_gmem[1], u_amem[1]

The logic follows the data. chan_rx stands at the west edge between the
channel pairs, the lanes at the centre between the mouths of the Gram and
inverse channels, the reciprocal and rate units east of them, and the
sequencer, csr_regs and res_tx towards the east edge. The channel stream
pins are on the west edge, the result stream and AXI4-Lite pins on the east
edge, and the clocks, resets and scan ports on the south edge. The floorplan
script finds macros and ports by query.

The outline was fixed at RTL freeze from the scan netlist of that time, and
the floorplan script states it as dimensions. The standard cells of that
netlist cover 11,209.7 µm² and the macros 4,935.7 µm², so 52% utilisation
asks for a core of 31,049 µm². With a margin of 2.16 µm round the core
and a die 1.4 times as wide as it is tall, that core is about 149 µm high.
The north macros are flush with the core's top edge, and their M4 pins lie
on the M4 tracks only if the core is a whole multiple of eight rows
(2.16 µm) high, so the core is 552 rows high. The table below gives the
frozen outline.

.. list-table:: Frozen outline
   :header-rows: 1

   * - Item
     - Value
   * - Core
     - 209.682 by 149.040 µm, 3,883 sites by 552 rows
   * - Die
     - 214.002 by 153.360 µm, 32,819 µm²
   * - Die aspect, width to height
     - 1.3954
   * - Utilisation at the floorplan, netlist of RTL freeze
     - 51.66%

The script stops when a netlist fills the frozen core to more than 0.5
points away from 52%, so that a later netlist change cannot move the die
unnoticed. The die area must not exceed 32,850 µm².

7.1 Spare Cells
---------------

From release 1.2.1 the block carries spare cells, so that a functional fix
found after the base layers are made can be done in the metal layers alone.
The spare stage adds them to the routed database. Release 1.2.1 took them on
release 1.2's layout, and release 2.0 places them again with the same stage
on its own routed database. The spares form clusters of 20 cells, one on
each point of a lattice over the rows. A point inside a macro's halo or in
the pin channel between the macros of a pair has no row under it and gets no
cluster. Each cluster
holds the cells below. They are the functions that a small fix needs, in
the sizes that the release 1.2 netlist used most, so that a fix can copy
the netlist's own choices.

.. list-table:: Cells of one spare cluster
   :header-rows: 1

   * - Cells
     - Function
     - Reason
   * - INVx2, INVx4
     - Inverters of two strengths
     - INVx1 is barred from repair for its slew
   * - BUFx3, BUFx8
     - Buffers of two strengths
     - BUFx3 is the netlist's most used buffer, BUFx8 drives a long net
   * - 2 NAND2x1, 2 NOR2x1
     - Two-input gates
     - The basic gates, two of each
   * - AOI21x1, AOI22x1, OAI21x1, OAI22x1
     - AND-OR-invert and OR-AND-invert gates
     - The complex gates that the netlist uses most
   * - XOR2x2
     - Exclusive OR
     - The netlist's most used XOR
   * - AO22x1
     - Two-input multiplexer, with a spare inverter on the select
     - The library has no multiplexer
   * - 2 SDFHx1
     - Scan flops
     - The block's only flop
   * - TIELOx1, TIEHIx1
     - Ties
     - The low tie holds every input of the cluster, and the high tie is
       free for a fix
   * - 1 to 3 BUFx4
     - Clock buffers of the two flops
     - Described below

A cluster takes the threshold voltage that most of the non-SLVT cells in
its lattice cell have, so no spare is SLVT and the SLVT share is not
raised. Every input of a spare gate and the data input of each spare flop
is tied to the cluster's low tie, so that a metal change can lift any of
them off it. The outputs of the gates are left open. Every spare is
dont_touch in the database, so that no repair sizes, buffers or removes it.
The clock tree builder stops on a dont_touch flop, so a later run that
builds a clock tree on this database must first clear the mark on the spare
flops.

The two flops of a cluster take the clock of most flops in its lattice
cell, and each clock has at least one cluster. They are stitched, one after
the other, into the chain of that clock whose flop lies nearest, right
behind that flop, and take its scan enable. A fix then changes only their
data input and the loads of their output, and every chain stays whole. The
flops run on a clock leaf of their own. It is fed from the nearest net of
the last ungated level of the tree, which is the clock input of a clock gate
or of an ungated leaf buffer. The leaf has as many buffers as the feed's
other branches have cells down to their flops, the first ones RVT in place
of the clock gate and the last one LVT, so that the spare flops are clocked
about when the flops of the same feed are. A fix needs no clock wiring. The
integration notes give each cluster's arrival beside that of its
neighbours.

The lattice is the one nearest to square whose points on rows reach the
number of clusters that makes 1% of the placed cells (38). That lattice is
8 by 7 points at a pitch of 26.2 µm by 21.3 µm and puts 42 clusters on rows.
The clock buffers of a cluster follow the tree, so the count of spares
depends on the layout. Release 1.2.1 has 840 spares (run spare-1) and
release 2.0.1 has 841 (run mend-1). Every logic cell of the block lies
within 24.5 µm of a cluster's centre, measured along x plus y, in run
mend-1 (24.0 µm in run spare-1). The integration notes list the clusters.

7.2 Metal-Only Change of Release 1.3
------------------------------------

Release 1.3 was made on release 1.2.1's final layout in the metal layers
alone. Every cell of release 1.2.1, spares and fill included, kept its place
and master. M1 to M4 and the vias V1 to V3 changed, and V4 and every layer
above were held. The stop reason was built from the spares in the table
below, all of one cluster beside the selection controller, and the constant
came from the cluster beside the register block.

.. list-table:: Logic of the stop reason on spares
   :header-rows: 1

   * - Spare
     - Function
   * - AOI21
     - Hold term H, neither CHECK nor DECIDE, each outside a core reset
   * - INVx2, INVx4
     - Complements of H and of DECIDE
   * - OAI22 and SDFHx1
     - Bit 1 (stop rule): DECIDE and best_valid, else held under H, else 0
   * - NAND2, OAI21 and SDFHx1
     - Bit 0 (floor): DECIDE and not best_valid, else held under H, else 0
   * - 2 NOR2
     - Summary bits 30:29: the register's bits outside the error word
   * - INVx2 on its cluster's low tie
     - A constant 1 for the ID version bit 8

The touched nets were routed on M2 to M4 in a scratch session that held every
other net as special wiring, and their wiring was then spliced into release
1.2.1's DEF. No repair ran. Release 2.0 synthesizes the release 1.3 RTL and
lays it out anew, so the stop reason is placed and routed with the rest of
the logic. Release 1.3 and every earlier release are rebuilt from their own
commits.

8 Power Grid and Routing Layers
===============================

Signals route on M2 to M7. A third of the M7 tracks, spread evenly across
the width, are blocked for the block's own signals and supplies and stay open
in the LEF for the chip's carrier buses. M8 and M9 belong to the chip's
grid, so the block has no shapes there. The grid has M1 and M2 rails, M5 and
M6 straps and M7 straps on free tracks as the block's supply pins, which the
chip's M8 joins. The macros' M4 pins are joined by M5 straps across them.
Static IR drop is at most 3% per rail, counting 2.0 mW for each
fakeram_256x64 and 1.2 mW for each fakeram7_128x64 on top of the macros'
Liberty power.

8.1 Power
---------

Power is measured on the testbench's workload run (back-to-back full
decisions, N = 32, K = 16, stop rule off, neither stream stalled),
simulated on the final netlist at the signed-off period, with extracted
parasitics, at the typical corner. Sign-off adds the macros' stated access
power of 14.4 mW to the figure at any clock. Release 2.0 must draw at most
37.3 mW there. The goal is the 14.4 mW of the macros plus 9/8 of release
1.1's other 20.4 mW (37.35 mW, rounded down), so that a decision takes the
energy that it took in release 1.1. Release 1.1 had to draw at most 34.8 mW,
10% below the 38.75 mW of release 1.0.1, and its other 20.4 mW are that
target less the 14.4 mW of the macros.

The stated powers (2.0 mW for each fakeram_256x64 and 1.2 mW for each
fakeram7_128x64) are given at 983.04 MHz. At 1,105.92 MHz they would be
2.25 mW and 1.35 mW, 16.2 mW for the eight macros.

Every register group that idles is clock-gated. Besides the instantiated
gates of the macros, lanes, reciprocal and rate units, synthesis turns
each register enable shared by at least 16 bits into a clock gate. A
pipeline stage, operand or result register loads only in a cycle whose new
value will be read, and holds a stale value otherwise. For every such
group the RTL asserts that its reader does not read it while it holds, so
a stale value never reaches a port. These enables change no port's value
in any cycle.

9 Verification
==============

The self-checking testbench compares every result beat and every register
read with the model. Its workload run sends back-to-back full decisions
(N = 32, K = 16, stop rule off) with neither stream stalled and prints the
largest decision's cycle count and the lane count. Its register model keeps
the value that each register holds in every clk cycle, and checks every
first channel beat against ENABLE as held in the cycle that accepts it, and
every packet sent without idle cycles against a stalled chan_tready. The
random2 run also sweeps a CTRL, MAX_USERS or CANDIDATES write and a lone
register reset from 6 clk edges before to 10 edges after the edge that
accepts a first beat, on both clk phases, and checks the edge that takes the
beat, the load at one beat a cycle, BUSY and the result against the
configuration held in the accepting cycle. The run records give the figures
with the run that made them.
