Floorplan and clocking
======================

The block is a rectangle of 1.6:1 with its long side east-west. Two strips
of SRAMs run along the north and south core edges, with their pins facing a
channel of standard cells between them, and the FFT store sits alone in
that channel near the west edge. The flow that builds it is in ``flow/``
and runs on ORFS up to the placed database (``make place``).

Outline
-------

The core is sized in ``flow/floorplan.tcl`` from the synthesized netlist,
after ORFS has removed the buffers that ABC inserted. The core is sized for the area
that the cells will have once scan, the clock tree and repair are in, so
that the finished block sits at the target utilization:

* Scan flops take 63.5 um2 where a plain flop takes 49.0 um2. With 12,667
  flops that adds 17% to the synthesized cells.
* Repair at placement added 7% in the first full run.
* The clock tree and hold repair are expected to add about 8% more.

This gives a growth factor of 1.17 x 1.07 x 1.08 = 1.35 (``CELL_GROWTH``).
With the current RTL:

=============================  ==============
Quantity                       Value
=============================  ==============
Cells after buffer removal     1,078,176 um2
Cells with growth (x 1.35)     1,455,538 um2
Macros                         775,928 um2
Target utilization             50%
Core area asked for            4,462,932 um2
Core (width x height)          2,672.6 x 1,670.8 um
Die (width x height)           2,692.8 x 1,693.4 um
=============================  ==============

The width is rounded up to whole sites (0.48 um) and the height to whole
rows (3.78 um), which gives 4,465,340 um2 and an aspect of 1.600:1. The margin between die and core is
10.08 um at the sides and 11.34 um at top and bottom, which is the 10 um
asked for, rounded to sites and rows. There is no core ring, because the
supply enters on TopMetal1 stripes.

The macros are 0.776 mm2 and the cells 1.45 mm2 at the end, against the
0.75 mm2 planned. The core is therefore larger than the 2,230 x 1,390 um of
the first estimate.

Macro strips
------------

All macros are placed by instance name from the netlist (``u_dl``,
``u_bb0`` and so on, each ``u_macro`` inside its wrapper) and set FIRM, so
the macro placer leaves them alone. Each sits flush with the core edge.

=========  =======  =============  ================================
Strip      Macro    Orientation    West edge from the core edge
=========  =======  =============  ================================
North      u_dl     R0 (pins S)    0
North      u_bb0    R0             436.64 um
North      u_bb1    R0             1,241.12 um
South      u_coef   MX (pins N)    0
South      u_bb2    MX             436.64 um (under u_bb0)
South      u_bb3    MX             1,241.12 um (under u_bb1)
Channel    u_fft    MX (pins N)    40 um, at mid-height
=========  =======  =============  ================================

The north strip needs 416.64 + 20 + 784.48 + 20 + 784.48 = 2,025.6 um.
``flow/floorplan.tcl`` stops the run with an error if the core is narrower,
which at 50% happens below 0.51 mm2 of grown cells (a core of
2,564,410 um2). The east end of
both strips leaves 647.0 um of core free for cells.

The channel between the strips is 1,670.8 - 2 x 191.34 = 1,288.1 um high,
and 1,208.1 um of it is free of halos. ``u_fft`` spans 40 to 824.5 um from
the west core edge, with the logic that reads it to its east.

Halos
-----

Halos are hard placement blockages written by the floorplan script. The
placer's own halo (``MACRO_PLACE_HALO``) is zero, because it would apply the
same halo on every side.

* 40 um on the channel side of every strip macro. The core edge side needs
  none, because the macro is flush with it.
* The 20 um gaps inside a strip are blocked whole. Rows there are too short
  to meet a TopMetal1 stripe of each net, so ``flow/pdn.tcl`` also removes
  every row shorter than 80 um.
* ``u_fft`` keeps 40 um on every side, and the strip between it and the
  west core edge is blocked too.
* The 200 um gap between ``u_coef`` and ``u_bb2`` stays open, because the
  APB logic belongs there.

Pins
----

No signal layer reaches the channel from over a macro (Metal4 and below are
obstructed and Metal5 carries the grid), so every pin lies outside the
macros' shadow. The west and east pins stay within the channel height, the
south pins within the ``u_coef`` to ``u_bb2`` gap, and the north pins east
of ``u_bb1``. ``flow/pins.tcl`` sets these regions and ORFS places the pins
within them after the first global placement.

=======  ========================================  ==============================
Edge     Ports                                     Region
=======  ========================================  ==============================
West     ``smp_*``, ``smp_clk``, ``smp_rst_n``,    channel height, between the
         ``cap_in_*``                              strips' halos
East     ``cap_out_*``, ``sym_*``                  channel height
South    ``apb_*``, ``apb_clk``, ``apb_rst_n``     between ``u_coef`` and ``u_bb2``
North    ``core_clk``                              20 um gap between ``u_bb0``
                                                   and ``u_bb1``
North    ``core_rst_n``, ``scan_*``                east of ``u_bb1``
=======  ========================================  ==============================

``core_clk`` is fixed at the centre of the gap, 1,231.12 um from the west
core edge, on Metal2. Horizontal pins use Metal3 and vertical pins Metal2.

Power grid
----------

The grid is built by ``flow/pdn.tcl``. Signals route on Metal2 to Metal5,
and nothing is drawn on TopMetal2, which belongs to the chip.

=========  ========  ======  ========  =====================================
Layer      Width     Pitch   Offset    Purpose
=========  ========  ======  ========  =====================================
Metal1     0.44 um   rows    rails     standard-cell rails
Metal5     2.0 um    30.24   9.45      horizontal, over the whole core and
                                       across the 512-word SRAMs
Metal5     2.0 um    15.12   5.67      across ``u_fft`` only
TopMetal1  4.0 um    75.6    13.6      vertical, the block's supply pins
=========  ========  ======  ========  =====================================

The pitch is that of one net. VDD and VSS stripes alternate at half of it.

* Rails connect to TopMetal1 through stacked vias. The Metal5 stripes sit
  half a row off the rails (offset 9.45 um), so those stacks pass them.
* The SRAMs' supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) run upright on
  Metal4 and are joined to the Metal5 stripes above them. The shortest
  segment sets the pitch. It is the 38.8 um ``VDD!`` of the 512-word macros,
  which a 30.24 um pitch always meets, and the 18.9 um ``VDDARRAY!`` of the
  64x64 macro, which needs 15.12 um.
* The static drop limit is 3% per rail. The block is fed along its TopMetal1
  pins, so the drop is mostly in the Metal1 rails, at most 37.8 um from a
  stripe of their own net.

Clock tree
----------

The tree is not built yet. Its settings are in ``flow/config.mk`` and the
two clock hooks:

* Fanout of 8 at most, which is the kit's limit, so ``CTS_CLUSTER_SIZE`` is
  8. ``CTS_BUF_DISTANCE`` is 100 um.
* No ``sg13g2_buf_16`` or ``sg13g2_inv_16`` anywhere. They are in
  ``DONT_USE_CELLS`` with the other banned cells.
* ``flow/clock.tcl`` takes the SRAM clock pins off ``core_clk`` before the
  tree is built, and ``flow/post_cts.tcl`` connects each to the nearest
  register leaf afterwards. Otherwise the tree builder gives the SRAMs a
  macro tree of their own that is clocked ahead of the registers.
* The port budgets count from the registers' mean clock arrival, so the SDC
  is read again after the tree with ``::clock_tree_built`` set, and timing
  repair runs only then (``SKIP_CTS_REPAIR_TIMING``).

``core_clk`` enters from the north gap and runs south into the channel.
``smp_clk`` enters on the west edge next to the sample register, and
``apb_clk`` on the south edge next to the APB slave.

Scan
----

Flops are replaced by scan flops in the floorplan step, before the power
grid is built, because ``scan_replace`` crashes on this kit once the grid
exists. After the first global placement ``flow/scan_stitch.tcl`` stitches
eight chains by location:

* The sample-clock flops open the order, and the APB flops sit between
  two halves of the core flops. The chains change clock three times, never
  directly between ``smp_clk`` and ``apb_clk`` (which the SDC does not
  relate), and every chain ends on a core flop because ``scan_out`` is
  timed on ``core_clk``. A lockup latch (``sg13g2_dllrq_1``, ``RESET_B``
  tied high) is placed at each change, open while the launching clock is
  low.
* The chains differ in length by at most one flop.
* No chain ends on a synchronizer's first stage.
