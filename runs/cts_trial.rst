Clock tree trial
================

The clock hooks were tried once on the placed database of the third run,
with ORFS ``do-cts`` in a separate work area. This is ahead of the plan,
which stops at placement, and the figures only show that the hooks work.

* ``flow/clock.tcl`` took the seven SRAM clock pins off the net
  (``clock: 7 SRAM clock pins held off the tree``), and
  ``flow/post_cts.tcl`` connected each to a register leaf afterwards.
* The SDC was read again with ``::clock_tree_built`` set, and repair then
  ran on the propagated clocks: 108 setup buffers and 1,208 hold buffers.
  The step took 6 minutes in all.
* ORFS's own report of the step (skew 2.62 ns, hold -3.53 ns) dates from
  before the hook and is not used.

Timed afterwards at the slow corner with ``scripts/report_timing.tcl``:

==============================  ===================
Figure                          After the tree
==============================  ===================
core_clk latency at registers   3.12 to 3.96 ns
core_clk skew at registers      0.84 ns
Setup WNS, core_clk             -0.850 ns
Setup WNS, all groups           -1.358 ns (scan path)
Hold WNS                        0.03 ns
==============================  ===================

The -1.358 ns is the scan path between ``smp_clk`` and ``apb_clk`` that
the third run's chain order made (place_3.rst). The core paths are those of
the third run plus one SRAM read (``u_coef.dout``). The tree latency of up
to 4 ns is large for 12,500 sinks and is the first item for the clock tree
stage. Not checked: the tree's fanout, slew and the SRAMs' arrival against
their registers.
