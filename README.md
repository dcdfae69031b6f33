# vdl2_demod

A 32-channel VDL Mode 2 D8PSK burst demodulator for the IHP SG13G2 kit at
115 MHz. It splits 0.8 MS/s complex samples into 32 channels of 25 kHz
(136.200 to 136.975 MHz) with a 2x-oversampled polyphase filter bank, finds
each burst by its synchronization sequence, rereads the burst from its start
with the measured Doppler removed, and sends one 32-bit word per decided
symbol. A 128-bit capture stream passes through with a latency of two core
cycles. The block is flat, with seven single-port SRAMs.

![routed design](runs/routed.png)

The block is **not signed off**. On the original kit the frozen database
reaches `SIGNOFF OPEN`: 28 checks pass, DRC and LVS among them, and the
electrical check is open on two SRAM output pins. The kit-update ECO is
not closed. The **RTL is frozen** at commit ebad7c1. The frozen database is run I
(`runs/pass_5.rst`): run H's synthesis and floorplan, then placement to
GDS by `make finish` with the flow of commit 364c52d, with the new scan
order, the SRAM clocks left early on purpose and a route repair that keeps
the wires it does not touch. The frozen column is the whole `signoff run
--record` of run I (`runs/signoff.csv`) and the own checks on its final
database. The ECO column is `make eco` on run I's final database
(`runs/eco.rst`).

| Target | Specification | Frozen database, run I | ECO database, run I |
|---|---|---|---|
| Setup at the slow corner, 115 MHz, OCV | no miss; 0.3 ns margin for the kit update | +0.247 ns (`u_demod_dp.lane1_b[2]` to `lane1_lo[27]`); with the updated RC -0.299 ns (own check) | sign-off +0.034 ns, which reads the updated rules as given at every corner; -0.190 ns in the ECO's own extraction with the slow corner's 1.12 |
| Hold | no miss at any corner | +0.203 ns at slow, +0.130 typ, +0.088 fast (`u_chan_state` state ring); +0.129 at slow and +0.070 at fast with the updated RC | +0.081 ns at fast (sign-off); +0.168 at slow and +0.086 at fast (ECO's own) |
| Cells | about 32,000 placed (ceiling 64,000) | 80,220 standard cells, 1.511 mm2; the size check on the synthesized logic passes | 80,000 counted frozen instances and 7,430 changes |
| Outline | 1.6:1, die 4,450,000 to 4,810,000 um2, 50% | core 2,693.28 x 1,682.10 um (1.601:1), die 4,625,800 um2, 50.5% | unchanged (counting script) |
| Port registers | beside their pins | longest pin to register 71.3 (smp), 58.5 (cap_in), 210.3 (cap_out), 159.9 (sym), 61.5 um (apb); own limit 150 um, two interfaces over | not measured |
| Clock tree | register skew at most 0.6 ns (aim 0.3); tree pins at most 150 ps at typical; SRAM clocks early on purpose | own check: 0.747 ns slow, 0.463 typ, 0.306 fast; 18 tree pins over 150 ps at typical; SRAM clocks 0.91 to 1.20 ns ahead at slow; sign-off's clock check passes | not measured |
| Electrical | Liberty's slew, capacitance, fanout | 2 SRAM output pins over 64 fF (`u_bb3` A_DOUT[57] 75.7 fF, `u_bb2` A_DOUT[22] 65.7 fF at slow) | passes at sign-off (19 of 19); 2 capacitance pins in the ECO's own scaled extraction |
| Banned cells | none after the ECO | 2,328 in the final database | 0 |
| ECO changes | at most 12% of cell instances | no ECO on the frozen database | 7,430 of 80,000 (9.29%), counting script |
| Routing | no overflow, no DRC | 0 router violations, antennas pass | 0 router violations; 1 antenna net (`net30736` into `u_smp_rst_sync.chain[0]` SCD, ratio 759 against 200) |
| DRC, LVS | clean | DRC clean on every deck, LVS passes | not run |
| Crossings | every crossing has its scheme | passes | passes |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 85% of 30 and 70% of 20 | 17 of 17 (148 s); coverage passes; mutants pass, survivors 3, 90 and 100 proved equivalent by `make proofs` | not run |
| Equivalence | final netlist equal to the synthesized one | passes | passes (the ECO's netlist stands as the synthesized one) |
| Scan | eight chains within 5%, shift through every chain | 8 x 1,578 flops, every chain shifts (own check) | not run |

Closed in this round: setup and hold at every corner in both modes, the
crossings (first stages now sit right before their second stages in the
scan chains), the antenna net, the route repair's edits to the clock tree
(it now routes again only the nets it touches), and the scan input path
(every chain starts on a core flop beside the scan ports).

Open, with the cause in `runs/pass_5.rst` and `signoff/pending`:

* Electrical: two SRAM outputs over their 64 fF limit at slow (75.7 and
  65.7 fF). Both were under it before the route repair and went over once
  its changed nets were routed, and the repair buffers an SRAM output only
  when its extraction shows it over.
* Setup margin for the kit update: +0.247 ns at slow against the plan's
  0.3 ns, and -0.299 ns with the updated rules on the frozen database.
* The ECO: one antenna net after its two antenna rounds, and setup
  -0.190 ns at slow in its own extraction with the 1.12 corner scale.
  Sign-off's ECO configuration passes slack (+0.034 ns) because it reads
  the updated rules unscaled at every corner, which is not how the frozen
  configuration reads the original rules; the kit update should write
  rules for each corner with that scale, and the ECO configuration name
  them. The ECO's sign-off ran as one
  `--only` group (frozen, size, structure, placement, routing, antenna,
  slack, electrical, clocks, equiv, crossings, grid, parasitics and
  corners), without DRC, LVS, bench, gate simulation, power and IR.
* Clock tree (own check): register skew 0.747 ns at slow against 0.6 (typ
  and fast pass), and 18 tree pins over 150 ps at typical, among them two
  clock gates' outputs. The tree is balanced to 0.16 ns on global routes,
  and the routed arrivals differ from them by region. Sign-off's own clock
  check passes.
* Port wires (own check): cap_out 210.3 um and sym 159.9 um against the
  150 um limit. The pins are placed after the register bands, and the pin
  placer did not keep each pin beside its register.
* The hand-off views and `signoff run --release` of both configurations
  were not rerun on run I.
* The bench takes 148 s against the aim of 40 s.
* The sync sequence and Gray map agree with the tables of the dumpvdl2
  demodulator source (specification, Sync sequence and Gray map). The
  standard's own text has not been read.

## Use

The test command, which CI runs through `.ci/run`:

    signoff run signoff/vdl2_demod.toml --only lock,design,bench,coverage

`signoff` is the project's sign-off tool and is required. OpenROAD-flow-scripts
(in `$FLOW_HOME`), the IHP SG13G2 PDK (in `$PDK_ROOT`), Yosys, Verilator,
Icarus Verilog and Python 3 are required as well.

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make repair`, `make finish` | the flow stages, each redone when its inputs' content changes, results in `build/flow/`; `make repair` is the route repair on the routed database (`flow/route_repair.tcl`) |
| `make eco` | the kit-update ECO on the frozen final database (`flow/eco.tcl`), results in `build/flow/results/ihp-sg13g2/vdl2_demod/eco/` |
| `make eco-count` | the ECO's changes, banned instances, macros, pins and outline against the frozen database (`scripts/eco_count.py`) |
| `make handoff` | GDS, LEF, Liberty at each corner, SPEF, netlist, both SDCs and the ECO script from the ECO database in `build/flow/handoff/` |
| `make check-handoff` | the Liberty model's port arcs against the block's own timing |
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
