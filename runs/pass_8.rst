Pass 8: a core_clk tree sized for power (run M)
===============================================

Run M rebuilds the frozen database from run L's placement (synthesis,
floorplan and placement are unchanged, so make starts at the tree) with
two changes: the ``core_clk`` tree of ``flow/clock_tree.tcl`` is built
for power, and the route repair counts slew and capacitance pins from a
list of the 1,000 worst at each corner, as the kit-update ECO does,
instead of ``report_check_types -violators``. The stages ran with
``make finish NUM_CORES=8``.

The tree
--------

Run L's breakdown (``power_1.rst``) put 18.9 of the tree's 20.05 mW in
cells that toggle every cycle: 781 local buffers of drive 8, most of them
driving one or two inputs, because every region was built to the depth
of the deepest; 422 leaf buffers; and 778 always-on pads. The tree now
differs from run L's in four points:

- Each region is built to the depth its own sinks need, with groups of
  up to 8 on every level, and gates join at the level of the stages
  below them.
- Always-on local buffers are sized for their load on the star estimate:
  ``sg13g2_buf_2`` up to 30 fF, ``buf_4`` up to 60 fF, ``buf_8`` above.
  Below the gates, where the clock seldom runs, the leaves stay
  ``buf_4`` and the levels above ``buf_8``. The trunk keeps ``buf_8``.
- A gate gets one copy for each region that holds its registers, and no
  longer one for each group of 56 in a region. Only 3 copies go (543
  gates against 546), since the gates' registers are spread over many
  regions.
- The trim on global routes starts at the taps. A node whose registers
  all arrive more than 0.15 ns before the latest gets pads in front of
  it for the difference less 0.15 ns, and the nodes below it are judged
  with that delay added. A gate passes its share to the buffer below it,
  and the seven taps that feed SRAM buffers to their own loads.

Each trial below ran the tree script alone on run L's placed database
(``core_clk`` register arrivals at slow from the script's log). The tree
power is an own estimate on placement parasitics at typical, with the
always-on nets at the port's toggle rate and each gated net at its
gate's rate in run L's workload activity; on run L's own tree it gives
20.21 mW against sign-off's 20.05.

=======  ==================================  ==============  ====================  =====  ========
Trial    Always-on local sizes               Latest before   After the trim        Pads   Tree
         (star load)                         the trim (ns)   (spread), ns                 (mW)
=======  ==================================  ==============  ====================  =====  ========
L        ``buf_8``, leaves ``buf_4``,        3.157           2.932 to 3.157        1,903  20.21
         equal depth, leaf trim                              (0.225)
M1       ``buf_2`` to 50 fF, ``buf_4`` to    3.345           3.119 to 3.380        915
         100, below gates too                                (0.261)
M3       as M1, below gates ``buf_4``        3.330           3.092 to 3.339        1,165
         and ``buf_8``                                       (0.247)
N5       ``buf_2`` to 40 fF, ``buf_4`` to    3.285           3.028 to 3.294        984    11.60
         80                                                  (0.266)
M4       ``buf_2`` to 30 fF, ``buf_4`` to    3.145           2.917 to 3.145        649    12.32
         60 (run M)                                          (0.228)
=======  ==================================  ==============  ====================  =====  ========

M1's latest register sat below a gate behind ``buf_2`` stages of 0.27
to 0.31 ns (slew 0.15 to 0.18 ns at slow), so the gated side went back
to ``buf_4`` and ``buf_8`` in M3. M3's latest then sat behind an
always-on ``buf_2`` that drove 60 fF on global routes against 50 on the
star. With 30 and 60 fF the latest register comes at run L's 3.145 ns,
for 0.7 mW more than N5. The registers' own clock-pin power, estimated
the same way, stays at 15.85 to 15.87 mW in L, N5 and M4, so the slower
clock edges of the smaller buffers cost the registers nothing that
shows.

Run M
-----

The tree stage logged the same figures as trial M4. Global routing had
no overflow, with setup at -0.020 ns at slow (run L: -0.056 ns) and hold
at +0.035 ns. Detailed routing ended with 0 violations, and the route
repair counted 6 slew and 14 capacitance pins at slow from its new lists
(0 at fast) and buffered them. It added 14 pads in front of the SRAM
clock buffers, whose leads were 0.73 to 0.87 ns against a quarter of the
register mean (0.665 ns), and ended with::

    repair: [176 s] after the second pass: setup 0.319 ns (0 endpoints), hold 0.100 ns (0 endpoints), slew 0, capacitance 0

``signoff run signoff/vdl2_demod.toml --record`` gave ``SIGNOFF PASS``
with 29 passed, and 41.04 mW at typical on the workload::

    figures: ... cell_area_um2=1.3503e+06 wire_length_um=4.2322e+06 power_mw=41.036 period_ns=8.695 setup_slack_ns=0.27364 hold_slack_ns=0.090598 ...
    SIGNOFF PASS vdl2_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup at slow, +0.274 ns on ``u_bb_ctrl.read_pick[1]`` to
``u_demod_dp.cx[17]`` (a 7.6 ns path whose capture clock came 0.31 ns
before its launch clock), missed the frozen design's 0.3 ns, where the
repair had read +0.319 ns. The route repair now aims at 0.4 ns (run M2
below). Run M is kept as the record of the tree's power. Its ECO ran
(7,199 changes by the ECO's own count, setup +0.271 ns at slow with the
updated rules) but was replaced with M2's before its sign-off.

Power by group, ``make power-breakdown`` on the sign-off folders of run
L's ``--release`` and run M's ``--record`` (mW at typical on the
workload):

==========================================================  ===============  ===============
Group                                                       Run L            Run M
==========================================================  ===============  ===============
core_clk root, repeaters and trunk                          1.39 (67)        1.21 (67)
core_clk local levels above the leaves, always-on           9.55 (781)       3.12 (187)
core_clk leaf buffers of ungated registers                  4.48 (422)       4.68 (411)
core_clk pads, always-on                                    2.31 (778)       0.68 (204)
core_clk clock gates                                        1.07 (546)       1.04 (543)
core_clk below the gates, buffers and pads                  1.05 (3,994)     0.99 (3,210)
core_clk SRAM clock buffers and repair pads                 0.11 (18)        0.12 (21)
smp_clk and apb_clk trees                                   0.11 (96)        0.10 (90)
**Clock trees** (sign-off's clock group)                    **20.05**        **11.93**
Registers, clock pin (own run)                              13.00            13.01
Registers, data pins, output and leakage                    4.11             4.10
Logic (hold buffers: 593 and 496)                           6.86             6.80
SRAMs                                                       5.19             5.19
**Total** (``power_mw``)                                    **49.20**        **41.04**
==========================================================  ===============  ===============

Cell counts are in parentheses. The local levels of run M hold 13
``buf_2``, 55 ``buf_4`` and 119 ``buf_8``, and the ungated leaves 40
``buf_2``, 291 ``buf_4`` and 80 ``buf_8``; 15 of the always-on pads
stand in front of taps. The breakdown script first took those pads for
taps, since they carry the trunk's rule on their input, and now finds
the taps through them (run L's table is unchanged by that).

Run M2
------

Run M2 is run M's routed database with the route repair aiming at
0.4 ns of setup. Its round ended with::

    repair: [189 s] after the second pass: setup 0.400 ns (0 endpoints), hold 0.100 ns (0 endpoints), slew 0, capacitance 0

Sign-off read less than in run M: +0.239 ns at slow on
``u_dopp_est.iter[0]`` to ``u_dopp_est.x[17]``, a 7.85 ns path (run M's
worst from that start point was +0.281 ns), and +0.282 ns on run M's
worst path. The repair's
figures rest on the extraction of the routed database, with the nets
that it changed and sends back to the router on placement estimates
(1,187 nets and 1,589 more wires in M2). The larger margin changed more
nets, and their routed wires took back more than the margin gave. Both
runs therefore miss the frozen design's 0.3 ns, which stands in
``signoff/pending`` as ``frozen_setup_margin`` with M2's figure. A next
attempt has to time the changed nets on their own routes before it
stops, for example by a second extraction and a sizing-only round after
the repair's routing. The tree, the clock figures and the power are run
M's (the repair does not touch the tree).

``signoff run signoff/vdl2_demod.toml --record`` (6 cores, 74 min)
gave::

    figures: ... cell_area_um2=1.3505e+06 wire_length_um=4.2321e+06 power_mw=41.036 period_ns=8.695 setup_slack_ns=0.23925 hold_slack_ns=0.091052 ...
    SIGNOFF PASS vdl2_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks passed 10 of 10 on M2 and reported, with the updated
rules before the ECO, setup at -0.268 ns at slow (run L: -0.333 ns) and
2,331 banned instances. Their clock figures, func mode:

=====================================  ==================  ==================
Figure (own clock check)               Run L               Run M2
=====================================  ==================  ==================
core_clk insertion at slow             2.297 to 2.607 ns   2.321 to 2.582 ns
Register skew at slow / typ / fast     0.311 / 0.202 /     0.261 / 0.171 /
                                       0.131 ns            0.107 ns
Worst tree pin at typical              0.116 ns            0.1125 ns
SRAM clocks ahead of the register      0.54 to 0.58 ns     0.48 to 0.59 ns
mean at slow (limit 0.733)             (LE)
Hold buffers                           593                 496
Standard cells, area, utilization      70,507, 1.380 mm2,  68,398, 1.350 mm2,
                                       49.4%               48.7%
=====================================  ==================  ==================

Kit-update ECO on run M2 (ME2)
------------------------------

``make eco NUM_CORES=8`` ran the ECO of release 1.1 unchanged on run
M2's final database in about an hour, beside run M2's sign-off. Its
own extraction with the updated rules gave (ECO logs)::

    eco: [47 s] frozen design, updated RC, slow: setup -0.269 ns, -0.269 ns without the 0 endpoints out of reach, hold 0.244 ns, slew 10, capacitance 5
    eco: [57 s] routed ECO, slow: setup 0.190 ns, 0.190 ns without the 0 endpoints out of reach, hold 0.256 ns, slew 0, capacitance 0
    eco: [59 s] routed ECO, fast: setup 3.705 ns, over 0.3 ns without the 0 endpoints out of reach, hold 0.100 ns, slew 0, capacitance 0
    eco: [61 s] routed ECO: 4810 added, 2302 removed, 103 resized, 7215 changes of 8207 allowed (68398 cells)

``make eco-count`` counted 7,159 changes, 10.50% of 68,198 frozen
instances, with no banned instance and outline, macros, pins and pin
order unchanged. The own checks passed 13 of 13 on ME2, with setup at
+0.190 ns at slow and hold at +0.093 ns at fast with the updated kit,
and the clock figures of run M2 within 0.005 ns (insertion 2.319 to
2.586 ns at slow, skew 0.267 / 0.171 / 0.105 ns, worst tree pin
0.1123 ns at typical, SRAM clocks 0.48 to 0.59 ns ahead). ``make
handoff``, ``make check-handoff`` at slow, typical and fast (1,210 arcs
each, 0 misses over 0.001 ns) and ``make check-handoff-sdc`` passed.

``signoff run signoff/vdl2_demod_eco.toml --record`` (6 cores, 76 min,
beside run M2's ``--release``) gave::

    figures: ... cell_area_um2=1.3698e+06 wire_length_um=4.253e+06 power_mw=42.072 period_ns=8.695 setup_slack_ns=0.19045 hold_slack_ns=0.092825 ... eco_changed_pct=7.1077
    SIGNOFF PASS vdl2_demod_eco: 30 passed; not applicable: rebuilt, levels, faults, record

DRC with the kit's extra rules (862 rules) took 4,346 s, and the goals
(power at most 44 mW, ECO share at most 12%) passed. Sign-off's groups
for ME2 are 12.41 mW of clock trees, 17.22 mW of registers, 7.25 mW of
logic and 5.19 mW of SRAMs; the ECO's own cells (``*_eco_*``) stop
``make power-breakdown``, which classifies the frozen database's names
only, so ME2 has no breakdown by role. ``signoff run
signoff/vdl2_demod.toml --release`` on run M2 (4 cores, 61 min) gave
``SIGNOFF PASS`` with 30 passed, its record check comparing with the
figures that M2's ``--record`` wrote.

Open
----

- Setup at slow on the frozen database (+0.239 ns) misses 0.3 ns in
  two attempts. An own timing run on sign-off's slow extraction of M2,
  with sign-off's derates, gives the same +0.239 ns and only three
  endpoints under 0.3 ns (``u_dopp_est.x[17]`` +0.239,
  ``u_demod_dp.cx[17]`` +0.282, ``u_dopp_est.x[19]`` +0.299), so a
  sizing round on the routed extraction after the repair's routing
  should reach it. A ``repair_timing`` sizing run on that extraction
  crashed in the own trial and was not pursued.
- The ECO database's ``--release`` run and the rebuild from a clean
  checkout were not run.
- ME2's power, 42.07 mW, and its clock trees, 12.41 mW, meet the limits
  of 44.0 and 14.0 mW but are 0.07 and 0.41 mW over the aims of 42.0
  and 12.0 mW. Run M2 meets both aims (41.04 and 11.93 mW).
