# Ilish-MUS

Ilish-MUS is a massive-MIMO user selector for one 100 MHz carrier of a 64T64R
radio unit. It builds the Gram matrix of up to 32 candidate users over 64
antennas, selects up to 16 of them greedily by zero-forcing sum rate with
water-filled powers, and reports the users, their rates and powers. It is
hardened as one flat ASAP7 macro with eight SRAM macros, at 1,105.92 MHz in
release 2.0 (the specification's clock is 983.04 MHz), and its results are
bit-exact to the Python model in `model/`.

![Routed layout, release 2.0](runs/ilish_mus_routed.png)

## Status

**Release 2.0** is a speed grade of release 1.3 at 1,105.92 MHz (clk
904.2 ps, clk_reg 552.96 MHz), nine times the carrier's 122.88 Msps, so a
full decision of 33,546 cycles gives 16.48 decisions per 0.5 ms slot. Its
RTL, function and every cycle at the ports are release 1.3's; the testbench
and its vectors are in the lock, unchanged. It is a new layout from that
RTL in the same outline, with the same signal pins in the same order and
the same M7 reservation, so it takes release 1.3's place in the chip
(`make check-pins` holds the LEF abstract's 222 signal pins to release
1.3's). The same layout also meets the specification's 983.04 MHz
(`make signoff-983`).

**Release 2.0 is commit 1711471.** `make release` from a clean checkout
of it ended **SIGNOFF PASS** under the release bars with nothing open, 30
checks passed, the lock (testbench and vectors included), the goals, DRC,
LVS and 13 planted faults among them, and the project's proof of the final
netlist against the RTL ended EQUIVALENT (run release-2.0, 84 minutes).
Its built files equal those of runs grade-1 and record-5, and the table
below gives its figures.

What release 2.0 changes:

- Clocks: the functional constraints set clk to 904.2 ps, and clk_reg is
  divided from it by two as before; the limits' periods stay the longest
  allowed. Port budgets stay in picoseconds (specification, sections 6.1
  to 6.3).
- Synthesis at the new clock fills the frozen core to 52.26% at the
  floorplan, 150.8 µm² of the 225 µm² that the specification's tolerance
  left above release 1.1's 51.78% (run grade-1). No RTL change was needed:
  after placement and routing every path class met 904.2 ps, the lane
  loops with 62 to 71 ps of setup slack (runs grade-1 and record-5).
- SLVT is planned by path class and stays at 9.4% of the cells, within
  every class's share (specification, section 6.6).
- The spare stage places 838 spare cells in 42 clusters on the new routed
  database. It had moved the res_tdata[7] port buffer onto a spare flop,
  which the final netlist's proof found; the stage now takes only a scan
  output port for the end of a scan path, and the proof ends EQUIVALENT
  (run grade-1).
- The integration notes give what changes for the chip: the same LEF
  footprint and pins, timing models at the new clock, power and IR drop,
  and the macros' power at the new clock beside sign-off's count.

Release 1.3 (commit 4576504) added the stop reason to the summary beat as
a metal-only change on release 1.2.1's spare cells (runs metal-1,
proof-open-1 and release-1.3). Release 1.2.1 (commit 4e9d390) added 840
spare cells, release 1.2 (commit 47f749f) the MIN_GAIN register and the
minimum-gain stop rule as a functional ECO, and release 1.1 (commit
4050e01) the power work on the release 1.0 layout.

Each release is rebuilt from its own commit in a clean build folder:
release 1.3 with `git checkout 4576504 && make release`, release 1.2.1
with `git checkout 4e9d390 && make release`, release 1.2 with
`git checkout 47f749f && make release`, release 1.1 with
`git checkout 4050e01 && make release`, release 1.0.1 with
`git checkout cddd3a0 && make release`, and release 1.0 with
`git checkout e13c071 && make release`. Main builds release 2.0.

The table below gives each target of release 2.0 against its measured
figure, with the run that measured it, and the figure at the
specification's 983.04 MHz beside it where the clock matters. Runs are
described in `runs/`, and the lane loop table is
[doc/lane_loops.rst](doc/lane_loops.rst).

| Target | Specification or job | Measured, release 2.0 at 1,105.92 MHz | At 983.04 MHz, same layout | Run |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 °C, 5% OCV, 30 ps uncertainty | 1,105.92 MHz (904.2 ps), setup slack ≥ 0; the specification's 983.04 MHz | +28.5 ps | +141.5 ps | release-2.0 (1711471) |
| Hold at FF, 10 ps uncertainty | slack ≥ 0 | +9.2 ps | +9.2 ps | release-2.0 (1711471) |
| Register clock | clk divided by two, exactly twice the period | 552.96 MHz, 1808.4 ps, timed at one clk period | 491.52 MHz, 2034.4 ps | release-2.0 (1711471) |
| Port budgets | 360 ps channel stream, 410 ps result stream, 1,020 ps AXI4-Lite, in ps at any clock | met, slack included above | met | release-2.0 (1711471) |
| Full decision, N = 32, K = 16 | 33,546 cycles, unchanged; ≤ 32,000 · 4 / LANES | 33,546 cycles, 16.48 decisions per 0.5 ms slot | 14.65 per slot | release-2.0 (1711471) |
| Power on the workload at TT | ≤ 37.3 mW (14.4 + 20.4 · 9/8) | 35.33 mW, an estimate | not run | release-2.0 (1711471) |
| Slew, capacitance, fanout | Liberty and SDC limits | no violation | no violation | release-2.0 (1711471) |
| Static IR drop | ≤ 3% per rail | 0.52% on VDD, 0.52% on VSS, estimates on typical macro views | | release-2.0 (1711471) |
| SLVT share of cells | ≤ 25%, planned by class | 9.4%, within every class's plan (specification, section 6.6) | | release-2.0 (1711471) check-targets |
| Die area, outline and pins | 214.0 by 153.4 µm, ≤ 32,850 µm²; signal pins, their shapes and order as release 1.3's LEF | 32,819 µm² (214.002 by 153.360 µm); 222 signal pins equal, size and origin equal | | release-2.0 (1711471), check-pins |
| Utilisation at the floorplan | 52% ±0.5 | 52.26%, 150.8 of 225 µm² | | grade-1 |
| Cells as placed | ≤ 82,500 (75,000 ±10%), spares included | 77,821, of which 838 spares | | release-2.0 (1711471) check-targets |
| M7 tracks reserved for the chip; M8, M9 | one third, evenly spread; nothing on M8, M9 | 0.335, no block shape on them; all 1,120 usable beside the abstract's obstruction; nothing above M7 | | release-2.0 (1711471) check-targets, chiptrial-7 |
| Spare cells | about 1%, clustered, every logic cell within about 24 µm, flops on every clock and in the chains | 838 in 42 clusters, every logic cell within 24.7 µm, 84 flops on clk and clk_reg in the chains | | grade-1 |
| DRC and LVS | clean | pass; DRC judged on the windows that sign-off samples; trial chip top's full deck on every tile clean of non-stock markers | | release-2.0 (1711471), chiptrial-7 |
| Lane loop slack and SLVT count | table at the new clock | 62.3 ps worst, [doc/lane_loops.rst](doc/lane_loops.rst) | | release-2.0 (1711471) check-targets |
| Mutants, coverage | 85% of 30, 70% of 20 in control; coverage bars | 29 of 30 (96.7%), 15 of 20 in control (75%); lines 98.9%, branches 97.5% | | release-2.0 (1711471) |
| Equivalence | sign-off's against the release 2.0 synthesis; own proof of the final netlist against the RTL | pass; EQUIVALENT with the 838 unused spares out after their inertness check | | release-2.0 (1711471) |
| Hand-off views | GDS, LEF, SS, TT and FF Liberty, netlist with scan, SPEF, SDC, scan chains | built by `make handoff` at 904.2 ps; own check passes | | release-2.0 (1711471) |

Open, estimated or weak:

- Mutants 9 (read enable of inverse bank 0's output register stuck at 1)
  and 103 (commit_clear never pulses) survive sign-off's mutant check, as
  in release 1.3, since the RTL and the locked testbench are unchanged.
  Neither can be seen at the ports: mutant 9 only reloads the held output
  register with the word that it already holds, and mutant 103 lets a
  decision start on inverse bank 1, which the symmetric banks hide. The
  RTL's assertions (`q_after_read`, `first_commit_bank`) catch both, but
  sign-off simulates the RTL without assertions. Control survivors 91,
  104, 112 and 114 stand in the rate unit and the selection controller.
- The stop level's hold at 2^20 - 1 is reached by no test: by the model's
  arithmetic a sum rate stays far below it. Its branch counts in the
  coverage figure.
- After a lone rst_n cuts a result packet, the closing beat 0x8000_0000
  leaves LAST_RESULT, LAST_CYCLES, LAST_ERROR and DONE as they were, as in
  release 1.2; the interface states it and the testbench checks it
  (review row ST-1).
- Hold at FF is +9.2 ps, on a scan link; the worst functional setup paths
  lie in a lane's multiplier stage, the commit unit and the rate unit's
  multiplier, all within 25 ps of one another (run grade-1).
- The SLVT plan by class was set after the first placement of run
  grade-1, and the flow's repair takes no cap per class, so the plan bounds
  the outcome and does not steer it (specification, section 6.6).
- The spare stage had moved the res_tdata[7] port buffer onto a spare flop
  in the first layout of run grade-1; the final netlist's proof found it,
  and the stage was mended before any release was cut. Every logic cell
  lies within 24.7 µm of a spare cluster, against 24.0 µm in release 1.2.1.
- Power, IR drop and timing through the macros rest on the macros'
  typical views and are estimates, and glitch power is not counted. With
  the macros' access power scaled to the new clock (16.2 mW in place of
  sign-off's 14.4 mW) the workload draws an estimated 37.13 mW and the
  static drop is about 0.55% (integration notes, section 4).
- DRC is judged on the windows that sign-off samples; the kit's full deck
  ran over the whole merged trial top (run chiptrial-7). Shorts and LVS of
  the merged trial top were not checked, because the kit has no LVS deck
  here and the DRC deck checks no connectivity.
- Sign-off's equivalence against the RTL (its rtl check) settles part of
  its points by random simulation; its equiv check against the release
  2.0 synthesis and the project's own proof of the final netlist settle
  every point.
- The router's timer takes the inputs of a gate on one net as switching
  together, which sign-off does not. The hand-off views time them one at a
  time; the flow stages keep the router's default (run handoff-3).
- The requirement estimates about 50,000 placed cells; the planned size is
  75,000 at three lanes, and release 2.0 places 76,983 before its 838
  spares.
- Release 1.3's own direct proof of its final netlist stays INCONCLUSIVE
  and listed in that release's `signoff/pending` (runs metal-1,
  proof-open-1); release 2.0 has no open row.
- CI passed 13 of 13 in 19 min 41 s on a clean clone of 1711471 (run by
  hand, CI=true, empty HOME), beside the release run, within the 20-minute
  aim; an earlier run on 3903025 took 29 min 51 s, of which 326 s went
  into writing the hand-off views a second time for the pin check, which
  CI now runs on the built abstract alone.

## Building and testing

The project needs the `signoff` command (the sign-off), GNU make, Python 3,
Verilator, OpenROAD and OpenROAD-flow-scripts, KLayout and the ASAP7 kit. The
synthesis, layout, simulation and equivalence tools, their versions and the
step each one runs are in [tools/README.rst](tools/README.rst). Build results go
to `build/`. Every stage is redone only when the content of its inputs
changes.

| Command | What it does |
|---|---|
| `.ci/run` | The CI checks: function sign-off (lock, design, bench, coverage, mutants), four-state reset check, flow through placement, placed-design and floorplan checks, equivalence, early sign-off, then routing and the spare stage, hand-off views with their check, the pin check against release 1.3's LEF, scan flush, sign-off's slack and electrical checks, and the final netlist's equivalence |
| `make place` | Synthesis at 904.2 ps, floorplan, scan swap and stitching, placement |
| `make base` | The routed database: clock trees, routing with its timing ECO, fill, DEF, GDS and SPEF |
| `make finish` | The spare cells on that database, the final DEF, GDS and SPEF |
| `make signoff` | Rebuilds every result, then runs the four-state reset check, the scan flush, the target checks, the hand-off views, the pin check, sign-off's timing at 983.04 MHz, and the whole sign-off with the equivalence proof of the final netlist beside it (`SIGNOFF_RECORD=--record` renews `runs/signoff.csv`) |
| `make release` | `make signoff` under the release bars, with every planted fault |
| `make handoff` | LEF abstract, SS, TT and FF timing models, SS and FF SPEF, scan chain description and copies of the final views, with their check |
| `make closure-report` | Five worst paths of each class at SS setup and FF hold |
| `make equivalence`, `make equivalence-final` | The placed or the final netlist proved equal to the RTL |
| `make signoff-timing`, `make signoff-983` | Sign-off's slack and electrical checks on the final layout at 904.2 ps, and at the specification's 1017.2 ps in `build/signoff-983` |
| `make check-pins` | The LEF abstract's signal pins, their order, size and origin against release 1.3's LEF (`lef/`) |
| `make picture-spares` | The picture of the spare clusters |
| `make xcheck`, `make scanflush`, `make check-targets` | The project's own checks, one at a time |
| `make picture-units`, `make integration-tables`, `make docs` | The unit picture, the figure tables of the integration notes, and the documents built with their figures held to the run |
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
| `flow/` | Flow settings and hooks: floorplan, pins, grid, scan, clock tree, routed-layout ECO, spare stage, hand-off views, closure report, pictures |
| `checks/` | The project's own checks of the layout, the hand-off views and the pins against release 1.3 |
| `lef/` | Release 1.3's LEF abstract, the reference of the pin check |
| `signoff/` | Sign-off configuration, locked limits, feed points and pending items |
| `doc/` | Specification, interface, integration notes, review table, lane table |
| `runs/` | Run table and run records |
| `tools/` | Tool scripts, make include and tool notes |
