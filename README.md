# Ilish-MUS

Ilish-MUS is a massive-MIMO user selector for one 100 MHz carrier of a 64T64R
radio unit. It builds the Gram matrix of up to 32 candidate users over 64
antennas, selects up to 16 of them greedily by zero-forcing sum rate with
water-filled powers, and reports the users, their rates and powers. It is
hardened as one flat ASAP7 macro at 983.04 MHz with eight SRAM macros, and its
results are bit-exact to the Python model in `model/`.

![Routed layout, release 1.3](runs/ilish_mus_routed.png)

## Status

**Release 1.3** (commit 4576504) is the release. It adds the stop reason
to the summary beat as a metal-only change on release 1.2.1's spare cells.
`make release` from a clean checkout of 4576504 ended **SIGNOFF PASS**
under the release bars, 31 checks passed, with nothing open but the
project's own row equivalence-final (run release-1.3, 83 minutes). Its
final netlist is shown equal to the release 1.3 RTL in two steps, which
both passed in that run: sign-off's equiv check compares the final netlist
register by register with the release 1.3 RTL as synthesized and fails on
any undecided point, and `make equivalence-synth` proves that synthesis
EQUIVALENT to the RTL. The project's direct proof of the final netlist
against the RTL, a second route beside these, stays INCONCLUSIVE and open
in `signoff/pending` under equivalence-final: the checker's own listing of
what stays open finds no name that pairs the RTL's stop level register,
which the final netlist still calls prev_rate from release 1.1, nor a few
bits of four other registers, and leaves nothing open against the
synthesis (runs metal-1 and proof-open-1).

What release 1.3 changes:

- Function: summary beat bits 30:29 carry STOP_REASON, 00 when the count
  reached K_eff or the packet is in error, 01 when no remaining candidate
  passed its floor, 10 when the stop rule ended the selection, and
  LAST_RESULT carries them too; the ID register reads version 0x03
  (interface, sections 3 and 4; specification, section 1.2). The RTL
  change is a 2-bit `stop_reason` register in the selection controller
  and its place in the summary word. rtl/ holds the release 1.3 RTL, and
  `eco/stop_reason.patch` is taken back on a copy to rebuild release
  1.2.1's database, which make rebuilds byte for byte (run metal-1).
- Metal-only change (`make finish`, scripts `flow/stop_edit.tcl`,
  `flow/metal_route.tcl`, `flow/def_splice.py`, `flow/metal_final.tcl`;
  specification, section 7.2; integration notes, section 12): two spare
  flops and nine spare gates of cluster spare_25 make the register and the
  summary bits, and a spare inverter of cluster spare_38 on its low tie
  gives the ID version bit. Summary, done_result and LAST_RESULT bits 30:29
  were already flops with a tied input, so no flop on clk_reg was needed.
  No cell is added, moved, removed or resized, fill included. The 20
  touched nets are routed on M2 to M4 with every other net held as special
  wiring, and spliced into release 1.2.1's DEF: M1 to M4 and V1 to V3
  change, V4 to M9 are held, and no held layer had to give. Sign-off's
  `[frozen]` check against release 1.2.1's layout keeps base layers, pins,
  pin order, outline and V4 to M9, with 0 cells added, moved, removed and
  resized and 20 nets rerouted. The picture of the spares in use and the
  rewired nets: [runs/ilish_mus_metal.png](runs/ilish_mus_metal.png),
  beside that of the spares,
  [runs/ilish_mus_spares.png](runs/ilish_mus_spares.png). 703 spare gates
  and flops stay free for the next fix, 80 flops on clk and 2 on clk_reg
  among them.
- Verification: the testbench shows each code at the result port and in
  LAST_RESULT in fifteen scenarios, and checks the response cycles of a
  read and a write of one register accepted together and one cycle apart;
  the vectors were regenerated from the model. `make stop-cones` checks
  the spare cones against the RTL's rules in every input case.
- Trial chip top on the release 1.3 views: routed with a carrier net on
  every reserved M7 track, and the kit's full deck on all 290 tiles of the
  merged GDS found no marker of a rule that stock blocks keep (run
  chiptrial-6).
- Integration notes: every figure written by hand is now generated from
  the run, checked against it by `make docs`, or dropped.

Run release-1.3 rebuilt release 1.2.1's database byte for byte, ran the
metal-only stage, the GDS and the hand-off views and the project's own
checks, and its final files equal those of runs metal-1 and
release-1.3-rc1, so the figures below, from run release-1.3-rc1 of
627ee85, are release 1.3's. Timing through the macros, power and IR drop
rest on the macros' typical-only views and are estimates.

Release 1.2.1 (commit 4e9d390) added 840 spare cells in 42 clusters to
release 1.2's routed database (runs spare-1 and release-1.2.1).

Release 1.2 (commit 47f749f) added the MIN_GAIN register and the
minimum-gain stop rule as a functional ECO on release 1.1's database
(runs eco-1 and release-1.2). `eco/min_gain.patch` is taken back after
the release 1.3 patch to rebuild release 1.1's database (`make base`), on
which `make eco` runs the release 1.2 ECO and `make spares` the release
1.2.1 spare stage.

Each release is rebuilt from its own commit in a clean build folder:
release 1.3 with `git checkout 4576504 && make release`, release 1.2.1
with `git checkout 4e9d390 && make release`, release 1.2
with `git checkout 47f749f && make release`, release 1.1 with
`git checkout 4050e01 && make release`, release 1.0.1 with
`git checkout cddd3a0 && make release`, and release 1.0 with
`git checkout e13c071 && make release`.

The table below gives each target against its measured figure, with the run
that measured it. Runs are described in `runs/`, and the lane loop table is
[doc/lane_loops.rst](doc/lane_loops.rst).

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 °C, 5% OCV, 30 ps uncertainty | 983.04 MHz, setup slack ≥ 0 | +21.6 ps | release-1.3-rc1 (627ee85) |
| Hold at FF, 10 ps uncertainty | slack ≥ 0 | +7.6 ps, on the scan link from u_res_tx.res_tdata[1] to u_res_tx.skid_data[9] | release-1.3-rc1 (627ee85) |
| Register clock | 491.52 MHz, 2.0344 ns, exactly twice clk | timed at one clk period, slack included above | release-1.3-rc1 (627ee85) |
| Full decision, N = 32, K = 16 | ≤ 32,000 · 4 / LANES cycles (42,667 at three lanes) | 33,546 cycles, held exactly by the bench | release-1.3-rc1 (627ee85) |
| Power on the workload at TT | ≤ 34.8 mW | 33.50 mW, an estimate, as in release 1.2.1 | release-1.3-rc1 (627ee85) |
| Slew, capacitance, fanout | Liberty and SDC limits | no violation | release-1.3-rc1 (627ee85) |
| Static IR drop | ≤ 3% per rail | 0.46% (3.2 mV, VDD), an estimate on typical macro views | release-1.3-rc1 (627ee85) |
| SLVT share of cells | ≤ 25% | 7.36% | release-1.3-rc1 (627ee85) check-targets |
| Die area | ≤ 32,850 µm² | 32,819 µm² (214.002 by 153.360 µm, frozen) | release-1.3-rc1 (627ee85) |
| Utilisation at the floorplan | 52% | 51.78% (±0.5 allowed), release 1.1's floorplan | floorplan script, release-1.3-rc1 (627ee85) |
| Die aspect | 1.4:1 | 1.3954 | release-1.3-rc1 (627ee85) check-targets |
| M7 tracks reserved for the chip | one third, evenly spread | 0.335, no block shape on them; all 1,120 usable beside the abstract's obstruction | release-1.3-rc1 (627ee85) check-targets and hand-off check |
| Cells as placed, taps and fill excluded | requirement's estimate about 50,000; planned 75,000 ±10% (specification, section 2.1) | 76,126, of which 840 spares, 11 of them in use | release-1.3-rc1 (627ee85) check-targets |
| Metal-only change against release 1.2.1 | every cell kept in place and master, fill included; M5, M6, M7 and their vias held | 0 added, 0 moved, 0 removed, 0 resized, 20 nets rerouted; M1 to M4 and V1 to V3 changed, V4 to M9 held | release-1.3-rc1 (627ee85) frozen, metal-1 |
| Spare cells | about 1% of placed cells, clusters spread evenly, every logic cell within a stated distance | 840 (1.12%) in 42 clusters at 26.2 by 21.3 µm, every logic cell within 24.0 µm; 11 in use since release 1.3, 703 gates and flops free | spare-1, metal-1 |
| DRC and LVS | clean | pass; DRC judged on the windows that sign-off samples | release-1.3-rc1 (627ee85) |
| Lane loop slack and SLVT count | table | 37.4 ps worst, [doc/lane_loops.rst](doc/lane_loops.rst) | release-1.3-rc1 (627ee85) check-targets |
| Hand-off views | GDS, LEF, SS and FF Liberty, netlist with scan, SPEF, SDC, scan chains | built by `make handoff`, TT model too; own check passes, port arcs within 0.4 ps optimistic and 10 ps pessimistic of the layout's timing; trial chip top routed and its merged GDS clean of non-stock markers over the whole die | release-1.3-rc1 (627ee85); chiptrial-6 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%), 15 of 20 in control (75%) | release-1.3-rc1 (627ee85) |
| Stop reason function | STOP_REASON in summary bits 30:29 and LAST_RESULT, ID 0x03 | every code at the port and in LAST_RESULT in 15 scenarios; sign-off equiv passes; own proof INCONCLUSIVE, open | release-1.3-rc1 (627ee85), metal-1 |

Open, estimated or weak:

- The project's direct equivalence proof of release 1.3's final netlist
  against the RTL ends INCONCLUSIVE ("no relation between the registers
  was found") with the spares in use in its copy. It was tried with the
  spare flops named for their RTL register, with that register cut in
  both designs, with a named reset in two modes (each spent its search
  budget, about 41 minutes), with a synchronous reset of the register, in
  other modes and with a longer search (run metal-1), and once with
  synthesis's stages and netlist as a guide (run proof-open-1). The
  checker's listing of what stays open pairs registers by name and finds
  no partner for u_seq.u_select.stop_level (prev_rate in the final
  netlist), some bits of u_recip.low_q3, low_q6, u_commit.x_re_high_3,
  x_im_high_3, u_rate.u_mu_mult.p and u_seq.u_tiler.ds_rd_user, and the
  clock gates; against the release 1.3 synthesis it leaves nothing open.
  Sign-off's equiv check on the final netlist against that synthesis and
  `make equivalence-synth` pass, and `make stop-cones` finds the four
  spare cones equal to the RTL's rules in all 1,024 cases of their ten
  register inputs. The miss stands in `signoff/pending`, where `make
  signoff` and CI print it as open.
- After a lone rst_n cuts a result packet, the closing beat 0x8000_0000
  leaves LAST_RESULT, LAST_CYCLES, LAST_ERROR and DONE as they were, as in
  release 1.2; the interface now states it and the testbench checks it
  (review row ST-1).
- Mutants 9 (read enable of inverse bank 0's output register stuck at 1)
  and 103 (commit_clear never pulses) survive sign-off's mutant check. The
  testbench was opened for them, and neither can be seen at the ports: in
  all twelve runs their port traces equal the unchanged RTL's. Mutant 9
  only reloads the held output register with the word that it already
  holds, which costs power; mutant 103 lets a decision start on inverse
  bank 1, which the symmetric banks hide. The RTL's assertions
  (`q_after_read`, `first_commit_bank`) catch both, but sign-off simulates
  the RTL without assertions. Control survivors 91, 104, 112 and 114 stand
  in the rate unit and the selection controller. The mutant draw puts none
  in the stop reason logic; eleven hand-made mutants of it each fail the
  testbench.
- The stop level's hold at 2^20 - 1 is reached by no test: by the model's
  arithmetic a sum rate stays far below it, and the hold only keeps the
  format's range from wrapping. Its branch counts in the coverage figure.
- Hold at FF is +7.6 ps, as in release 1.2.1, on the scan link from
  u_res_tx.res_tdata[1] to u_res_tx.skid_data[9], whose capture clock the
  spare stage delayed by 2.2 ps (run spare-1). The paths through the
  spares in use have at least 10.1 ps of hold slack at FF by the stage's
  own timer.
- The LEF abstract of release 1.3 equals release 1.2.1's but for the order
  of the VDD and VSS pins, which the database read back from the spliced
  DEF lists first.
- The router's timer takes the inputs of a gate on one net as switching
  together, which sign-off does not. The hand-off views and the ECO's
  repair now time them one at a time; the release 1.1 flow stages keep the
  router's default (run handoff-3).
- The requirement estimates about 50,000 placed cells; the planned size is
  75,000 at three lanes, and the measured count is 75,265 before the 840
  spares.
- DRC is judged on the windows that sign-off samples. Power, IR drop and
  timing through the macros rest on the macros' typical views, and glitch
  power is not counted.
- Sign-off's equivalence against the RTL settles part of its points by
  random simulation.
- Shorts and LVS of the merged trial top were not checked, because the
  kit has no LVS deck here and the DRC deck checks no connectivity (run
  chiptrial-6).
- CI passed 13 of 13 in 23 min 53 s on a clean clone of c2079b8 (run by
  hand, CI=true, empty HOME), while a release run and proof trials shared
  the machine, and again 13 of 13 in 23 min 16 s on a clean clone of
  75a7a9c, alone on it, above the 20-minute aim. It builds release 1.1's database,
  the release 1.2 ECO, the spare stage and the metal-only stage, checks
  the frozen layout against release 1.2.1 and runs the final netlist's
  proof beside the sign-off steps, whose listed miss it prints as open. CI
  leaves DRC, LVS, power, IR drop, gate-level simulation, mutants beyond
  the function run, the power goal and faults to `make signoff`.

## Building and testing

The project needs the `signoff` command (the sign-off), GNU make, Python 3,
Verilator, OpenROAD and OpenROAD-flow-scripts, KLayout and the ASAP7 kit. The
synthesis, layout, simulation and equivalence tools, their versions and the
step each one runs are in [tools/README.rst](tools/README.rst). Build results go
to `build/`. Every stage is redone only when the content of its inputs
changes.

| Command | What it does |
|---|---|
| `.ci/run` | The CI checks: function sign-off (lock, design, bench, coverage, mutants), four-state reset check, flow through placement, placed-design and floorplan checks, equivalence, early sign-off, then release 1.1's routing, the release 1.2 ECO, the spare stage and the metal-only stage, hand-off views with their check, scan flush, sign-off's frozen, slack and electrical checks, and the final netlist's equivalence, whose listed miss stays open |
| `make place` | Synthesis of the release 1.1 RTL, floorplan, scan swap and stitching, placement |
| `make base` | Release 1.1's routed database: clock trees, routing with its timing ECO, fill, final DEF, GDS and SPEF |
| `make eco` | The release 1.2 ECO on that database, its final DEF, GDS and SPEF |
| `make spares` | The release 1.2.1 spare cells on release 1.2's database, its final DEF, GDS and SPEF |
| `make finish` | The release 1.3 metal-only change on release 1.2.1's database, the final DEF, GDS and SPEF |
| `make signoff` | Rebuilds every result, then runs the four-state reset check, the scan flush, the stop reason cone check, the target checks, the hand-off views, the proof of the release 1.3 synthesis against the RTL, and the whole sign-off with the equivalence proof of the final netlist beside it (`SIGNOFF_RECORD=--record` renews `runs/signoff.csv`) |
| `make release` | `make signoff` under the release bars, with every planted fault |
| `make handoff` | LEF abstract, SS, TT and FF timing models, SS and FF SPEF, scan chain description and copies of the final views, with their check |
| `make closure-report` | Five worst paths of each class at SS setup and FF hold |
| `make equivalence`, `make equivalence-synth`, `make equivalence-final` | The placed netlist, the release 1.3 synthesis or the final netlist proved equal to the RTL |
| `make signoff-timing` | Sign-off's slack and electrical checks on the routed layout |
| `make signoff-frozen` | Sign-off's frozen check of the release 1.3 layout against release 1.2.1's |
| `make picture-eco`, `make picture-spares`, `make picture-metal` | The pictures of the release 1.2 ECO's cells, of the spares, and of the spares in use and the rewired nets of release 1.3 |
| `make metal-compare` | Wire and via shapes per layer changed against release 1.2.1's layout |
| `make xcheck`, `make scanflush`, `make stop-cones`, `make check-targets` | The project's own checks, one at a time |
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
| `flow/` | Flow settings and hooks: floorplan, pins, grid, scan, clock tree, routed-layout ECO, release 1.2 ECO, spare stage, metal-only stage, hand-off views, closure report, pictures |
| `eco/` | The release 1.2 and 1.3 RTL changes as patches, and the release 1.2 ECO's patch logic |
| `checks/` | The project's own checks of the layout and the hand-off views |
| `signoff/` | Sign-off configuration, locked limits, feed points and pending items |
| `doc/` | Specification, interface, integration notes, review table, lane table |
| `runs/` | Run table and run records |
| `tools/` | Tool scripts, make include and tool notes |
