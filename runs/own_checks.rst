Own checks of the routed layout and the kit update
=================================================

Four scripts judge what sign-off does not: the updated kit, timing with
the updated capacitance, the clock tree as a whole and the floorplan
targets of the final database. Each prints a PASS or FAIL line per figure
and exits non-zero on any FAIL. A missing file, an unread report or an
unannotated loaded net is a FAIL as well.

The final database was the one of commit 82e5133's flow run
(``6_final.odb``, written at 11:18). The trial database was run R1's
``5_1_grt.odb``, which has global routes only, so there the checks used
``estimate_parasitics -global_routing`` (``CHECK_ESTIMATE=1``).

Commands
--------

From the project's root, with ``F`` the final database::

   python3 scripts/kit_update.py build/own/kit
   CHECK_ODB=$F CHECK_CORNER=slow KIT_DIR=build/own/kit openroad -no_init -no_splash -exit scripts/check_update_timing.tcl
   CHECK_ODB=$F CHECK_CORNER=typ CHECK_MODE=func openroad -no_init -no_splash -exit scripts/check_clocks.tcl
   CHECK_ODB=$F openroad -no_init -no_splash -exit scripts/check_layout.tcl

``check_update_timing.tcl`` takes ``slow`` or ``fast``, and
``check_clocks.tcl`` takes ``slow``, ``typ`` or ``fast`` with ``func`` or
``shift``. Each session loads one corner. A session takes about one
minute on the final database, of which extraction is 15 to 20 s.

Kit update
----------

``scripts/kit_update.py`` reads the three standard-cell Liberty files and
bans a cell by its function and its input pins:

* a one-input cell of drive 16 whose function is the input (buffer) or its
  complement (inverter)
* a six-input cell that passes one of four inputs under two selects
* a cell whose function is the complement of an AND/OR formula that uses
  every input once and uninverted (NAND, NOR, AOI, OAI), with four or more
  inputs

=================  ==================
Cell               Reason
=================  ==================
sg13g2_buf_16      buffer, drive 16
sg13g2_inv_16      inverter, drive 16
sg13g2_mux4_1      four-to-one mux
sg13g2_nand4_1     NAND, 4 inputs
sg13g2_nor4_1      NOR, 4 inputs
sg13g2_nor4_2      NOR, 4 inputs
sg13g2_a22oi_1     AOI, 4 inputs
sg13g2_a221oi_1    AOI, 5 inputs
=================  ==================

The kit has no OAI cell of four inputs. The list is the same in all three
Liberty files, and ``scripts/banned_cells.py`` (which derives its list by
unateness, with no names typed in) finds the same eight cells in each.
The list is written as ``dont_use.txt``, one line of names for
``DONT_USE_CELLS``, beside ``banned_cells.tsv`` with the reasons.

The unit capacitance of Metal1 to Metal5 is raised by 15% in two views:

* ``setRC.tcl``: ``-capacitance`` of ``set_layer_rc`` on Metal1 to Metal5
  and of both ``set_wire_rc`` lines (their averages stand for the same
  layers). Resistance and vias are copied.
* ``rcx_patterns.rules``: the OpenRCX rules hold one model (model 0), which
  the flow uses at both corners. Each row of a DIST table is spacing,
  coupling, fringe and resistance. The coupling and fringe columns are
  scaled in every OVER, UNDER, OVERUNDER and DIAGUNDER table of a wire on
  Metal1 to Metal5 (1,001 rows). RESOVER tables, resistance and the tables
  of TopMetal1 and TopMetal2 wires are copied.

The format was confirmed on ORFS's gcd design routed on this kit (under
``build/own/gcd``). Extracted with both rules files, every one of its 430
nets had exactly 1.1500 times the ground and the coupling capacitance and
1.0000 times the resistance.

Timing with the updated capacitance
-----------------------------------

Func mode, ``::clock_tree_built`` set, scan enable held by the SDC, on the
final database. The reference rows ran the same script with the kit's
own ``setRC.tcl`` and rules in ``KIT_DIR``.

=============  ==================  ==================  ==================
Corner         Setup WNS / TNS     Hold WNS / TNS      Views
=============  ==================  ==================  ==================
slow           -0.113 / -0.288 ns  -0.074 / -0.704 ns  kit's own
slow           -0.679 / -7.687 ns  -0.072 / -0.438 ns  updated
fast           +3.081 / 0 ns       -0.068 / -1.236 ns  kit's own
fast           +2.990 / 0 ns       -0.065 / -1.063 ns  updated
=============  ==================  ==================  ==================

The database holds 1,498 instances of the banned cells (a22oi 889,
a221oi 235, nand4 140, buf_16 116, nor4_1 101, nor4_2 16, inv_16 1, no
mux4). The check fails on the frozen design, as expected, and the ECO is
to clear it. Note that hold also misses at both corners with the kit's own
rules, so the frozen design is not clean at this extraction either.

On the trial database with estimated parasitics the updated views gave
setup -0.535 ns at slow against -0.226 ns with the kit's own, and 1,373
banned instances.

The first version of the two timing scripts ran ``extract_parasitics``
without reading the result back. OpenSTA then timed without wires (79,349
drivers unannotated), and the kit's and the updated rules gave identical
slacks (setup +0.918 ns, hold -0.644 ns at slow). Both scripts now write
the SPEF, read it again and fail if any driver with a load is left
unannotated. After the fix the only unannotated drivers are clock-tree
dummy loads and two unused inputs (``apb_paddr[1:0]``), none with a load.

Clock tree
----------

``scripts/check_clocks.tcl`` walks each clock from its port through
buffers, inverters and clock gates. Insertion delay is the arrival of the
rising source edge at each register and macro clock pin, midway between
early and late, which with the SDC's equal 5% derates is the underated
arrival. Limits:

* Register skew (latest minus earliest) is held to twice the larger of 2%
  of the period and 300 ps, the window that the specification gives port
  registers about their mean. Each SRAM clock pin is held within the
  larger of 3% and 500 ps of the register mean.
* Slew at every pin of the tree nets, at every corner, is held to the
  limit the timer reports for the pin (Liberty 2.507 ns for the cells,
  0.38 to 1.0 ns on SRAM pins, plus any SDC limit). At the typical corner
  every tree pin, not only the clock pins, is also held to 150 ps.
* Neither SDC sets ``set_max_transition -clock_path``. Each run prints
  this, and only the Liberty limits apply beyond the 150 ps.

On the final database, with the kit's rules (the figures are the same in
both modes, which differ only in the limits):

=========  ======  ======================  ========  =========  ============================
Clock      Corner  Insertion min/mean/max  Skew      Limit      Worst tree slew
=========  ======  ======================  ========  =========  ============================
core_clk   slow    2.405 / 2.971 / 3.348   0.943 ns  0.600 ns   0.294 ns (a register pin)
core_clk   typ     1.561 / 1.902 / 2.131   0.570 ns  0.600 ns   0.247 ns, 39 pins over 150 ps
core_clk   fast    1.075 / 1.302 / 1.447   0.372 ns  0.600 ns   0.220 ns
smp_clk    slow    0.832 / 0.880 / 0.902   0.070 ns  0.781 ns   0.094 ns
apb_clk    slow    0.768 / 0.810 / 0.841   0.073 ns  0.800 ns   0.095 ns
=========  ======  ======================  ========  =========  ============================

The limits in the table are those of func mode. In shift mode (40 ns) the
skew limit is 1.600 ns for every clock.

Func mode fails at slow (core_clk skew 0.943 ns) and at typical (39 pins
of the core_clk tree over 150 ps, among them ``clkbuf_0_core_clk/A`` at
0.172 ns and the clock pin of ``u_cap_pipe.cap_stage2_data[66]`` at
0.247 ns). Shift mode fails at typical on the same slews. Every other run
passes, and every SRAM clock pin lies within 0.1 ns of its clock's
register mean.

The walk also shows that the clock pin of ``u_coef`` (the coefficient
store, clocked by ``core_clk`` in the RTL) is on the ``apb_clk`` leaf net
``clknet_1_0__leaf_apb_clk_regs`` in the final database, beside APB
registers. The six other SRAMs are on ``core_clk`` leaves. The SRAM
reconnection after the clock tree is the step that chooses these leaves.

Layout
------

=======================  =============================  ======================
Figure                   Final database                 Limit
=======================  =============================  ======================
Core                     2,659.20 x 1,663.20 um         aspect 1.5 to 1.7
Aspect                   1.599:1, long side east-west
Utilization              51.6% (78,887 cells            45% to 55% (target 50%)
                         1,505,664 um2, macros
                         775,928 um2, fill left out)
Pins                     426 on their edges, regions    floorplan notes, Pins
                         and layers
=======================  =============================  ======================

The floorplan notes set no tolerance on utilization, so 45% to 55% is used.
The pin regions are those of the notes (west and east within the channel
between the strips' halos, south between ``u_coef`` and ``u_bb2``,
``core_clk`` in the gap between ``u_bb0`` and ``u_bb1`` on Metal2, the
other north pins east of ``u_bb1``). Horizontal pins must be on Metal3 and
vertical pins on Metal2.

Failing runs
------------

Each check was seen to fail on a bad input:

* ``kit_update.py`` on a copy of the rules with one row cut to three
  numbers (line 300, a RESOVER row)::

     FAIL build/own/bad/rcx_short_row.rules line 300: expected four numbers in a DIST row, got '0.42 1.68 0'

  The first version let this through, because it read only the rows that
  it scaled. It now reads every row.
* ``check_update_timing.tcl`` on the frozen design (table above), and on
  the trial database without ``CHECK_ESTIMATE``::

     FAIL check_update_timing: .../5_1_grt.odb has no detailed routes to extract

* ``check_clocks.tcl`` on the trial database, typical corner, func mode::

     FAIL core_clk: register skew 0.616 ns, limit 0.600 ns
     FAIL core_clk: slew at 19059 tree pins, worst 0.8147 ns at clkbuf_0_core_clk/A, 13 over the limit ...

* ``check_layout.tcl`` on a copy of the trial database with ``sym_valid``
  moved to the west edge::

     FAIL 426 signal pins on their edges, regions and layers, 1 wrong {sym_valid (west at 843.04 on Metal3, wanted east 242.68 to 1443.20 on Metal3)}

Not checked
-----------

* The ECO itself, and its figures: instances added, removed or resized
  (at most 12%) and outline, macros and pins unchanged against the
  signed-off database. No script compares two databases yet.
* The annotation check has not been seen to fail on a bad input. It was
  added after the unannotated run above, which it would have stopped.
* The updated kit has not been read by the flow (``DONT_USE_CELLS`` and
  the RC views), because the Makefile and ``flow/config.mk`` are not
  changed here.

Run D
-----

``NUM_CORES=3 bash scripts/own_checks.sh`` on run D's final database
(the database of the whole sign-off in ``pass_2.rst``), 20:03 to 20:20.
Its summary:

.. code-block:: text

    PASS  scan_shift                      66 s
    PASS  four_state                      18 s
    PASS  layout                           7 s
    FAIL  clocks_func_slow                61 s  FAIL core_clk: register skew 1.235 ns, limit 0.600 ns
    FAIL  clocks_func_typ                 59 s  FAIL core_clk: register skew 0.763 ns, limit 0.600 ns
    PASS  clocks_func_fast                56 s
    PASS  clocks_shift_slow               86 s
    FAIL  clocks_shift_typ                88 s  FAIL core_clk: slew at 23321 tree pins, worst 0.2732 ns at eco_clkcopy_17/A, 10 over the limit
    PASS  clocks_shift_fast               87 s
    PASS  kit_update                       2 s
    FAIL  update_timing_slow              52 s  FAIL setup at slow: WNS -1.283 ns, TNS -4.090 ns
    FAIL  update_timing_fast              55 s  FAIL hold at fast: WNS -0.052 ns, TNS -0.257 ns
    own checks: 7 passed, 5 failed

Layout: core 2,615.04 x 1,636.74 um (1.598:1), 51.6% used, 426 signal
pins on their edges. The database holds 2,325 instances of the eight
cells that the kit update bans. The worst tree-pin slew is at the input
of a clock-buffer copy that the ECO round placed at the centre of its
sinks, which lengthens the wire from its driver; sign-off's clock check,
which reads registers' clock pins, sees 159.9 ps on one pin.
