Kit-update ECO on run J, second route repair (JE2)
==================================================

``make eco`` ran again on run J's final database, the frozen design of
``pass_6.rst``. Steps 1 to 3 (replacement, repair, routing) are those of
the ECO JE in ``eco_2.rst``: their parts of ``flow/eco.tcl`` did not
change, so make kept their databases and began at step 4, the route
repair, on JE's routed database (``eco_3_routed.odb``). Steps 4 and 5
ran at eight threads.

JE came out of routing at -0.136 ns at slow on two endpoints, with one
capacitance pin at 307.1 fF against 300 fF (``eco_2.rst``). Its final
database, timed again with the step 5 extraction, gave the causes.

Diagnosis
---------

Both setup misses end in a weak gate that drives a long wire to the
capturing register. The kit has no stronger drive of either cell::

    _103511_ sg13g2_xnor2_1 -> u_demod_dp.lane1_lo[21]/D   0.049 pF   0.657 ns slew   0.559 ns   setup time 0.498 ns   -0.136 ns
    _103449_ sg13g2_xor2_1  -> u_demod_dp.lane1_lo[27]/D   0.078 pF   1.019 ns slew   0.880 ns   setup time 0.557 ns   -0.077 ns

JE's setup repair (``repair_timing``) left both. Why its buffering
passed them over was not traced. On the worst paths of the 17 endpoints
within the 0.3 ns margin, six more outputs had over 0.4 ns of slew at
slow, among them an ``sg13g2_o21ai_1`` at 2.35 ns.

The capacitance pin, ``u_reg_bank.bin_shift[2]$_DFF_PN1_/Q``, was left
by the weak-driver step because that step looks a pin up by the
database's name, in which the brackets of a bus bit are escaped, and so
finds no pin with a bracket in its name. Step 2's log also shows one
capacitance pin at slow left after its weak drivers; which pin it was
was not read. JT1 below, which ran the weak-driver step a second time,
left the pin too.

Changes to step 4
-----------------

All in step 4's part of ``flow/eco.tcl``; the part above the first step
and steps 1 to 3 are as in commit 080d2f8.

* After the setup repair, every net without a wire whose pins span more
  than 300 um, unless a buffer or inverter of drive 4 or 8 drives it,
  takes the strongest allowed drive of its own cell or a buffer beside
  its driver (drive 8 above 0.1 pF, drive 4 below).
* Then, in rounds (at most three), every output with more than 0.4 ns
  of slew at slow on the five worst paths of each endpoint within the
  margin takes the same cure.
* Then each pin that the extraction shows over its slew or capacitance
  limit is found through the timer, and its driver takes the same cure.
  A port over its limit, or a report line that does not read, fails the
  step.
* The worst setup path at slow after the legalization is written to the
  step's log.

Trials
------

The trials ran step 4 on JE's routed database at eight threads, each
from the committed steps 1 to 3. All but JT2 were stopped, and no trial's
database was kept. Figures are setup at slow on the step's own
estimates, or routed and extracted where marked.

======  =============================================  ==============  ============  ============================
Run     Step 4 as tried                                After its       After the     Routed (step 5)
                                                       slow stages     legalization
======  =============================================  ==============  ============  ============================
JE      as in ``eco_2.rst``                            (none)          -0.102        -0.136, 1 capacitance pin
JT1     slow stages on the worst path of each          +0.237          +0.216        stopped: the second weak-
        endpoint, weak drivers a second time                                         driver pass missed the pin
JT2     as JT1, pins over limits through the timer     +0.237          +0.216        -0.210, no pin over a limit
JT3     five paths per endpoint, rounds, a wider       -0.016          -0.903        stopped
        window for nets without wires, no pin swaps
JT4     as JT3, legalization that frees the cells in   -0.016          -0.947        stopped
        the 20 um bins around each new cell
JT5     five paths per endpoint in rounds, with pin    +0.237                        stopped: _085988_ not taken
        swaps, with and without the wider window
        (two runs)
JE2     as JT5 without the window, long nets first     +0.237          +0.216        +0.159, no pin over a limit
======  =============================================  ==============  ============  ============================

JT2's routed miss was ``u_pfb_filter.product_im[28]`` at -0.210 ns, with
six more ``product_im`` and ``product_re`` endpoints down to -0.03 ns,
all behind ``_085988_``, an ``sg13g2_nand2_2`` that drives one load
450 um away. The setup repair had swapped the pins of that load, so the
net lost its wire and read a placement estimate of 0.106 pF; routed
again it read 0.25 pF and 1.21 ns of slew. Its twin ``_086021_`` (517 um,
routed and extracted at 1.155 ns) was taken by the slow stages.

Without pin swaps (JT3), the setup repair built a chain of about thirty
``sg13g2_buf_1`` in series from ``u_demod_dp.lane1_a[7]`` to
``lane1_lo[11]``, and the legalization, which held every cell that the
step had not added or changed, moved one new cell 76.9 um; the chain's
endpoint went to -0.95 ns. Freeing the neighbours of new cells (JT4)
moved 545 cells, clock-tree buffers among them by up to 20.6 um, and
setup went to -0.947 ns. Both were stopped, and the committed step keeps
the pin swaps and the legalization that holds unchanged cells.

With the pin swaps back, the wider window of JT3 and JT5 (0.3 ns beyond
the margin, for outputs whose nets had no wire) still did not take
``_085988_``, so the committed step takes every long net without a wire,
whatever its slack.

ECO JE2
-------

The route repair's step figures (slow corner unless named; the budget is
9,639 changes, 12% of the frozen database's 80,332 cells):

=============================================  ==========  ========  ========  =======
Point                                          Setup (ns)  Hold      Hold      Changes
                                                           slow      fast
=============================================  ==========  ========  ========  =======
Routed (step 3, own extraction)                -0.343      +0.165    +0.083    7,488
After repair_design                            -0.231      +0.165    +0.083    7,495
After the weak drivers (3 resized)             -0.231      +0.165    +0.083    7,496
After the setup repair                         -0.101      +0.165    +0.083    7,532
After the long nets without wires              -0.101      +0.165    +0.083    7,537
After the slow stages                          +0.237      +0.165    +0.083    7,547
After the pins over their limits               +0.237      +0.165    +0.083    7,548
After the legalization                         +0.216      +0.165    +0.096    7,620
After the antenna repair                                                       7,625
Routed again (step 5, own extraction)          +0.159      +0.163    +0.095    7,625
=============================================  ==========  ========  ========  =======

The long nets without wires: ``_085988_`` (nand2_2, 450 um, 0.106 pF
estimated) and three flop outputs (``u_reg_bank.bin_shift[0]``,
``u_reg_bank.chan_en[23]``, ``u_bb_ctrl.demod_read``) took a buffer
beside them, and four ``fanout``, ``wire`` and ``place`` buffers of
drive 1 or 2 on nets of 309 to 837 um were resized to drive 8. The slow
stages' one round buffered eight outputs and resized two (``_101871_``
nor2_1 to nor2_2, ``place26143`` buf_1 to buf_8); a second round found
none. The capacitance pin took a drive-8 buffer beside its flop. Hold
repair added 49 buffers for 73 endpoints under the 0.1 ns hold margin.
The legalization moved new cells by 76.9 um at most, as in JT2 and JT3,
and setup lost 0.021 ns.

The second detailed routing took 11 minutes at eight threads for 340
touched nets and 1,936 kept wires that the router would misread, and
ended with 0 violations and no antenna violation. Routed and extracted
with the updated rules at the corner's scale, the ECO holds setup at
+0.159 ns at slow, and hold at +0.163 ns at slow and +0.095 ns at fast,
with no slew or capacitance pin over its limit. The worst setup path at
slow (``eco_setup_slow.rpt`` of step 5)::

    5.46 ^ u_demod_dp.lane1_b[2]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_2)
   12.33   eleven rebuffers (buf_2, buf_1) as in JE
   12.50 ^ _103511_/Y (sg13g2_xnor2_1), 0.01 pF, 0.17 ns slew
   12.77 ^ eco_stage_542459/X (sg13g2_buf_4), 0.05 pF, 0.10 ns slew
   12.78 ^ u_demod_dp.lane1_lo[21]$_DFF_P_/D
    4.76   clock network delay at the capture register
   -0.33   library setup time
    0.16   slack (MET)

The next endpoints are ``u_demod_dp.cy[16]`` (+0.28 ns) and
``lane1_lo[18]`` and ``lane1_lo[24]`` (+0.29 ns). The worst hold paths
at fast end at the scan inputs of ``u_chan_state`` (+0.09 ns).

The counting script (``make eco-count``) against run J's final
database::

    PASS the frozen database holds 80111 counted instances
    PASS 7564 changes, 9.44% of 80111 frozen instances, limit 12%
    PASS 0 banned instances (none) of the 8 banned cells
    PASS macros: 7 in the frozen database, 0 moved, turned, added or removed
    PASS pins: 428 ports, 0 with another name, direction, layer, shape or position
    PASS pin order: 426 signal pins, 0 out of order
    PASS outline: die 0 0 2713440 1704780, core 10080 11340 2703360 1693440 (database units)
    eco_count: 0 failed

Sign-off
--------

``signoff run signoff/vdl2_demod_eco.toml --record`` ran whole at twelve
cores, with no pending row for the ECO::

    SIGNOFF PASS vdl2_demod_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Every check passed, DRC on every deck with the kit's extra rules among
them (862 rules, 5,735 s) and LVS (262,275 instances, 83,504 nets and
428 ports compared). Sign-off's figures agree with the ECO's own
extraction:

===================================  ===========================================
Item                                 Sign-off, JE2
===================================  ===========================================
setup, func, slow                    +0.15936 ns, ``u_demod_dp.lane1_b[2]`` to
                                     ``lane1_lo[21]``
hold, func, slow / typ / fast        +0.16328 / +0.12243 / +0.094959 ns
hold, shift, fast                    +0.094962 ns
capacitance, slow                    0 pins over; worst
                                     ``u_reg_bank.bin_shift[3]`` Q 296.8 fF of 300
slew, slow                           0 pins over; worst ``u_bb3`` A_DIN[29]
                                     0.552 ns of 0.595
power, typical, workload             43.71 mW
IR drop                              0.049% (VDD), 0.046% (VSS)
changed instances (sign-off's goal)  6.56% (at most 12)
===================================  ===========================================

``runs/signoff.csv`` holds the run's 15 figures under
``vdl2_demod_eco``. Sign-off counts a change of function once, as a
resize, so its 6.56% is below the counting script's 9.44%.

``signoff run signoff/vdl2_demod_eco.toml --release`` ran whole at
fourteen cores after the ``--record`` run had written its rows::

    SIGNOFF PASS vdl2_demod_eco: 31 passed; not applicable: rebuilt, levels, faults

``signoff run signoff/vdl2_demod.toml --release`` on the frozen
database ran again alongside the ECO's ``--record``, at five cores::

    SIGNOFF PASS vdl2_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults

Hand-off
--------

``make handoff`` wrote the views from JE2's database (GDS, LEF, netlist,
both SDCs, the ECO script, and the SPEF and Liberty model of each corner,
each corner in a session of its own). ``make check-handoff`` with
``CHECK_HANDOFF_CORNER`` set to each corner::

    slow: 1,210 arcs (smp 117, cap_in 516, cap_out 258, sym 70, apb 249), 0 misses over 0.001 ns
    typ:  1,210 arcs, 0 misses over 0.001 ns
    fast: 1,210 arcs, 0 misses over 0.001 ns

Own checks on the ECO database
------------------------------

``OWN_DATABASE=eco scripts/own_checks.sh`` at two threads: 9 passed,
4 failed.

===========================  ==========================================
Check                        Result
===========================  ==========================================
scan shift, four-state       PASS
layout                       FAIL, port wires of cap_out (210.3 um,
                             ``cap_out_data[76]``) and sym, as on the
                             frozen database
clocks func slow             FAIL, core_clk skew 0.758 ns (4.394 to
                             5.152 ns)
clocks func typ, shift typ   FAIL, 20 tree pins over 150 ps, worst
                             0.305 ns at ctree_core_clk_1333/A
clocks func fast, shift      PASS
slow and fast
kit update                   PASS
updated-RC timing, slow      PASS, setup +0.159 ns, hold +0.163 ns
updated-RC timing, fast      PASS
ECO count                    PASS, 7,564 changes (9.44%), no banned cell
===========================  ==========================================

The failing checks judge the clock tree and the pin placement, which
the ECO keeps from the frozen database. They stay open there
(``pass_6.rst``, ``signoff/pending``).
