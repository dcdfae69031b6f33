# vdl2_demod

A 32-channel VDL Mode 2 D8PSK burst demodulator for the IHP SG13G2 kit at
115 MHz. It splits 0.8 MS/s complex samples into 32 channels of 25 kHz
(136.200 to 136.975 MHz) with a 2x-oversampled polyphase filter bank, finds
each burst by its synchronization sequence, rereads the burst from its start
with the measured Doppler removed, and sends one 32-bit word per decided
symbol. A 128-bit capture stream passes through with a latency of two core
cycles. The block is flat, with seven single-port SRAMs.

![routed design](runs/routed.png)

Release 1.0 is commit 6f4e281, which stays buildable by checking it out:
its frozen database (run J) and its kit-update ECO database (JE2) are
signed off (`signoff run --record` and `--release` give `SIGNOFF PASS`
on both), but the project's own clock and port-wire checks failed on
both (`runs/pass_6.rst`, `runs/eco_3.rst`).

This checkout is **release 1.1**. The RTL stays frozen at commit
ebad7c1; the layout and the hand-off change. The `core_clk` tree is
designed from the top down (an H-tree trunk to 32 taps, clock-gate copies
per region, local trees of equal depth, the SRAM clocks from the taps),
every interface pin is placed by plan with its register at its own
coordinate, the core is derived again from the new cell area, and the
hand-off carries self-contained SDC and the ECO's change list with the
files that replay it. The frozen database is run L (`runs/pass_7.rst`,
built by the flow of commit 0b646a7, whose frozen stages this commit
keeps unchanged) and the kit-update ECO database is LE
(`runs/eco_4.rst`, the ECO of commit 97f094c, kept unchanged here). A
clone of this repository with nothing beside it rebuilt both with the
committed make targets (LR, `runs/eco_4.rst`): its final DEF, netlist
and SDC equal run L's and LE's byte for byte, and `signoff run
--release` gives `SIGNOFF PASS` on both of its levels (29 and 30 passed;
the lock is not applicable there).

| Level | `signoff run --record` | `signoff run --release` | Own checks |
|---|---|---|---|
| Frozen, run L | `SIGNOFF PASS`, 29 passed (12 cores) | `SIGNOFF PASS`, 30 passed (4 cores, 57 min) | 10 passed, 2 reported, 0 failed |
| ECO, LE | `SIGNOFF PASS`, 30 passed (6 cores, 70 min) | `SIGNOFF PASS`, 31 passed (6 cores, 47 min) | 13 passed, 0 failed |

| Target | Specification | Frozen database, run L | ECO database, LE |
|---|---|---|---|
| Setup at the slow corner, 115 MHz, OCV | no miss; 0.3 ns margin for the kit update | +0.327 ns at slow (sign-off; `u_demod_dp.zprev_re[0]` to `lane0_a[17]`, `runs/paths_L_setup_slow.rpt`), above the 0.3 ns margin; with the updated rules -0.333 ns (TNS -1.054 ns, own check) | +0.235 ns at slow with the updated rules (sign-off; `u_dopp_est.iter[0]` to `x[9]`, `runs/paths_LE_setup_slow.rpt`), TNS 0 |
| Hold | no miss at any corner | +0.082 ns at fast (sign-off; into `u_coef` A_ADDR[7], `runs/paths_L_hold_fast.rpt`) | +0.248 ns at slow, +0.155 typ, +0.097 fast (sign-off; `runs/paths_LE_hold_fast.rpt`) |
| Cells | about 32,000 placed (ceiling 64,000) | 70,507 standard cells, 1.380 mm2 (own layout check); the size check on the synthesized logic passes | 72,960 standard cells, 1.398 mm2 (own layout check) |
| Outline | 1.6:1, die 4,040,000 to 4,810,000 um2, 50% | core 2,642.88 x 1,651.86 um (1.600:1), die 4,459,367 um2, 49.4% | the same outline, 49.8% |
| Port registers | beside their pins | longest pin to register 54.5 um (apb), 39.8 um (cap_out), 33.4 um (sym), own limit 150 um | 54.5 um (apb), 39.8 um (cap_out), 33.4 um (sym); own limit 150 um |
| Clock tree | register skew at most 0.6 ns (aim 0.3); insertion at slow at most 3.0 ns (aim 2.5); tree pins at most 150 ps at typical | own check: insertion 2.297 to 2.607 ns at slow, skew 0.311 ns at slow, 0.202 typ, 0.131 fast; worst tree pin 0.116 ns at typical | own check: insertion 2.296 to 2.595 ns, skew 0.299 ns at slow, 0.195 typ, 0.127 fast; worst tree pin 0.116 ns; SRAM clocks 0.54 to 0.58 ns ahead of the register mean (limit 0.735) |
| Electrical | Liberty's slew, capacitance, fanout | passes (sign-off) | passes (sign-off) |
| Banned cells | none after the ECO | 2,332 in the final database (the ECO's to replace) | 0 |
| ECO changes | at most 12% of cell instances | | 7,114 of 70,264 (10.12%, `make eco-count`); 6.83% by sign-off's count |
| Crossings | every crossing has its scheme | passes | passes |
| Routing | no overflow, no DRC | 0 router violations, antennas pass | 0 router violations, antennas pass |
| DRC, LVS | clean | DRC clean on every deck (3,643 s), LVS passes | DRC clean on every deck, the kit's extra rules too (862 rules, 4,108 s), LVS passes (249,288 instances) |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 85% of 30 and 70% of 20 | 17 of 17 (75 s of simulation in the `--release` run); lines 99.9%, branches 99.7%; mutants pass, survivors 3, 90 and 100 | the same RTL; passes |
| Equivalence | final netlist equal to the synthesized one | passes, with the 546 clock-gate copies | passes |
| Scan | eight chains within 5%, shift through every chain | 8 x 1,578 flops, every chain shifts (own check) | every chain shifts (own check) |
| Power, IR | static IR drop at most 3% per rail; power measured on the workload | 49.20 mW at typical on the workload, of which the clock network 20.05 mW; IR drop 0.048% (VDD, 0.58 mV) | 50.34 mW at typical on the workload, of which the clock network 20.61 mW (sign-off's clock group; run L 20.05 mW); IR drop 0.051% (VDD, 0.61 mV), 0.049% (VSS) |
| Hand-off | views that a chip team can use | | `make handoff`; `make check-handoff` at slow, typ and fast (1,210 arcs each, 0 misses); `make check-handoff-sdc` passes |

Against release 1.0 the `core_clk` tree went from 9,354 to 6,145
buffers (1,914 pads against 4,997), its insertion at slow from 4.39 to
5.13 ns to 2.30 to 2.61 ns, its skew from 0.747 ns to 0.311 ns, the
worst tree pin at typical from 0.310 ns to 0.116 ns; hold buffers from
890 to 593 at routing; setup at slow on the frozen database from
+0.258 ns to +0.327 ns; the longest port wire from 210.3 um to 54.5 um.

Open, with the cause in `runs/pass_7.rst`, `runs/eco_4.rst` and
`signoff/pending`:

* The synthesized netlist holds 2,453 banned instances against the
  plan's budget of 600 (`signoff/pending`); the ECO replaces all of them
  within its 12%.
* Power at typical on the workload rose from 42.58 mW (run J) to
  49.20 mW (run L) and 50.34 mW (LE); the clock network takes 20.05 and
  20.61 mW of it. The
  local levels use `sg13g2_buf_8` above the leaves and the 546 gate
  copies each clock a latch; neither was sized for power.
* The leaf trim pads 1,903 leaves on global routes, where the structure
  leaves a spread of 0.62 ns; routed, the spread is 0.31 ns at slow in
  run L and 0.30 ns in LE, at the aim of 0.3 ns. The insertion at slow
  reaches 2.61 ns against the aim of 2.5 ns (limit 3.0).
* Why `report_check_types -violators` left out LE1's capacitance pin in
  the ECO's session of two scenes was not found; on the ECO's step-1
  inputs both forms count the same pins (`tests/eco_violations/`). The
  frozen flow's route repair still counts with `-violators`; run L
  passes sign-off's electrical check, and changing the route repair
  would rebuild the frozen database.
* `TREE_GROWTH` in `flow/config.mk` is still run F and G's 1.19; run K's
  growth was 1.09. Changing it re-runs synthesis, so it waits for the
  next change of synthesis inputs.
* The bench takes 65 to 83 s of simulation in this release's six
  whole sign-offs against the aim of 40 s.
* Sign-off's mutants 3, 90 and 100 survive, as its own proof of each
  ends at its time limit; `make proofs` proved them equivalent on the same
  RTL (`runs/pass_5.rst`) and was not run again in release 1.1.
* The sync sequence and Gray map agree with the tables of the dumpvdl2
  demodulator source (specification, Sync sequence and Gray map). The
  standard's own text has not been read.

## Use

The test command, which CI runs through `.ci/run`:

    signoff run signoff/vdl2_demod.toml --only lock,design,bench,coverage,mutants

`signoff` is the project's sign-off tool and is required. OpenROAD-flow-scripts
(in `$FLOW_HOME`), the IHP SG13G2 PDK (in `$PDK_ROOT`), Yosys, Verilator,
Icarus Verilog and Python 3 are required as well.

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make repair`, `make finish` | the flow stages, each redone when its inputs' content changes, results in `build/flow/`; `make repair` is the route repair on the routed database (`flow/route_repair.tcl`) |
| `make eco` | the kit-update ECO on the frozen final database (`flow/eco.tcl`: replacement, repair, routing, route repair with a second routing, check), results in `build/flow/results/ihp-sg13g2/vdl2_demod/eco/` |
| `make eco-count` | the ECO's changes, banned instances, macros, pins and outline against the frozen database (`scripts/eco_count.py`), and the change list `build/flow/eco_changes.txt` |
| `make handoff` | GDS, LEF, Liberty at each corner, SPEF, netlist, each mode's self-contained SDC (`scripts/handoff_sdc.tcl`), and the ECO's change list with the scripts that made it, from the ECO database in `build/flow/handoff/` |
| `make check-handoff` | the Liberty model's port arcs against the block's own timing, at `CHECK_HANDOFF_CORNER` (slow by default, typ or fast) |
| `make check-handoff-sdc` | each hand-off SDC read in a plain OpenSTA session with the hand-off netlist (`scripts/check_handoff_sdc.tcl`) |
| `make worst-paths` | the full reports of the worst setup path at slow and the worst hold path at fast of both databases (`scripts/worst_paths.tcl`) |
| `make signoff` | everything above, the whole `signoff run` of both configurations (`signoff/vdl2_demod.toml`, `signoff/vdl2_demod_eco.toml`), then the project's own scripts on both databases |
| `make own-checks` | the project's own scripts on the final database |
| `make proofs` | equivalence proofs of mutants 3, 90 and 100 (outside CI, about 25 minutes) |
| `make ci-flow` | synthesis to global placement with the placed-design checks |
| `make banned` | count of instances of the cells that the kit update bans |
| `make check-floorplan` | floorplan, pin, macro, layer and scan targets on the placed design |
| `make signoff-early` | sign-off's early checks on the placed database |
| `make xcheck` | four-state reset simulation in Icarus |
| `make model` | the reference model's own checks |

Building release 1.1 from a clean checkout (run LR, `runs/eco_4.rst`)
took these wall times on this machine's 15 cores, with other runs beside
them:

| Command | Threads | Wall time |
|---|---|---|
| `make finish` | 6 | 89 min (synthesis 3, floorplan 1, placement 18, tree 2, global route 9, detailed route 33, route repair 19, finish 5) |
| `make eco` | 3 | 87 min (steps 2, 8, 41, 29 and 7 min); 40 min at 12 threads (LE) |
| `make handoff`, `make check-handoff` at three corners, `make check-handoff-sdc` | 2 | about 20 min |
| `signoff run signoff/vdl2_demod.toml --release` | 4 to 6 | 57 min |
| `signoff run signoff/vdl2_demod_eco.toml --record` | 6 | 70 min (DRC with the kit's extra rules 68 min) |
| `signoff run signoff/vdl2_demod_eco.toml --release` | 6 | 47 min |
| `scripts/own_checks.sh`, each database | 2 | 11 to 20 min |

`make signoff` runs the hand-off, both whole sign-offs and the own
checks one after the other. The frozen sign-off needs only the frozen
database, so it can run beside `make eco`.

The own scripts (`scripts/own_checks.sh`) judge the frozen database on
scan shift through every chain, the four-state reset simulation, the
layout (outline, utilization, pin sides, macro orientation, layers and
port wires) and the clock trees. On the frozen database the timing with
the updated kit and the banned-instance count are reported without
failing, because the ECO is what they judge. On the ECO database
(`OWN_DATABASE=eco`) they judge, and the counting script runs too.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of the block, one module per file |
| `tb/` | top-level testbench |
| `model/` | bit-exact reference model, burst transmitter and case generator |
| `tests/cases/` | generated stimulus and expected words (from `model/gen_cases.py`) |
| `tests/engine/`, `tests/channelizer/`, `tests/xcheck/` | unit benches and the four-state check |
| `constraints/` | SDC of the modes func and shift |
| `flow/` | flow settings, hook scripts over ORFS, the clock tree, the route repair and the kit-update ECO |
| `scripts/` | own checks of the placed and final design, kit update, ECO counting, hand-off, banned-cell count |
| `tests/scan/` | scan shift simulation of a gate-level netlist |
| `tests/kit_update/`, `tests/eco_count/`, `tests/handoff/`, `tests/eco_violations/` | bad-input tests of the kit update, the counting script, the hand-off check, the hand-off SDC check and the ECO's violation count |
| `tests/proofs/` | equivalence proofs of surviving mutants |
| `mk/` | make rules of the ECO, the hand-off views and the proofs |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, floorplan, integration notes and design review |
| `runs/` | run table, run records, layout picture |
