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
(`runs/runs.rst`, `runs/pass_1.rst`, `runs/pass_2.rst`). Run D is the
second full pass: the frozen RTL from synthesis to GDS, a repair round on
the routed database (`make eco`), and a whole `signoff run --record` on
the result (`runs/signoff.csv`). Its verdict is SIGNOFF FAIL: routing,
drc and clocks fail, slack and electrical are open (`signoff/pending`),
and the other 23 checks pass.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 115 MHz, setup at the slow corner with OCV | -1.143 ns at sign-off, 6 endpoints (`u_bb_ctrl.bin_im_n`), 3.28 ns summed | D (sign-off) |
| Hold | met at every corner | -0.012 ns at the fast corner (6 endpoints), -0.006 ns at the slow; shift mode the same | D (sign-off) |
| Throughput | one frame in at most 2,300 core cycles | 2,172 cycles, no overrun | bench `workload` |
| Cells | about 32,000 placed (ceiling 64,000) | 71,887 standard cells routed, 1.433 mm2; size check passes on the synthesized logic | D |
| Outline | 1.6:1, long side east-west, 50% | core 2,615.0 x 1,636.7 um (1.598:1), 51.6% used by cells and macros | D |
| Banned cells | at most 600 in the frozen netlist | 2,453 at synthesis | D (`make banned`) |
| Routing | no overflow, no DRC | no overflow, 0 router violations, antenna and LVS pass; sign-off's routing rules fail: 19,262 shapes (16,140 Metal2 minimum area); they pass on run E | D (sign-off); E (partial) |
| Electrical | Liberty's slew, capacitance and fanout | 31 slew pins and 14 capacitance pins at the slow corner | D (sign-off) |
| Clock-pin slew | 150 ps at typical | 159.9 ps on one pin (`u_dl.dout[25]`), 12,626 of 12,627 within | D (sign-off) |
| IR drop, power | 3% per rail | 0.07% static drop with the supply at the pin shapes; 47.2 mW (17.5 mW clock) | D (sign-off) |
| DRC | clean | fails: 67,045 minimum-area shapes on Metal2 to Metal4, 4 width and 2 spacing shapes on Metal2, the same cause as routing; density not checked | D (sign-off) |
| Bench | every run passes, under 40 s | 12 of 12 pass, 80 s as sign-off counts them | D (sign-off) |
| Coverage | 90% of lines and branches | 99.9% of lines, 99.7% of branches, four exclusions with reasons | D (sign-off); `runs/coverage.rst` |
| Mutants | 85% of 30 and 70% of 20 caught | 28 of 30 and 18 of 20 | D (sign-off) |
| Equivalence | final netlist equal to the synthesized one and to the RTL | equiv and rtl pass (295 of 40,093 points of rtl rest on 20,000 random cycles); gate-level bench passes on both netlists | D (sign-off) |
| Kit update | closes by ECO with no banned instance | no ECO yet; run A's database with the updated RC: setup -0.679 ns at the slow corner | A (`scripts/check_update_timing.tcl`) |
| Clock tree | own limit of 0.6 ns register skew on core_clk | 0.763 ns at typical, insertion 1.51 to 2.28 ns | D (`scripts/check_clocks.tcl`) |
| Scan | eight chains within 5%, shift through every chain | 1,583 to 1,584 flops a chain, every chain shifts | `tests/scan/run.sh` on run A |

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

* Routing rules and DRC: run D's database fails sign-off's routing rules
  with 16,140 Metal2, 2,302 Metal3 and 813 Metal4 minimum-area shapes,
  5 Metal2 spacing and 2 notch shapes, and DRC with the same shapes. The
  route stage's database of the same run passes the routing rules. The
  ECO round had routed every net again in the session of its repairs,
  and the router's minimum-area patches were missing. The round now
  hands its database to the flow's own detailed routing step: run E
  (the round as it now stands, on run D's database) passes the routing
  rules. DRC has not been run on run E.
* Timing and electrical, run E (partial sign-off, `runs/pass_2.rst`):
  setup -0.346 ns on two endpoints, the worst a clock-gate enable (run
  D: -1.143 ns), hold -0.045 ns on 12 endpoints, 12 slew pins (the worst
  on SRAM `u_bb0` A_DIN, 0.708 ns against 0.595) and 1 capacitance pin. The round's buffers of
  drive 8 took run D's 31 slew and 14 capacitance pins to these.
* Clock-pin slew: one register of `u_dl` over 150 ps at typical (159.9
  ps in run D, 216.3 ps in run E); the ECO round copies clock buffers
  only above 180 ps at the slow corner.
* Run E has not had a whole sign-off; run D's is the recorded one.
* The banned-cell count of 2,453 is over the budget of 600.
* The design is about twice the planned cell count. The state ring holds
  7,700 of the 12,667 flops, and the number of channels moves the count
  by only about 250 cells a channel, so 32 channels are kept.
* The bench takes 80 s in sign-off against the aim of 40 s.
* Mutants 3 (`reg_bank` coef_ack), 15 (a state-ring bit), 90
  (`sync_corr` d_energy reset) and 100 (`dopp_est` finish) survive in run
  D's draw, so 28 of 30 and 18 of 20 are caught. They have no better
  test yet.
* The own clock check fails on core_clk's register skew (0.763 ns
  against 0.6) and on clock-tree pins over 150 ps, the worst 273 ps at
  the input of a clock-buffer copy that the ECO round placed.
* The VDL Mode 2 sync sequence and Gray map are used as the plan gives
  them and have not been checked against the text of the standard.
* The kit update's ECO has not been started. `scripts/kit_update.py`
  generates the updated kit, and the own checks time a database with it.
* Run D's sign-off ran in a separate checkout outside the project's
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
