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

This checkout is **release 1.3 in progress**. Its base is a new build
from synthesis that can take a change of function on metal only. The
low byte of `ID` is the metal revision, 0x00, from a tie-low and a
tie-high cell per bit (`u_metal_rev`), and 203 clusters of 15 spare
cells stand on a grid over the core, fixed and marked so that no later
step touches them ("Floorplan and clocking", Spare cells and Metal
revision). `ID` reads 0x5644_0200. Two faults of release 1.2 are mended
in it:

* A sample-side reset asserted late in an `smp_clk` cycle could add a
  word to the delay line that the port never gave. Each side of the
  sample FIFO now clears its pointer only after the other side has
  itself reported stopped (specification, Clocks and resets).
* Mode shift held `scan_en` at 1, so no mode timed the scan enable. It
  is free in mode shift now, which times its change between shift and
  capture against the tester's 25 MHz, and the flow bounds its net.

The base is run V with its kit-update ECO VE, both of the flow of
commit d436820, which gives every SRAM pin an antenna diode
(`runs/pass_12.rst`; run T2 and T2E before it, `runs/pass_11.rst`). The
synthesized cell count misses the specification's size target, so
neither level is signed off, and the strict antenna check on the GDS
fails on both:

| Level | `signoff run --record` | `signoff run --release` | Own checks |
|---|---|---|---|
| Frozen, run V | `SIGNOFF OPEN`: 28 passed, size open (5 cores, about 112 min) | not run on V (T2: `SIGNOFF FAIL` on size alone) | 11 passed, 2 failed (strict antennas: 2 nets; spare cells: 3 nearest leaves full), 2 reported |
| ECO, VE | `SIGNOFF OPEN`: 29 passed, size open (9 cores, about 124 min, 7,462 s of it DRC with the kit's extra rules) | not run on VE (T2E: `SIGNOFF FAIL` on size alone) | 16 passed, 2 failed (strict antennas: 1 net; spare cells: the same 3 full leaves), run after `make handoff` |

| Target | Specification | Frozen database, run V | ECO database, VE | Release 1.2 (M3 / ME3) |
|---|---|---|---|---|
| Size | about 32,000 placed cells; sign-off bars more than 48,000 synthesized cells, buffers and ties aside | **missed**: 92,713 synthesized cells at 32 channels, 49,716 of them neither buffers nor ties (sign-off); 72,356 placed cells, 1,520 of them SRAM diodes | **missed**: 72,851 cells in its netlist, 54,548 of them neither buffers nor ties (sign-off); 74,730 placed cells | not judged at this figure (the limit then stood at 64,000) |
| Antennas on the GDS, diode counted from the layer that joins it | kit ratio Ant.b at most 200 | **missed** on 2 nets: `u_dl.u_macro/A_ADDR[6]` 217.6, `net28449` 203.3 (`scripts/antenna_strict.py`); sign-off's antenna check passes | **missed** on 1 net: `u_dl.u_macro/A_ADDR[6]` 217.6; sign-off's antenna check passes | not measured |
| Power at typical on the workload | at most 44.0 mW (aim 42.0) | 40.45 mW (sign-off); clock trees 11.04 | 41.50 mW (sign-off) | 41.04 / 42.07 mW |
| Setup at the slow corner, 115 MHz, OCV | no miss; frozen at least +0.30 ns; the ECO not negative with the updated rules | +0.404 ns (sign-off); -0.049 ns with the updated rules (own check) | +0.267 ns at slow with the updated rules (sign-off) | +0.405 / +0.252 ns |
| Hold | no miss at any corner | +0.065 ns at fast, +0.131 typ, +0.241 slow (sign-off) | +0.082 ns at fast, +0.162 typ, +0.273 slow (sign-off) | +0.092 / +0.093 ns |
| Scan enable in mode shift, 25 MHz | setup and hold met on the final layout | mode shift setup +15.819 ns at slow (sign-off); hold +0.065 ns at fast, +0.131 typ, +0.241 slow (sign-off's slack check on VR, V rebuilt with equal figures, `runs/pass_12.rst`) | mode shift setup +15.522 ns at slow (sign-off); hold +0.082 ns at fast, +0.162 typ, +0.273 slow (sign-off's slack check on VRE, VE rebuilt with equal figures) | not timed (held by case analysis) |
| Clock tree, spare cells | insertion at slow at most 3.0 ns (aim 2.5); register skew at most 0.6 ns (aim 0.3); tree pins at most 150 ps at typical; SRAM clocks early; spares 2 to 3% of the cell area, every register within about 100 um of a cluster, untouched by every step | insertion 2.245 to 2.557 ns; skew 0.312 ns at slow, 0.182 typ, 0.112 fast; worst tree pin 0.1183 ns at typical; SRAM clocks 0.49 to 0.58 ns ahead of the register mean, limit 0.722; 203 clusters, 38,306 um2, 2.77%; farthest register 98.0 um; **3 of 203 nearest leaves full** (own checks on VR, V rebuilt with equal figures, `runs/pass_12.rst`) | insertion 2.239 to 2.561 ns; skew 0.322 ns at slow, 0.188 typ, 0.116 fast; worst tree pin 0.1182 ns at typical; SRAM clocks 0.49 to 0.59 ns ahead; the 3,061 spare and revision cells equal VR's, 2.74%; farthest register 98.0 um; the same 3 full leaves (own checks on VRE, VE rebuilt with equal figures) | insertion 2.32 to 2.59 ns, skew 0.261 / 0.266 ns, tree pin 0.112 ns; no spares |
| ECO changes | at most 12%, no banned instance, every spare unchanged | 2,302 banned instances in the final database (own check) | 6,977 changes, 9.89% of 70,513 (`make eco-count`); 6.49% by sign-off's count; 0 banned | 7,115 (10.43%) |
| Outline and pins | release 1.2's; 50% within 2 points | 49.4% (sign-off) | the hand-off LEF equals release 1.2's abstract (abstract check); 49.8% (sign-off) | 48.7% / 49.1% |
| Electrical, routing, antennas (sign-off), IR, DRC, LVS | pass; the kit's extra rules on the ECO | pass (sign-off); IR 0.037% | pass (sign-off, DRC with the kit's extra rules); IR 0.039% | pass |
| Bench, coverage, mutants, equivalence, scan | pass; eight chains that shift | pass (sign-off; mutants 96.7% and 90.0%); every chain shifts (own check) | pass (sign-off); every chain shifts (own check) | pass |

Open, with the cause in `runs/pass_12.rst`, `runs/pass_11.rst` and `signoff/pending`:

* Antennas on the GDS: with a diode or driver counted only from the
  metal layer that joins it, `u_dl.u_macro/A_ADDR[6]` reads 217.6 in V
  and VE (its diode, 45 um in front of the pin, is joined on Metal3
  while about 160 um of Metal2 hangs on the pin) and `net28449` 203.3 in
  V, against the kit's 200. Sign-off's antenna check does not see either.
  A join on the pin's own layer and a margin on the antenna repair after
  detailed routing are not built.

* Size: the block is not signed off at the specification's size target.
  Synthesis gives 92,713 cells at 32 channels, 49,716 of them neither
  buffers nor ties, against sign-off's bar of 48,000 (1.5 times the
  planned 32,000), and 72,356 cells are placed in V; VE's netlist holds
  54,548 such cells. Brent-Kung carry lookahead in place of Kogge-Stone
  gives 45,865 in synthesis, but run U with it missed setup by 1.67 ns
  at global route, against T2's -0.001 ns. No build with fewer channels has
  been made.
* The own spare check fails on V and VE (as on T2 and T2E): the nearest ungated `core_clk` leaf
  of 3 of the 203 spare flops drives eight sinks, since no sibling or
  cousin leaf had room for one of its registers.
* With the updated rules V reads -0.049 ns of setup at slow and holds
  2,302 banned instances (own check); both are the ECO's to mend.
* The route repair's weak-net step looks instances up by the report's
  names, which lack the database's escapes of bus brackets, so it would
  pass over a flop output with a bracketed name silently (found by
  reading it; not mended in this build).
* The synthesized netlist of T2 holds 2,542 banned instances (`make banned`) against the
  plan's budget of 600 (`signoff/pending`, whose locked row still gives
  release 1.2's 2,453 and ME3's count); VE replaces all of them.
* The bench takes 89 s of simulation in V's sign-off, against the aim
  of 40 s.
* The change of function (`STATUS` bit 2, revision 0x01), the metal-only
  ECO with its sign-off configuration, and the release's rebuild from a
  clean checkout follow the base.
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
| `make worst-paths` | the full reports of the worst setup path at slow and the worst hold path at fast of both databases, and of the worst paths from `scan_en` in mode shift (`scripts/worst_paths.tcl`) |
| `make signoff` | everything above, the whole `signoff run` of both configurations (`signoff/vdl2_demod.toml`, `signoff/vdl2_demod_eco.toml`), then the project's own scripts on both databases |
| `make power-breakdown` | power by group (clock tree by role and level, registers with their clock-pin share, logic by unit, SRAMs) from a sign-off folder, `POWER_SIGNOFF=build/signoff/vdl2_demod` by default (`scripts/power_breakdown.tcl`, `scripts/power_breakdown.py`) |
| `make own-checks` | the project's own scripts on the final database |
| `make antenna-strict` | the kit's antenna deck with a diode or driver counted only from the metal layer that joins it, on the frozen GDS or, with `ANTENNA_DATABASE=eco`, the ECO's (`scripts/antenna_strict.py`; over half an hour) |
| `make antenna-strict-test` | that check on three small layouts, of which it must fail two (`tests/antenna_strict/`) |
| `make check-abstract` | the hand-off LEF's outline and pins against release 1.2's abstract (`scripts/abstract_pins.py`, `tests/abstract/release_1_2.pins`) |
| `make proofs` | equivalence proofs of mutants 3, 90 and 100 (outside CI, about 10 minutes) |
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

Run V took (`runs/pass_12.rst`): `make finish` at 14 threads about 85
min with the route repair's restart; `make eco` at 8 threads about 50
min; `signoff run --record` 112 min at 5 cores (frozen) and 124 min at
9 cores (ECO); own checks at 2 threads, the strict antenna check 1,306
and 1,366 s of them.

Run T2, release 1.3's base, took on the same machine (`runs/pass_11.rst`):
`make finish` at 14 threads 80 min (synthesis 2, floorplan 1, placement
22, tree 3, global route 6, detailed route 18, route repair 17, timing
round and finish 11), and the timing round with the finish again at 8
threads 15 min; `signoff run --record` (frozen) 72 min at 7 cores; `make eco` at 8 threads 58 min;
`signoff run --record` (ECO) 89 min at 7 cores; `signoff run --release` 41 min
at 7 cores for each level, the two side by side.

`make signoff` runs the hand-off, both whole sign-offs and the own
checks one after the other. The frozen sign-off needs only the frozen
database, so it can run beside `make eco`.

The own scripts (`scripts/own_checks.sh`) judge the frozen database on
scan shift through every chain, the four-state reset simulation, the
layout (outline, utilization, pin sides, macro orientation, layers and
port wires), the clock trees, the SRAM diodes (`scripts/check_macro_diodes.tcl`:
a diode on the net of every SRAM input that a cell other than a tie cell
drives and of every gate input that an SRAM output drives), the strict
antenna check on the GDS (`scripts/antenna_strict.py`) and the spare cells (`scripts/check_spares.tcl`:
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
| `tests/kit_update/`, `tests/eco_count/`, `tests/handoff/`, `tests/eco_violations/`, `tests/antenna_strict/` | bad-input tests of the kit update, the counting script, the hand-off check, the hand-off SDC check, the ECO's violation count and the strict antenna check |
| `tests/proofs/` | equivalence proofs of surviving mutants |
| `tests/abstract/` | release 1.2's outline and pins, the reference of the abstract check |
| `mk/` | make rules of the ECO, the hand-off views and the proofs |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, floorplan, integration notes and design review |
| `runs/` | run table, run records, layout picture |
