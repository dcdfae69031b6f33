# vdl2_demod

A 32-channel VDL Mode 2 D8PSK burst demodulator for the IHP SG13G2 kit at
115 MHz. It splits 0.8 MS/s complex samples into 32 channels of 25 kHz
(136.200 to 136.975 MHz) with a 2x-oversampled polyphase filter bank, finds
each burst by its synchronization sequence, rereads the burst from its start
with the measured Doppler removed, and sends one 32-bit word per decided
symbol. A 128-bit capture stream passes through with a latency of two core
cycles. The block is flat, with seven single-port SRAMs.

![routed design](runs/routed.png)

The block is **not signed off**. The **RTL is frozen** at commit
ebad7c1 (below). The figures come from the runs named in the last column
(`runs/runs.rst`, `runs/pass_1.rst`, `runs/pass_2.rst`, `runs/pass_3.rst`).
Run F rebuilt the frozen RTL from synthesis to detailed routing on a new
machine, and run G is the repair round of this commit (`make eco`) on
run F's routed database, finished to GDS, with a whole `signoff run
--record` on the result. In run G, setup and hold pass in both modes at
every corner and the routing rules pass. One capacitance pin and seven
clock pins stay open (`signoff/pending`). DRC had not finished when this
was written (below).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 115 MHz, setup at the slow corner with OCV | +0.161 ns at sign-off (`u_fft.dout[28]` to `u_bb_ctrl.bin_re_n[27]`), under the plan's 0.3 ns margin | G (sign-off) |
| Hold | met at every corner | +0.019 ns at the fast corner, func and shift | G (sign-off) |
| Throughput | one frame in at most 2,300 core cycles | 2,172 cycles, no overrun | bench `workload` |
| Cells | about 32,000 placed (ceiling 64,000) | 75,420 standard cells routed, 1.491 mm2; size check passes on the synthesized logic | G |
| Outline | 1.6:1, long side east-west, 50% | core 2,615.0 x 1,636.7 um (1.598:1), 53.0% used by cells and macros | G |
| Banned cells | at most 600 in the frozen netlist | 2,453 at synthesis, 2,326 in the final database | F (`make banned`), G |
| Routing | no overflow, no DRC | no overflow, 0 router violations; routing rules, antenna and LVS pass | G (sign-off) |
| Electrical | Liberty's slew, capacitance and fanout | no slew miss; 1 capacitance pin at the slow corner (335.1 fF against 300 on a drive-1 port buffer) | G (sign-off) |
| Clock-pin slew | 150 ps at typical | 296.4 ps on `u_dl.dout[25]`, 7 of 12,627 pins over | G (sign-off) |
| IR drop, power | 3% per rail | 0.07% static drop on VDD with the supply at the pin shapes; power check passes (47.2 mW in run D) | G (sign-off); D |
| DRC | clean | six of the nine decks finished with no shape; the three others were still running (run D failed on 67,045 minimum-area shapes) | G (sign-off, unfinished) |
| Bench | every run passes, under 40 s | 12 of 12 pass; 174 s as sign-off counted them beside other runs (80 s in run D) | G (sign-off) |
| Coverage | 90% of lines and branches | check passes, four exclusions with reasons (99.9% of lines, 99.7% of branches in run D) | G (sign-off); D; `runs/coverage.rst` |
| Mutants | 85% of 30 and 70% of 20 caught | 28 of 30 and 18 of 20 | G (sign-off) |
| Equivalence | final netlist equal to the synthesized one and to the RTL | equiv and rtl pass (295 of 40,093 points of rtl rest on 20,000 random cycles); gate-level bench passes on both netlists | G (sign-off) |
| Kit update | closes by ECO with no banned instance | no ECO yet; run G's database with the updated RC: setup +0.062 ns at slow, hold -0.022 ns at fast, 2,326 banned instances | G (`scripts/check_update_timing.tcl`) |
| Clock tree | own limit of 0.6 ns register skew on core_clk | 0.798 ns at typical (1.258 ns at slow), insertion 1.53 to 2.32 ns at typical | G (`scripts/check_clocks.tcl`) |
| Scan | eight chains within 5%, shift through every chain | every chain shifts on run G's final netlist | G (`tests/scan/run.sh`) |

## RTL freeze

The RTL is frozen at commit ebad7c1, the RTL of run D. Its last changes
each had a reason from a failing test or a report: the state ring's clock
gate per entry (run A's trial tree) and `reg_bank`'s handling of a
coefficient access that an APB reset cuts (bench run `apb`). Later RTL
changes need such a reason too. Coverage is measured in CI from here on.

Areas of run D for the outline:

| Item | Figure |
|---|---|
| Standard cells, routed (fill left out) | 1.433 mm2 (71,887 cells) |
| Macros (seven SRAMs) | 0.776 mm2 |
| Core at 50% and 1.6:1 | 4.418 mm2: 2,658.6 x 1,661.6 um |
| Die, with the 10 um margin | 2,678.6 x 1,681.6 um |
| Core and die of run D | 2,615.0 x 1,636.7 um (51.6%), die 2,635.2 x 1,659.4 um |

## Status

The RTL, the reference model, the testbench and the flow from synthesis to
GDS are complete at full size. `make signoff` runs the flow, the ECO
round, the hand-off views, the whole `signoff run` and then the project's
own scripts (`scripts/own_checks.sh`). CI (`.ci/run`) runs the test
command below with the mutant check, the flow through global placement
with its checks, sign-off's early checks on the placed database and the
floorplan check.

Open items, each with its figure in `signoff/pending` where it is a
check's miss:

* Clock-pin slew: seven core_clk pins over 150 ps at typical, the worst
  296.4 ps on `u_dl.dout[25]`. Its net's driver stands 560 um from both
  of its loads, and the ECO round's split of a net's far loads to a copy
  does not shorten such a net.
* Capacitance: one drive-1 port buffer (`output5276`, `cap_out_data[17]`)
  placed beside its register, 1.3 mm from its pin.
* DRC: run G's whole sign-off had not ended when this was written. Six
  of its nine DRC decks had finished with no shape, and its record
  (`runs/signoff.csv`, still run D's) had not been written.
* Setup slack of +0.161 ns is under the plan's 0.3 ns margin for the
  frozen design, and hold has 19 ps at the fast corner.
* The ECO round of run G ran with its clock wires kept; the router
  stopped on one of them, so they were destroyed by a one-off command
  before the flow's routing step, which is what the script's default now
  does. The committed round has not run end to end in that form.
* The banned-cell count of 2,453 is over the budget of 600.
* The design is about twice the planned cell count. The state ring holds
  7,700 of the 12,667 flops, and the number of channels moves the count
  by only about 250 cells a channel, so 32 channels are kept.
* The bench takes 80 s in sign-off (run D) against the aim of 40 s.
* Mutants 3 (`reg_bank` coef_ack), 15 (a state-ring bit), 90
  (`sync_corr` d_energy reset) and 100 (`dopp_est` finish) survive in run
  G's draw, so 28 of 30 and 18 of 20 are caught. They have no better
  test yet.
* The own clock check fails on core_clk's register skew (0.798 ns at
  typical, 1.258 ns at slow, against 0.6) and on 20 clock-tree pins over
  150 ps at typical, the worst 297 ps at the input of
  `clkbuf_leaf_115_core_clk_regs`, on the same net as `u_dl.dout[25]`.
* The VDL Mode 2 sync sequence and Gray map are used as the plan gives
  them and have not been checked against the text of the standard.
* The kit update's ECO has not been started. `scripts/kit_update.py`
  generates the updated kit, and the own checks time a database with it.
* Run G's sign-off ran in a separate checkout outside the project's
  usual place, so its lock check had nothing to compare (N/A); the lock
  check passes in this checkout.

## Use

The test command, which CI runs through `.ci/run`:

    signoff run signoff/vdl2_demod.toml --only lock,design,bench,coverage

`signoff` is the project's sign-off tool and is required. OpenROAD-flow-scripts
(in `$FLOW_HOME`), the IHP SG13G2 PDK (in `$PDK_ROOT`), Yosys, Verilator,
Icarus Verilog and Python 3 are required as well.

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make repair`, `make finish` | the flow stages, each redone when its inputs' content changes, results in `build/flow/`; `make repair` is the route repair on the routed database (`flow/route_repair.tcl`) |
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
