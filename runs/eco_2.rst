Kit-update ECO on run J
=======================

``make eco`` ran on run J's final database (the frozen design of
``pass_6.rst``, signed off with ``SIGNOFF PASS``). Four things changed
since the ECO on run I (``eco.rst``):

* The kit update (``scripts/kit_update.py``) writes extraction rules for
  the slow and fast corners with sign-off's 1.12 and 0.88 on every layer,
  on top of the update's 15% on Metal1 to Metal5, and the ECO's sign-off
  configuration names them per corner. Sign-off reads rules that a
  configuration gives as they are at every corner, so run I's ECO
  sign-off had timed the slow corner without its 1.12.
* Step 2 ends with the antenna repair that the frozen flow runs after
  its global route (diodes and layer hops within 30% of the limit). In
  an incremental global route that repair leaves wires built from the
  global routes on the nets that had none (8,239 of 10,180 nets in a
  trial on run I), so the step removes every wire that the repair built
  or changed.
* A new step 4 repairs the routed ECO on its own extraction, as the
  frozen design's route repair does, and routes the touched nets again.
  The check is now step 5, and it writes the worst paths of each corner.
* Detailed routing of the ECO gets four antenna rounds, as the route
  repair does.

Steps 1 to 3 ran at four threads, steps 4 and 5 at eight. Timing in the
step figures reads the updated extraction with the corner's scale, and
placement estimates for nets that have lost their wires.

Trial of the route repair on run I's ECO
----------------------------------------

Step 4, as first written with two rounds of repair and legalization, ran
first on run I's routed ECO database, in a work folder of its own, at
three threads:

======================================  ==========  ========  ========  =======
Point (slow corner unless named)        Setup (ns)  Hold      Hold      Changes
                                                    slow      fast
======================================  ==========  ========  ========  =======
Run I's routed ECO                      -0.190      +0.168    +0.086    7,483
After setup repair                      -0.087      +0.168    +0.086    7,524
After the first legalization            -0.101      +0.168    +0.100    7,577
After the second legalization           -0.078      +0.168    +0.100    7,591
Routed again (own extraction)           -0.168      +0.165    +0.096    7,592
======================================  ==========  ========  ========  =======

The second detailed routing took 29 minutes for 305 touched nets and
1,936 kept wires that the router would misread, and ended with 0
violations and no antenna violation. Its worst setup path at slow::

    5.11 ^ u_coef.dout[5]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_2)
    6.72 v _085988_/Y (sg13g2_nand2_2), 0.23 pF, 1.13 ns slew, 0.96 ns delay
    9.03 to 10.10   nine sg13g2_buf_1 in series (rebuffer42399 to rebuffer33581)
   12.94 v u_pfb_filter.product_im[28]$_DFF_P_/D
    4.53   clock network delay at the capture register
   -0.17   slack (VIOLATED)

The launching register's clock arrives 0.58 ns after the capturing
one's, and the path carries nine drive-1 buffers in series and a 0.23 pF
net behind a drive-2 NAND. Run I's routed ECO had its worst path from
``u_demod_dp.lane1_b[2]`` to ``lane1_lo[21]`` at -0.190 ns, with the
clock 0.72 ns later at launch than at capture and eleven drive-1 buffers
in series. The updated rules slow the clock tree as well as the data,
and the skew that the frozen tree leaves at slow (0.747 ns over the
registers, own check) then decides these paths.

ECO on run J
------------

The replacement is the same as on run I (2,328 banned instances, none
left):

=================================================  =========  =======
Banned cell and replacement                        Instances  Changes
=================================================  =========  =======
sg13g2_a22oi_1 split into a21oi_1 + and2_1         1,741      5,223
sg13g2_a221oi_1 split into a21oi_1 + a21o_1        278        834
sg13g2_nand4_1 split into nand2_1 + and3_1         152        456
sg13g2_nor4_1 split into nor2_1 + or3_1            100        300
sg13g2_nor4_2 split into nor2_2 + or3_1            23         69
sg13g2_buf_16 resized to buf_8                     27         27
sg13g2_inv_16 resized to inv_8                     7          7
=================================================  =========  =======

The step figures, with the budget of 9,639 changes (12% of the frozen
database's 80,332 cells):

=============================================  ==========  ========  ========  =======
Point (slow corner unless named)               Setup (ns)  Hold      Hold      Changes
                                                           slow      fast
=============================================  ==========  ========  ========  =======
Frozen database, updated RC                    -0.312      +0.129    +0.072    0
After replacement                              -0.316      +0.129    +0.072    6,916
After the first setup repair                   +0.046      +0.129    +0.072    7,102
Second repair, before its legalization         +0.166      +0.129    +0.100    7,414
After the second legalization                  -0.046      +0.129    +0.100    7,414
After the third legalization                   -0.095      +0.129    +0.100    7,442
After the antenna repair                                                       7,474
Routed (step 3, own extraction)                -0.343      +0.165    +0.083    7,488
Route repair: after repair_design              -0.231      +0.165    +0.083    7,495
Route repair: after setup repair               -0.101      +0.165    +0.083    7,532
Route repair: after its legalization           -0.102      +0.165    +0.096    7,604
Routed again (step 5, own extraction)          -0.136      +0.163    +0.097    7,604
=============================================  ==========  ========  ========  =======

Each legalization in step 2 took back what the repair before it had
gained (0.21 ns in the second round). The antenna repair after the
global route added 32 diodes and two layer hops, and the 8,254 wires
that it left on nets that had none were removed. Detailed routing of step 3
took 56 minutes at four threads for 10,204 touched nets and 1,924 kept
wires that the router would misread; it ended with 0 violations, and one
antenna round with 14 diodes left none.

The route repair was first run with two rounds, as in the trial. Its
second round of setup and hold repair (41 buffers, 8 resized cells) and
legalization (22.8 um at most) took setup from -0.102 to -0.774 ns on
the same estimates, and that run was stopped; the cause of the step was
not traced. The committed step legalizes once. Its second detailed
routing took 12 minutes at eight threads for 314 touched nets and 1,936
kept wires, with 0 violations and no antenna violation.

Result
------

Routed and extracted with the updated rules at the corner's scale, the
ECO misses setup by 0.136 ns at slow on two endpoints, and one
capacitance pin is over its limit at slow. Hold holds at every corner.
The worst setup path at slow (``eco_setup_slow.rpt`` of step 5)::

    5.46 ^ u_demod_dp.lane1_b[2]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_2)
   12.91 ^ u_demod_dp.lane1_lo[21]$_DFF_P_/D, slew 0.66 ns
    4.76   clock network delay at the capture register
   -0.50   library setup time
   -0.14   slack (VIOLATED)

The path carries eleven drive-1 buffers in series, as on run I's ECO,
and its last gate, an ``sg13g2_xnor2_1`` with 0.05 pF of load, leaves 0.66 ns
of slew at D, which sets the 0.50 ns setup time. The second endpoint is
``lane1_lo[27]`` at -0.08 ns. The capacitance pin
is ``u_reg_bank.bin_shift[2]$_DFF_PN1_/Q``, 0.31 pF against 0.30. The
flop is still the frozen database's ``sg13g2_sdfrbpq_1``; why the
weak-driver step, which resized three other drivers, left it was not
traced.

The counting script (``make eco-count``) against run J's final database::

    PASS the frozen database holds 80111 counted instances
    PASS 7548 changes, 9.42% of 80111 frozen instances, limit 12%
    PASS 0 banned instances (none) of the 8 banned cells
    PASS macros: 7 in the frozen database, 0 moved, turned, added or removed
    PASS pins: 428 ports, 0 with another name, direction, layer, shape or position
    PASS pin order: 426 signal pins, 0 out of order
    PASS outline: die 0 0 2713440 1704780, core 10080 11340 2703360 1693440 (database units)
    eco_count: 0 failed

The step's own count (7,604 of 80,332) also counts the antenna diodes
and takes fill and tap cells differently; the script's figure is the one
the budget is judged by.

Sign-off
--------

``signoff run signoff/vdl2_demod_eco.toml --record`` ran whole at eight
cores, with pending rows for setup at slow and the capacitance pin. The
corners check notes that each corner takes its own rules, which the kit
update now writes::

    slow_1p08V_125C takes ... build/flow/kit_update/rcx_patterns_slow.rules as given
    typ_1p20V_25C takes ... build/flow/kit_update/rcx_patterns.rules as given
    fast_1p32V_m40C takes ... build/flow/kit_update/rcx_patterns_fast.rules as given

The verdict line::

    SIGNOFF OPEN vdl2_demod_eco (not signed off): 28 passed; open: slack, electrical; not applicable: rebuilt, levels, faults, record

Every other check passed: DRC on every deck with the extra rules (862
rules, 5,981 s), LVS, antenna, routing, frozen, equiv, rtl, gatesim,
crossings, clocks, power (43.71 mW at typical), IR (0.05%), bench,
coverage and mutants. The goal on sign-off's own change figure passes
at 6.54% (it counts a change of function once, as a resize).
``runs/signoff.csv`` holds the run's 15 figures under
``vdl2_demod_eco``.

Sign-off gives the same figures as the ECO's own extraction: setup
-0.13593 ns at slow with 2 of 26,023 endpoints missing by 0.2126 ns in
all, and ``u_reg_bank.bin_shift[2]`` Q at 307.1 fF against 300. Hold is
+0.163 ns at slow, +0.122 ns at typical and +0.097 ns at fast. The frozen
check passes ports, pins, pin order and outline with 0 changes; LVS
compares 262,279 instances, 83,491 nets and 428 ports.

``signoff run signoff/vdl2_demod_eco.toml --release`` ran at six cores
alongside, and leaves out the kit's extra DRC rules (590 rules run)::

    SIGNOFF FAIL vdl2_demod_eco (not signed off): 28 passed; failed: slack, electrical, record; not applicable: rebuilt, levels, faults

Under ``--release`` an open item fails, so slack and electrical fail on
the two items above. The record check failed because the release run
reached it before the ``--record`` run had written the ECO's rows into
``runs/signoff.csv`` ("runs/signoff.csv has no row for
vdl2_demod_eco"). The release ran again at fourteen cores once they were
written::

    SIGNOFF FAIL vdl2_demod_eco (not signed off): 29 passed; failed: slack, electrical; not applicable: rebuilt, levels, faults

with the record check passing 17 of 17 against the ``--record`` run.

Hand-off
--------

``make handoff`` wrote the views from run J's ECO database (GDS, LEF,
netlist, both SDCs, the ECO script, and the SPEF and Liberty model of
each corner, each corner in a session of its own). ``make check-handoff``
with ``CHECK_HANDOFF_CORNER`` set to each corner compared the models'
port arcs with the block's own timing::

    slow: 1,210 arcs (smp 117, cap_in 516, cap_out 258, sym 70, apb 249), 0 misses over 0.001 ns
    typ:  1,210 arcs, 0 misses over 0.001 ns
    fast: 1,210 arcs, 0 misses over 0.001 ns

Own checks on the ECO database
------------------------------

``OWN_DATABASE=eco scripts/own_checks.sh`` at two threads: 8 passed,
5 failed.

===========================  ==========================================
Check                        Result
===========================  ==========================================
scan shift, four-state       PASS
layout                       FAIL, port wires of cap_out (210.3 um) and
                             sym, as on the frozen database
clocks func slow             FAIL, core_clk skew 0.758 ns (4.394 to
                             5.152 ns)
clocks func typ, shift typ   FAIL, 20 tree pins over 150 ps, worst
                             0.305 ns at ctree_core_clk_1333/A
clocks func fast, shift      PASS
slow and fast
kit update                   PASS
updated-RC timing, slow      FAIL, setup -0.136 ns (TNS -0.213 ns)
updated-RC timing, fast      PASS
ECO count                    PASS, 7,548 changes (9.42%), no banned cell
===========================  ==========================================


