Kit-update ECO on run I
=======================

``make eco`` ran on run I's final database (the frozen design of
``pass_5.rst``) at four threads, with the ECO script of commit 450719c.
The updated kit is derived by ``scripts/kit_update.py``: Liberty of each
corner without the eight banned cells, and extraction rules with 15% more
capacitance on Metal1 to Metal5. Timing in the step figures below reads
the updated extraction with sign-off's corner scale (1.12 at slow, 0.88
at fast), and placement estimates for the nets that have lost their wires.

Steps
-----

======================================  ==========  ========  ========  =======
Point (slow corner unless named)        Setup (ns)  Hold      Hold      Changes
                                                    slow      fast
======================================  ==========  ========  ========  =======
Frozen database, updated RC             -0.299      +0.129    +0.070    0
After replacement                       -0.315      +0.129    +0.070    6,916
After repair_design and weak drivers    -0.321      +0.129    +0.070    6,937
After the first setup repair            +0.199      +0.129    +0.070    7,122
After the third legalization            -0.072      +0.129    +0.100    7,441
Routed ECO (own extraction)             -0.190      +0.168    +0.086    7,483
======================================  ==========  ========  ========  =======

The replacement changed 2,328 banned instances (0 left) into 4,588 added,
2,294 removed and 34 resized cells. The change budget is 12% of the
frozen database's 80,220 cells, 9,626. Each legalization of the repair's
new and resized cells cost setup (from +0.199 to -0.072 ns over three
rounds), as in the trial on run H, and the step ended below the 0.3 ns
margin that it aims at.

Routing
-------

The router got 12,090 nets: 10,180 touched by the ECO and 1,910 kept
wires that it would misread (``flow/kept_wires.tcl``). Detailed routing
ended with 0 violations. Two antenna rounds added 40 and 2 diodes, and the
flow's own check still found one net over its ratio afterwards. The
routing stage took 87 minutes at four threads.

Result
------

Routed and extracted with the updated rules, the ECO misses setup by
0.190 ns at slow and leaves two capacitance pins, so it does not close.
Hold holds at both corners. The counting script (``make eco-count``)
against run I's final database:

    PASS 7430 changes, 9.29% of 80000 frozen instances, limit 12%
    PASS 0 banned instances (none) of the 8 banned cells
    PASS macros: 7 in the frozen database, 0 moved, turned, added or removed
    PASS pins: 428 ports, 0 with another name, direction, layer, shape or position
    PASS outline: die 0 0 2713440 1704780, core 10080 11340 2703360 1693440 (database units)

The step's own count (7,483 of 80,220) also counts the antenna diodes and
takes fill and tap cells differently; the script's figure is the one the
budget is judged by.

Sign-off
--------

``signoff run signoff/vdl2_demod_eco.toml --only`` with the groups frozen,
size, structure, placement, routing, antenna, slack, electrical, clocks,
equiv, crossings, grid, parasitics and corners, at six cores::

    SIGNOFF FAIL vdl2_demod_eco (not signed off): 13 passed; failed: antenna; not run: lock, design, bench, ...

The antenna check fails on one net, ``net30736`` on Metal2 into
``u_smp_rst_sync.chain[0]$_DFF_PN0_/SCD``, at a ratio of 759.3 against
200. Slack passes 36 of 36 (setup +0.034 ns at slow, hold +0.081 ns at
fast), electrical 19 of 19, and the frozen check confirms outline, ports,
pins and pin order. Note that this configuration reads the updated rules
as given at every corner, while the frozen configuration scales the
original rules by 1.12 and 0.88. The ECO's own extraction with that scale
gives -0.190 ns at slow and two capacitance pins, so the pass of slack
and electrical here rests on the unscaled rules. DRC, LVS, bench, gate
simulation, power and IR were not run on the ECO database.

What stands between the ECO and closure:

* Setup: the frozen database is already -0.299 ns at slow with the
  updated rules, because it closed at +0.247 ns with the original ones,
  short of the 0.3 ns margin that the kit update needs. The repair reached
  +0.199 ns on estimates, and legalization of its cells took that back.
* Capacitance: two pins at slow.
* One antenna net, by the flow's own check.


Hand-off
--------

``make handoff`` wrote the views from the ECO database (GDS, LEF,
netlist, SPEF and Liberty of each corner, each corner's Liberty in a
session of its own), and ``make check-handoff`` passed at the slow
corner::

    PASS cap_in_*: 516 arcs compared, 0 misses over 0.001 ns, worst -0.00001 ns (cap_in_data[62] setup_rising rise core_clk)
    check_handoff: 0 failed

The typical and fast corners were not compared in this run.

Own checks on the ECO database
------------------------------

``OWN_DATABASE=eco scripts/own_checks.sh`` (commit b55a5ca's timing check,
with sign-off's corner scale): 8 passed, 5 failed.

===========================  ==========================================
Check                        Result
===========================  ==========================================
scan shift, four-state       PASS
layout                       FAIL, port wires of cap_out (210.3 um) and
                             sym (159.9 um), as on the frozen database;
                             utilization 51.0%
clocks                       FAIL at slow (skew 0.761 ns) and typical
                             (20 tree pins over 150 ps); fast and shift
                             slow and fast pass
updated-RC timing, slow      FAIL, setup -0.190 ns (TNS -0.490 ns)
updated-RC timing, fast      PASS
ECO count                    PASS, 7,430 changes (9.29%), no banned cell
===========================  ==========================================
