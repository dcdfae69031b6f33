Integration notes
=================

The block is one flat hard macro, ``vdl2_demod``, with seven SRAMs
inside and its own power grid up to TopMetal1. The chip places it as a
rectangle with its long side east-west, connects its signal pins on the
four edges, joins its TopMetal1 supply stripes from TopMetal2 and times
it with the Liberty models below. Port and register behaviour is in
"Interface of vdl2_demod", and the function in the specification.

The views are written from the kit-update ECO's database by ``make
handoff``. The latest views are those of run J's second ECO database,
JE2 (``runs/eco_3.rst``), which holds setup at +0.159 ns and hold at
+0.095 ns (fast) with the updated rules. Most figures in these notes
still come from run G (``runs/pass_3.rst``), whose outline and pin
positions differ from the fixed outline of runs H to J
(``doc/floorplan.rst``). Timing and drop must be read from the views
themselves. ``make check-handoff`` on JE2's views passed at the slow,
typical and fast corners, with 1,210 arcs within 0.001 ns at each.

Hand-off files
--------------

``make handoff`` writes into ``build/flow/handoff/``. The database is
``HANDOFF_ODB`` (the ECO's ``6_final.odb`` by default). The cells'
Liberty and the extraction rules come from the updated kit in
``build/flow/kit_update/`` (``HANDOFF_KIT``, empty for the original
kit). A database cell that the chosen Liberty lacks stops the run,
which is what the frozen database's banned cells do under the updated
kit.

=============================  ==============================================
File                           Contents
=============================  ==============================================
``vdl2_demod.gds``             layout, copied from the database's GDS
``vdl2_demod.lef``             abstract, pins and obstructions on Metal1 to
                               TopMetal1 (``write_abstract_lef``)
``vdl2_demod.v``               gate-level netlist without fill cells
                               (antenna diodes kept, since the SPEF
                               names them)
``vdl2_demod_slow.lib``        timing model at 1.08 V, 125 C
``vdl2_demod_typ.lib``         timing model at 1.20 V, 25 C
``vdl2_demod_fast.lib``        timing model at 1.32 V, -40 C
``vdl2_demod_CORNER.spef``     extracted parasitics of each corner
``vdl2_demod_func.sdc``        functional constraints
``vdl2_demod_shift.sdc``       scan shift constraints
``vdl2_demod_model.sdc``       the functional constraints that the models
                               were written from (no driving cells)
``eco.tcl``                    the kit-update ECO script
=============================  ==============================================

Each model is written in an OpenROAD session of its own with one corner
loaded, so the fast model does not take the slow corner's clock-to-output.
The SPEF carries the extraction's capacitance scaled by 1.12 at the slow
corner and by 0.88 at the fast corner (its ``C_UNIT``), as sign-off reads
its corners. Resistance is as extracted. On run G the three SPEF files
equal sign-off's own extraction line for line, apart from the date.
Both SDC files source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``,
which must be present where they are read.

Outline and pins
----------------

Run G's abstract is 2,635.2 x 1,659.42 um. The rebuilt design has a
fixed core of 2,693.28 x 1,682.10 um with a 10 um margin
(``flow/setup.tcl``), and the ECO's LEF gives the final size. Pins are
0.2 um wide and sit on the die edge.

=======  ========  ============================================  ========================
Edge     Layer     Ports                                         Run G position (um)
=======  ========  ============================================  ========================
West     Metal3    ``smp_clk``, ``smp_rst_n``, ``smp_valid``,    y 1,293 to 1,404
                   ``smp_i``, ``smp_q``
West     Metal3    ``cap_in_valid``, ``cap_in_data``             y 280 to 553
East     Metal3    ``cap_out_valid``, ``cap_out_data``           y 252 to 555
East     Metal3    ``sym_valid``, ``sym_data``, ``sym_ready``    y 606 to 749
South    Metal2    ``apb_*``, ``apb_clk``, ``apb_rst_n``         x 252 to 441
North    Metal2    ``core_clk``                                  x 1,241.3
North    Metal2    ``core_rst_n``, ``scan_*``                    x 2,046 to 2,610
=======  ========  ============================================  ========================

``flow/pins.tcl`` keeps every pin out of the macros' shadow, because no
signal layer reaches the channel from over a macro. ``core_clk`` enters
in the 20 um gap between ``u_bb0`` and ``u_bb1``. The abstract obstructs
Metal1 to TopMetal1 over the whole outline, so the chip routes over the
block on TopMetal2 only.

Supplies
--------

``VDD`` and ``VSS`` are the block's only supply pins. They are vertical
TopMetal1 stripes, 4.0 um wide, 34 of ``VDD`` and 35 of ``VSS`` in run G,
alternating every 37.8 um and running from y = 11.1 to 1,648.7 um. The
chip must strap every stripe from TopMetal2, which the block leaves
free. Inside, the stripes feed Metal5 stripes and the Metal1
rails, and the SRAMs' Metal4 pins (``flow/pdn.tcl``, "Floorplan and
clocking").

The specification allows 3% static drop on each rail for the whole
chip, and the drops of the levels add. Sign-off measured 0.07% on
``VDD`` (0.83 mV) and 0.06% on ``VSS`` (0.67 mV) in run G, at 47.3 mW
of the typical-corner workload, with every TopMetal1 stripe held at the
supply over its full length. We set the block's share at 0.1%, which
leaves the chip 2.9% for its own grid down to the stripes.

The drop along a stripe between the chip's straps is outside that
figure. We estimate it from TopMetal1 at 0.021 ohm per square: a stripe
is 8.6 ohm end to end and carries about 1.2 mA (39.4 mA over 34
stripes), so with straps at both ends only its middle drops about
1.3 mV (0.1%). The drop falls with the square of the strap spacing.
This was not measured.

Clocks and resets
-----------------

=============  ==========  ========  ==========  ===================================
Clock          Period      Edge      Reset       Insertion at slow / typ / fast (ns)
=============  ==========  ========  ==========  ===================================
``core_clk``   8.695 ns    north     core_rst_n  2.20 to 3.59 / 1.39 to 2.28 /
                                                 0.94 to 1.53
``smp_clk``    19.531 ns   west      smp_rst_n   0.74 to 0.81 / 0.46 to 0.51 /
                                                 0.32 to 0.34
``apb_clk``    20.0 ns     south     apb_rst_n   0.66 to 0.79 / 0.42 to 0.50 /
                                                 0.28 to 0.34
=============  ==========  ========  ==========  ===================================

The insertion delays are the models' clock tree arcs of run G, from the
clock pin to the earliest and latest clock sink, rise and fall, without
derates. The three clocks are asynchronous to each other in mode func,
and the block holds every synchronizer that their crossings need. No
clock is generated or divided inside.

The resets are active low and asynchronous at the pins. Each passes a
synchronizer in its own domain, and the minimum length of each is in
the interface document. The SDC bounds the path from each reset pin to
its synchronizer by one core period and leaves out its hold check.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's own
registers of that clock (``at_mean_arrival``), not from the clock pin.
Every input is registered before it is used and every output is driven
by a register, so no path runs from an input to an output.

=================================  =========  ==========  =================
Ports                              Clock      Input (ns)  Output (ns)
=================================  =========  ==========  =================
``smp_valid``, ``smp_i``,          smp_clk    8.8
``smp_q``
``cap_in_*``, ``cap_out_*``        core_clk   3.9         3.9
``sym_ready``, ``sym_valid``,      core_clk   3.5         3.5
``sym_data``
``apb_*``                          apb_clk    10.0        10.0
``scan_en``, ``scan_mode``,        core_clk   3.478       3.478
``scan_in``, ``scan_out``                     (40%)       (40%)
``core_rst_n``, ``smp_rst_n``,     none       8.695
``apb_rst_n``                                 (bound)
=================================  =========  ==========  =================

The reset pins are asynchronous, so their figure is a bound on the
delay from the pin to the synchronizer rather than a budget. Each input
is assumed to be driven by ``sg13g2_buf_4`` and each output to load
10 fF. The minimum input and output delays are 0, and clock
uncertainty is 0.26 ns for setup and 0.05 ns for hold with 5% derates
on cells and nets. In mode shift every port is budgeted 10 ns against
its own domain's clock at 25 MHz.

Timing models
-------------

The models carry a setup and a hold arc for every timed input (setup
only for the resets), a clock-to-output table over load for every
output, and the insertion of each clock. ``make check-handoff`` compares
the arcs of the ports ``smp_*``, ``cap_in_*``, ``cap_out_*``, ``sym_*``
and ``apb_*`` with the block's own timing of the same database at one
corner (``CHECK_HANDOFF_CORNER``, slow by default) and fails on a
difference over 1 ps. On run G all 1,210 arcs agreed within 0.01 ps at
each of the three corners. ``tests/handoff/run.sh`` shows the check
failing on a model with one arc moved by 20 ps and on the typical model
read as the slow one.

Note the following when the models are used:

* OpenROAD's ``write_timing_model`` leaves out the block's 5% derates,
  so every arc is nominal. For an output the chip's own 5% cell derate
  on the model's arc gives back the block's own figure. For an
  input it does not, because a setup or hold arc is not derated, and
  the chip must add the margin of the table below at the block's
  input pins.
* A clock-to-output table, read at the port wire's own capacitance
  (which the model also gives as the output pin's capacitance), equals
  the block's arrival with the SDC's 10 fF load. How much of the chip's
  own load a timer then adds depends on whether it counts that pin
  capacitance. No chip-level run has been made with the models.
* Each output has one clock-to-output arc, which serves early and late
  alike. The check confirms that the early and late paths to every
  output are the same path.
* The models are written without driving cells, because
  ``write_timing_model`` counts an input's driving cell into every arc
  from it, the clock pins' included.
* The scan ports are timed only in mode shift, which the models do not
  cover.

The margin is the largest difference, over a group's input arcs,
between the block's own figure with its derates and the nominal one. It
is the same for setup and hold (``make check-handoff`` on run G).

=================  ==========  ==========  ==========
Inputs             Slow (ns)   Typ (ns)    Fast (ns)
=================  ==========  ==========  ==========
``smp_*``          0.080       0.050       0.033
``cap_in_*``       0.249       0.151       0.097
``sym_ready``      0.189       0.118       0.081
``apb_*``          0.080       0.050       0.033
=================  ==========  ==========  ==========

Scan
----

Eight chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``. In run G
each holds 1,578 scan flops (12,624 in all), and three lockup latches
sit where a chain changes clock. Every chain shifted a random pattern
unchanged in the scan shift simulation of run G's final netlist (``make
own-checks``, method in ``runs/scan_shift.rst``).

While shifting, ``scan_en`` and ``scan_mode`` are high and all three
clocks run at 25 MHz in phase (``vdl2_demod_shift.sdc``). ``scan_mode``
releases every internal reset, so the reset pins may stay asserted, as
they do in the simulation. The SRAMs are on no chain and their BIST
ports are tied off. In mode func ``scan_en``, ``scan_mode`` and
``scan_in`` must be held low.

What rests on an estimate
-------------------------

* The SRAMs have no -40 C view, so the fast corner's model and timing
  use their -55 C view (``fast_1p32V_m55C``) against the cells'
  ``fast_1p32V_m40C``. Fast-corner figures of paths through the SRAMs
  are therefore estimates.
* The drop along the TopMetal1 stripes between the chip's straps is an
  estimate, above.
* The chip-level use of the clock-to-output tables has not been timed.
* Most figures of this page are of run G. The views of run J's ECO
  database JE2 come from ``make handoff``, and its drop and timing must
  be read from the views and its own sign-off (``runs/eco_3.rst``).
