Third full pass (runs F and G)
==============================

Run F rebuilds the block from synthesis at commit 3545937 on a new
machine, ``NUM_CORES=8``, through detailed routing. Its route stage
equals run D's: the ECO round's first figures on it are run D's to the
picosecond::

    eco: before: setup -1.248 ns (21 endpoints), hold -0.043 ns (16 endpoints), slew 37, capacitance 15

Synthesis to the routed and filled database took 2 h 0 min (detailed
routing 60 min, 0 violations). Run G is the changed ECO round below on
run F's routed database, then the flow's detailed routing and finishing,
and ``signoff run --record -j 8`` whole on the result.

Changes to the ECO round
------------------------

=================================  ===============================================  =====================================
Change                             Reason                                           Effect (run G)
=================================  ===============================================  =====================================
A drive-4 buffer 4 um outside the  run E: SRAM inputs up to 0.708 ns against the    no slew miss at sign-off
macro edge on every SRAM input     macros' 0.595 ns, behind drive-8 buffers; the
over 0.45 ns at the slow corner    wire alone gives the slew
Changed nets take placement        read back after the edits, the old extraction    the round's last figures and
estimates, merged into the         gave the split clock nets their old wire and     sign-off's agree within 0.15 ns
extraction (``flow/merge_spef.py``)  the new nets none (1,001 STA-1651 warnings)      (setup), see below
Setup margin 0.3 ns, hold margin   run E lost 0.38 ns of setup and 0.075 ns of      setup and hold pass at every corner
0.1 ns in the round                hold between the round and sign-off
Copies of clock buffers placed     run D: 273 ps at the input of a copy placed at   worst copy input 181 ps (own check,
halfway to the far half; weaker    the far half's centre                            typical); 2 of the 5 worst listed
drivers made drive 8 first                                                          tree pins are still copies' inputs
=================================  ===============================================  =====================================

``merge_spef.py`` stops when a changed net is in neither file; it was
seen to stop so on a list naming a net that does not exist, and on run
F's first try, where the database's escaped bus names did not match.

The round can also keep wires that it did not touch (``ECO_REROUTE``).
Both such trials on run F stopped in the flow's detailed routing with
DRT-1010 (a non-orthogonal wire): with every untouched wire kept, on
output port nets (``cap_out_data[27]`` and three more); with only the
clock wires kept, on ``clknet_leaf_494_core_clk_regs``. Every wire is
therefore destroyed again (the default, ``all``). Run G's round ran with
the clock wires kept; after the stop its 4,731 clock wires were
destroyed by a one-off command on the round's database, which is what
the script's default does, and the flow's routing step was run again.
The committed script has not been run end to end in that form.

The round's log on run F::

    eco: [193 s] 37 nets over their slew or capacitance limit: 10 port buffers made drive 8, 27 buffers of drive 8 inserted
    eco: [193 s] 91 SRAM inputs over 0.45 ns buffered at the macro edge
    eco: [195 s] clock nets: 0 drivers made drive 8, 32 drive-8 buffers copied, 0 buffers added behind other drivers
    eco: [343 s] 321 changed nets take placement estimates
    eco: [367 s] after repair_design: setup -0.541 ns (20 endpoints), hold -0.173 ns (121 endpoints), slew 3, capacitance 0
    eco: [431 s] after hold repair: setup 0.088 ns (0 endpoints), hold 0.100 ns (0 endpoints), slew 3, capacitance 0
    eco: [614 s] after the second pass: setup 0.173 ns (0 endpoints), hold 0.100 ns (0 endpoints), slew 0, capacitance 0
    eco: [631 s] 3937 cells added, resized or moved; 7698 nets to route again

The hold repair inserted 568 buffers, most for the 0.1 ns margin. The
round took 11 minutes and the flow's detailed routing after it 50
minutes (0 violations, 32 antenna nets repaired in two rounds).

Sign-off of run G
-----------------

``signoff run signoff/vdl2_demod.toml --record -j 8`` on run G's final
database (``runs/signoff.csv``). The lines that changed from run D:

.. code-block:: text

    PASS  bench        17 of 17 items passed, 214 s
            note: the runs took 174 s in all; over 40 s makes gatesim and mutants slow
    OPEN  electrical   15 of 19 items passed, 550 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst output5276/X 335.1 fF (at most 300)
    FAIL  slack        36 of 37 items passed, 564 s
            fail pending/*: nothing fails under the pending row vdl2_demod:slack:*: remove the row
    FAIL  routing      6 of 7 items passed, 1401 s
            fail pending/*: nothing fails under the pending row vdl2_demod:routing:*: remove the row
    OPEN  clocks       20 of 22 items passed, 1566 s
            fail slew/func/typ_1p20V_25C: 296.37 ps (at most 150), u_dl.dout[25]$_DFFE_PP_/CLK; 7 of 12627 pins over
    PASS  ir           2 of 2 items passed, 1798 s
    PASS  gatesim      24 of 24 items passed, 2237 s
    PASS  lvs          13 of 13 items passed, 2361 s
    PASS  rtl          7 of 7 items passed, 2686 s

DRC had not finished when this record was written: six of its nine
decks (front, back, wells and three of the extra decks) had ended with no
shape, and three were still running. The whole run's verdict and its
``--record`` output were therefore not yet written, and
``runs/signoff.csv`` still holds run D's figures.

Slack and routing fail only on their pending rows, which are now
removed: setup and hold pass in both modes at every corner, and the
routing rules pass. The worst setup path, +0.161 ns at the slow corner,
runs from ``u_fft.dout[28]`` to ``u_bb_ctrl.bin_re_n[27]``, under the
plan's margin of 0.3 ns for the frozen design. The worst hold slack is
+0.019 ns at the fast corner in both modes. The bench took 174 s because the machine ran the
own checks and a mutant run beside it.

==========================  ===================  ===================
Figure                      Run D                Run G
==========================  ===================  ===================
setup, slow                 -1.143 ns, 6 ends    +0.161 ns
hold, worst corner          -0.012 ns, 6 ends    +0.019 ns (fast)
slew pins, slow             31                   0
capacitance pins, slow      14                   1
routing rules               19,262 shapes        pass
clock-pin slew, typical     159.9 ps, 1 pin      296.4 ps, 7 pins
standard cells              71,887, 1.433 mm2    75,420, 1.491 mm2
utilization                 51.6%                53.0%
==========================  ===================  ===================

Diagnosis
---------

* Clock-pin slew: ``u_dl.dout[25]`` shares the net
  ``clknet_7_47_0_core_clk_regs`` with one leaf buffer. Its driver,
  ``clkbuf_7_47_0_core_clk_regs``, stands at (344, 745) um and both loads
  near (423 to 451, 1285 to 1300) um, 560 um away. The round splits a net
  by sending the far half of its loads to a copy, which does nothing for
  two loads that sit together far from the driver. Such a net needs its
  driver moved towards the loads, or a buffer beside them.
* Capacitance: ``output5276`` is a drive-1 port buffer at x = 1,310 um,
  beside its register, driving ``cap_out_data[17]`` to the east edge
  (x = 2,634 um). It was under its limit in the round's extraction and
  went over once the net was routed again. Port buffers that far from
  their pins need drive 8 whether or not they are over the limit.
* Own checks (``make own-checks``): 7 of 12 pass. core_clk register skew
  is 1.258 ns at slow and 0.798 ns at typical (own limit 0.6 ns). With the
  updated kit's RC, setup passes at slow (+0.062 ns) and hold misses by
  0.022 ns at fast; the database holds 2,326 banned instances.

Not run on run G: a second round of the ECO on its own result, and the
committed ECO script end to end with its default reroute setting.
