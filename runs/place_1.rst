First full placement
====================

The first run of the whole RTL (the top with the engine, commit ef24eb7)
through synthesis, floorplan and placement. It completed, and it decided
two settings: the banned cells and the growth factor of the outline.

Banned cells
------------

``make banned`` after synthesis::

   sg13g2_a221oi_1         184
   sg13g2_a22oi_1          927
   sg13g2_nand4_1          148
   sg13g2_nor4_1            64
   sg13g2_nor4_2            10
   banned instances: 1333 (budget 600)

ABC picks the four-input AOI and NAND/NOR cells freely. All banned cells
(the list that ``scripts/banned_cells.py`` derives from the Liberty) are now
in ``DONT_USE_CELLS``, for synthesis and repair alike. The second run has
none left, with 1,030,000 um2 of logic against 1,048,362 um2 (reg_bank also
changed in between).

Utilization
-----------

The outline was sized with a growth factor of 1.20 on 1,083,756 um2 of
cells, which gave a core of 2,578.1 x 1,614.1 um. At placement the cells
were already 1,350,817 um2 (scan 17%, repair 7%), and the floorplan check
failed::

   FAIL utilization 51.1% (cells 1350817 um2, macros 775928 um2), target 50% -3/+1

The factor is now 1.35, which also leaves room for the tree and hold
repair (about 8%).

Timing
------

Worst setup slack at the slow corner was -0.464 ns with ideal clocks, just
outside the target of -0.43 ns. The worst path starts at the burst buffer
slot counter and ends in the correlator's product register::

   Startpoint: u_bb_ctrl.slot_phase[5]$_DFFE_PN0P_
   Endpoint: u_sync_corr.lane0_lo[26]$_DFF_P_
        5    0.954    2.684 ^ _108458_/Y (sg13g2_a21oi_1)
        8    0.565    3.249 v _108460_/Y (sg13g2_inv_2)
        2    0.268    3.771 ^ _129617_/X (sg13g2_xor2_1)
                      8.568   data arrival time
                      8.104   data required time
                     -0.464   slack (VIOLATED)

==========================  =================  =================
Figure                      Run 1              Run 2
==========================  =================  =================
Banned instances            1,333              0
Growth factor               1.20               1.35
Placed utilization          51.1%              47.3%
Setup WNS (slow)            -0.464 ns          -0.281 ns
==========================  =================  =================
