# Ilish-MUS

Ilish-MUS is a massive-MIMO user selector for one 100 MHz carrier of a 64T64R
radio unit. It builds the Gram matrix of up to 32 candidate users over 64
antennas, selects up to 16 of them greedily by zero-forcing sum rate with
water-filled powers, and reports the users, their rates and powers. It is
hardened as one flat ASAP7 macro at 983.04 MHz with eight SRAM macros, and its
results are bit-exact to the Python model in `model/`.

![Routed layout, release 1.0.1](runs/ilish_mus_routed.png)

## Status

**Release 1.0.1** is commit cddd3a0. `make release` from a clean checkout of
that commit (run release-1.0.1) rebuilt synthesis, layout, GDS and the
hand-off views, ran the project's own checks, and ended the whole sign-off
under its release bars with **SIGNOFF PASS**, 30 checks passed, nothing
open and `signoff/pending` empty, in 62 minutes. An earlier release run
of commit 1449e6d also passed, but a trial chip top then found that no
router could reach the edge pins of its abstract (run chiptrial-1), so that
commit was not released. The figures below come
from release-1.0.1 unless the row says otherwise. Timing through the macros,
power and IR drop rest on the macros' typical-only views and are estimates.
The RTL was frozen at commit f3f395b, and one change followed, commit
a287ed2 (lane products by bytes), for the cell count. The assertions of
release 1.0.1 add no logic.

Release 1.0.1 keeps the design and layout of release 1.0 (commit e13c071):
its synthesized netlist, final DEF, netlist and SPEF are the same byte for
byte, and its GDS has the same geometry. What changed:

- The LEF abstract leaves every pin clear of obstructions by its layer's
  spacing (0.072 µm around the M7 supply straps), leaves out the implant
  layers and marks clk and clk_reg `USE CLOCK` (run handoff-2). Its M4 and
  M5 obstructions carry the pins' design rule width of 0.024 µm, so that a
  router spaces from them as from the block's minimum-width edge metal. A
  trial chip top then routed to every signal pin and landed its V7 arrays
  on the M7 straps with no violation, and read the models' arcs once
  (runs chiptrial-1 and chiptrial-2).
- The timing models carry the block's derates on every arc, so the chip
  applies none to them. The hand-off check compares them as written, within
  0.25 ps of optimism and 10 ps of pessimism, and compares the clock tree
  paths too. It fails on each fault of the old views, and five new planted
  faults show it (runs handoff-2 and chiptrial-2).
- The two macro rules of the specification are assertions in the RTL. They
  catch mutants 9 and 97 in the testbench, but sign-off's mutant check reads
  the RTL without assertions, so both still survive there (run mutants-4).
- `make signoff` proves the final netlist equal to the RTL with the
  project's own equivalence step, as CI does for the placed netlist.
- The worst paths by class were recorded on the release layout, with the
  cause of the skew inside an accumulator and the next steps for the
  block's worst setup and hold margins (run closure-2).

Release 1.0 is rebuilt from its own commit in a clean build folder with
`git checkout e13c071 && make release`.

The table below gives each target against its measured figure, with the run
that measured it. Runs are described in `runs/`, and the lane loop table is
[doc/lane_loops.rst](doc/lane_loops.rst).

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 °C, 5% OCV, 30 ps uncertainty | 983.04 MHz, setup slack ≥ 0 | +20.1 ps | release-1.0.1 sign-off (cddd3a0) |
| Hold at FF, 10 ps uncertainty | slack ≥ 0 | +9.3 ps | release-1.0.1 sign-off (cddd3a0) |
| Register clock | 491.52 MHz, 2.0344 ns, exactly twice clk | timed at one clk period, slack included above | release-1.0.1 sign-off (cddd3a0) |
| Full decision, N = 32, K = 16 | ≤ 32,000 · 4 / LANES cycles (42,667 at three lanes) | 33,546 cycles, held exactly by the bench | release-1.0.1 sign-off bench (cddd3a0) |
| Slew, capacitance, fanout | Liberty and SDC limits | no violation | release-1.0.1 sign-off (cddd3a0) |
| Static IR drop | ≤ 3% per rail | 0.62% (4.4 mV, VSS), an estimate on typical macro views | release-1.0.1 sign-off (cddd3a0) |
| Power on the workload | reported | 38.7 mW, of which 18.6 mW macros, an estimate | release-1.0.1 sign-off (cddd3a0) |
| SLVT share of cells | ≤ 25% | 7.71% | release-1.0.1 check-targets (cddd3a0) |
| Die area | ≤ 32,850 µm² | 32,819 µm² (214.002 by 153.360 µm, frozen) | release-1.0.1 sign-off goal (cddd3a0) |
| Utilisation at the floorplan | 52% | 51.66% (±0.5 allowed), 54.75% at the end | floorplan script and check-floorplan in the CI run of 4634162; end from release-1.0.1 check-targets |
| Die aspect | 1.4:1 | 1.3954 | release-1.0.1 check-targets (cddd3a0) |
| M7 tracks reserved for the chip | one third, evenly spread | 0.335, no block shape on them, open in the LEF abstract | release-1.0.1 check-targets and hand-off check (cddd3a0) |
| Cells as placed, taps and fill excluded | requirement's estimate about 50,000; planned 75,000 ±10% (specification, section 2.1) | 74,557 | release-1.0.1 check-targets (cddd3a0) |
| DRC and LVS | clean | pass; DRC judged on 71 of 352 windows, the sample sign-off draws | release-1.0.1 sign-off (cddd3a0) |
| Lane loop slack and SLVT count | table | 59.2 ps worst, [doc/lane_loops.rst](doc/lane_loops.rst) | release-1.0.1 check-targets (cddd3a0) |
| Hand-off views | GDS, LEF, SS and FF Liberty, netlist with scan, SPEF, SDC, scan chains | built by `make handoff`, TT model too; pins clear of obstructions, clocks `USE CLOCK`, every arc derated; own check passes, port arcs within 0.25 ps optimistic and 10 ps pessimistic of the layout's timing | release-1.0.1 (cddd3a0) |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%), 15 of 20 in control (75%) | release-1.0.1 sign-off (cddd3a0) |

Open, estimated or weak:

- The requirement estimates about 50,000 placed cells. The planned size was
  corrected to 75,000 at three lanes, the fewest allowed, and the measured
  count is 74,557. The 14,553 registers that the schedule needs limit it.
- Mutants 9 (read enable of inverse bank 0 stuck at 1) and 97 (commit_clear
  never pulses) survive sign-off's mutant check. The RTL's assertions catch
  both in the testbench, but the mutant check simulates the RTL as Yosys
  reads it, without assertions (run mutants-4). Mutants 90, 98, 99 and 105
  were proved equivalent under stated assumptions, two of which rest on
  reading the RTL.
- DRC is judged on the windows that sign-off samples. Power, IR drop and
  timing through the macros rest on the macros' typical views.
- Hold at FF has +9.3 ps of slack at sign-off, on a scan hop; 1,362 scan
  hops and 49 data ends have less than 15 ps. Setup has +20.1 ps in the
  rate unit's multiplier. Run closure-2 gives the next steps for both, none
  of them tried.
- Sign-off's equivalence check settles part of its compare points by random
  simulation. The project's own step proves the final netlist at every
  output and macro pin, with registers not paired, scan_en held at 0 and
  clock gates taken as enables (run closure-2).
- The trial chip top was routed and timed but its GDS was not merged or
  checked against the kit's rules. Each reserved M7 band opens exactly its
  32 track pitches, so a router that reads the abstract can use 1,051 of
  the 1,120 reserved tracks (run chiptrial-1).
- CI passed 11 of 11 in 19 min 35 s on a clean clone of a6e0fe8 and in
  18 min 16 s on 4634162, within the 20-minute aim, with a margin of under
  a minute, and in 24 min 57 s on 1449e6d while a release run shared the
  machine. It leaves DRC, LVS, power, IR drop, gate-level
  simulation, mutants beyond the function run, and faults to
  `make signoff`.

## Building and testing

The project needs the `signoff` command (the sign-off), GNU make, Python 3,
Verilator, OpenROAD and OpenROAD-flow-scripts, KLayout and the ASAP7 kit. The
synthesis, layout, simulation and equivalence tools, their versions and the
step each one runs are in [tools/README.rst](tools/README.rst). Build results go
to `build/`. Every stage is redone only when the content of its inputs
changes.

| Command | What it does |
|---|---|
| `.ci/run` | The CI checks: function sign-off (lock, design, bench, coverage, mutants), four-state reset check, flow through placement, placed-design and floorplan checks, equivalence, early sign-off, then routing with its ECO, hand-off views with their check, scan flush and sign-off's slack and electrical checks |
| `make place` | Synthesis, floorplan, scan swap and stitching, placement |
| `make finish` | Clock trees, routing with its ECO, fill, final DEF, GDS and SPEF |
| `make signoff` | Rebuilds every result, then runs the four-state reset check, the scan flush, the target checks, the hand-off views, the equivalence proof of the final netlist and the whole sign-off (`SIGNOFF_RECORD=--record` renews `runs/signoff.csv`) |
| `make release` | `make signoff` under the release bars, with every planted fault |
| `make handoff` | LEF abstract, SS, TT and FF timing models, SS and FF SPEF, scan chain description and copies of the final views, with their check |
| `make closure-report` | Five worst paths of each class at SS setup and FF hold |
| `make equivalence`, `make equivalence-final` | The placed or the final netlist proved equal to the RTL |
| `make signoff-timing` | Sign-off's slack and electrical checks on the routed layout |
| `make xcheck`, `make scanflush`, `make check-targets` | The project's own checks, one at a time |
| `make picture-units`, `make integration-tables` | The unit picture and the figure tables of the integration notes |
| `make bench-lanes` | Every testbench run at three, four and five lanes |
| `python3 model/accuracy.py` | Fixed-point selection against double precision |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/`, `tests/` | Testbench, vector generator and vectors, reset and scan benches, mutant proofs, planted faults |
| `model/` | Bit-exact model and double-precision reference |
| `constraints/` | SDC of the functional and scan-shift modes |
| `flow/` | Flow settings and hooks: floorplan, pins, grid, scan, clock tree, routed-layout ECO, hand-off views, closure report, pictures |
| `checks/` | The project's own checks of the layout and the hand-off views |
| `signoff/` | Sign-off configuration, locked limits, feed points and pending items |
| `doc/` | Specification, interface, integration notes, review table, lane table |
| `runs/` | Run table and run records |
| `tools/` | Tool scripts, make include and tool notes |
