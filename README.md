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

Release 1.2 is commit 98ed2cd (tag v1.2), which stays buildable by
checking it out: its frozen database (run M3) and its kit-update ECO
database (ME3) are signed off (`signoff run --record` and `--release`
give `SIGNOFF PASS` on both), and a clean clone rebuilt both with equal
DEF, netlist and SDC (M3R, `runs/pass_9.rst`). It drew 41.04 mW (M3) and
42.07 mW (ME3) at typical on the workload, 11.93 and 12.41 mW of it in
the clock trees. Release 1.2 is the block that the chip holds, as its
abstract.

This checkout is **release 1.3 in progress**, and its base is not yet
signed off. The base is a new build from synthesis that can take a
change of function on metal only. The low byte of `ID` is now the metal
revision, 0x00, from a tie-low and a tie-high cell per bit
(`u_metal_rev`), and 203 clusters of 15 spare cells stand on a grid over
the core, fixed and marked so that no later step touches them
("Floorplan and clocking", Spare cells and Metal revision). The function
is release 1.2's: `ID` still reads 0x5644_0200.

The first build of the base, run S with its kit-update ECO SE (the flow
of commit b8df39e), passes sign-off at both levels with `--record`, but
its abstract moved 14 of the north reset and test pins, which the IO
placer had placed, so the chip could not take it (`runs/pass_10.rst`).
This checkout places those pins at release 1.2's coordinates and keeps the
spare cells FIRM through the antenna repairs. Its rebuild from the
floorplan, run S2, reached its final database (own checks 10 passed, 1
failed, 2 reported, `runs/pass_10.rst`); its ECO, the sign-offs of both
and the hand-off are the next work, and the base's commit will be named
here then. Run S's figures show what the base gives:

| Level | `signoff run --record` | Own checks |
|---|---|---|
| Frozen, run S | `SIGNOFF PASS`, 29 passed (7 cores, 70 min) | 10 passed, 1 failed (spare cells), 2 reported |
| ECO, SE | `SIGNOFF PASS`, 30 passed (7 cores, 64 min; DRC with the kit's extra rules 63 min) | 14 passed, 1 failed (spare cells); the abstract check, added after this run, fails on its LEF (14 pins) |

| Target | Specification | Frozen database, run S | ECO database, SE | Release 1.2 (M3 / ME3) |
|---|---|---|---|---|
| Power at typical on the workload | at most 44.0 mW (aim 42.0) | 41.37 mW (sign-off): clock trees 12.35, registers 17.13, logic 6.71, SRAMs 5.19 | 42.41 mW (sign-off): clock trees 12.83, registers 17.23, logic 7.17, SRAMs 5.19; 0.41 mW over the aim | 41.04 / 42.07 mW |
| Clock tree cells | at most 14.0 mW (aim 12.0) | 12.35 mW, 0.35 mW over the aim | 12.83 mW, 0.83 mW over the aim: the updated rules read the clock wires heavier (switching 6.03 to 6.50 mW) | 11.93 / 12.41 mW |
| Setup at the slow corner, 115 MHz, OCV | no miss; frozen at least +0.30 ns; the ECO not negative with the updated rules | +0.417 ns (sign-off); -0.054 ns with the updated rules (own check) | +0.298 ns at slow with the updated rules (sign-off; `runs/paths_SE_setup_slow.rpt`) | +0.405 / +0.252 ns |
| Hold | no miss at any corner | +0.046 ns at fast, +0.102 typ, +0.197 slow (sign-off) | +0.098 ns at fast, +0.165 typ, +0.279 slow (sign-off) | +0.092 / +0.093 ns |
| Clock tree | insertion at slow at most 3.0 ns (aim 2.5); register skew at most 0.6 ns (aim 0.3); tree pins at most 150 ps at typical; SRAM clocks early | insertion 2.392 to 2.646 ns; skew 0.255 ns at slow, 0.162 typ, 0.109 fast; worst tree pin 0.1164 ns; SRAM clocks 0.50 to 0.60 ns ahead of the register mean, limit 0.755 (own check) | insertion 2.389 to 2.648 ns; skew 0.259 ns at slow, 0.164 typ, 0.111 fast; worst tree pin 0.1164 ns; SRAM clocks 0.50 to 0.60 ns ahead (own check) | insertion 2.32 to 2.59 ns, skew 0.261 / 0.266 ns, tree pin 0.112 ns |
| Spare cells | 2 to 3% of the cell area; every register within about 100 um of a cluster; untouched by every step | 203 clusters, 3,045 cells, 38,306 um2, 2.76%; farthest register 97.7 um; 4 spare flops left PLACED by the antenna repair (place and master kept); 3 of 203 nearest leaves full (own check) | the same cells, masters, places and orientations as run S (own check, 3,061 lines equal); 2.73% | none |
| ECO changes | at most 12%, no banned instance, every spare unchanged | 2,320 banned instances in the final database (2,526 at synthesis) | 7,057 changes, 9.91% of 71,186 (`make eco-count`); 0 banned; no spare or revision cell changed | 7,115 (10.43%) |
| Outline and pins | release 1.2's; 50% within 2 points | core 2,642.88 x 1,651.86 um, die 4,459,367 um2, 49.5% (71,588 cells, 1.386 mm2); 14 north pins moved | the same outline, 50.0% (74,078 cells, 1.405 mm2); the same 14 pins moved (own abstract check) | 48.7% / 49.1% |
| Electrical, routing, antennas, IR, DRC, LVS | pass; the kit's extra rules on the ECO | pass (sign-off); IR 0.036% | pass (sign-off), DRC with the kit's extra rules too; IR 0.038% | pass |
| Bench, coverage, mutants, equivalence, scan | pass; eight chains that shift | pass (sign-off; mutants 96.7% and 90.0%); every chain shifts, spare flops counted apart (own check) | pass (sign-off); every chain shifts (own check); equivalence and the frozen table pass | pass |
| Hand-off | views that a chip team can use | | `make check-handoff` at slow, typ and fast (1,210 arcs each, 0 misses); `make check-handoff-sdc` passes | three corners, 0 misses |

Open, with the cause in `runs/pass_10.rst` and `signoff/pending`:

* The base is not signed off. Run S and SE moved 14 pins of release
  1.2's abstract; the rebuild S2 with the pins fixed has its frozen
  database, and its ECO and sign-offs are still to run.
  Neither S nor SE was run with `--release` (S's run was stopped when the
  pins were found). The change of function (`STATUS` bit 2, revision
  0x01), the metal-only ECO with its sign-off configuration, and the
  release's rebuild from a clean checkout follow the base.
* The own spare check fails on run S and SE on two counts. Four spare
  flops lost their FIRM status (place, orientation and master kept): the
  antenna repair put a diode beside each one's reset pin, and its
  legalization left the flop PLACED; the rebuild sets the spares FIRM
  again after every antenna repair. And for 3 of the 203 spare flops
  the nearest ungated `core_clk` leaf drives eight sinks, since no
  sibling or cousin leaf had room for one of its registers (1 in S2).
  In S2 the revision's bit 6 has its two tie cells 12.9 um apart, over
  the check's 10 um.
* The clock trees draw 12.35 mW in run S and 12.83 mW in SE, 0.35 and
  0.83 mW over the aim (limit 14.0), and SE draws 42.41 mW in all, 0.41
  mW over the aim of 42.0 (limit 44.0): the spares' reserved sinks take 34
  more leaf buffers (0.26 mW), the trim padded more on this placement,
  and the updated rules read the clock wires heavier.
* The insertion at slow reaches 2.646 ns against the aim of 2.5 ns
  (limit 3.0); hold at fast is +0.046 ns, against +0.092 ns in M3.
* Sign-off's mutant 111 survives, new in this draw beside 3 and 90
  (`rtl/pfb_fft.v:88`: "the value after 'branch_pending <= 1'b0;' stuck
  at 0"); it needs a better test or a proof. Mutants 3 and 90 were proved equivalent earlier by
  `make proofs`, which was not run again.
* The synthesized netlist holds 2,526 banned instances against the
  plan's budget of 600 (`signoff/pending`, whose row, locked for this
  release, still gives release 1.2's 2,453 and ME3's count); the ECO
  replaces all of them with 7,057 changes (9.91%).
* The bench takes 83 to 91 s of simulation in this base's sign-offs
  against the aim of 40 s.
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
| `make check-abstract` | the hand-off LEF's outline and pins against release 1.2's abstract (`scripts/abstract_pins.py`, `tests/abstract/release_1_2.pins`) |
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

Run S, the first build of release 1.3's base, took on the same machine
(`runs/pass_10.rst`): `make finish` at 8 threads about 100 min
(synthesis 2, floorplan 1, placement 23, tree 3, global route 7,
detailed route 26, route repair 26, timing round 10, finish 5); `make
eco` at 8 threads 48 min; `signoff run --record` 70 min (frozen) and 64
min (ECO) at 7 cores each, side by side.

`make signoff` runs the hand-off, both whole sign-offs and the own
checks one after the other. The frozen sign-off needs only the frozen
database, so it can run beside `make eco`.

The own scripts (`scripts/own_checks.sh`) judge the frozen database on
scan shift through every chain, the four-state reset simulation, the
layout (outline, utilization, pin sides, macro orientation, layers and
port wires), the clock trees and the spare cells (`scripts/check_spares.tcl`:
their area and share, the distance from every register to a cluster,
their marks, ties and open outputs, the free clock sinks and the
revision's tie pairs). On the frozen database the timing with
the updated kit and the banned-instance count are reported without
failing, because the ECO is what they judge. On the ECO database
(`OWN_DATABASE=eco`) they judge, and the counting script, the
comparison of the spare and revision cells with the frozen database and
the abstract check run too.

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
| `tests/abstract/` | release 1.2's outline and pins, the reference of the abstract check |
| `mk/` | make rules of the ECO, the hand-off views and the proofs |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, floorplan, integration notes and design review |
| `runs/` | run table, run records, layout picture |
