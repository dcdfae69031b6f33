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

This checkout is **release 1.1 in progress**. The RTL stays frozen at
commit ebad7c1; the layout and the hand-off change. The `core_clk` tree
is designed from the top down (an H-tree trunk to 32 taps, clock-gate
copies per region, local trees of equal depth, the SRAM clocks from the
taps), every interface pin is placed by plan with its register at its
own coordinate, the core is derived again from the new cell area, and the
hand-off carries self-contained SDC and the ECO's change list. The new
frozen database is run L (`runs/pass_7.rst`), built from the files of
this commit (two comment lines of the tree script were corrected after
it ran): its whole `signoff run --record` gives `SIGNOFF PASS` with 29 checks passing, DRC on every deck (3,643 s), LVS and equivalence with the clock-gate copies among them (`--release` has not been run on it yet). The project's own checks pass on it (10 passed,
2 reported). The kit-update ECO on run L has not completed, and its
sign-off, the hand-off views and the clean rebuild of the release have
not been run, so the ECO column below is still release 1.0's.

| Target | Specification | Release 1.1 frozen database, run L | Release 1.0 ECO database, JE2 on run J (6f4e281) |
|---|---|---|---|
| Setup at the slow corner, 115 MHz, OCV | no miss; 0.3 ns margin for the kit update | +0.327 ns at slow (sign-off; `u_demod_dp.zprev_re[0]` to `lane0_a[17]`, full report in `runs/paths_L_setup_slow.rpt`), above the 0.3 ns margin; with the updated rules -0.333 ns (TNS -1.054 ns, own check) | +0.159 ns with the updated rules, TNS 0 (sign-off) |
| Hold | no miss at any corner | +0.082 ns at fast (sign-off; into `u_coef` A_ADDR[7], `runs/paths_L_hold_fast.rpt`); +0.222 ns at slow and +0.084 at fast with the updated rules (own check) | +0.163 ns at slow, +0.122 typ, +0.095 fast (sign-off) |
| Cells | about 32,000 placed (ceiling 64,000) | 70,507 standard cells, 1.380 mm2 (own layout check); the size check on the synthesized logic passes | 80,111 counted frozen instances and 7,564 changes |
| Outline | 1.6:1, die 4,450,000 to 4,810,000 um2, 50% | core 2,642.88 x 1,651.86 um (1.600:1), die 4,459,367 um2, 49.4% | core 2,693.28 x 1,682.10 um, die 4,625,818 um2 |
| Port registers | beside their pins | longest pin to register 54.5 um (apb), 39.8 um (cap_out), 33.4 um (sym), own limit 150 um | 210.3 um (cap_out), 159.9 um (sym): own check fails |
| Clock tree | register skew at most 0.6 ns (aim 0.3); tree pins at most 150 ps at typical; SRAM clocks early on purpose | own check: insertion 2.297 to 2.607 ns at slow, skew 0.311 ns at slow, 0.202 typ, 0.131 fast; worst tree pin 0.116 ns at typical, none over; SRAM clocks 0.54 to 0.58 ns ahead of the register mean at slow (limit 30% of it, 0.735 ns) | own check: skew 0.758 ns at slow, 20 tree pins over 150 ps at typical |
| Electrical | Liberty's slew, capacitance, fanout | passes (sign-off, 19 of 19 items) | passes |
| Banned cells | none after the ECO | 2,332 in the final database (the ECO's to replace) | 0 |
| ECO changes | at most 12% of cell instances | the ECO on run L has not completed | 7,564 of 80,111 (9.44%) |
| Crossings | every crossing has its scheme | passes | passes |
| Routing | no overflow, no DRC | 0 router violations, antennas pass | 0 router violations, antennas pass |
| DRC, LVS | clean | DRC clean on every deck (3,643 s), LVS passes (sign-off) | DRC clean on every deck with the extra rules, LVS passes |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 85% of 30 and 70% of 20 | 17 of 17 (79 s of simulation); lines 99.9%, branches 99.7%; mutants pass, survivors 3, 90 and 100 as before | 17 of 17; coverage and mutants pass on the same RTL |
| Equivalence | final netlist equal to the synthesized one | passes, with the 546 clock-gate copies (sign-off) | passes |
| Scan | eight chains within 5%, shift through every chain | 8 x 1,578 flops, every chain shifts (own check) | every chain shifts (own check) |
| Power, IR | static IR drop at most 3% per rail; power measured on the workload | 49.20 mW at typical on the workload, of which the tree's cells 20.05 mW; IR drop 0.05% (0.58 mV) | 43.71 mW at typical on the workload, IR drop 0.05% |

Closed in this round, on the frozen database: the clock tree and the port
wires (own checks), and the utilization after the tree's area fell.
Run L's `core_clk` tree has 6,145 buffers (1,914 pads) against 9,354,
and 593 hold buffers against 890. Setup with the updated rules is
-0.333 ns against -0.312 ns on run J, with TNS -1.05 ns against -4.80 ns.

Open, with the cause in `runs/pass_7.rst` and `signoff/pending`:

* The kit-update ECO on run L, its whole sign-off with `--record` and
  `--release`, the hand-off views with `make check-handoff` and `make
  check-handoff-sdc`, the worst-path reports of both databases, the own
  checks on the ECO database and the clean rebuild of the release commit.
  The step-2 lookup of the ECO (now through the timer), the change list of
  `make eco-count` and the hand-off SDC of `make handoff` have not run on
  an ECO database; the hand-off SDC and its check ran on run K's frozen
  database (`runs/pass_7.rst`).
* Power at typical on the workload rose from 42.58 mW (run J) to
  49.20 mW (run L); the tree's own cells take 20.05 mW of it. The
  local levels use `sg13g2_buf_8` above the leaves and the 546 gate
  copies each clock a latch; neither was sized for power.
* The leaf trim pads 1,903 leaves on global routes, where the structure
  leaves a spread of 0.62 ns; routed, the spread is 0.31 ns at slow.
* `TREE_GROWTH` in `flow/config.mk` is still run F and G's 1.19; run K's
  growth was 1.09. Changing it re-runs synthesis, so it waits for the
  next change of synthesis inputs.
* The bench takes 79 s of simulation in run L's sign-off (166 s in
  release 1.0's records) against the aim of 40 s.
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
| `tests/kit_update/`, `tests/eco_count/`, `tests/handoff/` | bad-input tests of the kit update, the counting script, the hand-off check and the hand-off SDC check |
| `tests/proofs/` | equivalence proofs of surviving mutants |
| `mk/` | make rules of the ECO, the hand-off views and the proofs |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, floorplan, integration notes and design review |
| `runs/` | run table, run records, layout picture |
