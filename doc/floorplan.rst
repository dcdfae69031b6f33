Floorplan and clocking
======================

The block is a rectangle of 1.6:1 with its long side east-west. Two strips
of SRAMs run along the north and south core edges, with their pins facing a
channel of standard cells between them, and the FFT store sits alone in
that channel near the west edge. The flow that builds it is in ``flow/``
and runs on ORFS up to the placed database (``make place``).

Outline
-------

The outline is fixed. ``flow/setup.tcl`` holds the core as two figures,
and ``flow/floorplan.tcl`` builds exactly that core whatever the
synthesized area, so that a rebuild and the kit-update ECO keep it. The
figures come from the routed frozen design of runs F and G at RTL freeze:

=============================================  ==============
Quantity                                       Value
=============================================  ==============
Cells at synthesis, after ABC buffer removal   1,008,026 um2
Cells in the final database (75,420)           1,490,557 um2
Growth, synthesis to final database            x 1.479
Macros                                         775,928 um2
Cells and macros                               2,266,485 um2
Core area at 50%                               4,532,970 um2
Width at 1.6:1, rounded to sites (0.48 um)     2,693.28 um
Height, rounded to rows (3.78 um)              1,682.10 um
Core area                                      4,530,365 um2
Aspect                                         1.601:1
Die, with the margins below                    2,713.44 x 1,704.78 um
Die area                                       4,625,800 um2
=============================================  ==============

The margin between die and core is 10.08 um at the sides and 11.34 um at
top and bottom, which is the 10 um asked for, rounded to sites and rows.
There is no core ring, because the supply enters on TopMetal1 stripes.
The die stays inside the limits of 4,450,000 to 4,810,000 um2, which are
this design at 52% and 48%.

The growth covers scan flops, repair at placement, the clock tree, hold
buffers and the route repair. A new tree or repair changes the final area
a little, so the layout check holds the final database to 50% within 2
points, and the floorplan check grows the placed cells by the share that
the stages after placement added in runs F and G (x 1.19).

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
which the fixed core clears by 667.68 um. That east end of both strips is
free for cells.

The channel between the strips is 1,682.10 - 2 x 191.34 = 1,299.4 um high,
and 1,219.4 um of it is free of halos. ``u_fft`` spans 40 to 824.5 um from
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

Port registers
--------------

The registers that take an interface's inputs or drive its outputs are
placed beside its pins before the first global placement
(``flow/port_place.tcl``) and held FIRM through global placement. Repair
may then resize them, so ``flow/port_release.tcl`` makes them movable and
detailed placement legalizes them where they stand. They are found from
each port through at most three cells of logic, never through a clock gate:

=====================================  ======  ===============================
Registers                              Edge    Band
=====================================  ======  ===============================
sample register (``smp_*``), capture   West    40 um deep, over the channel
stage 1 (``cap_in_*``)                         height
capture stage 2 (``cap_out_*``),       East    40 um deep, over the channel
symbol output (``sym_*``)                      height
APB request, read data and response    South   12 rows, between ``u_coef``
(``apb_*``)                                    and ``u_bb2``
=====================================  ======  ===============================

The registers of a band are spread evenly over its rows and sit on free
sites. The pin placer then puts each pin
next to its register. The layout check holds the distance from every pin to
its register to 150 um, the band depth plus the pin placer's freedom along
the edge.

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

The three trees are built by ``flow/clock_tree.tcl`` in place of the flow's
tree builder. The script finds every sink from the clock port by query and
builds the tree upwards from the sinks:

* The sinks of a clock are its register clock pins, the SRAM clock pins and
  the clock pins of its gates. A gate's own registers get a tree of their
  own first. The gate is then moved to the centre of its registers, and it
  joins its clock's tree at the level that matches the stages below it, so
  that gated and ungated registers see the same number of stages.
* Each level groups the nodes below it by recursive bisection across the
  longer side. A group holds at most 8 nodes, which is the kit's fanout
  limit, and at most 80 fF (leaf, ``sg13g2_buf_4``) or 150 fF (above,
  ``sg13g2_buf_8``) of star wire from its centre at 0.145 fF/um plus 4 fF
  a pin. A gate (``sg13g2_slgcp_1``, drive 1) drives at most 4 nodes and
  40 fF. A buffer is placed at the centre of each group.
* An edge over 500 um gets repeaters. Long edges occur only in the upper
  levels, where a pair from its centre gets the same repeaters on both
  edges.
* The root buffer stands beside the pin. ``core_clk`` enters from the north
  gap and runs south into the channel, ``smp_clk`` enters on the west edge
  and ``apb_clk`` on the south edge.
* The SRAM clock pins are sinks of the leaf level like the registers. Their
  read-data registers are in the wrapper next to the macro's pins, so they
  share leaf groups and arrive within the leaf spread.
* No drive-16 buffer or inverter is used.

The stage counts come out even, but the wires and the gates do not. The
state ring's entries spread their registers over much of the channel, so
their gates get deeper trees, and the upper levels around ``u_fft`` route
round the macro. The tree is therefore balanced by delay. Each tree node
whose registers all arrive early at the slow corner gets drive-2 buffers in
front of it, as high in the tree as the margin allows. Three passes run on
placement estimates and three on global routes of the whole design, each
followed by legalization (and an incremental global route), and a last
pass of each kind only measures.

==========================================  =====================  ============
Point (run H's placement, slow corner)      core_clk registers     Pads added
==========================================  =====================  ============
Built, placement estimates                  2.437 to 3.474 ns      0
Balanced, placement estimates               3.460 to 3.584 ns      2,152
First global route                          3.218 to 4.497 ns      0
Balanced, global routes                     4.649 to 4.825 ns      2,688
==========================================  =====================  ============

These figures are from the tree step run alone on run H's placed database.
The port budgets count from the registers' mean clock arrival, so the SDC is
read again after the tree with ``::clock_tree_built`` set, and timing repair
runs only then, on global routes, with 0.3 ns of setup margin.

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
