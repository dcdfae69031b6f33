Pass 5: scan order, gate buffers and a route repair that keeps the wires
=========================================================================

Run I rebuilds the frozen RTL (ebad7c1) from placement, on run H's
synthesis and floorplan, with three changes at the causes that run H's
sign-off and own checks gave:

* The scan stitching (``flow/scan_stitch.tcl``) starts and ends every
  chain on a core flop, walks the core flops from the north-east corner
  where the scan ports are, and puts each synchronizer's first stage
  immediately before its second stage.
* The clock tree (``flow/clock_tree.tcl``) gives each clock gate a single
  buffer beside it, and puts repeaters on edges over 300 um instead of
  500 um.
* The route repair (``flow/route_repair.tcl``) no longer edits the clock
  tree, extracts in a session of its own, and keeps every wire that it
  did not touch.

Placement ran at 8 threads. The stages after it ran at the thread counts
given below.

Scan order
----------

Run H's worst setup path was ``scan_in[0]`` into the first flop of chain 0,
a sample-clock flop in the west port band 2.5 mm from the pin, and its
crossing miss was a lockup latch after ``u_apb_rst_sync.chain[0]``. The
stitching now builds the chains from three lists (core, sample and APB
flops, each walked in rows of 100 um from the north-east corner), puts
the sample flops in the middle of chain 0 and the APB flops in the middle
of chain 4, and never ends a run of core flops between a first stage and
its second stage. Each of the 22 first stages was seen to drive only its
second stage (D and SCD) in a trial on run H's floorplan. Run I's
placement log::

    scan: 12624 flops in 8 chains (1578 1578 1578 1578 1578 1578 1578 1578), 4 lockup latches

Clock tree
----------

Run H's tree was balanced to 0.18 ns on global routes, but its routed
skew at slow was 0.704 ns before the route repair. We timed run H's
global-route database (``5_1_grt.odb``, routed again globally) and its
detailed routes (extracted, before the repair) at the slow corner, and
compared the arrival at every register and tree buffer:

* Inside a leaf net the two agree to 0.6 ps (standard deviation), so the
  differences come from the upper levels.
* Arrivals after routing were 0.1 ns early on average in the west third
  of the core and up to 0.44 ns late in the centre and east.
* The largest steps were at the drive-1 clock gates (up to 0.17 ns earlier
  when routed, on gates driving four loads over their registers' spread),
  and on nets of the upper levels with loads up to 800 um apart (up to
  0.15 ns later).

Each gate now drives one buffer beside it, and edges over 300 um get
repeaters. The global-route database itself already spread the sinks
from 4.58 to 4.90 ns, against 4.65 to 4.83 ns at the end of the tree step,
because the routing stage routes the design again after its repairs.

SRAM clocks
-----------

The first tree of run I (gate buffers and 300 um edges, SRAM clock pins
among the registers) went through global routing, where the stage's hold
repair did not converge. It inserted about 1,600 buffers while the worst
endpoint stayed at -0.493 ns and the total at -14.3 ns::

     1640 |       0 |    1529 |            0 |    +1.2% |  -0.493 | -14.303 | u_fft.u_macro/A_DIN[25]

The run was stopped there. On the tree step's database, timed on global
routes at the fast corner, the path is::

    1.803 ^ u_pfb_fft.write_data[25]$_SDFF_PP0_/CLK (sg13g2_sdfrbpq_1)
    1.957 ^ u_fft.u_macro/A_DIN[25] (RM_IHPSG13_1P_64x64_c2_bm_bist)
    2.052 ^ u_fft.u_macro/A_CLK, slew 0.343 ns behind a buf_4 with 194 fF
    0.412   library hold time
   -0.474   slack (VIOLATED)

The SRAM holds its inputs about 0.41 ns after the clock at the fast
corner whatever the slews (0.36 to 0.48 ns in its table), and its clock
pin arrived 0.25 ns after the launching register's. The same path at the
slow corner has 8.67 ns of setup slack, and the read paths out of the
SRAMs are the ones that bind setup. The tree therefore gives each SRAM
clock pin a drive-8 buffer of its own, joins it six levels up, and leaves
it 1.0 ns early at slow, which moves both hold at the SRAM inputs and
setup on the read paths the right way.

Route repair
------------

Run H's route repair destroyed every wire and routed the design again,
because an earlier version that kept wires stopped with DRT-1010. The
cause of that error was found in the kit-update ECO: ``extract_parasitics``
rewrites the wires and drops the router's minimum-area patches, and
a kept wire whose extension point sits next to a turn is misread by the
router. The route repair now extracts in a session of its own, keeps
every wire that it did not touch, routes again only touched nets and
kept wires that the router would misread (``flow/kept_wires.tcl``), and
leaves the clock tree alone.

A trial of commit 68066f8's repair on run H's routed database, at three
threads, in a work folder of its own::

    repair: [88 s] before: setup -0.876 ns (2 endpoints), hold -0.227 ns (822 endpoints), slew 9, capacitance 12
    repair: [635 s] after the second pass: setup -0.876 ns (1 endpoints), hold 0.100 ns (0 endpoints), slew 0, capacitance 0
    repair: [659 s] 7342 cells added, resized or moved; 14307 nets to route again
    repair: [684 s] reroute touched: 1781 more wires destroyed for detailed routing

Detailed routing ended with 0 violations in 55 minutes, with no DRT-1010,
and one antenna round (56 diodes) left no antenna violation. The setup
endpoint is run H's scan input path. The own clock check at slow on the
result:

==============================  ===========================  =========
Database (run H)                core_clk registers, slow     Skew
==============================  ===========================  =========
Routed, before the repair       4.098 to 4.802 ns            0.704 ns
Old repair (every net again)    3.920 to 4.852 ns            0.933 ns
New repair (touched nets)       4.107 to 4.819 ns            0.712 ns
==============================  ===========================  =========

Run I, tree to final database
-----------------------------

The tree step of commit 09dee8a ran on run I's placement at 8 threads in
560 s, with 9,354 tree buffers. Its last pass, on global routes at slow:

==========================  ==========================================
Sinks                       Arrival at slow, global routes
==========================  ==========================================
core_clk registers          5.039 to 5.195 ns
SRAM clock pins             4.066 to 4.162 ns
smp_clk registers           1.818 to 1.916 ns
apb_clk registers           0.750 to 0.793 ns
==========================  ==========================================

Register insertion rose by about 0.45 ns over the first tree of run I
(4.549 to 4.744 ns), because the SRAM branches, counted 1.0 ns late,
set the balancing target. The routing stage's repair then converged:
setup -0.09 ns (TNS -0.40 ns) and no hold miss on its own global routes,
with 890 hold buffers, and no overflow. Detailed routing ended with 0
violations, and one antenna round left none.

The route repair of commit 364c52d (12 threads)::

    repair: [52 s] before: setup -0.174 ns (8 endpoints), hold -0.297 ns (825 endpoints), slew 15, capacitance 10
    repair: [408 s] after the second pass: setup 0.305 ns (0 endpoints), hold 0.100 ns (0 endpoints), slew 0, capacitance 0
    repair: [421 s] 7247 cells added, resized or moved; 14170 nets to route again
    repair: [436 s] reroute touched: 1718 more wires destroyed for detailed routing

Its first run (commit 68066f8) was stopped in detailed routing, because
its own report after the round still showed six pins at 4.2 ns of slew.
They are the loads of one net from the north-east corner to the
synchronizers' bypass gates in the south-west, which scan_mode's case
analysis holds constant, so ``repair_design`` passed over it. The repair
now lifts that constant while ``repair_design`` runs. Detailed routing of
the repaired database ended with 0 violations, and an antenna round with
85 diodes left none. The final database holds 50% of the core.

Own clock check on the repaired database (``5_route.odb``):

=========  ========================  ========  ====================================
Corner     core_clk registers        Skew      SRAM clock pins, ahead of the mean
=========  ========================  ========  ====================================
slow       4.387 to 5.134 ns         0.747 ns  0.907 to 1.202 ns
typ        2.783 to 3.246 ns         0.463 ns  0.578 to 0.733 ns
fast       1.885 to 2.191 ns         0.306 ns  0.382 to 0.472 ns
=========  ========================  ========  ====================================

At typical, 18 tree pins are over 150 ps, the worst 0.310 ns at
``ctree_core_clk_1333/A``, and two are clock gates' outputs
(``u_chan_state.g_entry[29].u_gate.u_cell/GCLK``, 0.308 ns), which now
drive one buffer each. The slow corner still misses the 0.6 ns limit.

Run I, sign-off
---------------

``signoff run --record`` ran on run I's final database at ten cores, with
the pending rows for slack, crossings, antenna and DRC removed beforehand,
because a first start of the same run (stopped after eight minutes) had
passed the first three with only those rows failing.

The verdict line::

    SIGNOFF OPEN vdl2_demod (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

===========  ========  ==========================================================
Check        Verdict   Figure
===========  ========  ==========================================================
design       PASS      14 of 14
bench        PASS      17 of 17, 148 s
coverage     PASS      7 of 7, four exclusions with reasons
mutants      PASS      survivors 3, 90 and 100 (proved equivalent by make proofs)
size         PASS
structure    PASS      four listed lockup latches, two listed unread inputs
equiv        PASS      compared with scan_en = 0
rtl          PASS      7 of 7
gatesim      PASS      24 of 24
crossings    PASS      9 of 9
placement    PASS
grid         PASS      7 of 7
macros       PASS      19 of 19
antenna      PASS
routing      PASS      6 of 6
parasitics   PASS
corners      PASS      12 of 12
sdc          PASS      24 of 24
constrained  PASS      19 of 19
exceptions   PASS      3 of 3
clocks       PASS      22 of 22
slack        PASS      36 of 36; setup +0.247 ns at slow, hold +0.088 ns at fast
electrical   OPEN      2 capacitance pins at slow, 1 at typical (SRAM outputs)
power        PASS      42.6 mW
ir           PASS      2 of 2
lvs          PASS      13 of 13
drc          PASS      3 of 3, every deck finished (6,368 s)
goals        PASS      3 of 3
===========  ========  ==========================================================

``runs/signoff.csv`` holds the run's 14 figures.

The worst setup path at slow, in func mode, is inside the demodulator
datapath::

    5.2620 ^ u_demod_dp.lane1_b[2]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_2)
    5.7490 v u_demod_dp.lane1_b[2]$_DFFE_PP_/Q (sg13g2_sdfrbpq_2)
    ...
             u_demod_dp.lane1_lo[27]$_DFF_P_/D
    0.2473   slack (MET)

The worst hold path at fast is a step of the state ring, which shifts each
entry to the next through one wire::

    2.0056 ^ u_chan_state.g_entry[30].demod_q[168]$_DFF_PN0_/CLK
    2.1488 v u_chan_state.g_entry[29].demod_q[168]$_DFF_PN0_/D
    0.0883   slack (MET)

The capacitance misses are two SRAM outputs (``u_bb3`` A_DOUT[57] at
75.7 fF, ``u_bb2`` A_DOUT[22] at 65.7 fF, against 64 fF at slow). Neither
was over the limit in the route repair's extraction before its round,
and both went over once its changed nets were routed. The repair buffers
an SRAM output only when its own extraction shows it over the limit.

Own checks on the final database
--------------------------------

===========================  ==========================================
Check                        Result
===========================  ==========================================
kit update, updated RC       REPORT, setup -0.299 ns (TNS -4.834) and
                             hold +0.129 ns at slow, hold +0.070 ns at
                             fast, 2,328 banned instances (commit
                             b55a5ca; see below)
scan shift                   PASS, 8 chains of 1,578 flops, 4 lockup
                             latches (2 in chain 0, 2 in chain 4)
four-state reset             PASS
layout                       FAIL, port wires of cap_out (210.3 um) and
                             sym (159.9 um) over 150 um; outline, 50.5%,
                             pins and the rest pass
clocks func slow             FAIL, core_clk skew 0.747 ns
clocks func typ              FAIL, 18 tree pins over 150 ps
clocks func fast             PASS, skew 0.306 ns
clocks shift slow, fast      PASS
clocks shift typ             FAIL, the same 18 pins
===========================  ==========================================

The kit-update timing check first read the updated extraction without
the corner's capacitance scale that sign-off applies, and gave setup
+0.196 ns and hold +0.194 ns at slow. With the scale of 1.12 at slow and
0.88 at fast (commit b55a5ca), it gives the figures in the table, which
equal the ECO's own extraction of the same database (setup -0.299 ns at
slow). Run H's own figures in ``pass_4.rst`` were taken without the scale.

Run H's port wires were 111.2 um (cap_out) and 112.4 um (sym). The
registers did not move after their bands: ``u_cap_pipe.cap_stage2_data[76]``
stands at (2,686.56, 997.92) um from the first global placement to the
final database, and its pin at y = 807.56 um, 190 um to the south. The
pins are placed after the bands, within the east edge's region, and the
pin placer did not put this one beside its register.
