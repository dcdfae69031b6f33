Full library at placement
=========================

Run 7 took the RTL of commit 7cf8ab3 through ``.ci/run`` in a fresh
clone. It is the first run with the full library: the cells that the kit
update bans are usable again, because the update only arrives after the
frozen design is signed off. Only the clock tree keeps to buffers of
drive 8 or less (``CTS_BUF_LIST``).

Banned cells
------------

The synthesized netlist holds 1,651 instances of banned kinds::

   sg13g2_a221oi_1         267
   sg13g2_a22oi_1          812
   sg13g2_buf_16           303
   sg13g2_inv_16             3
   sg13g2_nand4_1          145
   sg13g2_nor4_1           117
   sg13g2_nor4_2             4
   banned instances: 1651 (budget 600)
   OPEN: over budget, listed in signoff/pending

The 303 drive-16 buffers are ABC's and go with ``REMOVE_ABC_BUFFERS`` at
the floorplan, so the placed count is lower. It has not been counted yet.
The four-input AOI and NAND/NOR cells come mostly from the AND-OR read
multiplexers of the registers and the small FIFOs. The miss stays listed
until the RTL is restructured or the count on the final database is
known.

Results
-------

==============================  =============  =============
Figure                          Run 6          Run 7
==============================  =============  =============
Library                         banned cells   full
                                left out
Placed cells (no macros)        66,906         66,575
Flops                           12,667         12,667
Core (um)                       2,672.6 x      2,659.7 x
                                1,670.8        1,663.2
Utilization placed              46.7%          46.9%
Setup WNS, slow corner (ns)     +0.030         +0.14
Setup TNS (ns)                  0              0
Banned instances (synthesis)    0              1,651
==============================  =============  =============

The whole CI script ended ``4 passed, 0 failed`` (bench 47 s, flow to
placement 860 s, early sign-off 44 s, floorplan check 6 s). Hold is not
judged at placement, where the clocks are ideal.
