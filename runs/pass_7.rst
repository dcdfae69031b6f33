Pass 7: a core_clk tree designed from the top down, and pins at their registers
===============================================================================

Run K rebuilds the frozen database from synthesis on a new machine (the
RTL is frozen at ebad7c1, and synthesis is that of runs H to J), with
three changes to the layout flow: the pin plan of ``flow/pins.tcl``, the
port registers placed at their own pin's coordinate
(``flow/port_place.tcl``), and the ``core_clk`` tree of
``flow/clock_tree.tcl``, designed from the top down. The stages ran with
``make finish NUM_CORES=12`` (synthesis, floorplan and placement at 8
threads). K1 is the first run of the tree, stopped in the route repair.

Pin plan and port registers
---------------------------

``flow/pins.tcl`` now places every interface pin at the floorplan stage,
each edge in the order of ``doc/floorplan.rst`` at one pitch (floorplan
log of run K)::

    pins: 160 pins on the west edge at a pitch of 6.30 um on Metal3, in 2 stretches
    pins: 163 pins on the east edge at a pitch of 7.14 um on Metal3, in 1 stretches
    pins: 83 pins on the south edge at a pitch of 1.92 um on Metal2, in 1 stretches

The west edge has two stretches because the halo of ``u_fft`` reaches it.
The port registers then go to the free site nearest their pin (placement
log)::

    port_place: 158 registers of smp_* and cap_in_* at the west pins, farthest 19.9 um
    port_place: 163 registers of cap_out_* and sym_* at the east pins, farthest 19.9 um
    port_place: 78 registers of apb_* at the south pins, farthest 54.5 um

``make check-floorplan`` on run K's placed database passes every item
(426 signal pins on their edges, 0 misplaced).

The core_clk tree
-----------------

Release 1.0's tree (runs H to J) was built upwards from the sinks by
bisection. The state ring's bit slices spread each entry's registers over
much of the channel, so each entry's gate had a deep tree of its own; the
uneven branches were padded up to the latest arrival (4,997 pads), and
run J's routed insertion was 4.39 to 5.13 ns at slow with a register skew
of 0.747 ns (own check). ``flow/clock_tree.tcl`` now designs ``core_clk``
from the top down (``doc/floorplan.rst``, "Clock tree"): an H-tree trunk
of five levels to 32 taps, gate copies per region, local trees of equal
depth, the SRAM clock pins on a trunk level, and a leaf trim on global
routes. Each step below was run on run K's placed database with the tree
script alone (its log lines, slow corner); the last two are runs of the
flow.

=====  ============================================  ==========================  ===========================  =====
Step   Tree                                          Placement estimates (ns)    Global routes (ns)           Pads
=====  ============================================  ==========================  ===========================  =====
T1     one gate copy per region, trunk repeaters     1.654 to 1.876 (0.222)      2.674 to 3.191 (0.517)       0
       over 350 um
T2     copies of at most 56 registers, repeaters     1.556 to 1.778 (0.222)      2.609 to 3.170 (0.561)       0
       over 450 um
T3     T2 and a leaf trim of the buffers, 0.1 ns                                 2.645 to 3.184 (0.539)       2,332
T4     the trim also before gates, 0.1 ns                                        3.005 to 3.189 (0.184)       2,446
K1     T4 with 0.15 ns, run of the flow                                          2.959 to 3.170 (0.211)       1,201
K      K1 with the copies' enables buffered afresh   1.556 to 1.778 (0.222)      2.932 to 3.147 (0.215)       980
=====  ============================================  ==========================  ===========================  =====

Every region needs five levels below its tap: the state ring's 32 entry
gates have a copy in most regions, and 31 copies at levels 3 and 4 need
two more levels to come down to eight nodes on the tap (the tree log
gives each region's registers, gates and levels). In T3, 98% of the
registers lay within 0.15 ns (0.01 quantile 2.988 ns, 0.99 quantile
3.141 ns on global routes), and the earliest were registers that a gate
copy drives alone (2.64 ns); the trim then also pads before gates.

K1's copies took the enable net of the original gate, which was the last
buffer of the placement's fanout tree. The routed extraction before the
route repair gave setup -0.987 ns at
``u_chan_state.g_entry[15].u_gate.u_cell_r7_12/GATE``: the enable from
``u_bb_ctrl.demod_read`` passed 12 buffers of drive 1 and 2 (7.8 ns,
slews to 1.06 ns) to gates all over the channel, against a gate clock at
1.93 ns. The route repair then stopped with ``GRT-0703`` (no segment
connects to the pin position) in its first setup move: its session had
not set the tree nets' layers (Metal3 to Metal5) that the routing stage's
guides follow. In run K each copy joins the enable before the
placement's buffers (``source_net``), ``repair_design`` buffers the
enables afresh before the tree stage's setup repair, and the route repair
and the ECO read ``flow/fastroute.tcl``.

Run K
-----

Tree (tree step's log): 68 gates and 442 copies (510 in all) for 9,328
gated register pins, 2,925 ungated register pins and 7 SRAM clock pins;
root in the channel below the pin at (1241, 1458) um, 2 repeaters over
721 um to the centre; trunk branches of 673, 421, 337, 210 and 168 um with
one repeater on each level-1 branch; 1,178 local buffers; 73 trunk nets
with the double-spacing rule; 5,230 tree buffers in all (4,161 for
``core_clk`` besides 980 pads, 89 for the other two clocks), against
9,354 in run J.

========================================  =================================
Stage (run K, slow)                       Figures
========================================  =================================
Global route, after repair                overflow 0, 130 hold buffers,
                                          worst slack -0.15 ns (a reset
                                          recovery path)
Detailed route                            0 violations
Route repair: before                      setup -0.373 ns (8 endpoints),
                                          hold +0.043 ns (0), 12 slew and
                                          11 capacitance pins
Route repair: after its second pass       setup +0.306 ns, hold +0.100 ns,
                                          1 slew pin; 474 cells added,
                                          resized or moved, 244 hold
                                          buffers
Final database                            69,056 cells, 1,364,628 um2,
                                          374 hold buffers in all (890 in
                                          run J)
========================================  =================================

Own checks on run K's final database (``scripts/check_clocks.tcl`` in
mode func, ``scripts/check_layout.tcl``):

* ``core_clk`` register insertion 2.280 to 2.586 ns at slow, skew 0.306
  ns (run J: 4.39 to 5.13, 0.747 ns); 1.459 to 1.650 ns at typical, skew
  0.191 ns (run J: 0.463). Every tree pin within its limit; the worst at
  typical is 0.116 ns at ``ctree_core_clk_3732/A`` (run J: 18 pins over
  150 ps, worst 0.310).
* The SRAM clock pins, from trunk level 3, arrive 0.84 to 1.05 ns ahead
  of the register mean at slow and 0.53 to 0.67 ns at typical, over the
  check's 30% of the mean (0.731 and 0.466 ns). Release 1.0's tree left
  them 1.0 ns early against a mean of 4.7 ns.
* Port wires: every interface within 150 um; the longest 54.5 um
  (``apb_pslverr``), 35.4 um on ``cap_out`` and 33.9 um on ``sym`` (run J:
  210.3 and 159.9 um).
* Utilization 47.2% against 50% within 2 points: the fixed core of runs F
  and G (2,693.28 x 1,682.10 um) holds 1,364,628 um2 of cells, against
  1,512,590 um2 in run J.

Run K is therefore not taken as the frozen database. Run L takes the
core that ``doc/floorplan.rst`` derives from run K's area and the SRAM
clock pins from the taps.

Run K's sign-off
----------------

A whole ``signoff run`` (without ``--record``, ``-j 6``, 4,208 s for DRC)
on run K's final database gave ``SIGNOFF FAIL`` with 28 checks passing:
equivalence with the gate copies, LVS, DRC on every deck, routing with
the non-default rule (held to the LEF's spacing, the tool notes), slack
(setup +0.305 ns at slow, hold +0.095 ns at fast), clocks, power and IR
among them. Two failed::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: cap_in_valid
    fail cell_area_um2: 1.3646e+06, recorded as 1.5126e+06 (within 3.03e+04)
    fail power_mw: 48.05, recorded as 42.579 (within 0.852)
    fail wire_length_um: 4.2518e+06, recorded as 4.6611e+06 (within 9.32e+04)

The record compares with run J's figures, which run K was not meant to
replace. The port buffer came from the tree: ``cap_in_valid`` is the
enable of ``u_cap_pipe.u_cap_stage1_gate``, and ``source_net`` took the
copies past the port's own buffer onto the port's net. It now stops at a
net that a port drives. Power rose from run J's 42.58 mW to 48.05 mW at
typical on the workload. Of run K's, the tree's cells take 19.04 mW (the
sum of sign-off's per-instance figures for the ``ctree_*`` buffers and
the clock gates: buffers 16.27 mW, pads 1.76, gates 1.01); the same sum
for run J was not made, and its sign-off folder went with the machine.
The local levels use ``sg13g2_buf_8`` above the leaves and the 510 gates
each clock a latch every cycle, which is the likely share of the rise;
this was not measured.

Run L
-----

Run L is the frozen database of release 1.1. It takes run K's synthesis
and the core that ``doc/floorplan.rst`` derives from run K's area
(2,642.88 x 1,651.86 um, die 4,459,367 um2), takes the SRAM clock pins
from the taps, keeps each gate copy's enable behind the port's own
buffer, and runs floorplan, placement, tree, routing, route repair and
finishing again (``make finish``: placement at 9 threads, the tree to
detailed routing at 9, the route repair and the rest at 12). The
route repair ran three times: the first was stopped to add the SRAM
clock trim, the second stopped in detailed routing (below), the third is
run L's. After run L's tree step, two comment lines of
``flow/clock_tree.tcl`` (the region size and the repeater length) were
corrected; the code is the one that ran.

Tree (tree step's log): 68 gates and 478 copies (546 in all); root at
(1241, 1428) um with 2 repeaters over 681 um to the centre; trunk
branches of 661, 413, 330, 206 and 165 um, one repeater on each level-1
branch, 31 taps (one region has no register); 1,203 local buffers; five
levels below every tap (the regions alone would need 2 to 5); 1,903 pads
at the leaves; 6,134 tree buffers in all. Register arrivals at slow:
1.547 to 1.772 ns on placement estimates, 2.541 to 3.157 ns on global
routes before the trim and 2.932 to 3.157 ns (spread 0.225) after it.

The routed database before the route repair stood at setup -0.005 ns (1
endpoint) and hold -0.012 ns (2 endpoints) at slow by the repair's
extraction. The repair's SRAM clock trim read the register mean at 2.667
ns (late, capacitance x 1.12) and put 11 pads in front of the SRAM clock
buffers::

    repair: [32 s] SRAM clock u_bb0.u_macro/A_CLK 0.815 ns ahead of the register mean 2.667 ns (12253 registers), 2 pads
    repair: [32 s] SRAM clock u_bb1.u_macro/A_CLK 0.822 ns ahead of the register mean 2.667 ns (12253 registers), 2 pads
    repair: [32 s] SRAM clock u_bb2.u_macro/A_CLK 0.709 ns ahead of the register mean 2.667 ns (12253 registers), 1 pads
    repair: [32 s] SRAM clock u_bb3.u_macro/A_CLK 0.842 ns ahead of the register mean 2.667 ns (12253 registers), 2 pads
    repair: [32 s] SRAM clock u_coef.u_macro/A_CLK 0.724 ns ahead of the register mean 2.667 ns (12253 registers), 1 pads
    repair: [32 s] SRAM clock u_dl.u_macro/A_CLK 0.802 ns ahead of the register mean 2.667 ns (12253 registers), 2 pads
    repair: [32 s] SRAM clock u_fft.u_macro/A_CLK 0.736 ns ahead of the register mean 2.667 ns (12253 registers), 1 pads
    repair: [149 s] after the second pass: setup 0.327 ns (0 endpoints), hold 0.100 ns (0 endpoints), slew 0, capacitance 0
    repair: [155 s] 715 cells added, resized or moved; 1368 nets to route again

Before the trim's first version, the clock check on run L's routed
database (``5_route.odb``, slow, func) gave a register skew of 0.314 ns
(2.298 to 2.611 ns) with every tree pin within its limit, and four SRAM
clock pins 0.747 to 0.779 ns ahead against 0.736 ns. That first version
added the pads before the global router's incremental mode began, so
their nets had no global route and detailed routing stopped at once
('Global routing failed'); it now runs after it.

Run L's final database
----------------------

The flow's final report gives 2,155,817 um2 of cells and macros, 49% of
the core (the layout check: 70,507 cells, 1,379,889 um2, 49.4%). The tree
holds 4,146 buffers of ``core_clk`` besides 1,903 pads at the leaves, 11
pads of the SRAM clock trim, 85 buffers of the other two clocks and 557
clock gates (546 of ``core_clk``); 593 hold buffers (138 at global
routing, 455 in the route repair). Counted from the port (an ad-hoc script
on the final database, not committed), 5,991 register clock
pins sit behind 15 cells, 3,853 behind 16, 2,024 behind 17, 380 behind 18
and a dozen elsewhere; the pads account for most of the spread in depth:

========  ===========================================================
Stage     Cells that drive the clock on (run L, from the port)
========  ===========================================================
1 to 4    root, two repeaters, centre (``sg13g2_buf_8``)
5, 6      level-1 repeater and node (2 each)
7 to 10   levels 2 to 5 (4, 8, 16, 31)
11 to 14  the regions' upper levels and the gates (buffers 135, 211,
          350, 744; gates 146, 213, 147)
15 to 19  leaves and pads (``sg13g2_buf_4`` 1,361, 840, 363, 74;
          ``sg13g2_buf_2`` 1,317, 472, 104)
========  ===========================================================

Own checks (``scripts/own_checks.sh``, frozen database):

====================================  =============================  =============================
Check (run L)                         Release 1.1, run L             Release 1.0, run J
====================================  =============================  =============================
core_clk insertion, slow              2.297 to 2.607 ns              4.39 to 5.13 ns
core_clk register skew, slow/typ/fast 0.311 / 0.202 / 0.131 ns       0.747 / 0.463 / 0.306 ns
SRAM clock lead at slow (limit 30%    0.541 to 0.575 ns (0.735)      about 1.0 ns
of the register mean)
Worst tree pin slew at typical        0.116 ns, 0 over 150 ps        0.310 ns, 18 over
Tree buffers                          6,145 (1,914 pads)             9,354 (4,997 pads)
Hold buffers                          593                            890
Port wires, longest                   54.5 um (apb), cap_out 39.8,   210.3 um (cap_out), sym
                                      sym 33.4                       159.9
Utilization                           49.4%                          50.5%
====================================  =============================  =============================

The mode shift gives the same arrivals (the check's skew limit there is
1.6 ns). ``smp_clk`` and ``apb_clk`` keep their skew under 0.17 ns at
every corner.

Hand-off SDC
------------

``scripts/handoff_sdc.tcl`` and ``scripts/check_handoff_sdc.tcl`` were
run on run K's frozen database (slow and typical views of
``scripts/handoff.tcl`` with the original kit, then the SDC of both
modes), and ``tests/handoff/sdc.sh`` on the result::

    PASS helper: the check fails (FAIL check_handoff_sdc: .../helper.sdc sources a file or names the sign-off tool)
    PASS pin: the check fails (FAIL check_handoff_sdc: read_sdc stopped: Error 130: pin.sdc line 53, pin  not found.)
    PASS good: the check passes
    handoff SDC test: 0 failed

The func SDC of run K names ``u_dopp_est.z[11]$_DFFE_PN0P_/CLK`` for
``core_clk`` (mean 2.522 ns at slow with the hand-off's extraction),
``u_smp_if.g_entry[3].entry[12]$_DFF_P_/CLK`` for ``smp_clk`` (1.041 ns)
and ``u_apb_if.read_data[25]$_DFF_P_/CLK`` for ``apb_clk`` (0.721 ns).
``make handoff`` itself, which writes them from the ECO database, has not
run in release 1.1.

Run L's sign-off
----------------

``signoff run signoff/vdl2_demod.toml --record -j 12`` on run L's final
database::

    PASS  electrical   19 of 19 items passed, 183 s
    PASS  slack        36 of 36 items passed, 191 s
    PASS  clocks       22 of 22 items passed, 359 s
    PASS  power        5 of 5 items passed, 744 s
    PASS  ir           2 of 2 items passed, 953 s
    PASS  lvs          13 of 13 items passed, 1284 s
    PASS  drc          3 of 3 items passed, 3643 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_frame_cycles=2172 synth_cells=92192 die_area_um2=4.4594e+06 core_area_um2=4.3657e+06 cell_area_um2=1.3799e+06 wire_length_um=4.272e+06 power_mw=49.204 period_ns=8.695 setup_slack_ns=0.32683 hold_slack_ns=0.082394 timed_endpoints=62011 exceptions=16 excepted_endpoints=384 max_delays_ns=12.995
    SIGNOFF PASS vdl2_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Equivalence, LVS and DRC pass with the 546 gate copies and the trunk's
non-default rule (held to the LEF's spacing by the routing check, its
note says). Setup at slow is +0.327 ns, above the plan's 0.3 ns margin
(run J: +0.258 ns); hold at fast +0.082 ns. IR drop 0.05% (0.58 mV).
The tree's cells take 20.05 mW of the 49.20 mW at typical (the sum of
sign-off's per-instance figures: buffers 16.50, pads 2.47, gates 1.08).
``--release`` has not been run on run L.

The own checks on the final database (``scripts/own_checks.sh``): 10
passed, 0 failed, 2 reported; with the updated rules setup is -0.333 ns
at slow (TNS -1.054 ns) and hold +0.222 ns at slow and +0.084 ns at fast,
with 2,332 banned instances for the ECO to replace.

Open after run L: the kit-update ECO on it (started with 3 threads beside
the sign-off; its first steps count 6,935 changes of the 8,460 allowed
after the pre-routing repair, against 12% of run L's 70,507 cells), the
ECO's sign-off, ``--release`` on both, the hand-off, and the clean
rebuild of the release commit. These ran afterwards and are recorded in ``eco_4.rst``.
