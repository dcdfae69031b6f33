Placement of the latest RTL and the repair step
===============================================

Runs 4 and 5 placed the RTL after the engine moved its multiplier operands
onto registers (commits d0f93d3 and f8c3c44). Both completed and passed
every check, but missed the timing target of -0.43 ns:

==============================  ===========  ===========
Figure                          Run 4        Run 5
==============================  ===========  ===========
Cells without ABC buffers       55,953       56,088
Flops                           12,723       12,667
Placed cells                    67,481       66,906
Placed cell area                1.314 mm2    1.310 mm2
Utilization (with the tree)     46.8 (49.2)  46.7 (49.1)
Setup WNS                       -0.672 ns    -0.727 ns
Setup TNS                       -6.64 ns     -6.30 ns
Failing endpoints               17           15
==============================  ===========  ===========

The scan path of the third run is gone. In run 4 every failing endpoint
was in the correlator rotation (``u_sync_corr.turn_diff``, ``turn_sum``,
``turn_re``, ``turn_im``). Run 5 moved the worst path into the derotator::

   Startpoint: u_bb_ctrl.read_pick[5]$_SDFF_PN0_
   Endpoint: u_demod_dp.cx[17]$_DFFE_PP_
        1    0.840    2.337 v place23010/X (sg13g2_buf_1)
        1    0.903    3.240 v _156903_/Y (sg13g2_nand3b_1)
        2    1.023    4.264 ^ _156905_/Y (sg13g2_nor3_1)
        2    0.185    4.847 ^ _182336_/Y (sg13g2_nor2_1)
                      8.794   data arrival time
                     -0.727   slack (VIOLATED)

Its first 4.3 ns are the read select, which crosses the channel from the
burst buffer control on weak drivers (three stages of 0.8 to 1.0 ns). The
next 2.8 ns are a ripple carry, nine nor2 and inv pairs in a row. The
failing endpoints were ``u_demod_dp.cx`` and ``cy`` (7 each) and one bit
of ``u_sync_corr.prod_ri``.

Synthesis experiments
---------------------

Both ran on the RTL of run 5, in separate work areas.

* ``ABC_CLOCK_PERIOD_IN_PS=5500`` gave the same netlist to the cell
  (108,016 cells, 1,525,776 um2). ORFS's area script maps with
  ``map -B 0.9`` and takes no delay target, so this setting is inert.
* ``ABC_AREA=0`` (the speed script) made timing much worse: WNS -1.400 ns,
  TNS -43.41 ns and 109 failing endpoints, most of them products in the
  filter, FFT and correlator. Cells without buffers fell to 54,692, but the
  area without buffers rose by 1.7% (1,059,154 um2).

The area script stays.

Setup repair at placement
-------------------------

ORFS repairs only electrical rules at placement and leaves timing repair
to the tree and routing stages. The weak drivers on the select nets are a
placement matter, so ``flow/place_repair.tcl`` now runs a setup repair
with ideal clocks after detailed placement, legalizes again and connects
the supplies. Run 6 (the CI script in a fresh clone, same RTL as run 5)
shows the effect::

   [INFO RSZ-0094] Found 15 endpoints with setup violations.
   [INFO RSZ-0051] Resized 5 instances: 5 up, 0 up match, 0 down, 0 VT
   Took 9 seconds: repair_timing -repair_tns 100 -match_cell_footprint -setup -verbose

=====================  ===========  ===========
Figure                 Run 5        Run 6
=====================  ===========  ===========
Setup WNS (slow)       -0.727 ns    +0.030 ns
Setup TNS              -6.30 ns     0.00 ns
Failing endpoints      15           0
Cells resized          0            5
=====================  ===========  ===========

The ripple carry in ``u_demod_dp.cx`` and ``cy`` and the 34-bit sum in
``u_sync_corr.turn_*`` remain the tightest logic, with about 0.1 ns to
spare before repair. Hold is still -0.605 ns with ideal clocks and is left
to the tree stage.
