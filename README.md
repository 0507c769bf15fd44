# Ilish-MUS

Ilish-MUS is a massive-MIMO user selector for one 100 MHz carrier of a 64T64R
radio unit. It builds the Gram matrix of up to 32 candidate users over 64
antennas, selects up to 16 of them greedily by zero-forcing sum rate with
water-filled powers, and reports the users, their rates and powers. It is
hardened as one flat ASAP7 macro with eight SRAM macros, at 1,105.92 MHz in
release 2.0.1 (the specification's clock is 983.04 MHz), and its results are
bit-exact to the Python model in `model/`.

![Routed layout, release 2.0.1](runs/ilish_mus_routed.png)

## Status

**Release 2.0.1** is a new layout of release 2.0, the speed grade of
release 1.3 at 1,105.92 MHz (clk 904.2 ps, clk_reg 552.96 MHz), nine times
the carrier's 122.88 Msps, so a full decision of 33,546 cycles gives 16.48
decisions per 0.5 ms slot. It mends three faults of release 2.0 in the same
outline, with the same signal pins in the same order and the same M7
reservation (`make check-pins` holds the LEF abstract's 222 signal pins to
release 1.3's). The same layout also meets the specification's 983.04 MHz
(`make signoff-983`).

**Release 2.0.1 is commit 01654cb.** `make release` from a clean checkout
of it in an empty build folder ended **SIGNOFF PASS** under the release
bars, with 29 checks passed, the 13 planted faults and the record of run
record-6 among them, and the final netlist's proof EQUIVALENT (run
release-2.0.1). Its synthesis netlist, final DEF, netlist, SPEF, LEF
abstract and SS, TT and FF models are byte-equal to those of run record-6,
which renewed `runs/signoff.csv`; the figures below are those of record-6,
made on the files of commit 2143f3f, whose RTL, constraints, flow, checks
and tool scripts release 2.0.1 holds. The lock was not applicable in the
release run, whose clone had no locked files beside it; sign-off's lock
check passed in the same clone afterwards.

What release 2.0.1 changes:

- The channel port takes CTRL.ENABLE and the configuration in the one cycle
  that accepts a packet's first beat (interface specification, section 2).
  In release 2.0 a write that cleared ENABLE, or a register reset, on or
  just before that edge could stall the port for good, and a register
  written on that edge reached the decision. The load stays one beat a
  cycle, and every other cycle at the ports is unchanged.
- STATUS.LAST_ERROR is bit 31 of LAST_RESULT, so a lone rst_reg_n clears it
  with LAST_RESULT (interface specification, section 4).
- No port path passes a cell with two inputs on one net. Synthesis joins
  such inputs, whose joint switching makes the cell faster than the
  single-input arcs that sign-off and the timing models use (3.9 ps at FF
  for AO32x1, run handoff-3), so the FF hold arcs of chan_tdata were
  optimistic by about 4 ps a cell. Such cells on port paths are now
  rebuilt after synthesis, and the hand-off check fails on any left (run
  mend-1). The clock-to-output tables of the models are held to the port's
  own timing at the constraints' 10 fF of load, which their load points
  otherwise missed by up to 0.42 ps.
- The testbench gains first-beat sweeps and LAST_ERROR checks, which fail
  on release 2.0's RTL (run mend-1). It is no longer in the lock, which
  holds only the limits.
- The interface specification and the integration notes state the peers'
  resets, what both resets clear, the reset boundaries of transfers and
  responses, and the status latencies.

Release 2.0 (commit 1711471) laid release 1.3's RTL out at the speed
grade's clock. Release 1.3 (commit 4576504) added the stop reason to the
summary beat as a metal-only change on release 1.2.1's spare cells (runs
metal-1, proof-open-1 and release-1.3). Release 1.2.1 (commit 4e9d390)
added 840 spare cells, release 1.2 (commit 47f749f) the MIN_GAIN register
and the minimum-gain stop rule as a functional ECO, and release 1.1 (commit
4050e01) the power work on the release 1.0 layout.

Each release is rebuilt from its own commit in a clean build folder:
release 2.0.1 with `git checkout 01654cb && make release`, release 2.0
with `git checkout 1711471 && make release`, release 1.3 with
`git checkout 4576504 && make release`, release 1.2.1 with
`git checkout 4e9d390 && make release`, release 1.2 with
`git checkout 47f749f && make release`, release 1.1 with
`git checkout 4050e01 && make release`, release 1.0.1 with
`git checkout cddd3a0 && make release`, and release 1.0 with
`git checkout e13c071 && make release`. Main builds release 2.0.1.

The table below gives each target of release 2.0.1 against its measured
figure, with the run that measured it, and the figure at the
specification's 983.04 MHz beside it where the clock matters. Runs are
described in `runs/`, and the lane loop table is
[doc/lane_loops.rst](doc/lane_loops.rst).

| Target | Specification or job | Measured, release 2.0.1 at 1,105.92 MHz | At 983.04 MHz, same layout | Run |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 °C, 5% OCV, 30 ps uncertainty | 1,105.92 MHz (904.2 ps), setup slack ≥ 0; the specification's 983.04 MHz | +15.9 ps | +128.9 ps | record-6 (2143f3f) |
| Hold at FF, 10 ps uncertainty | slack ≥ 0 | +9.2 ps | +9.2 ps | record-6 (2143f3f) |
| Register clock | clk divided by two, exactly twice the period | 552.96 MHz, 1808.4 ps, timed at one clk period | 491.52 MHz, 2034.4 ps | record-6 (2143f3f) |
| Port budgets | 360 ps channel stream, 410 ps result stream, 1,020 ps AXI4-Lite, in ps at any clock | met, slack included above | met | record-6 (2143f3f) |
| Full decision, N = 32, K = 16 | 33,546 cycles, unchanged; ≤ 32,000 · 4 / LANES | 33,546 cycles, 16.48 decisions per 0.5 ms slot | 14.65 per slot | record-6 (2143f3f) |
| Power on the workload at TT | ≤ 37.3 mW (14.4 + 20.4 · 9/8) | 35.56 mW, an estimate | not run | record-6 (2143f3f) |
| Slew, capacitance, fanout | Liberty and SDC limits | no violation | no violation | record-6 (2143f3f) |
| Static IR drop | ≤ 3% per rail | 0.45% on VDD, 0.45% on VSS, estimates on typical macro views | | record-6 (2143f3f) |
| SLVT share of cells | ≤ 25%, planned by class | 10.1%, within every class's plan (specification, section 6.6) | | record-6 (2143f3f) check-targets |
| Die area, outline and pins | 214.0 by 153.4 µm, ≤ 32,850 µm²; signal pins, their shapes and order as release 1.3's LEF | 32,819 µm² (214.002 by 153.360 µm); 222 signal pins equal, size and origin equal | | record-6 (2143f3f), check-pins |
| Utilisation at the floorplan | 52% ±0.5 | 52.35%, 179.1 of 225 µm² | | mend-1 |
| Cells as placed | ≤ 82,500 (75,000 ±10%), spares included | 77,608, of which 841 spares | | record-6 (2143f3f) check-targets |
| M7 tracks reserved for the chip; M8, M9 | one third, evenly spread; nothing on M8, M9 | 0.335, no block shape on them; all 1,120 usable beside the abstract's obstruction; nothing above M7 | | record-6 (2143f3f) check-targets and hand-off check |
| Spare cells | about 1%, clustered, every logic cell within about 24 µm, flops on every clock and in the chains | 841 in 42 clusters, every logic cell within 24.5 µm, 84 flops on clk and clk_reg in the chains | | mend-1 |
| DRC and LVS | clean | pass; DRC judged on the windows that sign-off samples | | record-6 (2143f3f) |
| Lane loop slack and SLVT count | table at the new clock | 40.8 ps worst, [doc/lane_loops.rst](doc/lane_loops.rst) | | record-6 (2143f3f) check-targets |
| Mutants, coverage | 85% of 30, 70% of 20 in control; coverage bars | 28 of 30 (93.3%), 15 of 20 in control (75%); lines 98.9%, branches 97.5% | | record-6 (2143f3f) |
| Equivalence | sign-off's against the release 2.0.1 synthesis; own proof of the final netlist against the RTL | pass; EQUIVALENT with the 841 unused spares out after their inertness check | | record-6 (2143f3f) |
| Hand-off views | GDS, LEF, SS, TT and FF Liberty, netlist with scan, SPEF, SDC, scan chains | built by `make handoff` at 904.2 ps; own check passes, no port path through a cell with two inputs on one net | | record-6 (2143f3f) |

Open, estimated or weak:

- Mutants 10 (read enable of inverse bank 0's output register stuck at 1)
  and 103 (commit_clear never pulses) survive sign-off's mutant check, as
  in release 2.0. Neither can be seen at the ports: mutant 10 only reloads
  the held output register with the word that it already holds, and
  mutant 103 lets a decision start on inverse bank 1, which the symmetric
  banks hide. The RTL's assertions (`q_after_read`, `first_commit_bank`)
  catch both, but sign-off simulates the RTL without assertions. Mutant 8
  is new: `~rst` in the channel port's configuration load stuck at 1. A
  configuration loaded during a core reset is loaded again in every later
  cycle in which the port is open for a first beat, so no test can tell
  the two apart (run mend-1). Control survivors 91, 104, 112 and 114 stand
  in the rate unit and the selection controller.
- 11,082 cells inside the block keep two inputs on one net. Sign-off times
  them with one input switching, which reads hold optimistic by up to
  3.9 ps at FF for each such AO32x1 on a path (run handoff-3); only the
  port paths are free of them.
- The clock-to-output tables of the models are held to the port's timing
  at 10 fF with no clock slew; the other rows take the same shift, which
  no timer checked.
- The ID register still reads version 0x03, so software cannot tell
  release 2.0.1 from release 2.0 by it.
- The stop level's hold at 2^20 - 1 is reached by no test: by the model's
  arithmetic a sum rate stays far below it. Its branch counts in the
  coverage figure.
- After a lone rst_n cuts a result packet, the closing beat 0x8000_0000
  leaves LAST_RESULT, LAST_CYCLES, LAST_ERROR and DONE as they were, as in
  release 1.2; the interface states it and the testbench checks it
  (review row ST-1).
- Hold at FF is +9.2 ps, on a scan link. The worst setup path runs from
  res_tready through the result port's rebuilt cells (run mend-1).
- The SLVT plan by class was set after the first placement of run
  grade-1, and the flow's repair takes no cap per class, so the plan bounds
  the outcome and does not steer it (specification, section 6.6).
- Every logic cell lies within 24.5 µm of a spare cluster, against 24.0 µm
  in release 1.2.1.
- Power, IR drop and timing through the macros rest on the macros'
  typical views and are estimates, and glitch power is not counted. With
  the macros' access power scaled to the new clock (16.2 mW in place of
  sign-off's 14.4 mW) the workload draws an estimated 37.36 mW and the
  static drop is about 0.47% (integration notes, section 4).
- DRC is judged on the windows that sign-off samples. The kit's full deck
  ran over the whole merged trial top on release 2.0's views (run
  chiptrial-7); no trial chip top was built on release 2.0.1's. Shorts and
  LVS of a merged trial top were not checked, because the kit has no LVS
  deck here and the DRC deck checks no connectivity.
- Sign-off's equivalence against the RTL (its rtl check) settles part of
  its points by random simulation; its equiv check against the release
  2.0.1 synthesis and the project's own proof of the final netlist settle
  every point.
- The router's timer takes the inputs of a gate on one net as switching
  together, which sign-off does not. The hand-off views time them one at a
  time; the flow stages keep the router's default (run handoff-3).
- The requirement estimates about 50,000 placed cells; the planned size is
  75,000 at three lanes, and release 2.0.1 places 76,767 before its 841
  spares.
- Release 1.3's own direct proof of its final netlist stays INCONCLUSIVE
  and listed in that release's `signoff/pending` (runs metal-1,
  proof-open-1); release 2.0.1 has no open row.
- The scripts and patches of release 1.2's functional ECO (`eco/min_gain*`,
  `flow/eco_edit.tcl`, `flow/eco_route.tcl`, `tools/eco_synth.tcl`) and of
  release 1.3's metal-only change (`eco/stop_reason.patch`,
  `flow/stop_edit.tcl`, `flow/metal_*`, `flow/def_splice.py`,
  `checks/stop_cones.py`, `tests/faults/swapped_spare_input.py`) stay in
  the tree outside the build and CI. They run at commit 4576504, whose
  `make release` rebuilds both.
- CI passed 13 of 13 on a clean clone of 51ecbf0 (run by hand, empty
  HOME, only PATH set) in 49 minutes, alone on the machine; the function
  sign-off with the first-beat sweeps, the layout through the hand-off
  views and sign-off's timing take most of it. Release 2.0's CI took
  19 min 41 s.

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
| `flow/` | Flow settings and hooks: floorplan, pins, grid, scan, port-path cells after synthesis, clock tree, routed-layout ECO, spare stage, hand-off views, closure report, pictures; the scripts of release 1.2's ECO and release 1.3's metal change, outside the build |
| `eco/` | Patches of release 1.2's ECO and release 1.3's metal change, outside the build |
| `checks/` | The project's own checks of the layout, the hand-off views and the pins against release 1.3 |
| `lef/` | Release 1.3's LEF abstract, the reference of the pin check |
| `signoff/` | Sign-off configuration, locked limits, feed points and pending items |
| `doc/` | Specification, interface, integration notes, review table, lane table |
| `runs/` | Run table and run records |
| `tools/` | Tool scripts, make include and tool notes |
