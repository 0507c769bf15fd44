# Ilish-MUS

Ilish-MUS is a massive-MIMO user selector for one 100 MHz carrier of a 64T64R
radio unit. It builds the Gram matrix of up to 32 candidate users over 64
antennas, selects up to 16 of them greedily by zero-forcing sum rate with
water-filled powers, and reports the users, their rates and powers. It is
hardened as one flat ASAP7 macro at 983.04 MHz with eight SRAM macros, and its
results are bit-exact to the Python model in `model/`.

![Routed layout, release 1.2](runs/ilish_mus_routed.png)

## Status

**Release 1.2** is commit 47f749f. It adds the MIN_GAIN register and a
minimum-gain stop rule (specification, section 1.1), and ships them as a
functional ECO on the routed database of release 1.1 (commit 4050e01):
every placed cell of release 1.1 keeps its place and master, and outline,
pins and pin order are unchanged. `make release` from a clean checkout of
47f749f (run release-1.2) rebuilt release 1.1's database byte for byte,
ran the ECO, the GDS and the hand-off views, the project's own checks and
the whole sign-off under its release bars, and ended **SIGNOFF PASS**, 30
checks passed, sign-off's frozen check, the ECO's goals and the power goal
among them, nothing open and `signoff/pending` empty, in 83 minutes. Its
final DEF, netlist and SPEF equal those of run record-3, which renewed
`runs/signoff.csv`, so the figures below come from either run unless the
row says otherwise. Timing through the macros, power and IR drop rest on
the macros' typical-only views and are estimates.

What changed from release 1.1:

- MIN_GAIN at 0x2C holds an unsigned Q6.10 rate. With CTRL.STOP_RULE set,
  every user after the first must raise the sum rate by more than
  MIN_GAIN. The level is formed at 21 bits when a step commits and is held
  at the largest sum rate, so no sum wraps and the step's compare and
  length are unchanged (33,546 cycles on the workload). At MIN_GAIN = 0
  the rule is that of release 1.1. ID reads version 0x02.
- rtl/ holds the release 1.2 RTL. `eco/min_gain.patch` is its change
  against release 1.1, and make takes it back on a copy of rtl/ to rebuild
  release 1.1's routed database (`make base`), byte for byte that of run
  release-1.1 (checksums in run eco-1).
- The ECO (`make finish`, scripts `flow/eco_edit.tcl` and
  `flow/eco_route.tcl`) adds `eco/min_gain_eco.sv`, the release 1.2 logic
  written against the next states of release 1.1's flops and synthesized
  alone, in free sites beside the cells it serves. Its 32 new flops are
  scan flops in chains 6 and 7, and the clock gate of MIN_GAIN hangs one
  level above the register block's leaf with a leaf buffer of its own. The
  touched nets are routed again in an incremental route, and repair may
  touch only the patch. Figures: 214 cells added (197 patch cells, one
  leaf buffer, 16 hold buffers), 0 moved, 0 removed, 0 resized, 352 nets
  rerouted. The second picture shows them:
  [runs/ilish_mus_eco.png](runs/ilish_mus_eco.png).
- Sign-off reads the ECO layout, compares it with the release 1.2 RTL as
  synthesized, and holds it to release 1.1's layout in a `[frozen]` table
  with goals of no cell moved or removed. The project's own step proves the
  final netlist equal to the release 1.2 RTL.
- The hand-off models are written with every gate input timed alone, as
  sign-off times them, which removed the 15.1 ps of hold pessimism behind
  chan_tdata[25]; the check is back to 10 ps of pessimism, and 0.4 ps of
  optimism stands as a budget for the chip (run handoff-3). The LEF
  abstract of release 1.2 equals that of release 1.1.
- Testbench: a new run `+test=mingain` with `tests/cases/mingain.hex` (25
  packets from the model: MIN_GAIN 0 against the release 1.1 results,
  thresholds on each side of a step's gain and on every bit, 0xFFFF keeping
  one user, the stop rule off, a write during a decision and while the
  first beat waits, lone core and register resets). The registers run
  checks MIN_GAIN's reset value, read-write, byte strobes, upper bits, OKAY
  at 0x2C, SLVERR from 0x30, a read and write at one edge, and ID version
  0x02. The resets run also sets MIN_GAIN. The packet header carries
  MIN_GAIN in bits that were zero, so the release 1.1 vector files are
  unchanged byte for byte and every release 1.1 run keeps its expectations.

Release 1.1 is rebuilt from its own commit in a clean build folder with
`git checkout 4050e01 && make release`, release 1.0.1 with
`git checkout cddd3a0 && make release`, and release 1.0 with
`git checkout e13c071 && make release`.

The table below gives each target against its measured figure, with the run
that measured it. Runs are described in `runs/`, and the lane loop table is
[doc/lane_loops.rst](doc/lane_loops.rst).

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 °C, 5% OCV, 30 ps uncertainty | 983.04 MHz, setup slack ≥ 0 | +21.9 ps | record-3 (882fb7e) |
| Hold at FF, 10 ps uncertainty | slack ≥ 0 | +8.8 ps, on cfg_min_gain[14] to dec_min_gain[14] | record-3 (882fb7e) |
| Register clock | 491.52 MHz, 2.0344 ns, exactly twice clk | timed at one clk period, slack included above | record-3 (882fb7e) |
| Full decision, N = 32, K = 16 | ≤ 32,000 · 4 / LANES cycles (42,667 at three lanes) | 33,546 cycles, held exactly by the bench | record-3 (882fb7e) |
| Power on the workload at TT | ≤ 34.8 mW | 33.19 mW, an estimate | record-3 (882fb7e) |
| Slew, capacitance, fanout | Liberty and SDC limits | no violation | record-3 (882fb7e) |
| Static IR drop | ≤ 3% per rail | 0.45% (3.2 mV, VDD), an estimate on typical macro views | record-3 (882fb7e) |
| SLVT share of cells | ≤ 25% | 7.44% | record-3 (882fb7e) check-targets |
| Die area | ≤ 32,850 µm² | 32,819 µm² (214.002 by 153.360 µm, frozen) | record-3 (882fb7e) |
| Utilisation at the floorplan | 52% | 51.78% (±0.5 allowed), release 1.1's floorplan | floorplan script, record-3 (882fb7e) |
| Die aspect | 1.4:1 | 1.3954 | record-3 (882fb7e) check-targets |
| M7 tracks reserved for the chip | one third, evenly spread | 0.335, no block shape on them; all 1,120 usable beside the abstract's obstruction | record-3 (882fb7e) check-targets and hand-off check |
| Cells as placed, taps and fill excluded | requirement's estimate about 50,000; planned 75,000 ±10% (specification, section 2.1) | 75,265 | record-3 (882fb7e) check-targets |
| ECO against release 1.1 | no start cell moved or removed; placement, pins, pin order, outline kept | 214 added, 0 moved, 0 removed, 0 resized, 352 nets rerouted | record-3 (882fb7e) frozen |
| DRC and LVS | clean | pass; DRC judged on the windows that sign-off samples | record-3 (882fb7e) |
| Lane loop slack and SLVT count | table | 37.9 ps worst, [doc/lane_loops.rst](doc/lane_loops.rst) | record-3 (882fb7e) check-targets |
| Hand-off views | GDS, LEF, SS and FF Liberty, netlist with scan, SPEF, SDC, scan chains | built by `make handoff`, TT model too; own check passes, port arcs within 0.4 ps optimistic and 10 ps pessimistic of the layout's timing; trial chip top routed and its merged GDS clean of non-stock markers | record-3 (882fb7e); chiptrial-4 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%), 15 of 20 in control (75%) | record-3 (882fb7e) |

Open, estimated or weak:

- Mutants 9 (read enable of inverse bank 0's output register stuck at 1)
  and 103 (commit_clear never pulses) survive sign-off's mutant check. The
  testbench was opened for them, and neither can be seen at the ports: in
  all twelve runs their port traces equal the unchanged RTL's. Mutant 9
  only reloads the held output register with the word that it already
  holds, which costs power; mutant 103 lets a decision start on inverse
  bank 1, which the symmetric banks hide. The RTL's assertions
  (`q_after_read`, `first_commit_bank`) catch both, but sign-off simulates
  the RTL without assertions. Control survivors 91, 104, 112 and 114 stand
  in the rate unit and the selection controller.
- The stop level's hold at 2^20 - 1 is reached by no test: by the model's
  arithmetic a sum rate stays far below it, and the hold only keeps the
  format's range from wrapping. Its branch counts in the coverage figure,
  which passes at 97.5% of branches.
- Hold at FF is +8.8 ps, on the crossing from the MIN_GAIN register to its
  copy in the sequencer, against +9.3 ps in release 1.1. The MIN_GAIN
  flops are clocked 30 ps after the register block's own flops, the tree's
  skew target (run eco-1).
- The router's timer takes the inputs of a gate on one net as switching
  together, which sign-off does not. The hand-off views and the ECO's
  repair now time them one at a time; the release 1.1 flow stages keep the
  router's default (run handoff-3).
- The requirement estimates about 50,000 placed cells; the planned size is
  75,000 at three lanes, and the measured count is 75,265.
- DRC is judged on the windows that sign-off samples. Power, IR drop and
  timing through the macros rest on the macros' typical views, and glitch
  power is not counted.
- Sign-off's equivalence against the RTL settles part of its points by
  random simulation; the project's own step proves the final netlist at
  every output and macro pin with registers not paired.
- The trial chip top was repeated on the release 1.2 views, with no route
  violation and a carrier net on every reserved M7 track, and its GDS was
  merged with the block's and checked by the kit's deck: the top adds no
  marker of a rule that stock blocks keep (run chiptrial-4). The deck ran
  on windows over 26% of the block, its edges and two bands, and on the
  upper layers over the whole die, because the whole merged top had not
  finished after 33 minutes; shorts and LVS of the merged top were not
  checked.
- CI passed 13 of 13 in 19 min 13 s on a clean clone of 03a942b (run by
  hand, CI=true, empty HOME), within the 20-minute aim. It now also builds
  the ECO, checks its frozen placement and proves the final netlist, the
  proof beside the sign-off steps. CI leaves DRC, LVS, power, IR drop,
  gate-level simulation, mutants beyond the function run, the power goal
  and faults to `make signoff`.

## Building and testing

The project needs the `signoff` command (the sign-off), GNU make, Python 3,
Verilator, OpenROAD and OpenROAD-flow-scripts, KLayout and the ASAP7 kit. The
synthesis, layout, simulation and equivalence tools, their versions and the
step each one runs are in [tools/README.rst](tools/README.rst). Build results go
to `build/`. Every stage is redone only when the content of its inputs
changes.

| Command | What it does |
|---|---|
| `.ci/run` | The CI checks: function sign-off (lock, design, bench, coverage, mutants), four-state reset check, flow through placement, placed-design and floorplan checks, equivalence, early sign-off, then release 1.1's routing and the release 1.2 ECO, hand-off views with their check, scan flush, sign-off's frozen, slack and electrical checks, and the final netlist's equivalence |
| `make place` | Synthesis of the release 1.1 RTL, floorplan, scan swap and stitching, placement |
| `make base` | Release 1.1's routed database: clock trees, routing with its timing ECO, fill, final DEF, GDS and SPEF |
| `make finish` | The release 1.2 ECO on that database, its final DEF, GDS and SPEF |
| `make signoff` | Rebuilds every result, then runs the four-state reset check, the scan flush, the target checks, the hand-off views, the equivalence proof of the final netlist and the whole sign-off (`SIGNOFF_RECORD=--record` renews `runs/signoff.csv`) |
| `make release` | `make signoff` under the release bars, with every planted fault |
| `make handoff` | LEF abstract, SS, TT and FF timing models, SS and FF SPEF, scan chain description and copies of the final views, with their check |
| `make closure-report` | Five worst paths of each class at SS setup and FF hold |
| `make equivalence`, `make equivalence-final` | The placed or the final netlist proved equal to the RTL |
| `make signoff-timing` | Sign-off's slack and electrical checks on the routed layout |
| `make signoff-frozen` | Sign-off's frozen check of the ECO against release 1.1's layout |
| `make picture-eco` | The picture of the ECO's cells against release 1.1's layout |
| `make xcheck`, `make scanflush`, `make check-targets` | The project's own checks, one at a time |
| `make picture-units`, `make integration-tables` | The unit picture and the figure tables of the integration notes |
| `make power-report` | Power of a sign-off run by class, unit, clock gate, macro access and repair buffer (`POWER_SIGNOFF`, default `build/signoff-full`) |
| `make bench-lanes` | Every testbench run at three, four and five lanes |
| `python3 model/accuracy.py` | Fixed-point selection against double precision |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/`, `tests/` | Testbench, vector generator and vectors, reset and scan benches, mutant proofs, planted faults |
| `model/` | Bit-exact model and double-precision reference |
| `constraints/` | SDC of the functional and scan-shift modes |
| `flow/` | Flow settings and hooks: floorplan, pins, grid, scan, clock tree, routed-layout ECO, release 1.2 ECO, hand-off views, closure report, pictures |
| `eco/` | The release 1.2 RTL change against release 1.1, and the ECO's patch logic |
| `checks/` | The project's own checks of the layout and the hand-off views |
| `signoff/` | Sign-off configuration, locked limits, feed points and pending items |
| `doc/` | Specification, interface, integration notes, review table, lane table |
| `runs/` | Run table and run records |
| `tools/` | Tool scripts, make include and tool notes |
