# vdl2_demod

A 32-channel VDL Mode 2 D8PSK burst demodulator for the IHP SG13G2 kit at
115 MHz. It splits 0.8 MS/s complex samples into 32 channels of 25 kHz
(136.200 to 136.975 MHz) with a 2x-oversampled polyphase filter bank, finds
each burst by its synchronization sequence, rereads the burst from its start
with the measured Doppler removed, and sends one 32-bit word per decided
symbol. A 128-bit capture stream passes through with a latency of two core
cycles. The block is flat, with seven single-port SRAMs.

![placed design](runs/place.png)

The block is **not signed off**. The figures below come from the runs named
in the last column, on the commit given under Status.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 115 MHz, setup at the slow corner with OCV | +0.14 ns worst slack at placement; -0.226 ns after the clock tree and global route | run 7; R1 |
| Hold | met at the fast corner | repaired at global route with 30 ps margin, not yet signed off | R1 |
| Throughput | one frame in at most 2,300 core cycles | 2,172 cycles, no overrun | bench `workload` |
| Cells | about 32,000 placed (ceiling 64,000) | 66,575 placed, 12,667 flops | run 7 |
| Outline | 1.6:1, long side east-west, 50% | core 2,659.7 x 1,663.2 um, 46.9% placed (49.2% with the tree's share) | run 7 |
| Banned cells | at most 600 in the frozen netlist | 1,651 at synthesis | run 7 |
| Routing | no overflow, no DRC | no global-route overflow; detailed route with 0 router violations, antennas and DRC not checked | R1, R1b |
| IR drop | 3% per rail | not run | |
| DRC, LVS | clean | not run | |
| Bench | every run passes, under 40 s | 11 of 11 pass, 43.7 s one after another, 48 to 76 s as sign-off counts them | `tb/run.sh` and CI clones |
| Mutants | 85% of 30 and 70% of 20 caught | 29 of 30 and 18 of 20 | mutant check of the CI clone |

## Status

The RTL, the reference model, the testbench and the flow up to the placed
database are complete at full size, with 32 demodulated channels. CI
(`.ci/run`) runs the test command above with the mutant check, the flow
through global placement with its checks, sign-off's early checks on the
placed database and the floorplan check.

Open items, each with its figure in `signoff/pending` where it is a
check's miss:

* The clock tree, routing, GDS and the full `signoff run` are not yet
  part of the flow's make targets. A trial on a copy reached a detailed
  route with no router violations (`runs/route_trial.rst`), but nothing
  after it was run.
* The banned-cell count of 1,651 is over the budget of 600.
* The design is about twice the planned cell count. The state ring holds
  7,700 of the 12,667 flops, and the number of channels moves the count
  by only about 250 cells a channel, so 32 channels are kept.
* The bench takes 44 to 76 s against the aim of 40 s.
* Mutants 3 (reg_bank), 90 (sync_corr) and 100 (dopp_est) survive. Reading the RTL suggests that no port shows them, but no proof has been run.
* The VDL Mode 2 sync sequence and Gray map are used as the plan gives
  them and have not been checked against the text of the standard.
* The kit update and its ECO have not been started.

The figures above come from commit 7cf8ab3 and its placed run, and from
the runs named in `runs/runs.rst`. The RTL is not frozen yet.

## Use

The test command, which CI runs through `.ci/run`:

    signoff run signoff/vdl2_demod.toml --only lock,design,bench

`signoff` is the project's sign-off tool and is required. OpenROAD-flow-scripts
(in `$FLOW_HOME`), the IHP SG13G2 PDK (in `$PDK_ROOT`), Yosys, Verilator,
Icarus Verilog and Python 3 are required as well.

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | the flow up to the placed database in `build/flow/` |
| `make ci-flow` | synthesis to global placement with the placed-design checks |
| `make banned` | count of instances of the cells that the kit update bans |
| `make check-floorplan` | floorplan, pin, macro, layer and scan targets on the placed design |
| `make signoff-early` | sign-off's early checks on the placed database |
| `make xcheck` | four-state reset simulation in Icarus |
| `make model` | the reference model's own checks |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of the block, one module per file |
| `tb/` | top-level testbench |
| `model/` | bit-exact reference model, burst transmitter and case generator |
| `tests/cases/` | generated stimulus and expected words (from `model/gen_cases.py`) |
| `tests/engine/`, `tests/channelizer/`, `tests/xcheck/` | unit benches and the four-state check |
| `constraints/` | SDC of the modes func and shift |
| `flow/` | flow settings and hook scripts over ORFS |
| `scripts/` | checks of the placed design and the banned-cell count |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, floorplan, integration notes and design review |
| `runs/` | run table, run records, layout picture |
