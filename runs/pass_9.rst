Pass 9: a timing round on the routed database (run M3) and its ECO (ME3)
========================================================================

Run M2 (``pass_8.rst``) met the power targets but held only +0.239 ns of
setup at slow against the frozen design's margin of 0.3 ns for the kit
update. Two attempts had missed it, both in the route repair: aiming at
0.3 ns (run M, sign-off +0.274 ns) and at 0.4 ns (run M2). The repair
times the nets it sends back to the router on placement estimates, and
their routed wires took back more than its margin. This pass is the
third attempt, aimed at that cause: a round after the repair's routing
that times the routed database on its own extraction and only resizes
cells, so that no net changes its pins and each keeps the wire it was
timed with.

The round (``make retime``)
---------------------------

``flow/route_retime.tcl`` runs as a stage of its own between the route
repair and the finish (``make retime``). It reads the route repair's own
result (FLOW_VARIANT repair, which it never overwrites), extracts it in
one session as the repair and sign-off do (capacitance scaled by 1.12 at
slow and 0.88 at fast), and in a second session:

- lists the endpoints within 0.4 ns at slow and the pins over their slew
  or capacitance limits (from the 1,000 worst of each, as the repair);
- opens the global router's incremental mode, then runs
  ``repair_timing -setup -setup_margin 0.4`` with buffering, cloning,
  buffer removal and pin swaps switched off, so that only cell sizes
  change. Without the incremental mode, the resizer crashed in
  ``grt::GlobalRouter::addDirtyNet`` from ``swapMaster`` (the own trial
  on run M2's sign-off extraction named in ``pass_8.rst``);
- stops if any net changed its pins, a cell was added or removed, or the
  pins over their limits grew in number;
- legalizes the resized cells with every other cell locked, destroys the
  wires of the nets that reach a resized or moved cell, and hands the
  database to the flow's detailed routing (FLOW_VARIANT retime), whose
  result replaces ``5_route.odb`` for the finish.

Run M3 is run M2's repaired database through this round, then the
finish (``make retime`` and ``make finish``, 8 threads, 26 and 5 min
with other runs beside them). The round's log::

    retime: [38 s] routed, extracted: setup 0.239 ns (0 endpoints), hold 0.091 ns (0 endpoints)
    retime: [38 s] routed, extracted: 6 endpoints under 0.4 ns at their worst corner
    retime: [38 s]   0.239 ns u_dopp_est.x[17]$_DFFE_PN0P_/D
    retime: [38 s]   0.282 ns u_demod_dp.cx[17]$_DFFE_PP_/D
    retime: [38 s]   0.299 ns u_dopp_est.x[19]$_DFFE_PN0P_/D
    retime: [38 s]   0.336 ns u_dopp_est.x[18]$_DFFE_PN0P_/D
    retime: [38 s]   0.358 ns u_demod_dp.cx[19]$_DFFE_PP_/D
    retime: [38 s]   0.361 ns u_demod_dp.cx[18]$_DFFE_PP_/D
    retime: [55 s] after resizing: setup 0.406 ns (0 endpoints), hold 0.091 ns (0 endpoints)
    retime: [62 s] resized place26398: sg13g2_buf_1 to sg13g2_buf_2
    retime: [62 s] resized place26392: sg13g2_buf_1 to sg13g2_buf_2
    retime: [62 s] resized place26380: sg13g2_buf_2 to sg13g2_buf_4
    retime: [62 s] resized _143177_: sg13g2_a21oi_1 to sg13g2_a21oi_2
    retime: [62 s] resized place29642: sg13g2_buf_1 to sg13g2_buf_2
    retime: [62 s] resized place29641: sg13g2_buf_1 to sg13g2_buf_2
    retime: [62 s] resized place26332: sg13g2_buf_1 to sg13g2_buf_2
    retime: [65 s] 7 cells resized or moved (0 moved); 15 nets to route again (15 of them had lost their wires already)
    retime: [75 s] 1938 more wires destroyed for detailed routing

The extraction read the same +0.239 ns that sign-off had read on run
M2's final database, on the same endpoint. No resized cell had to move.
The 1,938 further wires are kept wires that the router would misread
(an extended end point where the wire turns, ``flow/kept_wires.tcl``);
the route repair destroys such wires for the same reason (1,589 in run
M2). Detailed routing of the retime variant ended with 0 violations
after one round of antenna repair. Before the stage was committed, the
same round ran as a trial in a copy of the build folder; its routed
database is byte for byte the one of run M3, and an own timing run on
its own extraction, with sign-off's corners and derates, read +0.405 ns
of setup at slow and +0.092 ns of hold at fast.

Sign-off of run M3
------------------

``signoff run signoff/vdl2_demod.toml --record`` (6 cores, 73 min)::

    figures: bench_frame_cycles=2172 synth_cells=92192 die_area_um2=4.4594e+06 core_area_um2=4.3657e+06 cell_area_um2=1.3505e+06 wire_length_um=4.2321e+06 power_mw=41.036 period_ns=8.695 setup_slack_ns=0.40538 hold_slack_ns=0.092053 timed_endpoints=62005 exceptions=16 excepted_endpoints=384 max_delays_ns=12.995
    SIGNOFF PASS vdl2_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup at slow is +0.405 ns, over the frozen design's 0.3 ns, so
``frozen_setup_margin`` leaves ``signoff/pending``. Hold at fast is
+0.092 ns (M2: +0.091), power 41.036 mW as in M2, and DRC with the kit's
extra rules took 4,382 s. ``signoff run signoff/vdl2_demod.toml
--release`` (4 cores, 62 min, beside ME3's ``--record``) gave ``SIGNOFF
PASS`` with 30 passed, its record check comparing with M3's row
(16 of 16). ME2's ``--release``, started at the beginning of this pass,
was stopped once M3 had passed, since M3 and ME3 replace M2 and ME2 as
the release's databases.

The own checks passed 10 of 10 (2 reported, 12 min at 2 threads). The
clock figures are run M2's, since the round does not touch the tree:
``core_clk`` insertion 2.321 to 2.582 ns at slow, register skew 0.261 /
0.171 / 0.107 ns at slow / typical / fast, worst tree pin 0.1125 ns at
typical, SRAM clocks 0.484 to 0.589 ns ahead of the register mean at
slow (limit 0.733 ns); 68,400 standard cells, 1.350 mm2, 48.7%; port
wires at most 54.5 um (apb). With the updated kit before the ECO, the
own report reads setup -0.298 ns at slow (M2: -0.268 ns) and 2,331
banned instances. Which path that is was not looked into; the ECO
times the database with the updated rules and repairs it (below).

Kit-update ECO on run M3 (ME3)
------------------------------

``make eco NUM_CORES=5`` ran the ECO of release 1.1 unchanged on run
M3's final database (74 min, beside M3's sign-off). Its own figures with
the updated rules (logs of steps 1 and 5)::

    eco: [41 s] frozen design, updated RC, slow: setup -0.298 ns, -0.298 ns without the 0 endpoints out of reach, hold 0.243 ns, slew 10, capacitance 5
    eco: [44 s] 2331 banned instances before replacement
    eco: [105 s] 0 banned instances after replacement
    eco: [53 s] routed ECO, slow: setup 0.252 ns, 0.252 ns without the 0 endpoints out of reach, hold 0.253 ns, slew 0, capacitance 0
    eco: [54 s] routed ECO, fast: setup 3.705 ns, over 0.3 ns without the 0 endpoints out of reach, hold 0.100 ns, slew 0, capacitance 0
    eco: [56 s] routed ECO: 4791 added, 2302 removed, 89 resized, 7182 changes of 8208 allowed (68400 cells)

``make eco-count`` counted 7,115 changes, 10.43% of 68,198 frozen
instances (ME2: 7,159, 10.50%), with no banned instance, and outline,
macros, 428 ports and pin order unchanged. ``signoff run
signoff/vdl2_demod_eco.toml --record`` (6 cores, 75 min; DRC with the
kit's extra rules 4,505 s)::

    figures: bench_frame_cycles=2172 synth_cells=70627 die_area_um2=4.4594e+06 core_area_um2=4.3657e+06 cell_area_um2=1.3696e+06 wire_length_um=4.2527e+06 power_mw=42.07 period_ns=8.695 setup_slack_ns=0.25184 hold_slack_ns=0.092853 timed_endpoints=62005 exceptions=16 excepted_endpoints=384 max_delays_ns=12.995 eco_changed_pct=7.0421
    SIGNOFF PASS vdl2_demod_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Setup at slow with the updated rules is +0.252 ns (ME2: +0.190 ns), on
``u_demod_dp.cx[14]`` to ``u_demod_dp.cy[19]``
(``paths_ME3_setup_slow.rpt``), and hold at fast +0.093 ns. IR drop is
0.04% on ``VDD``. ``signoff run signoff/vdl2_demod_eco.toml --release``
(5 cores, 58 min) gave ``SIGNOFF PASS`` with 31 passed, its record
check comparing with ME3's row.

The own checks passed 13 of 13 on ME3 (14 min at 2 threads): setup
+0.252 ns at slow and hold +0.093 ns at fast with the updated kit;
``core_clk`` insertion 2.321 to 2.586 ns at slow, skew 0.266 / 0.171 /
0.105 ns, worst tree pin 0.1123 ns at typical, SRAM clocks 0.480 to
0.589 ns ahead; 70,889 standard cells, 1.370 mm2, 49.1%; port wires as
in M3. ``make handoff``, ``make check-handoff`` at slow, typical and
fast (1,210 arcs each, 0 misses over 0.001 ns) and ``make
check-handoff-sdc`` (both modes read with no error or warning) passed.

The ECO raises the clock trees from 11.93 to 12.41 mW (ME2 the same),
all of it switching power: the tree's internal power is the same to
0.01 mW, its switching power goes from 5.97 to 6.43 mW, so the updated
extraction rules read the clock wires about 8% heavier. ME3 therefore
meets the limits of 44.0 and 14.0 mW but not the aims of 42.0 and
12.0 mW (42.07 and 12.41 mW), as ME2 did; the frozen database meets
both aims.

Release 1.1 against release 1.2
-------------------------------

Power by group at typical on the workload, ``make power-breakdown`` on
each database's sign-off folder (L from its ``--release``, the others
from ``--record``; mW, cells in parentheses; the ECO's breakdown by
role runs since the script learned the ECO's cell names in this pass):

==============================================  ==============  ==============  ==============  ==============
Group                                           L               LE              M3              ME3
==============================================  ==============  ==============  ==============  ==============
core_clk root, repeaters and trunk              1.39 (67)       1.47 (67)       1.21 (67)       1.28 (67)
core_clk local levels, always-on                9.55 (781)      9.77 (781)      3.12 (187)      3.28 (187)
core_clk leaf buffers of ungated registers      4.48 (422)      4.67 (422)      4.68 (411)      4.87 (411)
core_clk pads, always-on                        2.31 (778)      2.33 (778)      0.68 (204)      0.68 (204)
core_clk clock gates                            1.07 (546)      1.07 (546)      1.04 (543)      1.04 (543)
core_clk below the gates, buffers and pads      1.05 (3,994)    1.09 (3,994)    0.99 (3,210)    1.03 (3,210)
core_clk SRAM clock buffers and repair pads     0.11 (18)       0.11 (18)       0.12 (21)       0.12 (21)
smp_clk and apb_clk trees                       0.11 (96)       0.11 (96)       0.10 (90)       0.11 (90)
**Clock trees** (sign-off's clock group)        **20.05**       **20.61**       **11.93**       **12.41**
Registers, clock pin (own run)                  13.00           12.99           13.01           13.00
Registers, data pins, output and leakage        4.11            4.23            4.10            4.22
Logic                                           6.86            7.32            6.80            7.25
SRAMs                                           5.19            5.19            5.19            5.19
**Total** (``power_mw``)                        **49.20**       **50.34**       **41.04**       **42.07**
==============================================  ==============  ==============  ==============  ==============

==============================================  ==================  ==================  ==================  ==================
Figure                                          L                   LE                  M3                  ME3
==============================================  ==================  ==================  ==================  ==================
Local tree buffers, always-on                   781 ``buf_8``       as L                13 ``buf_2``, 55    as M3
                                                                                        ``buf_4``, 119
                                                                                        ``buf_8``
Ungated leaves                                  422 ``buf_4``       as L                40 ``buf_2``, 291   as M3
                                                                                        ``buf_4``, 80
                                                                                        ``buf_8``
All tree cells (three clocks)                   6,702               6,702               4,733               4,733
core_clk insertion at slow (own check)          2.297 to 2.607 ns   2.296 to 2.595 ns   2.321 to 2.582 ns   2.321 to 2.586 ns
Register skew at slow / typ / fast              0.311 / 0.202 /     0.299 / 0.195 /     0.261 / 0.171 /     0.266 / 0.171 /
                                                0.131 ns            0.127 ns            0.107 ns            0.105 ns
Worst tree pin at typical                       0.116 ns            0.116 ns            0.1125 ns           0.1123 ns
Hold buffers                                    593                 644                 496                 582
Setup at slow, original rules (sign-off)        +0.327 ns           --                  +0.405 ns           --
Setup at slow, updated rules                    -0.333 ns (own)     +0.235 ns           -0.298 ns (own)     +0.252 ns
                                                                    (sign-off)                              (sign-off)
Hold at fast (sign-off)                         +0.082 ns           +0.097 ns           +0.092 ns           +0.093 ns
Standard cells, cell area                       70,507, 1.380 mm2   72,960, 1.398 mm2   68,400, 1.350 mm2   70,889, 1.370 mm2
Utilization (own layout check)                  49.4%               49.8%               48.7%               49.1%
ECO changes (``make eco-count``)                --                  7,114 (10.12%)      --                  7,115 (10.43%)
==============================================  ==================  ==================  ==================  ==================

The hold buffers are the cells named ``hold*`` in each breakdown (the
route repair's in the frozen databases, with the ECO's added in LE and
ME3). The local buffers are counted from the breakdown's cell types.
The clock figures of L and LE are from ``pass_7.rst`` and
``eco_4.rst``, those of M3 and ME3 from this pass's own checks. LE's
breakdown was made in this pass from release 1.1's sign-off folder.

Rebuild from a clean checkout (M3R)
-----------------------------------

A clone of this repository at commit 9a71b83 (the commit of the timing
round), with nothing beside it, was built with the committed make
targets, started at the beginning of this pass and run beside all of the
above, so its wall times are those of a loaded machine::

    make finish NUM_CORES=4     (157 min 41 s)
    make eco NUM_CORES=4        (84 min 38 s)

=====================================  ============  =================
Stage                                  Threads       Wall time
=====================================  ============  =================
synthesis                              4             1 min 39 s
floorplan                              4             43 s
placement                              4             18 min 15 s
clock tree                             4             2 min 55 s
global route                           4             11 min 44 s
detailed route                         4             48 min 57 s
route repair                           4             40 min 45 s
timing round (``make retime``)         4             26 min 21 s
finish                                 4             6 min 21 s
``make finish`` in all                 4             157 min 41 s
ECO, updated kit                       4             26 s
ECO step 1                             4             2 min 32 s
ECO step 2                             4             8 min 38 s
ECO step 3 (routing)                   4             35 min 51 s
ECO step 4 (route repair, routing)     4             32 min 2 s
ECO step 5                             4             5 min 9 s
``make eco`` in all                    4             84 min 38 s
=====================================  ============  =================

Every stage hash of the clone equals the build's (the synthesis stamp
is ``synth-61f2d221f9c81736...`` in both, the timing round's
``retime-ab3f66fd4a123ae5``). The rebuilt final DEF, netlist and SDC of
both levels equal run M3's and ME3's byte for byte (``md5sum``); the
``.odb`` and GDS files differ in their bytes, as in release 1.1's
rebuild, which was not looked into further. Every ``retime:`` and
``eco:`` line of the logs is the same, times and paths aside.

The clone then moved on to commits that change only records, fb650f1
with M3's row of ``runs/signoff.csv`` for the frozen level and f1b4ba5
with ME3's for the ECO level (make keeps every stage, since no input
changed), and each level was signed off with ``--release``::

    signoff run signoff/vdl2_demod.toml --release -j 4       (62 min 34 s)
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS vdl2_demod: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

    signoff run signoff/vdl2_demod_eco.toml --release -j 8   (34 min 45 s)
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vdl2_demod_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Sign-off finds no lock beside the clone, so ``lock`` is not applicable
there; the build's own runs above pass it.

Open
----

- ME3 meets the power limits but not the aims (42.07 against 42.0 mW,
  clock trees 12.41 against 12.0 mW). The frozen database meets both;
  the ECO's updated extraction rules read the clock wires about 8%
  heavier.
- The ungated registers draw 11.55 mW at their clock pins in ME3, as
  much as the tree. 1,970 of the 2,926 ungated ``core_clk`` register
  pins have a load enable; gating them is an RTL change, not made in
  this release because the tree alone meets the targets.
- ``core_clk`` insertion at slow reaches 2.586 ns against the aim of
  2.5 ns (limit 3.0 ns).
- The own report of the frozen database with the updated rules reads
  -0.298 ns of setup at slow (M2: -0.268 ns); the ECO closes it
  (+0.252 ns), but why the frozen figure moved was not looked into.
- The timing round destroys 1,938 kept wires that the router would
  misread and routes them again. Their timing after routing was not
  compared net by net; sign-off's +0.405 ns agrees with the round's
  +0.406 ns.
- ``flow/route_retime.tcl`` repeats parts of ``flow/route_repair.tcl``
  (the extraction with its scaled corners, the list of pins over their
  limits, the locked legalization; ``duplicates`` pairs them in seven
  runs). A shared file would have changed the route repair's inputs and
  rebuilt the frozen database from the repair on, so the parts were
  repeated; they can be shared the next time the repair changes.
