Kit-update ECO on run L (LE), release 1.1
=========================================

``make eco`` ran on run L's final database, the frozen design of
release 1.1 (``pass_7.rst``): first at eight threads, then, after the
two fixes below, whole again at twelve (LE). Its five steps are those
of JE2 (``eco_3.rst``) with two changes made in release 1.1: step 2 and
step 4 find the weak drivers through the timer, and every step's global
router reads the flow's layers (``flow/fastroute.tcl``, the tree nets on
Metal3 to Metal5).

A stop in the route repair
--------------------------

The first run stopped in step 4, after the long nets without wires had
resized four buffers::

    [ERROR EST-0104] inconsistent parasitics state
    Error: eco.tcl, 883 EST-0104

A copy of step 4 with the error caught (a scratch script outside the
repository) showed that ``insert_buffer`` raised it, on the fifth output
of the list (``u_reg_bank.bin_shift[1]`` Q, 338 um without a wire), right
after the ``swapMaster`` of the fourth; the same call went in once
``estimate_parasitics -placement`` had run again. A second scratch script
on step 3's database, with buffers inserted after ``swapMaster`` on
placement estimates, extracted parasitics and an incremental global
route, did not stop, so the state that raises it was not narrowed down
further. JE2 ran the same procedure, with buffers and resizes in the
long-net step too, and did not stop; in what order they came there was
not read.
``eco_strengthen`` now reads every load first, inserts the buffers, and
resizes the drivers last. Only step 4's part of ``flow/eco.tcl`` changed,
so make kept steps 1 to 3.

A capacitance pin at sign-off (LE1)
-----------------------------------

The ECO then ran to the end, routed at +0.235 ns of setup at slow with
no slew or capacitance pin over its limit by its own count. That
database, LE1, failed its whole sign-off (``signoff run
signoff/vdl2_demod_eco.toml --record -j 8``, 63 min 36 s) on one pin::

    FAIL  electrical   17 of 19 items passed, 254 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place25341/X 300.2 fF (at most 300)
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst place25341/X 300.2 fF (at most 300)
    SIGNOFF FAIL vdl2_demod_eco (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record

Every other check passed, DRC with the kit's extra rules and LVS among
them. ``place25341`` is an ``sg13g2_buf_1`` of the frozen design that
drives one register input 824 um up the west side
(``u_pfb_filter.dl_ram_addr[7]``), 0.2976 pF of wire with the updated
rules. Read in the ECO's own session (both corners loaded, the step's
extraction), ``report_check_types -max_capacitance -violators -scenes
slow`` listed no pin, while the same report without ``-violators`` gave
the pin first, at 0.30022 pF, ``VIOLATED``; a plain session with the
slow corner alone gave the violation with either form. So every step of
the ECO had counted no capacitance pin, and neither the weak-driver
steps nor the pins-over-limits step saw it. ``eco_violations`` now lists
the 1,000 worst pins of each check and corner without ``-violators``,
counts those marked ``VIOLATED``, and stops if all 1,000 are. That
procedure is above the first step's heading, so the whole ECO ran again
from run L's database (LE). ``tests/eco_violations/run.sh`` runs the
procedure as it stands in ``flow/eco.tcl`` on step 1's inputs (run L's
database with the updated kit, both corners loaded): it counts 8 slew
and 2 capacitance pins at slow, as step 1's log gives, and stops on a
list of one row. There the form with ``-violators`` counts the same 8
and 2, so its miss is not general; what made it leave out
``place25341/X`` was not found. The frozen flow's route repair still uses
``-violators`` in its session of two corners; run L's sign-off passed
every electrical item, and the route repair was not changed, since that
would rebuild the frozen database.

Steps of LE
-----------

Steps 1 to 3 gave the same figures and counts as in the runs before the
fixes. Figures are the ECO's own: timing on its extraction with the updated
rules at the corner's scale, nets without wires on placement estimates
(slow corner unless named). The budget is 8,460 changes, 12% of run L's
70,507 cells, as the step counts them.

=============================================  ==========  ========  ========  =======
Point                                          Setup (ns)  Hold      Hold      Changes
                                                           slow      fast
=============================================  ==========  ========  ========  =======
Frozen database, updated rules (step 1)        -0.333      +0.222    +0.084    0
After the replacement of 2,332 banned cells    -0.454      +0.222    +0.084    6,920
After repair_design (step 2)                   -0.670      +0.222    +0.084    6,935
After the weak drivers                         -0.670      +0.222    +0.084    6,937
After the setup repair                         +0.204      +0.222              7,031
After legalization 1                           +0.046      +0.247              7,073
After setup and hold repair 1, legalization 2  +0.200      +0.247    +0.100    7,091
After setup and hold repair 2, legalization 3  +0.243      +0.247    +0.100    7,093
After the antenna repair                                                       7,117
Routed (step 3, 13 min 27 s at twelve threads) -0.055      +0.236    +0.099    7,123
After the routed repair_design (step 4)        -0.398      +0.236    +0.099    7,127
After the weak drivers (2 resized)             -0.398      +0.236    +0.099    7,128
After the setup repair                         +0.191      +0.236    +0.099    7,139
After the long nets without wires              +0.191      +0.236    +0.099    7,143
After the slow stages (one round)              +0.301      +0.236    +0.099    7,146
After the pins over their limits (none)        +0.301      +0.236    +0.099    7,146
After hold repair and the legalization         +0.300      +0.248    +0.100    7,153
After the antenna repair                                                       7,156
Routed again (step 5, own extraction)          +0.235      +0.248    +0.097    7,156
=============================================  ==========  ========  ========  =======

Step 1 replaced the 2,332 banned instances (1,741 ``a22oi_1``, 278
``a221oi_1``, 152 ``nand4_1``, 123 ``nor4``, 31 ``buf_16`` and 7
others). The routed ECO (step 3) came out at -0.055 ns, with two slew
pins and LE1's capacitance pin over their limits, and the routed
``repair_design`` took setup to -0.398 ns. The weak-driver step resized
the drivers of the two pins still over, ``place25341`` to
``sg13g2_buf_8`` among them, and the setup repair brought setup back to
+0.191 ns. The long nets without wires: two flop
outputs of ``u_reg_bank.bin_shift`` took a buffer beside them (338 and
444 um), and four ``place`` and ``fanout`` buffers of drive 1 or 2 on
nets of 525 to 989 um were resized to drive 8. The slow stages' one
round buffered three outputs: ``_123721_`` (o21ai_1, 2.485 ns of slew,
0.167 pF), ``_123723_`` (o21ai_1, 0.724 ns) and ``u_reg_bank.bin_shift[0]``
Q (0.908 ns, 0.284 pF); a second round found none. Hold repair added 7
buffers for 6 endpoints, and the legalization moved new cells by 19.0 um
at most. The second detailed routing took 5 min 25 s at twelve threads
for 75 touched nets and 1,942 kept wires that the router would misread,
and ended with 0 violations.

Step 5 gives +0.235 ns of setup at slow, +0.248 ns of hold at slow and
+0.097 ns at fast, no slew or capacitance pin over its limit and no
banned instance. The worst setup path at slow, from
``u_dopp_est.iter[0]`` to ``u_dopp_est.x[9]``, and the worst hold path
at fast, into ``u_chan_state.g_entry[8].demod_q[6]`` SCD from
``g_entry[4].demod_q[15]``, are committed in full as
``paths_LE_setup_slow.rpt`` and ``paths_LE_hold_fast.rpt`` (``make
worst-paths``). The setup path launches at 2.814 ns and captures at
2.588 ns of clock network delay (after the 8.695 ns period), behind
0.152 ns of reconvergence pessimism credit; its data path holds four
``o21ai_1`` stages of 0.149 to 0.443 ns.

The counting script (``make eco-count``) against run L's final
database::

    PASS the frozen database holds 70264 counted instances
    PASS 7114 changes, 10.12% of 70264 frozen instances, limit 12%
    PASS 0 banned instances (none) of the 8 banned cells
    PASS macros: 7 in the frozen database, 0 moved, turned, added or removed
    PASS pins: 428 ports, 0 with another name, direction, layer, shape or position
    PASS pin order: 426 signal pins, 0 out of order
    PASS outline: die 0 0 2663040 1674540, core 10080 11340 2652960 1663200 (database units)
    eco_count: 0 failed

It counts 4,715 added (2,421 new, 2,294 of another function), 2,295
removed and 104 resized, and wrote the change list of 4,823 lines that
``make handoff`` copies. The ECO's own running count (7,156 of 70,507
cells) counts the antenna diodes too, which the script leaves out with
the other physical-only cells; the script's count is the one judged
against the 12%.

Own checks on the ECO database
------------------------------

``OWN_DATABASE=eco bash scripts/own_checks.sh`` at two threads on LE:
13 passed, 0 failed (LE1 gave the same verdicts).

===========================  ==========================================
Check                        Result (LE)
===========================  ==========================================
scan shift, four-state       PASS
layout                       PASS: 72,960 cells, 1,398,393 um2, 49.8%;
                             longest port wire 54.5 um (apb), 39.8 um
                             (cap_out), 35.9 um (cap_in), 33.4 um (smp,
                             sym)
clocks, func and shift,      PASS: core_clk insertion 2.296 to 2.595 ns
slow                         at slow, skew 0.299 ns; SRAM clocks 0.538
                             to 0.576 ns ahead of the register mean
                             (limit 0.735)
clocks, typ                  PASS: skew 0.195 ns; worst tree pin
                             0.116 ns at ``ctree_core_clk_2878/A``,
                             none over 150 ps
clocks, fast                 PASS: skew 0.127 ns
kit update                   PASS
updated-rule timing, slow    PASS: setup +0.235 ns, hold +0.248 ns
updated-rule timing, fast    PASS: setup +3.729 ns, hold +0.097 ns
ECO count                    PASS: 7,114 changes (10.12%), no banned cell
===========================  ==========================================

Hand-off
--------

``make handoff`` at two threads wrote the views from LE's database,
each corner's model in a session of its own, both self-contained SDC
files (``core_clk`` budgets counted from
``u_pfb_filter.product_im[22]$_DFF_P_/CLK``, 2.654 ns after the pin at
slow), and the change list with the files that replay the ECO in
``eco/``. Then::

    make check-handoff CHECK_HANDOFF_CORNER=slow|typ|fast
        each corner: 1,210 arcs (smp 117, cap_in 516, cap_out 258, sym 70, apb 249), 0 misses over 0.001 ns
    make check-handoff-sdc
        PASS check_handoff_sdc: build/flow/handoff/vdl2_demod_func.sdc read with no error or warning
        PASS check_handoff_sdc: build/flow/handoff/vdl2_demod_shift.sdc read with no error or warning
    bash tests/handoff/sdc.sh
        PASS helper: the check fails (... sources a file or names the sign-off tool)
        PASS pin: the check fails (... Error 130: pin.sdc line 53, pin  not found.)
        PASS good: the check passes

Sign-off of LE
--------------

Both whole runs of ``signoff/vdl2_demod_eco.toml`` on LE ran side by
side at six cores each, as soon as LE was written. The ``--release`` run
therefore compared its figures with the rows that LE1's ``--record`` run
had written; LE's ``--record`` run then wrote its own, equal to the
``--release`` run's figures. Against LE1's rows, LE's differ in setup
(+0.235419 against +0.23517 ns), power (50.3399 against 50.3396 mW),
cell area, wire length and the change share, each by less than 0.2%.

``signoff run signoff/vdl2_demod_eco.toml --record -j 6``::

    PASS  power        5 of 5 items passed, 1016 s
    PASS  electrical   19 of 19 items passed, 1596 s
    PASS  slack        36 of 36 items passed, 1600 s
    PASS  lvs          13 of 13 items passed, 2106 s
    PASS  ir           2 of 2 items passed, 2322 s
    PASS  drc          3 of 3 items passed, 4108 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_frame_cycles=2172 synth_cells=72684 die_area_um2=4.4594e+06 core_area_um2=4.3657e+06 cell_area_um2=1.3984e+06 wire_length_um=4.2938e+06 power_mw=50.34 period_ns=8.695 setup_slack_ns=0.23542 hold_slack_ns=0.097055 timed_endpoints=62011 exceptions=16 excepted_endpoints=384 max_delays_ns=12.995 eco_changed_pct=6.833
    SIGNOFF PASS vdl2_demod_eco: 30 passed; not applicable: rebuilt, levels, faults, record

It took 69 min 31 s; DRC ran the kit's 862 rules, its extra rules among
them, with 0 markers, and every other check passed.

``signoff run signoff/vdl2_demod_eco.toml --release -j 6`` (47 min 16 s)::

    PASS  electrical   19 of 19 items passed, 601 s
    PASS  slack        36 of 36 items passed, 640 s
    PASS  power        5 of 5 items passed, 941 s
    PASS  ir           2 of 2 items passed, 1538 s
    PASS  lvs          13 of 13 items passed, 1660 s
    PASS  drc          3 of 3 items passed, 1722 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vdl2_demod_eco: 31 passed; not applicable: rebuilt, levels, faults

===================================  ===========================================
Item (sign-off, LE)                  Figure
===================================  ===========================================
setup, func, slow                    +0.23542 ns, ``u_dopp_est.iter[0]`` to
                                     ``x[9]``
hold, func, slow / typ / fast        +0.24771 / +0.15531 / +0.097055 ns
hold, shift, fast                    +0.097065 ns
capacitance, slow                    0 pins over; worst ``_119817_/X`` 293.8 fF
                                     of 300
slew, slow                           0 pins over; worst ``u_bb3`` A_DIN[4]
                                     0.569 ns of 0.595
power, typical, workload             50.34 mW, of which the clock network
                                     20.61 mW (run L: 49.20 and 20.05)
IR drop                              0.051% (VDD, 0.61 mV), 0.049% (VSS)
LVS                                  249,288 instances, 73,276 nets and 428
                                     ports compared
changed instances (sign-off's goal)  6.83% (at most 12)
===================================  ===========================================

Sign-off counts a change of function once, as a resize, so its 6.83% is
below the counting script's 10.12%.

Frozen database, ``--release``
------------------------------

``signoff run signoff/vdl2_demod.toml --release -j 4`` on run L, while
the ECO ran (57 min 9 s)::

    PASS  drc          3 of 3 items passed, 2326 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS vdl2_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal run L's ``--record`` row to the digits that the row
keeps (setup +0.326835 ns at slow, hold +0.082394 ns at fast,
49.2037 mW).

Rebuild from a clean checkout (LR)
----------------------------------

A clone of this repository, with nothing beside it (sign-off reports
that there is no lock to compare), was built with the committed make
targets while the runs above went on. ``make finish NUM_CORES=6`` ran
from commit 43dcd7f; the clone then moved to the commits of the two ECO
fixes, whose changes touch no input of the frozen stages, so make kept
them, and ``make eco NUM_CORES=3`` ran from commit 97f094c. Stage wall
times, from the stage stamps:

=====================================  ============  =================
Stage                                  Threads       Wall time
=====================================  ============  =================
synthesis                              6             2 min 33 s
floorplan                              6             58 s
placement                              6             18 min 7 s
clock tree                             6             2 min 17 s
global route                           6             8 min 40 s
detailed route                         6             33 min 27 s
route repair                           6             18 min 43 s
finish                                 6             4 min 36 s
``make finish`` in all                 6             89 min 21 s
ECO step 1 (the updated kit kept)      3             2 min 15 s
ECO step 2                             3             7 min 43 s
ECO step 3 (routing)                   3             41 min 25 s
ECO step 4 (route repair, routing)     3             28 min 36 s
ECO step 5                             3             6 min 31 s
``make eco`` in all                    3             86 min 30 s
=====================================  ============  =================

The updated kit's stage ran at 19:22 in a first ``make eco`` of the
clone that was stopped when LE1's sign-off failed; its inputs did not change, so
make kept it. The rebuilt final DEF, netlist and SDC of both levels
equal run L's and LE's byte for byte (``md5sum``); the ``.odb`` and GDS
files differ in their bytes, which was not looked into further. Every ``eco:``
line of the logs of ECO steps 1, 2, 4 and 5 is the same, times aside,
ending at +0.235 ns of setup at slow and 7,156 changes.

Each level of the clone was then signed off with ``--release``, side by
side: the frozen database from commit 97f094c, the ECO database from
commit 3b2407f, which holds LE's record (at six and seven cores)::

    signoff run signoff/vdl2_demod.toml --release -j 6       (38 min 27 s)
    PASS  drc          3 of 3 items passed, 1323 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS vdl2_demod: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

    signoff run signoff/vdl2_demod_eco.toml --release -j 7   (36 min 12 s)
    PASS  drc          3 of 3 items passed, 1548 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vdl2_demod_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock was not applicable, as nothing stood beside the clone, so each
run has one check fewer than the same run in this checkout. The own
checks were not run on the clone, whose final DEF files equal those
that they passed on.

