Clock tree and global route trial
=================================

Run R1 took a copy of commit 90fa89c with the settings of run 7 (full
library, tree buffers of drive 8 or less) and the routing settings now in
``flow/config.mk`` (tracks on the cell grid, global-route capacity
reduced on Metal2 and Metal3, plain fill) through the clock tree and
global routing, on eight threads. It was started to learn the later
stages early.

Clock tree
----------

The tree step itself took 18 seconds. Before timing repair the worst
setup slack was -1.87 ns (TNS -95.6 ns) and 1,554 endpoints missed hold.
The skew report shows why::

   3.51 source latency u_bb_ctrl.demod_read$_DFF_PN0_/CLK ^
  -1.28 target latency u_chan_state.u_ring_gate.u_cell/CLK ^

The state ring's 7,700 flops hang behind one clock gate, so the gated
branch is deep while the gate's own clock pin sits near the root. The
core clock latency is 3 to 4 ns.

Global route
------------

Global routing found no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          313235        126844           40.49%             0 /  0 /  0
   Metal3          581618        236634           40.69%             0 /  0 /  0
   Metal4          767187         64320            8.38%             0 /  0 /  0
   Metal5          847172        103313           12.20%             0 /  0 /  0
   Total          2509212        531111           21.17%             0 /  0 /  0

After the repair at global route the worst setup slack was -0.226 ns
(TNS -29.1 ns) on the read data register of the coefficient store::

   final | 5 | 217 | 194 | 0 | 159 | +0.1% | -0.226 | -29.1 | -1.7 | 12 | u_coef.dout\[0\]$_DFFE_PP_/D

and hold was met with 193 buffers at a margin of 30 ps. The antenna
repair that follows had not finished after an hour, so it was stopped.

Detailed route
--------------

Run R1b repeated global routing on the same database with antenna repair
skipped (``SKIP_ANTENNA_REPAIR=1``) and went on to detailed routing on
eight threads::

   [INFO DRT-0199]   Number of violations = 0.
   Took 1114 seconds: detailed_route ... -droute_end_iter 64
   Total number of vias = 486433.

The router's own count is therefore 0 after 19 minutes. No antenna check,
fill, GDS, extraction or sign-off run followed within this session, so
the routed database is not judged yet, and its antenna rule violations
are unknown.

Next steps
----------

* Split the state ring's clock gate into several gates, or build the
  gated branch as a balanced tree of its own, to bring the latency
  spread down before repair.
* Place each SRAM's read data register at the macro's pins and give the
  macro clock the register tree's arrival, so the 5.2 to 6.6 ns access
  time leaves its 1.2 ns for the one wire.
* Find out why antenna repair stalls at global route, and repair
  antennas after detailed routing instead if it cannot be mended.
