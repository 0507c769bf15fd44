# Ilish-MUS

Ilish-MUS is a massive-MIMO user selector for one 100 MHz carrier of a 64T64R
radio unit. It builds the Gram matrix of up to 32 candidate users over 64
antennas, selects up to 16 of them greedily by zero-forcing sum rate with
water-filled powers, and reports the users, their rates and powers. It is
hardened as one flat ASAP7 macro at 983.04 MHz with eight SRAM macros, and its
results are bit-exact to the Python model in `model/`.

![Routed layout, release 1.0](runs/ilish_mus_routed.png)

## Status

**Release 1.0** is commit e13c071. `make release` from a clean checkout of that
commit (run release-1.0) rebuilt synthesis, layout, GDS and the hand-off
views, ran the project's own checks, and ended the whole sign-off under its
release bars with **SIGNOFF PASS**, nothing open and `signoff/pending`
empty. A second run on the same checkout and build, `make signoff
SIGNOFF_RECORD=--record` (run record-1), also ended SIGNOFF PASS and renewed
`runs/signoff.csv`. The figures below come from release-1.0 unless the row
says otherwise. Timing through the macros, power and IR drop rest on the
macros' typical-only views and are estimates. The RTL was frozen at commit
f3f395b, and one change followed, commit a287ed2 (lane products by bytes),
for the cell count.

The table below gives each target against its measured figure, with the run
that measured it. Runs are described in `runs/`, and the lane loop table is
[doc/lane_loops.rst](doc/lane_loops.rst).

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 °C, 5% OCV, 30 ps uncertainty | 983.04 MHz, setup slack ≥ 0 | +20.1 ps | release-1.0 sign-off (e13c071) |
| Hold at FF, 10 ps uncertainty | slack ≥ 0 | +9.3 ps | release-1.0 sign-off (e13c071) |
| Register clock | 491.52 MHz, 2.0344 ns, exactly twice clk | timed at one clk period, slack included above | release-1.0 sign-off (e13c071) |
| Full decision, N = 32, K = 16 | ≤ 32,000 · 4 / LANES cycles (42,667 at three lanes) | 33,546 cycles, held exactly by the bench | release-1.0 sign-off bench (e13c071) |
| Slew, capacitance, fanout | Liberty and SDC limits | no violation | release-1.0 sign-off (e13c071) |
| Static IR drop | ≤ 3% per rail | 0.62% (4.4 mV, VSS), an estimate on typical macro views | release-1.0 sign-off (e13c071) |
| Power on the workload | reported | 38.7 mW, of which 18.6 mW macros, an estimate | release-1.0 sign-off (e13c071) |
| SLVT share of cells | ≤ 25% | 7.71% | release-1.0 check-targets (e13c071) |
| Die area | ≤ 32,850 µm² | 32,819 µm² (214.002 by 153.360 µm, frozen) | release-1.0 sign-off goal (e13c071) |
| Utilisation at the floorplan | 52% | 51.66% (±0.5 allowed), 54.75% at the end | floorplan script and check-floorplan in the CI run of e13c071; end from release-1.0 check-targets |
| Die aspect | 1.4:1 | 1.3954 | release-1.0 check-targets (e13c071) |
| M7 tracks reserved for the chip | one third, evenly spread | 0.335, no block shape on them, open in the LEF abstract | release-1.0 check-targets and hand-off check (e13c071) |
| Cells as placed, taps and fill excluded | requirement's estimate about 50,000; planned 75,000 ±10% (specification, section 2.1) | 74,557 | release-1.0 check-targets (e13c071) |
| DRC and LVS | clean | pass; DRC judged on 71 of 352 windows, the sample sign-off draws | release-1.0 sign-off (e13c071) |
| Lane loop slack and SLVT count | table | 59.2 ps worst, [doc/lane_loops.rst](doc/lane_loops.rst) | release-1.0 check-targets (e13c071) |
| Hand-off views | GDS, LEF, SS and FF Liberty, netlist with scan, SPEF, SDC, scan chains | built by `make handoff`, TT model too; own check passes, port arcs within 2 ps optimistic and 12 ps pessimistic of the layout's timing | release-1.0 (e13c071) |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%), 15 of 20 in control (75%) | release-1.0 sign-off (e13c071) |

Closed in this release: the corrected limits (clk_reg at exactly twice clk,
the die area goal), the planned size corrected to 75,000 placed cells and
derived by unit in the specification, the frozen outline, stage records that
follow content rather than dates (run stamps-1), planted faults in every own
check, the worst paths by class (run closure-1) and the router's missed slew
on the scan-enable tree (tools/README.rst), the complete hand-off views and
integration notes ([doc/integration.rst](doc/integration.rst)).

Open, estimated or weak:

- The requirement estimates about 50,000 placed cells. The planned size was
  corrected to 75,000 at three lanes, the fewest allowed, and the measured
  count is 74,557. The 14,553 registers that the schedule needs limit it.
- Mutants 9 (read enable of inverse bank 0 stuck at 1) and 97 (commit_clear
  never pulses) survive. They break rules of the macros that no port shows,
  and sign-off's design check refuses a bench that binds into the macros
  (run mutants-3). Mutants 90, 98, 99 and 105 were proved equivalent under
  stated assumptions, two of which rest on reading the RTL.
- DRC is judged on the windows that sign-off samples. Power, IR drop and
  timing through the macros rest on the macros' typical views.
- Hold at FF has +9.3 ps of slack at sign-off, and the macro write class has
  the least hold margin (run closure-1).
- CI took 23 min 48 s on a clean clone of e13c071 while a release run shared
  the machine, over the 20-minute aim. It leaves DRC, LVS, power, IR drop,
  gate-level simulation, mutants beyond the function run, and faults to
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
| `make signoff` | Rebuilds every result, then runs the four-state reset check, the scan flush, the target checks, the hand-off views and the whole sign-off (`SIGNOFF_RECORD=--record` renews `runs/signoff.csv`) |
| `make release` | `make signoff` under the release bars, with every planted fault |
| `make handoff` | LEF abstract, SS, TT and FF timing models, SS and FF SPEF, scan chain description and copies of the final views, with their check |
| `make closure-report` | Five worst paths of each class at SS setup and FF hold |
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
