# Ilish-MUS

Ilish-MUS is a massive-MIMO user selector for one 100 MHz carrier of a 64T64R
radio unit. It builds the Gram matrix of up to 32 candidate users over 64
antennas, selects up to 16 of them greedily by zero-forcing sum rate with
water-filled powers, and reports the users, their rates and powers. It is
hardened as one flat ASAP7 macro at 983.04 MHz with eight SRAM macros, and its
results are bit-exact to the Python model in `model/`.

![Routed layout, release 1.2.1](runs/ilish_mus_routed.png)

## Status

**Release 1.2.1** is commit 4e9d390. It adds spare cells to release 1.2's routed database, so
that a functional fix found after the base layers are made can be done in
the metal layers alone (specification, section 7.1; integration notes,
section 11). The function is release 1.2's (ID version 0x02), and
testbench and vectors are unchanged. Every placed cell of release 1.2
keeps its place and master, and outline, pins and pin order are unchanged.
`make release` from a clean checkout of 4e9d390 (run release-1.2.1)
rebuilt release 1.1's and release 1.2's databases byte for byte, ran the
spare stage, the GDS and the hand-off views, the project's own checks and
the whole sign-off under its release bars, and ended **SIGNOFF PASS**, 31
checks passed, the lock, sign-off's frozen check against release 1.2's
layout, the stage's goals of no cell moved or removed and the power goal
among them, nothing open and `signoff/pending` empty, in 85 minutes. Its
final files equal those of run record-4 (commit 8312538), which renewed
`runs/signoff.csv`, so the figures below come from either run. Timing through the macros, power and
IR drop rest on the macros' typical-only views and are estimates.

What changed from release 1.2:

- The spare stage (`make finish`, scripts `flow/spare_edit.tcl` and
  `flow/spare_route.tcl`) reads release 1.2's final database, which make
  rebuilds from committed files byte for byte (checksums in run spare-1).
  It puts 42 clusters of 20 cells on a lattice of 8 by 7 points at a pitch
  of 26.2 µm by 21.3 µm, on the points that lie on rows, so none lands in a
  macro halo or a pin channel. 840 spares are 1.12% of the 75,265 placed
  cells, and every logic cell lies within 24.0 µm of a cluster's centre
  (x plus y). A cluster holds INVx2, INVx4, BUFx3, BUFx8, two NAND2x1, two
  NOR2x1, AOI21x1, AOI22x1, OAI21x1, OAI22x1, XOR2x2, AO22x1 as a
  multiplexer, two SDFHx1 scan flops, a low and a high tie, and one to
  three clock buffers, all in the Vt of the logic around it and none SLVT.
  Inputs are on the cluster's low tie, gate outputs are open, and every
  spare is dont_touch in the database.
- The two spare flops of a cluster run on a clock leaf of their own, fed
  from the nearest net of the last ungated level of the tree and as deep
  as the feed's own branches, so they are clocked within 16 ps before and
  8 ps after the flops on the same feed at SS. They are stitched behind the
  nearest flop of a chain of their clock (spare_38 on clk_reg in chain 7,
  the rest on clk), so that a fix changes only their data and output
  wiring and the chains stay whole. The scan flush passes on every chain.
- The touched nets (ties, spare clocks and their feed nets, scan links and
  scan enables) are routed again in an incremental route, and repair may
  only buffer them: 21 hold buffers. Sign-off's frozen check against
  release 1.2's layout: 819 cells added (the stage's count is 861: 840
  spares and 21 hold buffers; the 42 tie-high cells have no net), 0 moved,
  0 removed, 0 resized, 413 nets rerouted. The picture of the spares:
  [runs/ilish_mus_spares.png](runs/ilish_mus_spares.png), beside that of
  release 1.2's ECO, [runs/ilish_mus_eco.png](runs/ilish_mus_eco.png).
- Sign-off compares the final netlist with the release 1.2 RTL as
  synthesized and holds the layout to release 1.2's in its `[frozen]`
  table. The project's own proof of the final netlist ended INCONCLUSIVE
  with the spare flops in it, so its copy leaves the spares out after a
  check that they cannot change a functional value (run spare-1).
- Documents: the specification's A' table parses without a warning, the
  integration notes' scan_en text refers to the generated port table in
  place of a stale 530 ps, and the interface states that a read and a
  write of one register are accepted in the same cycle, the read returning
  the old value, with the cycles of both responses.

Release 1.2 (commit 47f749f) added the MIN_GAIN register and the
minimum-gain stop rule as a functional ECO on release 1.1's database
(runs eco-1 and release-1.2). rtl/ holds the release 1.2 RTL, and
`eco/min_gain.patch` is taken back on a copy to rebuild release 1.1's
database (`make base`), on which `make eco` runs the release 1.2 ECO.

Each earlier release is rebuilt from its own commit in a clean build
folder: release 1.2 with `git checkout 47f749f && make release`, release
1.1 with `git checkout 4050e01 && make release`, release 1.0.1 with
`git checkout cddd3a0 && make release`, and release 1.0 with
`git checkout e13c071 && make release`.

The table below gives each target against its measured figure, with the run
that measured it. Runs are described in `runs/`, and the lane loop table is
[doc/lane_loops.rst](doc/lane_loops.rst).

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 °C, 5% OCV, 30 ps uncertainty | 983.04 MHz, setup slack ≥ 0 | +21.6 ps | record-4 (8312538) |
| Hold at FF, 10 ps uncertainty | slack ≥ 0 | +7.6 ps, on the scan link from u_res_tx.res_tdata[1] to u_res_tx.skid_data[9] | record-4 (8312538) |
| Register clock | 491.52 MHz, 2.0344 ns, exactly twice clk | timed at one clk period, slack included above | record-4 (8312538) |
| Full decision, N = 32, K = 16 | ≤ 32,000 · 4 / LANES cycles (42,667 at three lanes) | 33,546 cycles, held exactly by the bench | record-4 (8312538) |
| Power on the workload at TT | ≤ 34.8 mW | 33.50 mW, an estimate; the spares take 0.28 mW of it | record-4 (8312538) |
| Slew, capacitance, fanout | Liberty and SDC limits | no violation | record-4 (8312538) |
| Static IR drop | ≤ 3% per rail | 0.46% (3.2 mV, VDD), an estimate on typical macro views | record-4 (8312538) |
| SLVT share of cells | ≤ 25% | 7.36% | record-4 (8312538) check-targets |
| Die area | ≤ 32,850 µm² | 32,819 µm² (214.002 by 153.360 µm, frozen) | record-4 (8312538) |
| Utilisation at the floorplan | 52% | 51.78% (±0.5 allowed), release 1.1's floorplan | floorplan script, record-4 (8312538) |
| Die aspect | 1.4:1 | 1.3954 | record-4 (8312538) check-targets |
| M7 tracks reserved for the chip | one third, evenly spread | 0.335, no block shape on them; all 1,120 usable beside the abstract's obstruction | record-4 (8312538) check-targets and hand-off check |
| Cells as placed, taps and fill excluded | requirement's estimate about 50,000; planned 75,000 ±10% (specification, section 2.1) | 76,126, of which 840 spares | record-4 (8312538) check-targets |
| Spare ECO against release 1.2 | no start cell moved or removed; placement, pins, pin order, outline kept | 819 added, 0 moved, 0 removed, 0 resized, 413 nets rerouted | record-4 (8312538) frozen |
| Spare cells | about 1% of placed cells, clusters spread evenly, every logic cell within a stated distance | 840 (1.12%) in 42 clusters at 26.2 by 21.3 µm, every logic cell within 24.0 µm | spare-1 |
| DRC and LVS | clean | pass; DRC judged on the windows that sign-off samples | record-4 (8312538) |
| Lane loop slack and SLVT count | table | 37.4 ps worst, [doc/lane_loops.rst](doc/lane_loops.rst) | record-4 (8312538) check-targets |
| Hand-off views | GDS, LEF, SS and FF Liberty, netlist with scan, SPEF, SDC, scan chains | built by `make handoff`, TT model too; own check passes, port arcs within 0.4 ps optimistic and 10 ps pessimistic of the layout's timing; trial chip top routed and its merged GDS clean of non-stock markers over the whole die | record-4 (8312538); chiptrial-5 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%), 15 of 20 in control (75%) | record-4 (8312538) |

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
- Hold at FF is +7.6 ps, against +8.8 ps in release 1.2. The worst path
  is now the scan link from u_res_tx.res_tdata[1] to
  u_res_tx.skid_data[9]: the capture flop lies below the feed net of a
  spare clock leaf, whose wires were laid again, and its clock arrives
  2.2 ps later. The spare stage may not buffer that link, which it did not
  touch (run spare-1).
- The project's own proof of the final netlist ended INCONCLUSIVE with the
  84 spare flops in it. Its copy therefore leaves the spare cells out and
  closes each chain round them, after a check that no spare can change a
  functional value. Sign-off's equivalence check compares the netlist with
  the spares in it and passes (runs spare-1, record-4).
- The interface now states the cycles of both responses when a read and a
  write of one register are accepted together. The locked testbench
  checks the read's value when both are accepted in one cycle and two
  cycles apart, but not the response cycles, nor the value of a read
  accepted one cycle after the write, which it takes either way.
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
- The trial chip top was repeated on the release 1.2.1 views, with no
  route violation and a carrier net on every reserved M7 track, and its
  GDS merged with the block's was checked by the kit's full deck on tiles
  over the whole die: all 290 tile runs finished, and the top adds no
  marker of a rule that stock blocks keep (run chiptrial-5). Shorts and
  LVS of the merged top were not checked, because the kit has no LVS deck
  here and the DRC deck checks no connectivity.
- CI passed 13 of 13 in 22 min 47 s on a clean clone of 2bf4dd7 (run by
  hand, CI=true, empty HOME), while the release run of 4e9d390 shared the
  machine; on its own it took 19 min 13 s at release 1.2, within the
  20-minute aim. It builds release 1.1's database, the release 1.2 ECO and
  the spare stage, checks the frozen placement against release 1.2 and
  proves the final netlist beside the sign-off steps. CI leaves DRC, LVS,
  power, IR drop, gate-level simulation, mutants beyond the function run,
  the power goal and faults to `make signoff`.

## Building and testing

The project needs the `signoff` command (the sign-off), GNU make, Python 3,
Verilator, OpenROAD and OpenROAD-flow-scripts, KLayout and the ASAP7 kit. The
synthesis, layout, simulation and equivalence tools, their versions and the
step each one runs are in [tools/README.rst](tools/README.rst). Build results go
to `build/`. Every stage is redone only when the content of its inputs
changes.

| Command | What it does |
|---|---|
| `.ci/run` | The CI checks: function sign-off (lock, design, bench, coverage, mutants), four-state reset check, flow through placement, placed-design and floorplan checks, equivalence, early sign-off, then release 1.1's routing, the release 1.2 ECO and the spare stage, hand-off views with their check, scan flush, sign-off's frozen, slack and electrical checks, and the final netlist's equivalence |
| `make place` | Synthesis of the release 1.1 RTL, floorplan, scan swap and stitching, placement |
| `make base` | Release 1.1's routed database: clock trees, routing with its timing ECO, fill, final DEF, GDS and SPEF |
| `make eco` | The release 1.2 ECO on that database, its final DEF, GDS and SPEF |
| `make finish` | The release 1.2.1 spare cells on release 1.2's database, the final DEF, GDS and SPEF |
| `make signoff` | Rebuilds every result, then runs the four-state reset check, the scan flush, the target checks, the hand-off views, the equivalence proof of the final netlist and the whole sign-off (`SIGNOFF_RECORD=--record` renews `runs/signoff.csv`) |
| `make release` | `make signoff` under the release bars, with every planted fault |
| `make handoff` | LEF abstract, SS, TT and FF timing models, SS and FF SPEF, scan chain description and copies of the final views, with their check |
| `make closure-report` | Five worst paths of each class at SS setup and FF hold |
| `make equivalence`, `make equivalence-final` | The placed or the final netlist proved equal to the RTL |
| `make signoff-timing` | Sign-off's slack and electrical checks on the routed layout |
| `make signoff-frozen` | Sign-off's frozen check of the spare layout against release 1.2's |
| `make picture-eco`, `make picture-spares` | The pictures of the release 1.2 ECO's cells against release 1.1's layout and of the spares against release 1.2's |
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
| `flow/` | Flow settings and hooks: floorplan, pins, grid, scan, clock tree, routed-layout ECO, release 1.2 ECO, spare stage, hand-off views, closure report, pictures |
| `eco/` | The release 1.2 RTL change against release 1.1, and the ECO's patch logic |
| `checks/` | The project's own checks of the layout and the hand-off views |
| `signoff/` | Sign-off configuration, locked limits, feed points and pending items |
| `doc/` | Specification, interface, integration notes, review table, lane table |
| `runs/` | Run table and run records |
| `tools/` | Tool scripts, make include and tool notes |
