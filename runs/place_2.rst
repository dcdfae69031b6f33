Second full placement
=====================

The second run (RTL of commit 01f0357) used the two settings from the first:
no banned cells in synthesis or repair, and a growth factor of 1.35 for the
outline. It met the placement targets.

Synthesis
---------

==========================  ==========  ==========
Figure                      Run 1       Run 2
==========================  ==========  ==========
Cells                       110,075     107,210
Buffers (ABC)               52,875      51,412
Cells without buffers       57,200      55,798
Flops                       12,506      12,436
Clock gates                 49          49
Area (um2)                  1,524,438   1,535,510
Area without buffers (um2)  1,048,362   1,030,000
Banned instances            1,333       0
==========================  ==========  ==========

The cell counts include two tie cells. The area is that of the standard
cells in the typical Liberty, without the 775,928 um2 of macros.

Placement
---------

The floorplan check passed in full (36 items), with the utilization at
47.3% (cells 1,320,678 um2), 2.7 points under the target that the tree
and hold repair will fill. The placed-design check found no unconstrained
endpoint in either mode, no query that matches nothing, legal macros and
every supply pin connected. The early sign-off run passed::

   PASS  constrained  19 of 19 items passed, 60 s
   PASS  exceptions   3 of 3 items passed, 60 s
   PASS  sdc          24 of 24 items passed, 60 s
   SIGNOFF PARTIAL vdl2_demod (not signed off): 4 passed; not applicable: placement

Worst setup slack at the slow corner was -0.281 ns (ideal clocks, 5% OCV,
260 ps uncertainty), inside the target of -0.43 ns. The worst paths are
multiplications whose operand select comes from the burst buffer slot
logic in the same cycle::

   Startpoint: u_bb_ctrl.slot_run$_DFFE_PN0P_
   Endpoint: u_demod_dp.lane1_lo[26]$_DFF_P_
        8    0.341    2.021 ^ place27844/X (sg13g2_buf_2)
        7    0.425    2.447 ^ place27843/X (sg13g2_buf_1)
        2    0.239    3.399 ^ _107853_/X (sg13g2_xor2_1)
                      8.384   data arrival time
                      8.102   data required time
                     -0.281   slack (VIOLATED)

The select and its fan-out buffers take 2.6 ns before the first partial
product. The failing endpoints were ``u_demod_dp.lane0/1_lo/hi``,
``u_sync_corr.prod_rr/ri/ir/ii``, ``u_sync_corr.cand_dw`` and
``cand_q``, and ``u_bb_ctrl.new_sample`` (34 endpoints, TNS -3.73 ns). The
engine RTL has since moved those operands onto registers.

Hold slack was -0.569 ns with ideal clocks, which the flow repairs only
after the tree.

Global placement ended at an overflow of 0.0997. Its routability estimate
showed 16.3% of the tiles over capacity and 1.09 in the worst 0.5%, which
global routing has yet to confirm.

Not run: clock tree, routing, hold repair, the static drop and the
crossing check on a final netlist. The crossing check was run on this
placed database and asked for two changes to the entries and one to the
chain order, which are in the sign-off configuration and the stitching
script.
