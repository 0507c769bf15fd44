# Ilish-MUS

Ilish-MUS is a massive-MIMO user selector for one 100 MHz carrier of a 64T64R
radio unit. It builds the Gram matrix of up to 32 candidate users over 64
antennas, selects up to 16 of them greedily by zero-forcing sum rate with
water-filled powers, and reports the users, their rates and powers. It is
hardened as one flat ASAP7 macro at 983.04 MHz with eight SRAM macros, and its
results are bit-exact to the Python model in `model/`.

![Routed layout, run clean-3](runs/ilish_mus_routed.png)

## Status

`make signoff` from a clean checkout of commit dcdca5a (run clean-3, three
lanes) rebuilt synthesis, layout, GDS and the hand-off views, ran the
project's own checks, and ended the whole sign-off with **SIGNOFF PASS**.
Its figures are those of the table below. Timing through the macros and the
power figures rest on the macros' typical-only views and are estimates. The
open items are listed below and in `signoff/pending`. The RTL was frozen at
commit f3f395b. One change followed, commit a287ed2 (lane products by bytes
instead of nibbles), for the cell count item, with its reason in the commit.

The table below gives each target against its measured figure, with the run
that measured it. Runs are described in `runs/`.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 °C, 5% OCV, 30 ps uncertainty | 983.04 MHz, setup slack ≥ 0 | +22.2 ps | clean-3 sign-off (dcdca5a) |
| Hold at FF, 10 ps uncertainty | slack ≥ 0 | +9.1 ps | clean-3 sign-off (dcdca5a) |
| Register clock | 491.52 MHz, clk divided by two | timed at one clk period, slack included above | clean-3 sign-off (dcdca5a) |
| Full decision, N = 32, K = 16 | ≤ 32,000 · 4 / LANES cycles (42,667 at three lanes) | 33,546 cycles, held exactly by the bench | clean-3 sign-off bench (dcdca5a) |
| Slew, capacitance, fanout | Liberty and SDC limits | no violation | clean-3 sign-off (dcdca5a) |
| Static IR drop | ≤ 3% per rail | 0.63% (4.4 mV), an estimate on typical macro views | clean-3 sign-off (dcdca5a) |
| Power on the workload | reported | 38.7 mW, of which 18.6 mW macros, an estimate | clean-3 sign-off (dcdca5a) |
| SLVT share of cells | ≤ 25% | 7.55% | clean-3 check-targets (dcdca5a) |
| Utilisation at the floorplan | 52% | 51.66% (±0.5 allowed), 54.8% at the end | check-floorplan in the CI run of dcdca5a; end from clean-3 sign-off |
| Die aspect | 1.4:1 | 1.3954 (214.002 by 153.360 µm) | clean-3 check-targets (dcdca5a) |
| M7 tracks reserved for the chip | one third, evenly spread | 0.335, no block shape on them, open in the LEF abstract | clean-3 check-targets and hand-off check (dcdca5a) |
| Cells as placed, taps and fill excluded | about 50,000 | 74,688 | clean-3 sign-off (dcdca5a) |
| DRC and LVS | clean | pass; DRC judged on 71 of 352 windows, the sample sign-off draws | clean-3 sign-off (dcdca5a) |
| Lane loop slack and SLVT count | table | 34.9 ps worst, [doc/lane_loops.rst](doc/lane_loops.rst) | clean-3 check-targets (dcdca5a) |
| Hand-off views | LEF abstract, SS and FF Liberty, netlist, SPEF, SDC, GDS | built by `make handoff`, TT model too; own check passes | clean-3 (dcdca5a) |

Open items:

- The placed design has 74,688 cells against the plan's about 50,000 at
  three lanes, the fewest allowed. Three attempts (synthesis settings, three
  lanes, and the unit study of run area-1) brought it down from 140,746;
  the 14,553 registers that the schedule needs limit it.
- The locked limits give clk_reg a 2.0345 ns period, 0.1 ps longer than twice
  clk's. The design uses exactly 2.0344 ns, which the limit admits.
- Mutants: 29 of 30 caught over all modules and 15 of 20 in control logic.
  The six survivors left change no port in any run tried and are listed in
  `runs/mutants-2.rst`; none was proved equivalent.
- Hold at FF has 9.1 ps of slack at sign-off after the routed-layout ECO.
  The router's timer read 2.3 ps before the ECO and 10.1 ps after it.
- DRC is judged on the windows that sign-off samples, and power and IR drop
  on the macros' typical views.

## Building and testing

The project needs the `signoff` command (the sign-off), GNU make, Python 3,
Verilator, OpenROAD and OpenROAD-flow-scripts, KLayout and the ASAP7 kit. The
synthesis, layout, simulation and equivalence tools, their versions and the
step each one runs are in [tools/README.rst](tools/README.rst). Build results go
to `build/`.

| Command | What it does |
|---|---|
| `.ci/run` | The CI checks: function sign-off (lock, design, bench, coverage, mutants), four-state reset check, flow through placement, placed-design and floorplan checks, equivalence, early sign-off, then routing with its ECO, hand-off views, scan flush and sign-off's slack and electrical checks |
| `make place` | Synthesis, floorplan, scan swap and stitching, placement |
| `make finish` | Clock trees, routing, fill, final DEF, GDS and SPEF |
| `make signoff` | Rebuilds every result, then runs the four-state reset check, the scan flush, the target checks, the hand-off views and the whole sign-off (`SIGNOFF_RECORD=--record` renews `runs/signoff.csv`) |
| `make handoff` | LEF abstract, SS, TT and FF timing models and copies of the final views, with their check |
| `make signoff-timing` | Sign-off's slack and electrical checks on the routed layout |
| `make xcheck`, `make scanflush`, `make check-targets` | The project's own checks, one at a time |
| `make bench-lanes` | Every testbench run at three, four and five lanes |
| `python3 model/accuracy.py` | Fixed-point selection against double precision |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/`, `tests/` | Testbench, vector generator and vectors, reset and scan benches |
| `model/` | Bit-exact model and double-precision reference |
| `constraints/` | SDC of the functional and scan-shift modes |
| `flow/` | Flow settings and hooks: floorplan, pins, grid, scan, clock tree, routed-layout ECO, hand-off views |
| `checks/` | The project's own checks of the layout |
| `signoff/` | Sign-off configuration, locked limits and pending items |
| `doc/` | Specification, interface, integration notes, review table, lane table |
| `runs/` | Run table and run records |
| `tools/` | Tool scripts, make include and tool notes |
