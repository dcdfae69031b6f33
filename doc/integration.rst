Integration notes
=================

The block is one flat hard macro, ``vdl2_demod``, with seven SRAMs
inside and its own power grid up to TopMetal1. The chip places it as a
rectangle with its long side east-west, connects its signal pins on the
four edges, joins its TopMetal1 supply stripes from TopMetal2 and times
it with the Liberty models below. Port and register behaviour is in
"Interface of vdl2_demod", and the function in the specification.

The views are written from the kit-update ECO's database by ``make
handoff``. Those of release 1.2 come from ME3, the ECO on run M3
(``runs/pass_9.rst``), which holds setup at +0.252 ns at slow and hold at
+0.093 ns at fast with the updated rules (sign-off); ``make
check-handoff`` on them passed at the slow, typical and fast corners,
with 1,210 arcs within 0.001 ns at each, and ``make check-handoff-sdc``
read both SDC files without an error or warning. Release 1.2 keeps
release 1.1's outline, pins and macros, and changes the ``core_clk``
tree below its taps, so the clock insertion, the port references and
the power below differ from release 1.1's. The outline and pin figures
below are run L's, which runs M3 and ME3 keep (``make eco-count``
compares them); the clock, supply, power and timing figures are ME3's,
and the scan figures run L's.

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
``vdl2_demod_func.sdc``        functional constraints, self-contained
``vdl2_demod_shift.sdc``       scan shift constraints, self-contained
``vdl2_demod_model.sdc``       the functional constraints that the models
                               were written from (no driving cells)
``eco/``                       the kit-update ECO's change list
                               (``vdl2_demod_eco_changes.txt``) and the
                               scripts that made it, below
=============================  ==============================================

Each model is written in an OpenROAD session of its own with one corner
loaded, so the fast model does not take the slow corner's clock-to-output.
The SPEF carries the extraction's capacitance scaled by 1.12 at the slow
corner and by 0.88 at the fast corner (its ``C_UNIT``), as sign-off reads
its corners. Resistance is as extracted. On LE (release 1.1) the typical SPEF equals
sign-off's own extraction line for line, apart from the date and the
``C_UNIT`` written as 1.0. Sign-off extracts the slow and fast corners
with rules that hold the scale, so its files carry every capacitance
scaled with a ``C_UNIT`` of 1; the hand-off's, scaled by their
``C_UNIT``, agree with them within 0.0014% on each of the 855,728
capacitances and net totals, and equal them line for line otherwise (a
scratch comparison script, not committed).
The project's own SDC files (``constraints/``) set the port budgets
through the sign-off tool's helper (``at_mean_arrival``), which the chip
does not have. ``scripts/handoff_sdc.tcl`` writes each mode's hand-off SDC
without it: the same clocks, uncertainty, derates, case analysis and
exceptions, the helper's ``source`` line dropped, and each budget's clock
resolved to the words the helper returned on the hand-off database,
``-clock CLOCK -reference_pin PIN``. PIN is the register clock pin whose
arrival is nearest the clock's mean register arrival, chosen in a session
with the slow corner and its extraction loaded, so every port delay
counts from that register's clock arrival at each corner; a comment above
each line gives the mean at slow on the hand-off database. Sign-off's own
session loads all three corners and may choose another register of the
same arrival; whether it did is not checked. ``make
check-handoff-sdc`` reads both files in a plain OpenSTA session with the
hand-off netlist and the slow Liberty, with nothing of the sign-off tool,
and fails on any error or warning, on a ``source`` line or on a name of
the tool; ``tests/handoff/sdc.sh`` shows it failing on a file that sources
the helper and on one that names a pin the netlist lacks.

Kit-update ECO
--------------

``make eco-count`` writes the ECO's change list, which ``make handoff``
copies to ``eco/vdl2_demod_eco_changes.txt``: one line per instance
removed (its cell, place and nets in the frozen database), added (the
same in the ECO database), resized or replaced by a cell of another
function (the cell before, and the cell, place and nets after). Nets are
given as pin=net pairs and places in um with the orientation. The ECO that
made it is replayed from these files, which ``make handoff`` copies to
``eco/`` beside the list:

=============================  ==============================================
File                           Role
=============================  ==============================================
``kit_update.py``              generates the updated kit from the installed
                               one: the banned list and replacements, the
                               Liberty without the banned cells, the
                               extraction rules and layer RC with Metal1 to
                               Metal5 capacitance 15% up
``eco.tcl``                    the ECO's five steps (replacement, repair,
                               routing, route repair, check) over ORFS
``banned_cells.py``            finds the banned cells in a Liberty file;
                               ``kit_update.py`` checks its list with it
``eco.mk``                     the make rules that run the five steps, each
                               in an ORFS session of its own, with the
                               updated kit's Liberty and rules
``config.mk``                  the design's ORFS settings that the steps
                               read (corners, libraries, hold margin)
``eco.tcl``                    the ECO's five steps (replacement, repair,
                               routing, route repair, check) over ORFS
``fastroute.tcl``              the global router's layers and adjustments,
                               which the steps' incremental routing reads
``kept_wires.tcl``             which kept wires the router would misread
``merge_spef.py``              merges the extraction with estimates of
                               changed nets
``eco_gates.py``               the gate table of the replacements
``eco_count.py``               the counting script that writes the list
=============================  ==============================================


Outline and pins
----------------

Release 1.1 changes the outline and every interface pin from release 1.0.
Run L's core is 2,642.88 x 1,651.86 um with margins of 10.08 um at the
sides and 11.34 um at top and bottom, a die of 2,663.04 x 1,674.54 um
(``doc/floorplan.rst``; release 1.0: core 2,693.28 x 1,682.10 um). The
ECO keeps outline and pins (``make eco-count`` compares them), and the
ECO's LEF gives the final size. Pins
are 0.3 um wide and sit on the die edge. ``flow/pins.tcl`` places the
interface pins by plan, each edge in a fixed order with every bus in bit
order at one pitch (``doc/floorplan.rst``, "Pins"); positions are the pin
centres of run L, in um from the die's lower left corner:

=======  ========  ============================================  ========================
Edge     Layer     Ports, in order                               Run L position (um)
=======  ========  ============================================  ========================
West     Metal3    ``smp_clk``, ``smp_rst_n``, ``smp_valid``,    y 248.64 to 437.64,
                   ``smp_i[0:13]``, ``smp_q[0:13]``              pitch 6.30
West     Metal3    ``cap_in_valid``, ``cap_in_data[0:127]``      y 443.94 to 1,413.30,
                                                                 pitch 6.30, none where
                                                                 the halo of ``u_fft``
                                                                 meets the edge
East     Metal3    ``cap_out_valid``, ``cap_out_data[0:127]``    y 259.14 to 1,173.06,
                                                                 pitch 7.14
East     Metal3    ``sym_valid``, ``sym_data[0:31]``,            y 1,180.20 to 1,415.82
                   ``sym_ready``
South    Metal2    ``apb_clk``, ``apb_rst_n``, ``apb_psel``,     x 268.32 to 425.76,
                   ``apb_penable``, ``apb_pwrite``,              pitch 1.92
                   ``apb_paddr[0:11]``, ``apb_pwdata[0:31]``,
                   ``apb_prdata[0:31]``, ``apb_pready``,
                   ``apb_pslverr``
North    Metal2    ``core_clk``                                  x 1,241.28
North    Metal2    ``core_rst_n``, ``scan_*``                    x 2,046 to 2,639, fixed
                                                                 at release 1.2's places
=======  ========  ============================================  ========================

``flow/pins.tcl`` keeps every pin out of the macros' shadow, because no
signal layer reaches the channel from over a macro. ``core_clk`` enters
in the 20 um gap between ``u_bb0`` and ``u_bb1``. The abstract obstructs
Metal1 to TopMetal1 over the whole outline, so the chip routes over the
block on TopMetal2 only.

Supplies
--------

``VDD`` and ``VSS`` are the block's only supply pins. They are vertical
TopMetal1 stripes, 4.0 um wide, 35 of ``VDD`` and 35 of ``VSS`` in LE's
abstract, alternating every 37.8 um and running from y = 11.1 to
1,663.4 um. The
chip must strap every stripe from TopMetal2, which the block leaves
free. Inside, the stripes feed Metal5 stripes and the Metal1
rails, and the SRAMs' Metal4 pins (``flow/pdn.tcl``, "Floorplan and
clocking").

The specification allows 3% static drop on each rail for the whole
chip, and the drops of the levels add. Sign-off measured 0.041% on
``VDD`` (0.49 mV) and 0.035% on ``VSS`` (0.42 mV) on ME3, at 42.07 mW
of the typical-corner workload, with every TopMetal1 stripe held at the
supply over its full length. We set the block's share at 0.1%, which
leaves the chip 2.9% for its own grid down to the stripes.

The drop along a stripe between the chip's straps is outside that
figure. We estimate it from TopMetal1 at 0.021 ohm per square: a stripe
is 8.7 ohm end to end (1,652 um at 4.0 um) and carries about 1.2 mA
(42 mA over 35 stripes), so with straps at both ends only its middle
drops about 1.3 mV (0.1%). The drop falls with the square of the strap spacing.
This was not measured.

Power
-----

Sign-off's power of ME3 at the typical corner, on the activity of the
testbench's workload run (``runs/pass_9.rst``):

=============================  ==========
Group                          mW
=============================  ==========
Clock trees                    12.41
Registers                      17.22
Logic                          7.25
SRAMs                          5.19
Leakage (in the groups above)  0.02
Total                          42.07
=============================  ==========

Of the registers' 17.22 mW, 13.00 mW is clock-pin power (own run,
``make power-breakdown``), 11.55 mW of it at the 2,965 registers that no
gate stops. The frozen database, run M3, draws 41.04 mW (clock trees
11.93 mW). Release 1.1's LE drew 50.34 mW, 20.61 mW of it in the clock
trees.

Clocks and resets
-----------------

=============  ==========  ========  ==========  ===================================
Clock          Period      Edge      Reset       Register insertion at slow / typ /
                                                 fast (ns), ME3
=============  ==========  ========  ==========  ===================================
``core_clk``   8.695 ns    north     core_rst_n  2.321 to 2.586 / 1.476 to 1.647 /
                                                 0.995 to 1.100
``smp_clk``    19.531 ns   west      smp_rst_n   0.887 to 1.042 / 0.562 to 0.664 /
                                                 0.385 to 0.452
``apb_clk``    20.0 ns     south     apb_rst_n   0.610 to 0.728 / 0.386 to 0.464 /
                                                 0.266 to 0.316
=============  ==========  ========  ==========  ===================================

The insertion delays are the own clock check's on ME3's final database
(``scripts/check_clocks.tcl``, func mode, extracted with the updated
kit's rules, without derates), from the clock pin to the earliest and
latest register; the frozen database, run M3, differs by at most 0.005 ns.
The SRAM clock pins of ``core_clk`` arrive 0.48 to 0.59 ns ahead of the
register mean at slow, on purpose. The models carry each clock's
insertion as their clock arcs. The three clocks are asynchronous to each
other in mode func, and the block holds every synchronizer that their
crossings need. No clock is generated or divided inside.

The resets are active low and asynchronous at the pins. Each passes a
synchronizer in its own domain, and the minimum length of each is in
the interface document. The SDC bounds the path from each reset pin to
its synchronizer by one core period and leaves out its hold check.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's own
registers of that clock (``at_mean_arrival``), not from the clock pin;
the hand-off SDC names the register clock pin nearest that mean as the
reference (``Hand-off files``). In ME3's hand-off SDC these are
``u_chan_state.g_entry[4].demod_q[208]$_DFF_PN0_/CLK`` for ``core_clk``
(mean 2.650 ns after the pin at slow with the hand-off's scaled
extraction), ``u_smp_if.g_entry[6].entry[18]$_DFF_P_/CLK`` for
``smp_clk`` (1.043 ns) and ``u_apb_if.read_data[20]$_DFF_P_/CLK`` for ``apb_clk``
(0.726 ns).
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
difference over 1 ps. On ME3 all 1,210 arcs agreed within 0.01 ps at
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
is the same for setup and hold (``make check-handoff`` on LE, release
1.1; not derived again for ME2 or ME3).

=================  ==========  ==========  ==========
Inputs             Slow (ns)   Typ (ns)    Fast (ns)
=================  ==========  ==========  ==========
``smp_*``          0.085       0.053       0.035
``cap_in_*``       0.166       0.103       0.067
``sym_ready``      0.162       0.100       0.066
``apb_*``          0.075       0.047       0.031
=================  ==========  ==========  ==========

Scan
----

Eight chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``. In run L
each holds 1,578 scan flops (12,624 in all), and four lockup latches
(two each in chains 0 and 4) sit where a chain changes clock. Every chain shifted a random pattern
unchanged in the scan shift simulation of the final netlists of run L,
LE, runs M2 and M3, ME2 and ME3 (``scripts/own_checks.sh``, method in ``runs/scan_shift.rst``).

In mode shift (``vdl2_demod_shift.sdc``) all three clocks run at
25 MHz in phase and ``scan_mode`` is high. ``scan_en`` is high while the
chains shift and low in a capture cycle; the mode times its change,
setup and hold, from the 10 ns port budget to every scan flop and clock
gate, and times the capture paths at 25 MHz. A flop whose functional
input comes from another clock captures an undefined value, which a
test pattern must not expect. ``scan_mode``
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
* The views of release 1.0 (run J's ECO database JE2) are described in
  that release's copy of these notes (commit 6f4e281) and in
  ``runs/eco_3.rst``.
