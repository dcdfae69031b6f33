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

The round on run D's database (log ``5_4_eco.log``)::

    eco: before: setup -1.248 ns (21 endpoints), hold -0.043 ns (16 endpoints), slew 37, capacitance 15
    eco: 19200 clock sinks read; 33 clock nets have a sink over 0.18 ns
    eco: 32 clock buffers copied
    eco: after repair_design, placement estimates: setup 0.032 ns (0 endpoints), hold -0.064 ns (44 endpoints), slew 4, capacitance 0
    eco: after the second pass: setup 0.089 ns (0 endpoints), hold 0.030 ns (0 endpoints), slew 22, capacitance 15
    eco: 420 cells added, resized or moved; 894 nets to route again
    eco: antenna check, round 1: 14 nets
    eco: antenna check, round 2: 0 nets
    eco: after the ECO: setup -1.143 ns (6 endpoints), hold -0.012 ns (6 endpoints), slew 31, capacitance 15

Figures between the repairs and the end read the old extraction on the
touched nets, so they are not a forecast; the last line, after a new
extraction, equals sign-off's.

Final database: 71,887 standard cells (1.433 mm2, fill left out), the
seven macros (0.776 mm2), core 2,615.0 x 1,636.7 um, die 2,635.2 x
1,659.4 um, 51.6% used. ``routed.png`` is this database.

Run D, sign-off
---------------

``signoff run signoff/vdl2_demod.toml --record -j 8`` from 18:44 to
19:49, in a separate checkout of the same commit with ``signoff/pending``
as committed with this record. Its lines, with the pending reasons and
most notes left out:

.. code-block:: text

    N/A   frozen       the configuration freezes nothing
    N/A   lock         (no lock folder beside that checkout, so nothing was compared)
    PASS  design, size, structure, bench (17 of 17, 80 s), crossings, placement, antenna, equiv
    PASS  coverage     7 of 7 items passed
    PASS  grid, parasitics, corners, power, lvs, exceptions, constrained, sdc, ir, macros, gatesim (24 of 24)
    PASS  rtl          7 of 7 items passed, 1457 s
            note: not a full proof: 295 of 40093 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed, 2020 s
            note: survivor 3 (all): rtl/reg_bank.v:93: u_pfb_filter.coef_ack stuck at 1
            note: survivor 15 (all): rtl/chan_state.v:51: u_chan_state.g_entry[6].peak_q[9] inverted
            note: survivor 90 (control): rtl/sync_corr.v:140: u_sync_corr.d_energy is never reset
            note: survivor 100 (control): rtl/dopp_est.v:63: u_dopp_est.finish stuck at 1
    OPEN  electrical   11 of 19 items passed
            fail slew/func/slow_1p08V_125C: 31 pins over; worst _122718_/A2 3.664 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 14 pins over; worst output5398/X 422.7 fF (at most 300)
    OPEN  slack        29 of 36 items passed
            fail setup/func/slow_1p08V_125C: -1.1428 ns, u_bb_ctrl.frame[0]$_DFFE_PN1P_/Q to u_bb_ctrl.bin_im_n[22]$_DFFE_PP_/D; 6 of 26022 endpoints miss, by 3.277 ns in all
            fail hold/func/fast_1p32V_m40C: -0.012044 ns, u_pfb_fft.sum_im[16]$_DFF_P_/Q to u_pfb_fft.write_data[21]$_SDFF_PP0_/SCD; 6 of 25925 endpoints miss
            (hold at slow and typical -0.006 and -0.010 ns; shift mode the same)
    FAIL  routing      5 of 10 items passed
            fail rules/Min_Area/Metal2: 16140; Metal3: 2302; Metal4: 813; Metal_Spacing/Metal2: 5; NS_Metal/Metal2: 2
    FAIL  clocks       20 of 22 items passed
            fail slew/func/typ_1p20V_25C: 159.85 ps (at most 150), u_dl.dout[25]$_DFFE_PP_/CLK; 1 of 12627 pins over
    FAIL  drc          3 of 8 items passed, 3848 s
            fail rule/M2.a: 4; M2.b: 2; M2.d (Metal2 area 0.144 um2): 56367; M3.d: 7882; M4.d: 2796
            note: density was not checked
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL vdl2_demod (not signed off): 23 passed; failed: routing, drc, clocks; open: slack, electrical

Figures: power 47.2 mW (clock 17.5 mW), static IR drop 0.07% with the
supply taken at the pin shapes, core_clk latency 3.24 ns at the slow
corner, port skew 0.173 ns, clock-pin slew 159.9 ps.

Diagnosis
---------

* Routing and DRC: the same database before the round (``-D
  layout=5_3_fillcell``) passes the routing rules::

      PASS  routing      6 of 6 items passed, 475 s

  The round's own detailed routing left out the router's minimum-area
  patches: a net that had RECT patches in the route stage's database had
  none after the round. The round now hands its database to the flow's
  detailed routing step in a session of its own, as the route stage
  does (``make eco``, FLOW_VARIANT eco).
* Setup, slew and capacitance: the misses are on nets whose length only
  the extraction shows (two-pin nets of 170 um span routed round a macro
  behind xnor2_1, output port buffers of drive 1 placed 1.4 mm from their
  pins, SRAM pins at the end of long wires). The round now puts a buffer
  of drive 8 beside each such driver, or gives the port buffer drive 8.
* Clock-pin slew: one register over by 10 ps, under the round's 180 ps
  target at the slow corner.

Run E: the round as it now stands, on run D's database
------------------------------------------------------

Run E redoes ``make eco`` and ``make finish`` at commit e13bf49 on run
D's routed database (its route stage results copied, stamps valid),
``NUM_CORES=8``: the buffers of drive 8 on the nets that the extraction
shows long, and the flow's own detailed routing step (0 violations, no
antenna net left). The round's log::

    eco: before: setup -1.248 ns (21 endpoints), hold -0.043 ns (16 endpoints), slew 37, capacitance 15
    eco: 37 nets over their slew or capacitance limit: 10 port buffers made drive 8, 27 buffers of drive 8 inserted
    eco: 32 clock buffers copied
    eco: after the second pass: setup 0.032 ns (0 endpoints), hold 0.030 ns (0 endpoints), slew 0, capacitance 0
    eco: 443 cells added, resized or moved; 932 nets to route again

``signoff run ... --only routing,slack,electrical,clocks,antenna -j 12``
on the result (partial, not recorded):

.. code-block:: text

    PASS  antenna      1 of 1 items passed, 52 s
    OPEN  electrical   13 of 19 items passed
            fail slew/func/slow_1p08V_125C: 12 pins over; worst u_bb0.u_macro/A_DIN[13] 0.7083 ns (at most 0.5952)
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst output5276/X 335.2 fF (at most 300)
    OPEN  slack        29 of 36 items passed
            fail setup/func/slow_1p08V_125C: -0.34628 ns, u_smp_if.rd_stopped$_DFF_PN1_/Q to u_pfb_filter.u_dl_port_gate.u_cell/GATE; 2 of 26022 endpoints miss
            fail hold/func/slow_1p08V_125C: -0.044796 ns, u_reg_bank.field_wdata[31]$_DFF_P_/Q to u_reg_bank.chan_en[31]$_DFF_PN0_/D; 4 endpoints
            fail hold/func/fast_1p32V_m40C: -0.03881 ns, u_pfb_fft.sum_im[16]$_DFF_P_/Q to u_pfb_fft.write_data[21]$_SDFF_PP0_/SCD; 12 endpoints
    PASS  routing      6 of 6 items passed, 362 s
    FAIL  clocks       20 of 22 items passed
            fail slew/func/typ_1p20V_25C: 216.32 ps (at most 150), u_dl.dout[25]$_DFFE_PP_/CLK; 1 of 12627 pins over

========================  ==================  ==================
Figure                    Run D               Run E
========================  ==================  ==================
setup, slow               -1.143 ns, 6 ends   -0.346 ns, 2 ends
hold, worst corner        -0.012 ns, 6 ends   -0.045 ns, 12 ends
slew pins, slow           31                  12 (SRAM A_DIN)
capacitance pins, slow    14                  1
routing rules             19,262 shapes       pass
clock-pin slew, typical   159.9 ps, 1 pin     216.3 ps, 1 pin
========================  ==================  ==================

Not run on run E: drc, lvs, the functional and logic checks, and a whole
run. The setup miss moved to a clock gate's enable fed from the sample
FIFO's status register; the hold misses are 45 ps or less; the SRAM
inputs of ``u_bb0`` still see slews over the macro's 0.595 ns limit; the
one clock pin over the limit is on the same ``u_dl`` register as in run
D and got worse, so the clock-buffer copy near it needs reading.
