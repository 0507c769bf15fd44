# Ilish-MUS

Ilish-MUS is a massive-MIMO user selector for one 100 MHz carrier of a 64T64R
radio unit. It builds the Gram matrix of up to 32 candidate users over 64
antennas, selects up to 16 of them greedily by zero-forcing sum rate with
water-filled powers, and reports the users, their rates and powers. It is
hardened as one flat ASAP7 macro at 983.04 MHz with eight SRAM macros, and its
results are bit-exact to the Python model in `model/`.

![Routed layout, run route-3](runs/ilish_mus_routed.png)

## Status

The whole sign-off run on the layout of run route-3 (commit 5be4f13, three
lanes) ended **SIGNOFF PASS**, with all 28 applicable checks passed, and the
project's own reset, scan and target checks pass on it. That run was made on
a build of the committed files in the working tree, not by `make signoff`
from a clean checkout, so the hand-off run is still to be made. Timing
through the macros and the power figures rest on the macros' typical-only
views and are estimates. The open items are listed below and in
`signoff/pending`. The RTL is frozen at
commit f3f395b: later RTL changes need a reason from a report, a review or a
failing test, given in their commit.

The table below gives each target against its measured figure, with the run
that measured it. Runs are described in `runs/`.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 °C, 5% OCV, 30 ps uncertainty | 983.04 MHz, setup slack ≥ 0 | +21.8 ps | route-3 sign-off (5be4f13) |
| Hold at FF, 10 ps uncertainty | slack ≥ 0 | +6.0 ps | route-3 sign-off (5be4f13) |
| Register clock | 491.52 MHz, clk divided by two | timed at one clk period, slack included above | route-3 sign-off (5be4f13) |
| Full decision, N = 32, K = 16 | ≤ 32,000 · 4 / LANES cycles (42,667 at three lanes) | 33,546 cycles | bench workload (f3f395b) |
| Slew, capacitance, fanout | Liberty and SDC limits | no violation | route-3 sign-off (5be4f13) |
| Static IR drop | ≤ 3% per rail | 0.45% (3.1 mV), an estimate on typical macro views | route-3 sign-off (5be4f13) |
| Power on the workload | reported | 40.0 mW, of which 18.6 mW macros, an estimate | route-3 sign-off (5be4f13) |
| SLVT share of cells | ≤ 25% | 8.17% | check-targets on route-3 (5be4f13) |
| Utilisation at the floorplan | 52% | 52.38% | route-3 floorplan (5be4f13) |
| Die aspect | 1.4:1 | 1.4053 | check-targets on route-3 |
| M7 tracks reserved for the chip | one third, evenly spread | 0.335, no block shape on them | check-targets on route-3 |
| Cells as placed, taps and fill excluded | about 50,000 | 77,218 | route-3 (5be4f13) |
| DRC and LVS | clean | pass; DRC judged on 71 of 352 windows, the sample sign-off draws | route-3 sign-off (5be4f13) |
| Lane loop slack and SLVT count | table | 52.6 ps worst, 407 to 469 SLVT cells a lane, [doc/lane_loops.rst](doc/lane_loops.rst) | check-targets on route-3 |

Open items:

- `make signoff` from a clean checkout has not been run yet.
- The Makefile builds the GDS, final netlist, SPEF and SDC, but not yet the
  LEF abstract or the SS and FF Liberty models of the block.
- The placed design has 77,218 cells against the plan's about 50,000 at three
  lanes, the fewest allowed.
- The locked limits give clk_reg a 2.0345 ns period, 0.1 ps longer than twice
  clk's. The design uses exactly 2.0344 ns, which the limit admits.
- Hold at FF has 6.0 ps of slack at sign-off, and the router's own timer
  reads 1.0 ps.
- Mutants: 29 of 30 caught over all modules and 14 of 20 in control logic,
  which has no margin; the survivors are listed in `runs/mutants-1.rst`.

## Building and testing

The project needs the `signoff` command (the sign-off), GNU make, Python 3,
Verilator, OpenROAD and OpenROAD-flow-scripts, KLayout and the ASAP7 kit. The
synthesis, layout, simulation and equivalence tools, their versions and the
step each one runs are in [tools/README.rst](tools/README.rst). Build results go
to `build/`.

| Command | What it does |
|---|---|
| `.ci/run` | The CI checks: function sign-off (lock, design, bench, coverage, mutants), flow through placement, placed-design and floorplan checks, equivalence, early sign-off |
| `make place` | Synthesis, floorplan, scan swap and stitching, placement |
| `make finish` | Clock trees, routing, fill, final DEF, GDS and SPEF |
| `make signoff` | Rebuilds every result, then runs the whole sign-off, the four-state reset check, the scan flush and the target checks |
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
| `flow/` | Flow settings and hooks: floorplan, pins, grid, scan, clock tree |
| `checks/` | The project's own checks of the layout |
| `signoff/` | Sign-off configuration, locked limits and pending items |
| `doc/` | Specification, interface, integration notes, review table, lane table |
| `runs/` | Run table and run records |
| `tools/` | Tool scripts, make include and tool notes |
