Second full pass (run D) and the ECO round
==========================================

Run D takes the full-size design from synthesis to GDS at the RTL of
commit ebad7c1 with the flow of commit 2f6167a, ``NUM_CORES=8``, and
adds a repair round on the routed database (``make eco``,
``flow/eco.tcl``). ``signoff run`` then ran whole on its database with
``--record``. This record gives the changes that pass 1 called for, the
trials of the ECO round on run C's database, run D's figures and the
sign-off lines.

Changes since pass 1
--------------------

=============================  ==================================================  ==========================================
Change                         Reason                                              Effect
=============================  ==================================================  ==========================================
``reg_bank``: a coefficient    bench run ``apb``: after an APB reset that cut a    all 12 bench runs pass; coverage and
access cut by an APB reset     held coefficient write, the next transfer took the  mutants measurable again (below)
drops its late acknowledge     late acknowledge and returned stale data
Synthesis ``-nordff -nofsm``   rtl check of run A: Yosys moved the address         rtl check passes on run D (7 of 8 items;
                               registers of the arctangent and twiddle tables      the eighth is the pending row that no
                               behind the tables (``cz``, ``operand_w`` differed), longer fails)
                               and the APB slave's one-hot DONE state merged with
                               its ready register (``apb_pready`` differed)
``shift.sdc``: no hold check   run C: hold -1.63 ns in shift on synchronizers'     in a trial on run C's database the shift
on functional D inputs from    first stages, which take their scan input while     hold misses fell to those that func mode
other clocks                   shifting; the three trees differ by up to 2.2 ns    also has (-0.20 ns, 16 endpoints)
ECO round after detailed       run C: setup -0.007 ns at global route but -1.243   see below
routing                        ns at sign-off, on nets of up to 290 fF behind
                               drive-1 cells; 48 slew and 6 capacitance misses;
                               clock-pin slew 372 ps
Hand-off views scale           sign-off reads the slow corner with the extracted   slow and fast Liberty views no longer
capacitance per corner         capacitance times 1.12 and the fast corner times    read nominal parasitics
                               0.88 (the SPEF's C_UNIT)
=============================  ==================================================  ==========================================

The ECO round
-------------

``flow/eco.tcl`` reads the routed and filled database, extracts it with
the platform's rules and reads the SPEF twice, with ``C_UNIT`` 1.12 for
the slow corner and 0.88 for the fast one. With that, its first figures
on run C's database equal sign-off's on the same database::

    eco: before: setup -1.243 ns (11 endpoints), hold -0.196 ns (34 endpoints), slew 48, capacitance 7
    sign-off, run C: setup -1.2432 ns, 11 endpoints; hold -0.19554 ns; 48 slew pins

It then copies each clock buffer whose net has a sink over 180 ps at the
slow corner, on the same input, and moves the far half of the sinks to
the copy, so that the latency stays; repairs design rules, setup and
hold; legalizes only the new and resized cells; routes; repairs antennas;
fills; and extracts again.

Three trials ran on run C's database (``NUM_CORES`` 4 to 6):

1. Only the touched nets routed again (574 nets): the detailed router
   stopped with DRT-1010, diagonal wire steps on about 40 nets at pin
   access points. A scan of every wire after the incremental global
   route found none, so the router made them. The round now destroys
   every signal wire and routes all nets again on the global routes,
   which change only on the touched nets.
2. With that: 20 minutes of detailed routing, 0 violations, two antenna
   rounds (17 nets, then 2), 42 minutes in all::

       eco: after the ECO: setup -0.107 ns (4 endpoints), hold -0.011 ns (3 endpoints), slew 40, capacitance 3

   Setup and hold came close, but the slew misses stayed: repair_design
   had judged the long nets on the extraction, which takes every new
   wire as free, and left them.
3. repair_design on placement estimates for every net, then the
   extraction read again for the timing repairs (stopped before routing):
   3 slew misses on the estimates. This is the version run D used.

Run D, flow
-----------

=====================  ===========  ===========  =============================
Stage (run D)          WNS (ns)     Hold (ns)    Notes
=====================  ===========  ===========  =============================
clock tree, repaired   +0.006       +0.030       1,882 hold buffers
global route           +0.001       +0.030       567 hold buffers, no overflow
                                                 (Metal2 43.9%, Metal3 46.4%)
detailed route                                   0 violations, 30 minutes
ECO, before            -1.248       -0.043       37 slew, 15 capacitance pins
ECO, after repairs     +0.089       +0.030       on the old extraction
=====================  ===========  ===========  =============================

Banned instances in the synthesized netlist: 2,453 (``make banned``).
