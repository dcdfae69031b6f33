Pass 12: antenna diodes at the SRAMs and a strict antenna check (runs V and VE)
================================================================================

Sign-off's antenna check is OpenROAD's ``check_antennas`` on the routed
wires, which knows an SRAM only by its LEF. On the GDS, the kit's
cumulative ratio (Ant.b: metal area summed up the layers over gate area,
at most 200) also counts the macro's own wire behind each pin, and a
diode or driver protects a gate only from the metal layer that joins it.
Run V lays the base out again from synthesis with a diode at the SRAM
pins, and VE is its kit-update ECO. Both are measured with a strict copy
of the kit's antenna deck.

Strict antenna check
--------------------

The kit's ``antenna.drc`` sets one diode flag per net with every layer
joined, so it passes a gate whose diode only a higher metal reaches.
``scripts/antenna_strict.py`` derives a copy of it at run time (nothing
of the kit is kept in the repository) in which the flag is always 0, the
diode area joined so far is measured at each layer, and a layer's ratio
counts as 0 once a diode of more than 0.16 um2 is joined up to it. The
script runs the copy in KLayout, reads the report, names the instances
under each marker from the OpenROAD database, and fails on any marker, on
a missing Ant.b or Ant.d category, or on a KLayout error or time-out.

``tests/antenna_strict/run.sh`` (CI, 9 s) draws one gate of 0.2 um2
whose contact joins a Metal1 plate of 80 um2 (ratio 400)::

    ok   bare: FAIL antenna_strict: 7 markers on .../bare.gds: 1 Ant.b_Metal1, ... 1 Ant.b_TopMetal2
    ok   late: FAIL antenna_strict: 7 markers on .../late.gds: 1 Ant.b_Metal1, ... 1 Ant.b_TopMetal2
    ok   good: PASS antenna_strict: no marker in 31 categories on .../good.gds
    PASS antenna_strict test: bare and late fail, good passes

In ``late`` the diode reaches the plate only through Metal2; the kit's
own deck gives 0 markers on it. On the full GDS the check took 1,306 s
at two threads.

SRAM diodes
-----------

After global routing, ``flow/macro_diodes.tcl`` gives every SRAM input
that a cell other than a tie cell drives a diode of its own, in the first
free row beyond the 40 um halo in front of the pin, and every gate input
that an SRAM output drives a diode beside its cell. Each of the 962 tied
inputs has a tie cell of its own (up to 171.6 um from its pin in run V's
placement). Run V::

    macro_diodes: 700 diodes at SRAM inputs, 356 beside gates that SRAM outputs drive
    (legalization: max displacement 15.7 um, total 2,552 um)
    macro_diodes: 1056 SRAM pins, 0 without a diode on their net

The route repair buffers 249 SRAM inputs and 133 outputs at the macro
edge, which moves the pins onto new nets; ``flow/macro_diode_repair.tcl``
then gives each pin without a diode on its net one of its own, before
the repair's legalization, and the ECO's route repair does the same::

    macro_diodes: repair: 323 diodes added at SRAM inputs, 141 beside gates that SRAM outputs drive
    macro_diodes: eco: 1 diodes added at SRAM inputs, 0 beside gates that SRAM outputs drive

``scripts/check_macro_diodes.tcl`` (own check) failed on run V's placed
database, before the diodes (``1056 SRAM pins without a diode on their
net``), and passes on its global route and final database.

Run V
-----

Run V is the flow of commit d436820 from synthesis (``make finish`` at
14 threads: synthesis to the tree as in run T2, whose figures it repeats
to global routing, setup -0.001 ns there; the diodes took 5 s and the
antenna repair 30 s). The route repair ended at setup +0.401 ns and hold
+0.100 ns on its own figures, and the timing round at +0.401 ns and
+0.064 ns.

``signoff run signoff/vdl2_demod.toml --record`` (5 cores, about
112 min, DRC with the kit's extra rules 6,653 s) ended ``SIGNOFF OPEN``:
28 passed, size open (49,716 logic cells against 48,000, as T2). Setup
+0.404 ns at slow; hold +0.065 ns at fast, +0.131 typ, +0.241 slow; mode
shift setup +15.819 ns; 40.45 mW at typical (clock trees 11.04 mW,
``make power-breakdown``); IR 0.037%; 72,356 placed cells, 49.4%;
sign-off's antenna check passes.

Own checks (``scripts/own_checks.sh``, 2 threads): 11 passed, 2 failed,
2 reported. The failures are the strict antenna check (below) and the
spare check (the same 3 full leaves as T2). With the updated kit the
frozen database reads setup -0.049 ns at slow and holds 2,302 banned
instances (reported; the ECO's to mend).

``scripts/power_breakdown.tcl`` stopped on a diode at an SRAM clock pin
(``core_clk reaches sram_diode_407``); a diode is now a load of the
clock net but no sink of the tree.

Run VE
------

Run VE is ``make eco`` (8 threads) on run V's final database: it
replaces the banned instances with the updated kit, repairs, routes
incrementally and finishes. Its route repair gave one SRAM pin a diode
(the ``eco`` line above), and the census after it finds no SRAM pin
without one. ``make eco-count`` counts 6,977 changes, 9.89% of 70,513
frozen instances (limit 12%), and no banned instance.

``signoff run signoff/vdl2_demod_eco.toml --record`` (9 cores, about
124 min, DRC with the kit's extra rules 7,462 s) ended ``SIGNOFF OPEN``:
29 passed, size open (72,851 cells in its netlist, 54,548 of them
neither buffers nor ties, against 48,000). Setup +0.267 ns at slow with
the updated rules; hold +0.082 ns at fast, +0.162 typ, +0.273 slow; mode
shift setup +15.522 ns; 41.50 mW at typical; IR 0.039%; 74,730 placed
cells, 49.8%; 6.49% of the instances changed by sign-off's count;
sign-off's antenna check passes.

Own checks (``OWN_DATABASE=eco scripts/own_checks.sh``, 2 threads, after
``make handoff``): 16 passed, 2 failed. The failures are the strict
antenna check (one net, below) and the spare check (the same 3 full
leaves as V). The spare and revision cells equal V's, the hand-off LEF
equals release 1.2's abstract, and the updated rules' timing and banned
cell checks pass.

Runs VR and VRE: clock, spare and mode shift figures
----------------------------------------------------

The logs of V's and VE's own clock and spare checks, and sign-off's
mode shift hold, were lost with their build. VR is ``make finish`` again
from the same files at 14 threads, and VRE ``make eco`` on it at 8
threads. They repeat V and VE in every figure compared: the route
repair's and the timing round's slack (+0.401 / +0.100 ns and +0.401 /
+0.064 ns), the diode counts (1,056 and 464; 1 in the ECO), 72,356 and
74,730 placed cells at 49.4% and 49.8% (own layout check), 6,977
changes, 9.89% of 70,513, and 0 banned instances (``make eco-count``),
and sign-off's slack check (``signoff run ... --only slack``: setup
0.40351 and 0.26666 ns, hold 0.064895 and 0.082317 ns, equal to
``runs/signoff.csv`` to the digits that the check prints).

Sign-off's slack check (36 of 36 items pass on each):

==============================  ===========================  ===========================
Item                            VR                           VRE (updated rules)
==============================  ===========================  ===========================
setup, func, slow               +0.404 ns                    +0.267 ns
hold, func, fast / typ / slow   +0.065 / +0.131 / +0.241 ns  +0.082 / +0.162 / +0.273 ns
setup, shift, slow              +15.819 ns                   +15.522 ns
hold, shift, fast / typ / slow  +0.065 / +0.131 / +0.241 ns  +0.082 / +0.162 / +0.273 ns
==============================  ===========================  ===========================

Mode shift's worst setup is a lockup latch's path (``scan_lockup_2`` to
``u_apb_if.read_data[26]``), and its worst hold is the func mode's SRAM
input (``u_coef.u_macro/A_DIN[11]`` at fast); the paths from
``scan_en`` are among those timed and are no worse.

Own clock checks (``scripts/check_clocks.tcl``, modes func and shift,
each corner): 0 failed on each. ``core_clk`` (the SRAM limit at slow is
0.722 ns):

==================================  ========================  ========================
Figure                              VR                        VRE
==================================  ========================  ========================
insertion at slow                   2.245 to 2.557 ns         2.239 to 2.561 ns
register skew, slow / typ / fast    0.312 / 0.182 / 0.112 ns  0.322 / 0.188 / 0.116 ns
worst tree pin at typical           0.1183 ns                 0.1182 ns
SRAMs ahead of register mean, slow  0.492 to 0.583 ns         0.491 to 0.585 ns
==================================  ========================  ========================

Own spare check (``scripts/check_spares.tcl``): 203 clusters, 38,306
um2, 2.77% of VR's cell area and 2.74% of VRE's; farthest register
98.0 um; every cluster fixed, marked and tied; metal revision pairs at
most 1.92 um apart; it fails on both for the same 3 full nearest leaves
(c12_r03, c11_r03, c12_r02). The 3,061 spare and revision cells are
equal in VR and VRE (names, masters, places and orientations).

Strict antenna results
----------------------

``scripts/antenna_strict.py`` on each GDS (ratios are Ant.b's
cumulative figure against 200):

======================================================  ==========  ==========
Gate, net                                               Run V       VE
======================================================  ==========  ==========
``u_dl.u_macro/A_ADDR[6]``, ``dl_ram_addr[6]``          217.6       217.6
``_118884_`` (a22oi_1), ``net28449``                    203.3       none
======================================================  ==========  ==========

Both figures are misses. On ``dl_ram_addr[6]`` the diode stands 45 um in
front of the pin, but the router joined it only on Metal3, while about
160 um of Metal2 hangs on the pin: ``check_antennas -net`` on V reads
161.81 on Metal2 (limit 200) and joins the diode on Metal3; the strict
figure adds the macro's own wire (about 55 points). ``net28449`` runs
about 600 um from a buffer to two gates, 198.5 of its ratio on Metal3,
which OpenROAD's LEF gate areas put just under 200. No other net of
either GDS passes 200; none passes 220.

Not built: a diode that the router must join on the pin's own layer (a
place inside the halo has no tap cells, and so breaks the tap rule), and
a margin on the antenna repair after detailed routing, which the
flow's detailed routing step runs without one.
