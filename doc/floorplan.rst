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
figures come from the routed frozen design of run K (``runs/pass_7.rst``),
the first with the tree of release 1.1, which holds 4,000 fewer tree
buffers and 760 fewer hold buffers than runs F to J:

=============================================  ==============
Quantity                                       Value
=============================================  ==============
Cells at synthesis, after ABC buffer removal   1,008,026 um2
Cells in run K's final database (69,056)       1,364,628 um2
Growth, synthesis to final database            x 1.354
Macros                                         775,928 um2
Cells and macros                               2,140,556 um2
Core area at 50%                               4,281,112 um2
Die at 50% (margins below)                     about 4,372,000 um2, under
                                               the 4,450,000 um2 bound
Core taken: the smallest at 1.6:1 on the site  2,642.88 x 1,651.86 um
and row grid whose die meets 4,450,000 um2
Core area                                      4,365,668 um2
Utilization of run K's cells and macros        49.0%
Aspect                                         1.600:1
Die, with the margins below                    2,663.04 x 1,674.54 um
Die area                                       4,459,367 um2
=============================================  ==============

The margin between die and core is 10.08 um at the sides and 11.34 um at
top and bottom, which is the 10 um asked for, rounded to sites and rows.
There is no core ring, because the supply enters on TopMetal1 stripes.
The die bounds of 4,450,000 to 4,810,000 um2 were set for the design of
runs F and G at 52% and 48%. With run K's smaller cell area, 50% would put
the die under the lower bound, so the core is the smallest that meets it;
runs H to K kept the core of runs F and G (2,693.28 x 1,682.10 um), at
which run K's final database stood at 47.2%.

The growth covers scan flops, repair at placement, the clock tree, hold
buffers and the route repair. A new tree or repair changes the final area
a little, so the layout check holds the final database to 50% within 2
points, and the floorplan check grows the placed cells by the share that
the stages after placement added (``TREE_GROWTH``, x 1.19 from runs F and
G; run K's was x 1.09, and the factor is left at 1.19 for now).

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
which the fixed core clears by 617.28 um. That east end of both strips is
free for cells.

The channel between the strips is 1,651.86 - 2 x 191.34 = 1,269.2 um high,
and 1,189.2 um of it is free of halos. ``u_fft`` spans 40 to 824.5 um from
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

SRAM antenna diodes
-------------------

A gate inside an SRAM carries the macro's own wire behind its pin, which
the kit's cumulative antenna ratio (metal summed up the layers over gate
area, at most 200) counts on the GDS, and a diode or driver protects the
gate only from the metal layer that joins it. After global routing,
``flow/macro_diodes.tcl`` gives every SRAM input that a cell other than a
tie cell drives an ``sg13g2_antennanp`` of its own, in the first free row
beyond the halo in front of the pin (about 47 um from it), and every gate
input that an SRAM output drives one beside its cell: 700 and 356 diodes
(run V). An input that a tie cell drives has a tie cell of its own, whose
diffusion joins the net on Metal1. The route repair and the kit-update
ECO buffer some SRAM pins onto new nets, and each such pin then takes a
diode of its own (``flow/macro_diode_repair.tcl``). The own checks
look for a diode on each such net (``scripts/check_macro_diodes.tcl``) and
measure the GDS with the strict deck (``scripts/antenna_strict.py``).

Pins
----

No signal layer reaches the channel from over a macro (Metal4 and below are
obstructed and Metal5 carries the grid), so every pin lies outside the
macros' shadow. ``flow/pins.tcl`` places every interface pin itself, at the
end of the floorplan stage and before placement, by query from the macros
and halos of the database:

* each edge takes its ports in a fixed order, every bus in bit order, at
  one pitch on the edge's layer (Metal3 on the west and east edges, Metal2
  on the south edge);
* the pitch is the largest multiple of the layer's track pitch at which all
  of the edge's pins fit into its free stretches: the region below, less
  every span where a macro or a halo reaches into the 40 um register band
  beside the edge (on the west edge, the halo of ``u_fft``);
* the pins of each free stretch are centred in it.

=======  ==============================================  ==============================
Edge     Ports, in order along the edge                  Region
=======  ==============================================  ==============================
West     ``smp_clk``, ``smp_rst_n``, ``smp_valid``,      channel height, between the
         ``smp_i[0:13]``, ``smp_q[0:13]``,               strips' halos, less the halo
         ``cap_in_valid``, ``cap_in_data[0:127]``,       of ``u_fft``
         south to north
East     ``cap_out_valid``, ``cap_out_data[0:127]``,     channel height
         ``sym_valid``, ``sym_data[0:31]``,
         ``sym_ready``, south to north
South    ``apb_clk``, ``apb_rst_n``, ``apb_psel``,       between ``u_coef`` and
         ``apb_penable``, ``apb_pwrite``,                ``u_bb2``, 5 um clear of each
         ``apb_paddr[0:11]``, ``apb_pwdata[0:31]``,
         ``apb_prdata[0:31]``, ``apb_pready``,
         ``apb_pslverr``, west to east
North    ``core_clk``                                    20 um gap between ``u_bb0``
                                                         and ``u_bb1``
North    ``core_rst_n``, ``scan_*``                      east of ``u_bb1``, at the
                                                         places that the pin placer
                                                         gave them in release 1.2
=======  ==============================================  ==============================

The script stops the run if an interface port is missing from the plan or
the pins of an edge do not fit. The pitch that it finds is printed in the
floorplan log (``pins:`` lines). ``core_clk`` is fixed at the centre of the
gap, 1,231.12 um from the west core edge, on Metal2.

Port registers
--------------

The registers that take an interface's inputs or drive its outputs are
placed at their own pin's coordinate before the first global placement
(``flow/port_place.tcl``) and held FIRM through global placement. Repair
may then resize them, so ``flow/port_release.tcl`` makes them movable and
detailed placement legalizes them where they stand. They are found from
each port through at most three cells of logic, never through a clock gate:

=====================================  ======  ===============================
Registers                              Edge    Band
=====================================  ======  ===============================
sample register (``smp_*``), capture   West    40 um deep
stage 1 (``cap_in_*``)
capture stage 2 (``cap_out_*``),       East    40 um deep
symbol output (``sym_*``)
APB request, read data and response    South   12 rows, between ``u_coef``
(``apb_*``)                                    and ``u_bb2``
=====================================  ======  ===============================

Each register goes to the free site nearest to its pin (Manhattan distance
from the pin to the cell's centre): on the west and east edges in the row
nearest the pin's height, packed from the edge inwards with a free site on
each side, on the south edge in the band's rows at the site nearest the
pin's x. A register that several ports reach is placed for the mean of
their pins. The placement log gives the farthest register of each band.
The layout check holds the distance from every pin to its register to
150 um.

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
tree builder. The script finds every sink from the clock port by query.
``core_clk`` is designed from the top down; ``smp_clk`` and ``apb_clk``,
which have a few hundred registers in their interface bands, are built
upwards from their sinks.

``core_clk``:

* **Trunk.** An H-tree over the whole core halves it across its longer
  side five times, into 32 regions of about 330 x 413 um. Each node stands
  at the centre of its rectangle and drives the two nodes below it, so the
  branches of one level have one length (661, 413, 330, 206 and 165 um);
  a branch over 450 um gets a repeater at its middle on both sides. The
  32 leaf nodes are the taps. Every trunk buffer is ``sg13g2_buf_8``. A
  point that falls on a macro or a halo (the west level-1 node lies on
  ``u_fft``) moves to the nearest free point, 2 um clear.
* **Root.** The north pin drives a root buffer in the channel straight
  below its gap; the root reaches the centre through repeaters, one per
  300 um.
* **Clock gates.** A gate whose registers lie in more than one region, or
  more than 56 in one, gets a copy (``<gate>_r<region>_<part>``) for each
  further group, with the same enable and test-enable nets. Each gate or
  copy stands at the centre of its registers and drives a single buffer
  beside it (the gate is drive 1), which drives the leaf level of its
  registers. The scan chains are not changed.
* **Local trees.** Each region builds from its registers upwards: the leaf
  level groups by at most 8 (``sg13g2_buf_4``, 80 fF of star wire), the
  levels above by the group size that reaches at most 8 top nodes on the
  tap in the levels left (``sg13g2_buf_8``, 150 fF). Gates join at the
  level of the stages below them. Every region gets the same number of
  levels, the most that any region needs. Spare flops take part in the
  leaf grouping without being connected (see Spare cells).
* **SRAM clock pins.** Each SRAM clock pin gets a ``sg13g2_buf_8`` of its
  own, driven from the nearest tap (trunk level 5). It is early by the
  local levels below the taps, without delaying a register: the SRAMs
  hold their inputs 0.41 ns after the clock at the fast corner, and their
  read data binds setup. The clock check holds the lead to 30% of the
  register mean; the route repair (``flow/route_repair.tcl``, "SRAM clock
  trim") pads an SRAM clock buffer whose lead on the routed extraction is
  over 25% of the mean, one ``sg13g2_buf_2`` per 0.1 ns of the excess.
* **Leaf trim.** On global routes, each leaf driver (a tree buffer or
  gate that drives registers) whose latest register arrives more than
  0.15 ns before the latest of all gets ``sg13g2_buf_2`` pads in front of
  its input, one per 0.1 ns of the difference beyond 0.15 ns. No pad goes
  above the leaves.
* **Routing.** Every tree net routes on Metal3 to Metal5
  (``flow/fastroute.tcl``; detailed routing follows the global route's
  layers), and the trunk nets carry a non-default rule of double spacing
  (0.42 um). Global routing has no way to route the tree before the other
  nets, so it does not.
* No drive-16 buffer or inverter is used, and every tree net drives at
  most 8 pins.

The tree step's log gives each region's registers, gates and levels, the
trunk's branches and repeaters, the register arrivals of each clock and the
SRAM arrivals on placement estimates, on global routes and after the leaf
trim. The port budgets count from the registers' mean clock arrival, so the
SDC is read again after the tree with ``::clock_tree_built`` set, and
timing repair runs only then, with 0.3 ns of setup margin.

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
* Spare flops are left off the chains, and the scan trace counts them
  apart.

Spare cells
-----------

Clusters of spare cells allow a later change on metal only. They are
placed by ``flow/spares.tcl``, which ``flow/pdn.tcl`` runs once the rows
are cut round the macros and the short rows are removed, before global
placement.
The outline, the macro placement and the pins stay those of release 1.2
(die 4,459,367 um2).

The clusters stand on a grid of 19 columns by 12 rows over the whole core,
whose cells are 139.1 x 137.7 um. This is a pitch of about 140 um, rounded
to whole cells across the 2,642.88 x 1,651.86 um core. Each cluster is
placed at the legal spot nearest to the centre of its grid cell, clear of
the macros and the halo blockages, as long as that spot is within half a
pitch. A grid point on a macro or a halo with no legal spot that near gets
no cluster. The pitch follows from two aims:

* The spares should take 2 to 3% of the standard-cell area. Release 1.2's
  final database holds 1.350 mm2 of standard cells, and about 200 clusters
  of 188.7 um2 make about 38,300 um2, or 2.8%. A 120 um pitch would take
  about 3.2%.
* No register should lie more than about 100 um from a cluster. Half the
  diagonal of a 139 x 138 um grid cell is 98 um.

The spares log of each run (``spares:`` line) gives the clusters placed,
the grid points dropped, the cell area and the largest shift from a grid
point. The utilization stays near 50%.

A cluster has 15 cells, 188.7 um2, in two rows about 25.5 um wide, with one
free site between neighbouring cells:

===  ====================  ===============  ==========================
Row  Cell                  Role             Inputs
===  ====================  ===============  ==========================
1    ``sg13g2_sdfrbpq_1``  ff               see below
1    ``sg13g2_mux2_1``     mux              tie-low
1    ``sg13g2_xor2_1``     xor              tie-low
2    ``sg13g2_nand2_1``    nand2a, nand2b   tie-high
2    ``sg13g2_nor2_1``     nor2a, nor2b     tie-low
2    ``sg13g2_a21oi_1``    aoi21            tie-high
2    ``sg13g2_o21ai_1``    oai21            tie-high
2    ``sg13g2_inv_1``      inva, invb       tie-high
2    ``sg13g2_buf_4``      buf4             tie-high
2    ``sg13g2_antennanp``  diode            pin open
2    ``sg13g2_tielo``      tielo            drives the tie-low net
2    ``sg13g2_tiehi``      tiehi            drives the tie-high net
===  ====================  ===============  ==========================

The flop is of the type that the scan chains use. Cells are named
``spare_cCC_rRR_<role>``, with the column and row of the grid counted from
the core's south-west corner in two digits (``spare_c03_r07_ff``), and the
tie nets ``spare_cCC_rRR_lo`` and ``spare_cCC_rRR_hi``.

* The flop's ``D``, ``SCD`` and ``CLK`` are on the tie-low net. Its
  ``RESET_B`` is on the core reset network (the reset net of most
  registers clocked straight from ``core_clk``) and its ``SCE`` on the net
  of ``scan_en``. Both nets are static, so a change need not load a full
  driver.
* Every output is open.
* Every spare cell is placed FIRM, and the port release keeps it so. The
  gates, ties and diode are dont_touch, and so are the two tie nets, so
  that no repair, tree, hold or ECO step resizes, removes or buffers them.
  ``global_connect`` skips dont_touch cells, so ``flow/pdn.tcl`` lifts the
  marks while it connects the supplies.
* The flop is not dont_touch, because the reset and scan-enable networks
  are buffered later and the resizer stops on a dont_touch load of a net
  that it buffers. The flop has no timing arc to repair, as its clock is
  tied.

The spare flop's clock stays tied low. ``flow/clock_tree.tcl`` adds its
clock pin to the grouping of the ``core_clk`` leaves as a node that is
never connected, so the leaf of its group is built with at most seven
sinks and keeps one free for the change. A group made of spare nodes only
gets no buffer, and its nodes move to the nearest group with a free sink.
Where every group nearby is full, the nearest one is halved. The leaf
nearest a spare flop can still be a different, full one. Then the tree
moves that leaf's register nearest to a sibling leaf (same parent) or a
cousin (same grandparent) with room over to it, once after the tree is
built and once after the last legalization. A leaf with neither keeps
its eight sinks, and the spare check lists it.
The tree log gives, for each spare flop, the leaf that keeps its sink and
the distance. No spare pin toggles, so the spares cost little more than
their leakage.

Metal revision
--------------

The low byte of ``ID`` comes from ``u_metal_rev`` (``rtl/metal_rev.v``),
which holds for each bit a tie-low cell ``u_bitN_lo`` and a tie-high cell
``u_bitN_hi``. The bit's net comes from one of the two, and the other's
output is open. In this base every bit comes from its tie-low (revision
0x00). A later revision moves a bit's wire from its tie-low to its
tie-high on metal only.

* ``flow/metal_rev.tcl`` marks the sixteen cells and their nets dont_touch
  before the floorplan's dead-logic removal and tie repair. These would
  otherwise remove the open tie-highs and replace the tie-lows by a tie
  cell at each load.
* After global placement ``flow/port_release.tcl`` puts each open tie cell
  beside the one that drives its bit, so the change is a short wire.
