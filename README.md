# vdl2_demod

A 32-channel VDL Mode 2 D8PSK burst demodulator for the IHP SG13G2 kit at
115 MHz. It splits 0.8 MS/s complex samples into 32 channels of 25 kHz
(136.200 to 136.975 MHz) with a 2x-oversampled polyphase filter bank, finds
each burst by its synchronization sequence, rereads the burst from its start
with the measured Doppler removed, and sends one 32-bit word per decided
symbol. A 128-bit capture stream passes through with a latency of two core
cycles. The block is flat, with seven single-port SRAMs.

![routed design](runs/routed.png)

The block is **not signed off**, and the RTL is **not frozen**. The
figures below come from the runs named in the last column (`runs/runs.rst`
and `runs/pass_1.rst`). Run A is the first full pass to GDS with a whole
`signoff run` on it; run C repeats the flow with the fixes that run A
called for.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 115 MHz, setup at the slow corner with OCV | -0.532 ns at sign-off (23 endpoints); -1.243 ns at sign-off after the fixes, on a clock gate's enable (11 endpoints) | A; C (sign-off, timing only) |
| Hold | met at every corner | -0.072 ns in func (95 endpoints at the fast corner); -1.95 ns in shift on functional inputs of synchronizers | A (sign-off) |
| Throughput | one frame in at most 2,300 core cycles | 2,172 cycles, no overrun | bench `workload` |
| Cells | about 32,000 placed (ceiling 64,000) | 78,887 standard cells routed; 62,110 placed with Booth multipliers | A; C |
| Outline | 1.6:1, long side east-west, 50% | core 2,659.7 x 1,663.2 um, 51.6% used by cells and macros | A |
| Banned cells | at most 600 in the frozen netlist | 1,784 at synthesis; 2,666 with Booth multipliers | A; C |
| Routing | no overflow, no DRC | no overflow, 0 router violations, antenna and routing checks pass, LVS passes | A (sign-off) |
| Electrical | Liberty's slew, capacitance and fanout | 54 slew and 8 capacitance misses at the slow corner; clock-pin slew 247 ps at typical on 30 pins | A (sign-off) |
| IR drop, power | 3% per rail | not measured: the workload fails on run A's final netlist | A (sign-off) |
| DRC | clean | not reported when this README was written | A (sign-off) |
| Bench | every run passes, under 40 s | 11 of 12 pass (`apb` fails on an RTL fault), 62 s as sign-off counts them | sign-off, last commit |
| Coverage | 90% of lines and branches | 99.6% of lines, 98.5% of branches with the first 11 runs; not measurable while `apb` fails | A (sign-off); `runs/coverage.rst` |
| Mutants | 85% of 30 and 70% of 20 caught | 28 of 30 and 18 of 20 | A (sign-off) |
| Kit update | closes by ECO with no banned instance | updated RC alone: setup -0.679 ns at the slow corner (-0.113 ns with the original RC, flow extraction); 1,498 banned instances in the database; no ECO yet | A (`scripts/check_update_timing.tcl`) |
| Clock tree | own limit of 0.6 ns full-tree skew on core_clk | 0.943 ns at the slow corner, insertion 2.4 to 3.3 ns | A (`scripts/check_clocks.tcl`) |
| Scan | eight chains within 5%, shift through every chain | 1,583 to 1,584 flops a chain, every chain shifts | `tests/scan/run.sh` on run A |

## Status

The RTL, the reference model, the testbench and the flow from synthesis to
GDS are complete at full size. `make signoff` runs the flow, the hand-off
views, the whole `signoff run` and then the project's own scripts
(`scripts/own_checks.sh`). CI (`.ci/run`) runs the test command below with
the mutant check, the flow through global placement with its checks,
sign-off's early checks on the placed database and the floorplan check.

Open items, each with its figure in `signoff/pending` where it is a
check's miss:

* Run A's sign-off fails crossings, equiv, rtl, gatesim, power and ir
  because the flow hung two SRAMs on clock leaves of other domains or
  gated branches. The flow is fixed: on run C, equiv, crossings and
  structure pass. The other checks have not yet run on run C.
* The bench run `apb` fails on an RTL fault: after an APB reset that cuts
  a coefficient write held for the filter window, `reg_bank` takes the
  late acknowledge for the next transfer, which returns stale data. While
  it fails, coverage and mutants cannot be measured (99.6% of lines and
  98.5% of branches with the eleven earlier runs; `runs/coverage.rst`).
* Clock-gate enables miss setup by up to 1.24 ns on run C, because the
  gates' own tree arrives about 1 ns before the registers' leaves.
* Setup and hold misses at sign-off, shift-mode hold on synchronizer
  inputs, slew and capacitance after detailed routing, and clock-pin slew
  over 150 ps: no repair or ECO stage after detailed routing exists yet.
* The `rtl` check reports 32 registers of `u_demod_dp.cz` and `apb_pready`
  as different from the RTL. This has not been read yet.
* The banned-cell count of 2,666 (1,784 before Booth mapping) is over the budget of 600.
* The design is about twice the planned cell count. The state ring holds
  7,700 of the 12,667 flops, and the number of channels moves the count
  by only about 250 cells a channel, so 32 channels are kept.
* The bench takes 59 s against the aim of 40 s.
* In run A's draw, mutants 3 (reg_bank coef_ack), 15 (a state-ring bit), 90 (sync_corr d_energy reset) and 111 (pfb_fft branch_pending) survive, so 28 of 30 and 18 of 20 are caught. They have no better test yet.
* The VDL Mode 2 sync sequence and Gray map are used as the plan gives
  them and have not been checked against the text of the standard.
* The kit update's ECO has not been started. `scripts/kit_update.py`
  generates the updated kit, and the own checks time a database with it.

## Use

The test command, which CI runs through `.ci/run`:

    signoff run signoff/vdl2_demod.toml --only lock,design,bench,coverage

`signoff` is the project's sign-off tool and is required. OpenROAD-flow-scripts
(in `$FLOW_HOME`), the IHP SG13G2 PDK (in `$PDK_ROOT`), Yosys, Verilator,
Icarus Verilog and Python 3 are required as well.

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make finish` | the flow stages, each redone when its inputs' content changes, results in `build/flow/`; `make eco` is the repair round on the routed database (`flow/eco.tcl`) |
| `make handoff` | GDS, LEF, Liberty at each corner, SPEF, netlist and SDC in `build/flow/handoff/` |
| `make signoff` | everything above, the whole `signoff run`, then the project's own scripts |
| `make own-checks` | the project's own scripts on the final database |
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
| `scripts/` | own checks of the placed and final design, kit update, hand-off, banned-cell count |
| `tests/scan/` | scan shift simulation of a gate-level netlist |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, floorplan, integration notes and design review |
| `runs/` | run table, run records, layout picture |
