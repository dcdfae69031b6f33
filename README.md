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

Release 1.1 is commit de6fd7a, which stays buildable by checking it out:
its frozen database (run L) and its kit-update ECO database (LE) are
signed off (`signoff run --record` and `--release` give `SIGNOFF PASS`
on both), and a clean clone rebuilt both byte for byte (LR,
`runs/eco_4.rst`). It drew 49.20 mW (L) and 50.34 mW (LE) at typical on
the workload, 20.05 and 20.61 mW of it in the clock trees.

This checkout is **release 1.2**, which takes the clock trees' power
back. The RTL stays frozen at commit ebad7c1, and synthesis, floorplan
and placement are release 1.1's. The `core_clk` tree keeps its trunk and
taps, but each region is now built to the depth its own sinks need, the
local buffers that toggle every cycle are sized for their load, a gate
gets one copy per region, and the trim pads whole branches from the taps
down (`runs/pass_8.rst`). The breakdown of run L that led there is in
`runs/power_1.rst` (`make power-breakdown`). After the route repair, a
timing round resizes cells on the routed database's own extraction and
routes them again (`make retime`, `runs/pass_9.rst`), which holds the
frozen design's setup margin. The frozen database is run M3 and the
kit-update ECO database is ME3, both built by this commit's flow.

| Level | `signoff run --record` | `signoff run --release` | Own checks |
|---|---|---|---|
| Frozen, run M3 | `SIGNOFF PASS`, 29 passed (6 cores, 73 min) | `SIGNOFF PASS`, 30 passed (4 cores, 62 min) | 10 passed, 2 reported, 0 failed |
| ECO, ME3 | `SIGNOFF PASS`, 30 passed (6 cores, 75 min; DRC with the kit's extra rules, 862 rules, 4,505 s) | `SIGNOFF PASS`, 31 passed (5 cores, 58 min) | 13 passed, 0 failed |

A clean clone of commit 9a71b83 (the flow of this release) rebuilt both
databases: their final DEF, netlist and SDC equal M3's and ME3's byte
for byte, and both levels of the clone pass `signoff run --release`
(run M3R, `runs/pass_9.rst`).

| Target | Specification | Frozen database, run M3 | ECO database, ME3 | Release 1.1 (L / LE) |
|---|---|---|---|---|
| Power at typical on the workload | at most 44.0 mW (aim 42.0), a goal of both sign-off configurations | 41.04 mW (sign-off): clock trees 11.93, registers 17.11, logic 6.80, SRAMs 5.19 | 42.07 mW (sign-off): clock trees 12.41, registers 17.22, logic 7.25, SRAMs 5.19; 0.07 mW over the aim | 49.20 / 50.34 mW |
| Clock tree cells | at most 14.0 mW (aim 12.0) | 11.93 mW: buffers 10.11, pads 0.78, gates 1.04 (`make power-breakdown`) | 12.41 mW, 0.41 mW over the aim: the updated rules read the clock wires about 8% heavier | 20.05 / 20.61 mW |
| Setup at the slow corner, 115 MHz, OCV | no miss; frozen at least +0.30 ns for the kit update; the ECO not negative | +0.405 ns (sign-off; `u_bb_ctrl.read_pick[5]` to `u_demod_dp.cx[17]`, `runs/paths_M3_setup_slow.rpt`); with the updated rules -0.298 ns (own check) | +0.252 ns at slow with the updated rules (sign-off; `u_demod_dp.cx[14]` to `cy[19]`, `runs/paths_ME3_setup_slow.rpt`) | +0.327 ns / +0.235 ns with the updated rules |
| Hold | no miss at any corner | +0.092 ns at fast (sign-off; `u_dl.u_macro/A_DIN[27]`, `runs/paths_M3_hold_fast.rpt`) | +0.093 ns at fast (sign-off; `runs/paths_ME3_hold_fast.rpt`) | +0.082 / +0.097 ns at fast |
| Clock tree | register skew at most 0.6 ns (aim 0.3); insertion at slow at most 3.0 ns (aim 2.5); tree pins at most 150 ps at typical; SRAM clocks early | own check: insertion 2.321 to 2.582 ns at slow; skew 0.261 ns at slow, 0.171 typ, 0.107 fast; worst tree pin 0.1125 ns at typical; SRAM clocks 0.48 to 0.59 ns ahead of the register mean at slow (limit 0.733) | own check: insertion 2.321 to 2.586 ns at slow; skew 0.266 ns at slow, 0.171 typ, 0.105 fast; worst tree pin 0.1123 ns; SRAM clocks 0.48 to 0.59 ns ahead | insertion 2.297 to 2.607 ns, skew 0.311 / 0.299 ns, worst tree pin 0.116 ns |
| Cells | about 32,000 placed (ceiling 64,000) | 68,400 standard cells, 1.350 mm2 (own layout check); the size check on the synthesized logic passes | 70,889 standard cells, 1.370 mm2 (own layout check) | 70,507 / 72,960 cells |
| Outline | 1.6:1, die 4,040,000 to 4,810,000 um2, 50% | release 1.1's core 2,642.88 x 1,651.86 um (1.600:1), die 4,459,367 um2, 48.7% | the same outline, 49.1% | 49.4% / 49.8% |
| Port registers | beside their pins | longest pin to register 54.5 um (apb), 39.8 um (cap_out), 35.9 um (cap_in), 33.4 um (smp, sym), own limit 150 um | the same (own check) | the same |
| Electrical, crossings, routing | Liberty's slew, capacitance, fanout; every crossing has its scheme; no overflow, no DRC | pass (sign-off); 0 router violations, antennas pass | pass (sign-off); 0 router violations, antennas pass | pass |
| DRC, LVS | clean | DRC clean on every deck, the kit's extra rules too, LVS passes (sign-off) | DRC clean on every deck, the kit's extra rules too, LVS passes | clean |
| Banned cells, ECO changes | none after the ECO, at most 12% of cell instances | 2,331 in the final database (the ECO's to replace) | 0 after 7,115 changes of 68,198 instances (10.43%, `make eco-count`; sign-off's share 7.04%) | 0 after 7,114 changes (10.12%) |
| Bench, coverage, mutants, equivalence | every run passes; 90% lines and branches; 85% of 30 and 70% of 20 | pass (sign-off; 17 of 17 bench runs), with the 543 clock-gate copies | pass (sign-off) | pass |
| Scan, IR | eight chains, shift through every chain; static IR drop at most 3% per rail | every chain shifts (own check); IR passes (sign-off) | every chain shifts (own check); IR 0.04% on `VDD` (sign-off) | pass |
| Hand-off | views that a chip team can use | | `make handoff`; `make check-handoff` at slow, typ and fast (1,210 arcs each, 0 misses); `make check-handoff-sdc` passes | `make check-handoff` at three corners, 0 misses |

Against release 1.1 (runs L and LE), the `core_clk` tree's always-on
local buffers went from 781 `sg13g2_buf_8` (9.55 mW in L) to 187
buffers of three sizes (3.12 mW in M3), the always-on pads from 778
(2.31 mW) to 204 (0.68 mW), all tree cells from 6,702 to 4,733 and hold
buffers from 593 to 496 (644 to 582 with the ECO), with the same
insertion and less skew; the power by group of all four databases is in
`runs/pass_9.rst`.

Open, with the cause in `runs/pass_9.rst` and `signoff/pending`:

* ME3 draws 42.07 mW with 12.41 mW in its clock trees, within the
  limits of 44.0 and 14.0 mW but 0.07 and 0.41 mW over the aims; run M3
  meets both aims (41.04 and 11.93 mW). The ECO's tree cells keep their
  internal power, and the updated extraction rules read their wires
  heavier (switching 5.97 to 6.43 mW).
* The ungated registers draw 11.56 mW at their clock pins, about as
  much as the whole tree; 1,970 of the 2,926 ungated `core_clk` register
  pins belong to registers with a load enable (897 in `u_sync_corr`,
  445 in `u_demod_dp`). Gating them is an RTL change and was not made,
  since the tree alone meets the power target.
* One gate copy per region removed only 3 of the 546 gates, because most
  gates' registers lie in many regions.
* The insertion at slow reaches 2.58 ns against the aim of 2.5 ns
  (limit 3.0).
* The synthesized netlist holds 2,453 banned instances against the
  plan's budget of 600 (`signoff/pending`); the ECO replaces all of them
  within its 12%.
* `TREE_GROWTH` in `flow/config.mk` is still run F and G's 1.19, since
  synthesis did not run again; run M3's growth from placement is 1.08.
* The bench takes 83 to 90 s of simulation in this release's
  sign-offs (the sum of its runs' wall times) against the aim of 40 s;
  the bench is locked for this release.
* Sign-off's mutants 3, 90 and 100 survive, as its own proof of each
  ends at its time limit; `make proofs` proved them equivalent on the same
  RTL (`runs/pass_5.rst`) and was not run again.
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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make repair`, `make retime`, `make finish` | the flow stages, each redone when its inputs' content changes, results in `build/flow/`; `make repair` is the route repair on the routed database (`flow/route_repair.tcl`), and `make retime` a round of cell sizing on the repaired and routed database's own extraction, routed again (`flow/route_retime.tcl`) |
| `make eco` | the kit-update ECO on the frozen final database (`flow/eco.tcl`: replacement, repair, routing, route repair with a second routing, check), results in `build/flow/results/ihp-sg13g2/vdl2_demod/eco/` |
| `make eco-count` | the ECO's changes, banned instances, macros, pins and outline against the frozen database (`scripts/eco_count.py`), and the change list `build/flow/eco_changes.txt` |
| `make handoff` | GDS, LEF, Liberty at each corner, SPEF, netlist, each mode's self-contained SDC (`scripts/handoff_sdc.tcl`), and the ECO's change list with the scripts that made it, from the ECO database in `build/flow/handoff/` |
| `make check-handoff` | the Liberty model's port arcs against the block's own timing, at `CHECK_HANDOFF_CORNER` (slow by default, typ or fast) |
| `make check-handoff-sdc` | each hand-off SDC read in a plain OpenSTA session with the hand-off netlist (`scripts/check_handoff_sdc.tcl`) |
| `make worst-paths` | the full reports of the worst setup path at slow and the worst hold path at fast of both databases (`scripts/worst_paths.tcl`) |
| `make signoff` | everything above, the whole `signoff run` of both configurations (`signoff/vdl2_demod.toml`, `signoff/vdl2_demod_eco.toml`), then the project's own scripts on both databases |
| `make power-breakdown` | power by group (clock tree by role and level, registers with their clock-pin share, logic by unit, SRAMs) from a sign-off folder, `POWER_SIGNOFF=build/signoff/vdl2_demod` by default (`scripts/power_breakdown.tcl`, `scripts/power_breakdown.py`) |
| `make own-checks` | the project's own scripts on the final database |
| `make proofs` | equivalence proofs of mutants 3, 90 and 100 (outside CI, about 25 minutes) |
| `make ci-flow` | synthesis to global placement with the placed-design checks |
| `make banned` | count of instances of the cells that the kit update bans |
| `make check-floorplan` | floorplan, pin, macro, layer and scan targets on the placed design |
| `make signoff-early` | sign-off's early checks on the placed database |
| `make xcheck` | four-state reset simulation in Icarus |
| `make model` | the reference model's own checks |

Building release 1.2 from a clean checkout (run M3R, `runs/pass_9.rst`)
took these wall times on this machine's 15 cores, with the sign-offs of
M3 and ME3 running beside them:

| Command | Threads | Wall time |
|---|---|---|
| `make finish` | 4 | 158 min (synthesis 2, floorplan 1, placement 18, tree 3, global route 12, detailed route 49, route repair 41, timing round 26, finish 6) |
| `make eco` | 4 | 85 min (updated kit 0.5, steps 3, 9, 36, 32 and 5 min); 74 min at 5 threads (ME3) |
| `make handoff`, `make check-handoff` at three corners, `make check-handoff-sdc` | 2 | about 20 min (ME3) |
| `signoff run signoff/vdl2_demod.toml --record` | 6 | 73 min (M3; DRC with the kit's extra rules 73 min) |
| `signoff run signoff/vdl2_demod.toml --release` | 4 | 62 min (M3 and M3R) |
| `signoff run signoff/vdl2_demod_eco.toml --record` | 6 | 75 min (ME3; DRC with the kit's extra rules 75 min) |
| `signoff run signoff/vdl2_demod_eco.toml --release` | 5 to 8 | 58 min at 5 cores (ME3), 35 min at 8 (M3R) |
| `scripts/own_checks.sh`, each database | 2 | 12 to 14 min |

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
| `flow/` | flow settings, hook scripts over ORFS, the clock tree, the route repair, the timing round and the kit-update ECO |
| `scripts/` | own checks of the placed and final design, kit update, ECO counting, hand-off, banned-cell count |
| `tests/scan/` | scan shift simulation of a gate-level netlist |
| `tests/kit_update/`, `tests/eco_count/`, `tests/handoff/`, `tests/eco_violations/` | bad-input tests of the kit update, the counting script, the hand-off check, the hand-off SDC check and the ECO's violation count |
| `tests/proofs/` | equivalence proofs of surviving mutants |
| `mk/` | make rules of the ECO, the hand-off views and the proofs |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, floorplan, integration notes and design review |
| `runs/` | run table, run records, layout picture |
