Pass 4: fixed outline, port bands and the scripted clock tree
==============================================================

Run H rebuilds the frozen RTL (ebad7c1) from synthesis with three changes
at their cause:

* The core is a fixed figure, 2,693.28 x 1,682.10 um, derived from run G's
  routed cells and macros at 50% (``doc/floorplan.rst``, Outline). The die
  is 2,713.44 x 1,704.78 um, 4,625,800 um2.
* The registers next to each interface's ports are placed in bands beside
  their pins ahead of the first placement (``flow/port_place.tcl``).
* The clock trees are built by ``flow/clock_tree.tcl`` in place of the
  flow's tree builder, and balanced by delay.

All stages ran at 8 threads up to placement and at 12 threads from the
clock tree on, in a detached checkout of the commit named in each step.

Placement
---------

The first placement stopped in detailed placement::

    [WARNING DPL-0005] Overlap check failed (10).
     u_smp_if.in_i\[6\]$_DFF_P_ (sg13g2_sdfrbpq_1) overlaps u_cap_pipe.cap_stage1_data\[0\]$_DFF_P_ (sg13g2_sdfrbpq_2)
    [WARNING DPL-0006] Site aligned check failed (78).
    [ERROR DPL-0033] detailed placement checks failed.

Repair at placement had upsized FIRM band registers into their neighbours,
and the south band started off the site grid. The bands are now released
to PLACED after global placement (``flow/port_release.tcl``), and the south
band is snapped to the site grid. The second placement passed (commit
7ba9b3a). On it, the layout check's new port-wire figures are:

==========  =====  ===================================
Interface   Ports  Longest pin to register
==========  =====  ===================================
smp\_        29     67.0 um
cap_in\_     129    62.8 um
cap_out\_    129    111.2 um
sym\_        34     112.4 um
apb\_        79     118.7 um
==========  =====  ===================================

Run G's final database fails the same check on every interface (397 to
2,518 um), which is how the 150 um limit was seen to fail. The floorplan
check passes, with 44.8% placed and 50.1% projected with the tree.

Clock tree
----------

The first version of the tree grouped sinks by fanout and load and
counted on even stage counts. Timed on run H's placement it gave core_clk
registers from 2.437 to 3.474 ns at the slow corner. Its clock paths
showed why::

    1.69 ^ u_chan_state.g_entry[30].u_gate.u_cell/GCLK (sg13g2_slgcp_1)
    ...
    10.66 ^ u_chan_state.g_entry[29].u_gate.u_cell/GCLK (sg13g2_slgcp_1)

The state ring's entries spread their registers over much of the channel,
so the load limit split their gated trees into pairs, six levels deep
under the gate, and the gates joined the clock's tree at uneven depths.
The global route of that tree then showed 2,207 hold endpoints, against
375 on placement estimates.

Balancing by delay fixed the first part. Each node whose registers all
arrive early gets drive-2 buffers in front of it, as high in the tree as
the margin allows. On placement estimates that gave 3.460 to 3.584 ns
after 2,152 pads. A global route of the same tree gave 3.218 to 4.497 ns,
because the upper levels around ``u_fft`` route round the macro. The tree
step therefore routes the design globally and pads again on those
parasitics:

==========================================  =====================  ============
Point (run H's placement, slow corner)      core_clk registers     Pads added
==========================================  =====================  ============
Built, placement estimates                  2.437 to 3.474 ns      0
Balanced, placement estimates               3.460 to 3.584 ns      2,152
First global route                          3.218 to 4.497 ns      0
Balanced, global routes                     4.649 to 4.825 ns      2,688
==========================================  =====================  ============

Two of the timer's paths failed on the way and stay out of the script:
``report_clock_skew`` aborted once the SDC was read again after the tree
was edited, and ``repair_timing`` stopped with ``EST-0104`` on global-route
parasitics. Setup is repaired to 0.3 ns on placement estimates in the tree
step, and hold in the routing stage on its global routes.

Run H, global route
-------------------

The clock tree step of commit c372460 ran on run H's placement at 12
threads in 401 s and gave the same figures as its trial above (8,907 tree
buffers, pads included). The routing stage's repair then found 97 setup
and 1,744 hold endpoints on its own global routes, and stopped hold repair
with 33 buffers::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 33 hold buffers.

The worst hold endpoint was ``u_fft.u_macro/A_DIN[55]`` (-0.401 ns at the
fast corner). Timed afterwards on the stage's own global routes
(``5_1_grt.odb``), core_clk's registers and macro clock pins spread as
follows:

=========  ====================  ==========================================
Corner     Arrival               Note
=========  ====================  ==========================================
slow       4.607 to 4.984 ns     12,237 of 12,253 sinks within 4.6 to 4.9
fast       1.779 to 2.171 ns     12,237 sinks within 1.7 to 2.0
=========  ====================  ==========================================

The 16 late sinks at both corners are ``u_fft.u_macro`` and its read-data
registers, on two leaf nets in the macro's halo, which this stage routed
round the macro differently from the tree step's own global route.

Run H, detailed routing and the route repair
--------------------------------------------

Detailed routing of commit c372460 ended with 0 violations in about 20
minutes at 12 threads. The own clock check (``scripts/check_clocks.tcl``)
on this routed database, before the route repair, gave:

=========  =========================  ========  ==============================
Corner     core_clk sinks             Skew      Tree slew
=========  =========================  ========  ==============================
slow       4.098 to 4.802 ns          0.704 ns  worst 0.513 ns (limit 2.507)
typ        2.611 to 3.037 ns          0.426 ns  46 pins over 150 ps, worst 0.335
fast       1.769 to 2.044 ns          0.275 ns  none over
=========  =========================  ========  ==============================

Run G had 1.258 ns at slow and 0.798 ns at typical. The slow corner still
misses the own limit of 0.6 ns, because the tree was balanced on global
routes and the detailed routes differ. The slew misses at typical are the
drive-1 clock gates (``u_chan_state.g_entry[7].u_gate.u_cell/GCLK``,
0.322 ns) and a few leaf buffers.

``make finish`` at commit 440b787 then ran the route repair end to end as
committed (``flow/route_repair.tcl``, 375 s) and the flow's detailed routing
of the repaired database (0 violations, antennas repaired in two rounds).
The repair still touches the tree, because 44 clock nets had a sink over
its 0.18 ns slew target at slow::

    repair: [82 s] before: setup -0.876 ns (2 endpoints), hold -0.227 ns (822 endpoints), slew 9, capacitance 12
    repair: [95 s] 112 SRAM inputs over 0.45 ns buffered at the macro edge
    repair: [97 s] clock nets: 4 drivers made drive 8, 11 drive-8 buffers copied, 29 buffers added behind other drivers
    repair: [359 s] after the second pass: setup -0.719 ns (1 endpoints), hold 0.100 ns (0 endpoints), slew 0, capacitance 0
    repair: [371 s] 7426 cells added, resized or moved; 14495 nets to route again

The one setup endpoint it could not mend is ``scan_in[0]`` to
``u_smp_if.in_i[5]`` (below). The final database holds 1,522,260 um2 of
standard cells and 775,928 um2 of macros, 50.7% of the fixed core.

Run H, sign-off
---------------

``signoff run`` ran on the final database in four groups side by side,
each with ``--only`` and an output folder of its own, because the whole
run with DRC takes about two hours. There is therefore no ``--record`` of
run H. Mutants were not rerun: the testbench is unchanged since the mutant
check of commit 3d53249 (29 of 30 and 18 of 20 caught, ``bench.rst``).

===========  ========  ==========================================================
Check        Verdict   Figure
===========  ========  ==========================================================
design       PASS      14 of 14
bench        PASS      17 of 17, 167 s
coverage     PASS      7 of 7, four exclusions with reasons
size         PASS
structure    PASS      three listed latches, two listed unread inputs
equiv        PASS      compared with scan_en = 0
crossings    FAIL      8 of 9, a lockup latch after ``u_apb_rst_sync.chain[0]``
placement    PASS
grid         PASS      7 of 7
antenna      FAIL      ``bb_din[124]``, Metal2 ratio 221.7 against 200
parasitics   PASS
corners      PASS
sdc          PASS      24 of 24
constrained  PASS      19 of 19
exceptions   PASS      3 of 3
clocks       FAIL      22 of 23, the one miss being the stale pending row
electrical   OPEN      3 slew pins (2.75 ns), 1 capacitance pin (66.4 fF)
slack        FAIL      setup -0.702 ns, hold -0.131 ns at slow
===========  ========  ==========================================================

The slack check's worst paths::

    setup func slow   -0.7018  scan_in[0] to u_smp_if.in_i[5]$_DFF_P_ (SCD)
    setup func slow   -0.0704  u_sync_corr.y_re[5] to u_sync_corr.prod_rr[31]
    hold  func slow   -0.1308  u_pfb_fft.write_data[41] to u_fft.u_macro (A_DIN[41])
    hold  func fast   -0.0384  u_bb_ctrl.bin_re_n[3] to u_bb_ctrl.bin_re_n[0] (SCD)

Causes, as far as the reports show them:

* The scan order starts every chain with the sample-clock flops, which
  the port bands now hold at the west edge, while ``scan_in`` sits on the
  north edge east of ``u_bb1``. Sign-off's func mode times the scan input
  against 40% of the core period, and 2.5 mm of wire does not fit. The
  stitching should start each chain near its pin.
* The hold misses at slow are ``u_fft``'s data inputs, whose clock pin is
  among the latest sinks of the tree. The route repair held 0.1 ns there
  on estimates, which the rerouted nets did not keep.
* The crossing miss is the stitching again: a reset synchronizer's first
  stage must feed only its second stage, and the scan order put a lockup
  latch after it. The stitching keeps first stages only off the end of a
  chain, and should keep them right before their second stage.

The physical group passed placement, grid, macros, routing, power (42.4
mW) and IR (0.07% on VDD, 0.05% on VSS), and the logic group gatesim (24
of 24) and rtl, and LVS passed (13 of 13). Of the nine DRC decks, wells
and extra1 had ended with no shape and the other seven were still running
when this was recorded.

Own checks on the final database
--------------------------------

``scripts/own_checks.sh`` on run H's final database:

===========================  ==========================================
Check                        Result
===========================  ==========================================
kit update, updated RC       REPORT, setup -0.754 ns (TNS -1.026) and
                             hold -0.148 ns at slow, hold -0.111 ns at
                             fast, 2,330 banned instances
scan shift                   PASS, 8 chains of 1,578 flops
four-state reset             PASS
layout                       PASS, outline, 50.7%, pins, port wires
clocks func slow             FAIL, core_clk skew 0.933 ns (3.920 to 4.852)
clocks func typ              FAIL, skew 0.569 ns, 7 tree pins over 150 ps
clocks func fast             PASS, skew 0.371 ns
clocks shift (all corners)   typ FAIL on the same 7 pins, skew within 1.6 ns
===========================  ==========================================

The route repair made the slow skew worse (0.704 to 0.933 ns): it split
44 clock nets with a sink over its 0.18 ns target at slow, and the worst
tree pin at typical is now one of its copies (``repair_clkcopy_6/A``,
0.339 ns). The others are the upper-level buffer ``ctree_core_clk_3763``
beside ``u_fft`` and the pads in front of it, where the tree's wires go
round the macro. The next tree should keep its nodes out of the macro's
halo, and the route repair should leave the tree alone.
