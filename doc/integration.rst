Integration notes
=================

The block is one flat hard macro, ``vdl2_demod``, for the chip's top
level. These notes list what the chip team needs to place it, connect
it and time it. Port and register behaviour is in "Interface of
vdl2_demod", and the function in the specification.

State of the views
------------------

The flow in this repository currently ends at the placed database
(``make place``), with the clock tree and global routing tried on a copy
of it. GDS, LEF, Liberty, final netlist and SPEF are therefore not yet
produced, and the block is not signed off. The SDC of both modes is in
``constraints/``.

Placement and supplies
----------------------

* The core is 2,660 x 1,663 um (1.6:1, long side east-west) in the latest
  placed run. The outline is derived from the synthesized area and is
  fixed at RTL freeze.
* Pins sit on the edges that the data flow gives: samples and capture
  input on the west, capture output and symbols on the east, APB on the
  south, clock, core reset and scan on the north. ``core_clk`` enters in
  the gap between ``u_bb0`` and ``u_bb1``.
* The block owns Metal1 to Metal5 and TopMetal1. TopMetal2 is free for
  the chip, which joins the block's vertical TopMetal1 supply stripes
  from above.
* The static IR drop inside the block is held to 3% per rail. The chip's
  own drop down to the TopMetal1 pins comes on top of that.

Clocks and resets
-----------------

* ``core_clk`` (115 MHz), ``smp_clk`` (51.2 MHz) and ``apb_clk``
  (50 MHz) are asynchronous to each other in mode func. The block
  contains every synchronizer that their crossings need.
* In mode shift the tester drives all three clocks at 25 MHz with
  ``scan_mode`` and ``scan_en`` high. There are eight chains from
  ``scan_in[7:0]`` to ``scan_out[7:0]``.
* Each clock has its own active-low reset. The minimum length of each
  reset is given in the interface document.

Timing at the boundary
----------------------

Port budgets count from the mean clock arrival at the port registers:
samples 8.8 ns in, capture stream 3.9 ns in and out, symbols 3.5 ns out
and ``sym_ready`` 3.5 ns in, APB 10 ns. Inputs are assumed to be driven
by ``sg13g2_buf_4`` and outputs to load 10 fF.
