# vdl2_demod

A 32-channel VDL Mode 2 D8PSK burst demodulator for the IHP SG13G2 kit at
115 MHz. It splits 0.8 MS/s complex samples into 32 channels of 25 kHz
(136.200 to 136.975 MHz) with a 2x-oversampled polyphase filter bank, finds
each burst by its synchronization sequence, rereads the burst from its start
with the measured Doppler removed, and sends one 32-bit word per decided
symbol. A 128-bit capture stream passes through with a latency of two core
cycles. The block is flat, with seven single-port SRAMs.

![routed design](runs/routed.png)

The block is **not signed off**, on the original kit or on the updated
one. The **RTL is frozen** at commit ebad7c1. The frozen database is run H
(`runs/pass_4.rst`): synthesis to GDS by `make finish` with the flow of
commit 440b787, a fixed outline, port registers in bands beside their pins
and the scripted clock tree. Its sign-off ran as separate `signoff run
--only` groups, and DRC had not finished when this was written, so run H
has no `--record` yet (`runs/signoff.csv` is still run D's). The ECO column
is a trial of `make eco` on run G's database (`runs/eco_trial.rst`), not on
run H.

| Target | Specification | Frozen database, run H | ECO database, trial on run G |
|---|---|---|---|
| Setup at the slow corner, 115 MHz, OCV | no miss; 0.3 ns margin for the kit update | core paths -0.070 ns (`u_sync_corr.y_re[5]` to `prod_rr[31]`); `scan_in[0]` to the first flop's scan input -0.702 ns; 3 endpoints miss | -0.447 ns, updated RC (ECO's own extraction) |
| Hold | no miss at any corner | -0.131 ns at slow (`u_pfb_fft.write_data[41]` to `u_fft` A_DIN), -0.083 typ, -0.038 fast; 14, 17 and 8 endpoints | +0.045 ns at fast |
| Cells | about 32,000 placed (ceiling 64,000) | 80,920 standard cells, 1.522 mm2; the size check on the synthesized logic passes | 75,420 + 5,092 - 2,300 |
| Outline | 1.6:1, die 4,450,000 to 4,810,000 um2, 50% | core 2,693.28 x 1,682.10 um (1.601:1), die 4,625,800 um2, 50.7% | unchanged (counting script) |
| Port registers | beside their pins | longest pin to register 67.0 (smp), 62.8 (cap_in), 111.2 (cap_out), 112.4 (sym), 118.7 um (apb), own limit 150 um | not measured |
| Clock tree | register and macro skew at most 0.6 ns (aim 0.3); tree pins at most 150 ps at typical | own check on the final database: 0.933 ns slow (0.704 before the route repair), 0.569 typ, 0.371 fast; 7 tree pins over 150 ps at typical; sign-off's clock check passes but for the stale pending row | not measured |
| Electrical | Liberty's slew, capacitance, fanout | 3 slew pins (2.75 ns on a drive-1 gate's net beside `u_fft`), 1 capacitance pin (`u_bb2` A_DOUT[7], 66.4 fF against 64) | 6 capacitance pins at slow |
| Banned cells | none after the ECO | 2,453 at synthesis | 0 |
| ECO changes | at most 12% of cell instances | no ECO on run H | 7,461 of 75,420 (9.9%) |
| Routing | no overflow, no DRC | 0 router violations; 1 antenna net (`bb_din[124]`, ratio 221.7 against 200) | 0 router violations |
| DRC, LVS | clean | LVS passes; DRC: two of nine decks ended clean, seven still running at landing | not run |
| Crossings | every crossing has its scheme | fails: a lockup latch follows `u_apb_rst_sync.chain[0]` in the scan chain | not run |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 85% of 30 and 70% of 20 | 17 of 17 (167 s); coverage passes; mutants 29 of 30 and 18 of 20 (commit 3d53249, testbench only) | not run |
| Equivalence | final netlist equal to the synthesized one | equiv passes | not run |
| Scan | eight chains within 5%, shift through every chain | 8 x 1,578 flops, every chain shifts | not run |

Closed in this round: the fixed outline, the port bands, the scripted clock
tree (skew at typical from 0.798 ns in run G to 0.569 ns, at slow from
1.258 to 0.933 ns), the route repair's new name and its end-to-end run,
the kit-update ECO script, counting script and sign-off configuration, the
hand-off views and their check, and tests for the four surviving mutants (mutant 15 caught,
mutants 3, 90 and 100 proved equivalent by `make proofs`).

Open, with the cause in `runs/pass_4.rst` and `signoff/pending`:

* Setup: the scan input reaches the first flop of each chain, which the
  scan order now puts in the sample band at the west edge, 2.5 mm from
  `scan_in` on the north edge. Sign-off times that scan input in mode func
  against 40% of the core period.
* Hold: `u_fft`'s data inputs at slow and typical, and at fast eight
  endpoints, scan paths in `u_bb_ctrl` and `u_fft`'s data inputs. The route repair held 0.1 ns on estimates, which the final routes
  did not keep.
* Crossings: the scan order put a lockup latch after a reset
  synchronizer's first stage. The stitching keeps such a stage only off
  the end of a chain.
* Clock tree: 0.933 ns of skew at slow against 0.6 (0.704 before the
  route repair), because the tree is balanced on global routes and the
  route repair still split 44 clock nets over its slew target.
* Electrical and antenna as in the table. DRC not finished, and no
  `--record` of run H.
* The ECO misses setup by 0.447 ns after routing on run G and has not run
  on run H. The banned-instance count of 2,453 stays in `signoff/pending`
  until the ECO counts its changes on the closing database.
* The bench takes 167 s against the aim of 40 s.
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
