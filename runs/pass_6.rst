Pass 6: SRAM outputs buffered by the route repair
=================================================

Run J takes run I's database up to the route stage (run H's synthesis
and floorplan, run I's placement, tree, global and detailed routes, all
unchanged) and runs the route repair of commit 870a314 and the finishing
stage again, at 12 threads. The one change is at the cause of run I's
open electrical check.

SRAM outputs
------------

Run I's sign-off found two SRAM outputs over their 64 fF limit at slow:
``u_bb3`` A_DOUT[57] at 75.7 fF and ``u_bb2`` A_DOUT[22] at 65.7 fF. The
flow's own extraction of run I's final database, read with the slow
corner's 1.12, gives the same two figures. Both nets have the same two
pins and the same cells at the same places before and after the route
repair, so the repair did not touch them. Their wires changed all the
same. SRAM pins lie off the routing grid, and a kept wire whose end on
such a pin sits next to a turn is one that the router would misread;
the repair routes those again (``flow/kept_wires.tcl``, 1,718 wires in
run I's repair, besides the nets it touched). On the routed database
before the repair, ``wire_unreadable`` holds for all 356 SRAM output
nets that have a wire and for 1,650 of the 1,655 SRAM input nets, so
every SRAM output is routed again in each round.

Every SRAM output (368 of them) was extracted before the repair (the
repair's own extraction of ``5_3_fillcell.odb``) and after it (the final
database):

==========================  ===========  ==========  =====================
Output (run I)              Before (fF)  After (fF)  Farthest load (um)
==========================  ===========  ==========  =====================
``u_bb3`` A_DOUT[57]        45.3         75.7        279.3
``u_bb2`` A_DOUT[7]         37.8         51.9        286.0
``u_bb1`` A_DOUT[63]        46.7         59.6        274.9
``u_bb2`` A_DOUT[22]        58.5         65.7        248.0
``u_bb1`` A_DOUT[38]        59.7         63.6        263.3
==========================  ===========  ==========  =====================

Fifteen outputs grew by more than 5 fF and six by more than 10 fF; 29
shrank by more than 5 fF. Before the repair the loads ran up to 0.24 fF
per um of distance from pin to farthest load, and 11 outputs were over
the limit; the repair buffered those that its report of the extraction
showed over (10 capacitance pins). It buffered nothing that was under
the limit, whatever its length, and a wire routed again can come back
30 fF longer.

The route repair now gives every SRAM output whose load is over half the
limit (32 fF), or whose farthest load is more than 150 um away, a buffer
of drive 4 just outside the macro edge, which leaves the long wire on the
buffer. On run I's routed database that is 133 outputs, 10 of which the
step for nets over their limit buffers first.

Route repair and routing
------------------------

The route repair of commit 870a314 on run I's routed database::

    repair: [64 s] before: setup -0.174 ns (8 endpoints), hold -0.297 ns (825 endpoints), slew 15, capacitance 10
    repair: [82 s] 15 nets over their slew or capacitance limit: 0 port buffers made drive 8, 15 buffers of drive 8 inserted
    repair: [82 s] 74 SRAM inputs over 0.45 ns buffered at the macro edge
    repair: [82 s] 123 SRAM outputs over 32.0 fF or with a load over 150.0 um away buffered at the macro edge
    repair: [441 s] after the second pass: setup 0.305 ns (0 endpoints), hold 0.100 ns (0 endpoints), slew 0, capacitance 0
    repair: [455 s] 7358 cells added, resized or moved; 14392 nets to route again
    repair: [471 s] reroute touched: 1607 more wires destroyed for detailed routing

Detailed routing ended with 0 violations in 25 minutes, and one antenna
round with 86 diodes left no antenna violation. The final database holds
51% of the core by the flow's report.

A first ``signoff run --only electrical,slack`` on the final database
passed both checks; electrical failed only on the pending row of run I,
which was then removed::

    fail pending/*: nothing fails under the pending row vdl2_demod:electrical:*: remove the row
    PASS  slack        36 of 36 items passed, 362 s
    figures: period_ns=8.695 setup_slack_ns=0.25811 hold_slack_ns=0.085018

Run J, sign-off
---------------

``signoff run --record`` ran on run J's final database at eight cores,
with the electrical pending row removed. The verdict line::

    SIGNOFF PASS vdl2_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

===========  ========  ==========================================================
Check        Verdict   Figure
===========  ========  ==========================================================
design       PASS      14 of 14
bench        PASS      17 of 17, 166 s of simulation
coverage     PASS      7 of 7; lines 99.9%, branches 99.7%
mutants      PASS      96.7% and 90.0%; survivors 3, 90 and 100 (proved
                       equivalent by make proofs)
size         PASS      2 of 2
structure    PASS      four listed lockup latches, two listed unread inputs
equiv        PASS      compared with scan_en = 0
rtl          PASS      7 of 7
gatesim      PASS      24 of 24
crossings    PASS      9 of 9
placement    PASS      3 of 3; 80,332 cells, 50.5% of the core
grid         PASS      7 of 7
macros       PASS      19 of 19
antenna      PASS      0 nets
routing      PASS      6 of 6, 0 router violations
parasitics   PASS      3 of 3
corners      PASS      12 of 12
sdc          PASS      24 of 24
constrained  PASS      19 of 19
exceptions   PASS      3 of 3
clocks       PASS      22 of 22; tree slew 120.2 ps at typical; port
                       register skew 0.309 ns at slow (core_clk)
slack        PASS      36 of 36; setup +0.258 ns at slow, hold +0.085 ns at
                       fast
electrical   PASS      19 of 19; worst capacitance 270.7 fF of 300 at slow
                       (place30178), worst SRAM output 31.5 fF of 64 at
                       typical (u_bb0 A_DOUT[6])
power        PASS      42.58 mW at typical on the workload
ir           PASS      2 of 2, 0.05%
lvs          PASS      13 of 13
drc          PASS      3 of 3, every deck with the extra rules (5,705 s)
goals        PASS      3 of 3
===========  ========  ==========================================================

``runs/signoff.csv`` holds the run's 14 figures.

The worst setup path at slow, func mode::

    u_demod_dp.lane0_a[8]$_DFFE_PP_/Q to u_demod_dp.lane0_lo[24]$_DFF_P_/D: +0.258 ns

The worst hold path at fast is a scan step between two entries of the
state ring::

    u_chan_state.g_entry[10].demod_q[68]$_DFF_PN0_/Q to u_chan_state.g_entry[21].demod_q[97]$_DFF_PN0_/SCD: +0.085 ns

``signoff run --release`` on the same database, at six cores, leaves out
the kit's extra DRC rules (a release of over 10,000 cells) and compares
the figures with ``runs/signoff.csv``::

    SIGNOFF PASS vdl2_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults

DRC took 2,380 s there and the record check passed 16 of 16.

Own checks on the final database
--------------------------------

``OWN_DATABASE=frozen scripts/own_checks.sh`` at three threads: 6 passed,
4 failed, 2 reported. The route repair left the tree and the port
registers as in run I, and the clock and port-wire figures are run I's
within a picosecond:

===========================  ==========================================
Check                        Result
===========================  ==========================================
scan shift                   PASS, 8 chains of 1,578 flops
four-state reset             PASS
layout                       FAIL, port wires of cap_out (210.3 um) and
                             sym (159.9 um) over 150 um; the rest passes
clocks func slow             FAIL, core_clk skew 0.747 ns (4.386 to
                             5.133 ns)
clocks func typ              FAIL, 18 tree pins over 150 ps, worst
                             0.310 ns at ctree_core_clk_1333/A
clocks func fast             PASS
clocks shift slow, fast      PASS
clocks shift typ             FAIL, the same 18 pins
kit update                   PASS
updated-RC timing, slow      REPORT, setup -0.312 ns (TNS -4.797 ns),
                             hold +0.129 ns, 2,328 banned instances
updated-RC timing, fast      REPORT, setup +3.442 ns, hold +0.072 ns
===========================  ==========================================

Sign-off's clock check (tree slew at typical of the clock pins of
registers, 120.2 ps) passes where the own check (every tree pin, the
buffers' inputs among them) fails.
