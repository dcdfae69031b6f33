# vdl2_demod

A 32-channel VDL Mode 2 D8PSK burst demodulator for the IHP SG13G2 kit at
115 MHz. It splits 0.8 MS/s complex samples into 32 channels of 25 kHz
(136.200 to 136.975 MHz) with a 2x-oversampled polyphase filter bank, finds
each burst by its synchronization sequence, rereads the burst from its start
with the measured Doppler removed, and sends one 32-bit word per decided
symbol. A 128-bit capture stream passes through with a latency of two core
cycles. The block is flat, with seven single-port SRAMs.

![routed design](runs/routed.png)

This is **release 1.0** of the block. The frozen database is **signed
off on the original kit**: the whole `signoff run --record` of run J
gives `SIGNOFF PASS` with 29 checks passing, every DRC deck among them,
and `signoff run --release` gives `SIGNOFF PASS` with 30 (run again
after commit 1c52a45). The **kit-update ECO closes** on run J's
database: the second ECO, JE2, holds setup at +0.159 ns at slow with the
updated rules, with no banned cell and 9.44% of the instances changed,
and its whole `signoff run --record` gives `SIGNOFF PASS` with 30 checks
passing, DRC on every deck with the extra rules and LVS among them, and
its `signoff run --release` gives `SIGNOFF PASS` with 31
(`runs/eco_3.rst`); the hand-off views come from it. The project's own
clock and port-wire checks still fail on both databases (below), so the
design as a whole is **not signed off**. The **RTL is frozen** at commit
ebad7c1. The frozen database is run J (`runs/pass_6.rst`): run I's
synthesis, floorplan, placement, clock tree and routes
(`runs/pass_5.rst`), then the route repair and finishing stage of commit
870a314, which buffers the SRAM outputs at the macro edge. The ECO
database is `make eco` on run J's final database with the ECO script of
commit 1c52a45 (`runs/eco_3.rst`). The frozen column is run J's
`--record` (`runs/signoff.csv`) and the own checks on its final
database; the ECO column is the ECO's own figures, its `--record` and
the own checks on its database.

| Target | Specification | Frozen database, run J | ECO database JE2 on run J |
|---|---|---|---|
| Setup at the slow corner, 115 MHz, OCV | no miss; 0.3 ns margin for the kit update | +0.258 ns (`u_demod_dp.lane0_a[8]` to `lane0_lo[24]`); with the updated rules -0.312 ns (TNS -4.797 ns, own check) | +0.159 ns with the updated rules (`u_demod_dp.lane1_b[2]` to `lane1_lo[21]`), TNS 0; sign-off +0.15936 ns at slow on the same path |
| Hold | no miss at any corner | +0.207 ns at slow, +0.133 typ, +0.085 fast; +0.129 at slow and +0.072 at fast with the updated rules | +0.163 ns at slow, +0.122 typ, +0.095 fast (sign-off) |
| Cells | about 32,000 placed (ceiling 64,000) | 80,332 standard cells, 1.513 mm2; the size check on the synthesized logic passes | 80,111 counted frozen instances and 7,564 changes |
| Outline | 1.6:1, die 4,450,000 to 4,810,000 um2, 50% | core 2,693.28 x 1,682.10 um (1.601:1), die 4,625,818 um2, 50.5% | unchanged (counting script and sign-off's frozen check) |
| Port registers | beside their pins | longest pin to register 210.3 um (cap_out) and 159.9 um (sym), own limit 150 um; the other three interfaces within it | as on the frozen database (own check) |
| Clock tree | register skew at most 0.6 ns (aim 0.3); tree pins at most 150 ps at typical; SRAM clocks early on purpose | own check: 0.747 ns at slow, 18 tree pins over 150 ps at typical (worst 0.310 ns); sign-off's clock check passes (register clock pins 120.2 ps at typical) | own check: 0.758 ns at slow, 20 tree pins over 150 ps at typical (worst 0.305 ns); sign-off's clock check passes |
| Electrical | Liberty's slew, capacitance, fanout | passes; worst SRAM output 31.5 fF of 64 at typical, worst capacitance 270.7 fF of 300 at slow | passes; no pin over its limit in the ECO's own extraction or in sign-off |
| Banned cells | none after the ECO | 2,328 in the final database | 0 |
| ECO changes | at most 12% of cell instances | no ECO on the frozen database | 7,564 of 80,111 (9.44%), counting script |
| Routing | no overflow, no DRC | 0 router violations, antennas pass | 0 router violations, antennas pass |
| DRC, LVS | clean | DRC clean on every deck with the extra rules (5,705 s), LVS passes | DRC clean on every deck with the extra rules (862 rules, 5,735 s), LVS passes (262,275 instances, 83,504 nets, 428 ports) |
| Crossings | every crossing has its scheme | passes | passes |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 85% of 30 and 70% of 20 | 17 of 17 (166 s); lines 99.9%, branches 99.7%; mutants 96.7% and 90.0%, survivors 3, 90 and 100 proved equivalent by `make proofs` | 17 of 17; coverage and mutants pass on the same RTL |
| Equivalence | final netlist equal to the synthesized one | passes | passes (the ECO's netlist stands as the synthesized one) |
| Scan | eight chains within 5%, shift through every chain | 8 x 1,578 flops, every chain shifts (own check) | every chain shifts (own check) |
| Power, IR | static IR drop at most 3% per rail; power measured on the workload | 42.58 mW at typical on the workload, IR drop 0.05% | 43.71 mW at typical on the workload, IR drop 0.05% |

Closed in this round: the kit update. The ECO's route repair now gives
every long net that has lost its wire, and every slow stage on the paths
within the margin, a stronger driver or a buffer beside it, and finds
the pins over their limits through the timer (the weak-driver step had
passed over bus bits). Its routed setup at slow went from -0.136 to
+0.159 ns and its capacitance pin is gone. The trials of that repair that
missed or were stopped are in `runs/eco_3.rst`. The hand-off views
of the new ECO database agree with its own timing at all three corners
(`make check-handoff`, 1,210 arcs within 0.001 ns at each).

Open, with the cause in `runs/pass_6.rst`, `runs/eco_3.rst` and
`signoff/pending`:

* Clock tree (own check): register skew 0.747 ns at slow against 0.6 on
  the frozen database (0.758 ns on the ECO's), and 18 tree pins over
  150 ps at typical (20 on the ECO's), among them two clock gates'
  outputs. The tree is balanced to 0.16 ns on global routes, and the
  routed arrivals differ from them by region. Fixing it needs a run from
  the clock tree stage, and the ECO after it.
* Port wires (own check): cap_out 210.3 um and sym 159.9 um against the
  150 um limit on both databases. The pins are placed after the register
  bands, and the pin placer did not keep each pin beside its register.
* The frozen design's setup margin: +0.258 ns at slow against the plan's
  0.3 ns for the kit update. The ECO closed without it.
* The weak-driver step of the ECO's repair before routing (step 2) still
  looks pins up by the database's name and passes over bus bits; its
  route repair (step 4) finds them through the timer.
* The bench takes 166 s of simulation against the aim of 40 s.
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
| `make eco-count` | the ECO's changes, banned instances, macros, pins and outline against the frozen database (`scripts/eco_count.py`) |
| `make handoff` | GDS, LEF, Liberty at each corner, SPEF, netlist, both SDCs and the ECO script from the ECO database in `build/flow/handoff/` |
| `make check-handoff` | the Liberty model's port arcs against the block's own timing, at `CHECK_HANDOFF_CORNER` (slow by default, typ or fast) |
| `make signoff` | everything above, the whole `signoff run` of both configurations (`signoff/vdl2_demod.toml`, `signoff/vdl2_demod_eco.toml`), then the project's own scripts on both databases |
| `make own-checks` | the project's own scripts on the final database |
| `make proofs` | equivalence proofs of mutants 3, 90 and 100 (outside CI, about 25 minutes) |
| `make ci-flow` | synthesis to global placement with the placed-design checks |
| `make banned` | count of instances of the cells that the kit update bans |
| `make check-floorplan` | floorplan, pin, macro, layer and scan targets on the placed design |
| `make signoff-early` | sign-off's early checks on the placed database |
| `make xcheck` | four-state reset simulation in Icarus |
| `make model` | the reference model's own checks |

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
| `tests/kit_update/`, `tests/eco_count/`, `tests/handoff/` | bad-input tests of the kit update, the counting script and the hand-off check |
| `tests/proofs/` | equivalence proofs of surviving mutants |
| `mk/` | make rules of the ECO, the hand-off views and the proofs |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, floorplan, integration notes and design review |
| `runs/` | run table, run records, layout picture |
