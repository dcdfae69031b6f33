Runs
====

All runs are of the block on the IHP SG13G2 kit with ORFS, four threads.
The bring-up runs used a stand-in top with the seven SRAM wrappers and a
little logic, before the units existed. Timing is at the slow corner with
ideal clocks, 5% derates and 260 ps of setup uncertainty. Overflow is the
global placer's final density overflow, or global routing's where marked.
DRC is the detailed router's own count. Run A's timing is sign-off's (slow
corner setup, fast corner hold, func mode); run C's is the flow's at global
route. Run D's RTL column names the RTL commit; its flow is that of commit
2f6167a, and its last row is sign-off's (TNS is sign-off's sum of misses).
Run F is the flow of commit 3545937 on a new machine, and its row gives
the ECO round's first figures on its routed database. Run G's row is
sign-off's on the ECO round of ``pass_3.rst``. Run GE is the kit-update
ECO's trial on run G's database, timed by its own extraction with the
updated kit (``eco_trial.rst``). Run H is the rebuild of ``pass_4.rst``
with the fixed outline, the port bands and the scripted clock tree; its
global-route row is the flow's report, in which the scan input path from
``scan_in[0]`` is the worst, and its last row is sign-off's slack check
(setup at slow, hold at slow). Run I is the rebuild of ``pass_5.rst``
from placement with the new scan order, SRAM clocks and route repair. I1
is its first tree, stopped in the routing stage's hold repair, whose
figures (marked h) are the hold repair's own at that point. Run I's last
row is sign-off's ``--record`` (setup at slow, hold at fast). IE is the
kit-update ECO on run I (``eco.rst``), IE4 the trial of the ECO's route
repair on IE's routed database, JE the ECO on run J
(``eco_2.rst``), JT2 to JT4 trials of a new route repair on JE's routed
database, and JE2 the ECO on run J with that repair (``eco_3.rst``;
figures marked e are the step's estimates after its legalization, where
the trial was stopped); their figures are the ECO's own extraction with the
updated rules at the corner's scale (setup at slow, hold at fast). Run J
is run I's routed database with the route repair of ``pass_6.rst`` and
its whole sign-off with ``--record``. Runs K and L are release 1.1's
builds on a new machine (``pass_7.rst``): K1 is the first run of the
top-down clock tree, stopped in the route repair (its WNS is the routed
extraction before the repair); K is the flow from synthesis with the pin
plan and that tree, and its whole sign-off without ``--record``; L is the
frozen database of release 1.1, on the core derived from run K's area,
and its whole sign-off with ``--record``. LE is the kit-update ECO on run
L (``eco_4.rst``): its first row the ECO's own extraction with the
updated rules (setup at slow, hold at fast), its second sign-off's
``--record``; LE1 is its first database, whose sign-off failed on one
capacitance pin that the ECO's own count had missed. LR is the rebuild
of run L and LE from a clean checkout, whose final DEF, netlist and SDC
equal theirs byte for byte; both of its levels pass ``signoff run
--release``. Run M is release 1.2's ``core_clk`` tree, built for power
on run L's placement (``pass_8.rst``), and its whole sign-off with
``--record``; ME is its kit-update ECO (the ECO's own figures), which
was replaced before its sign-off. M2 is run M with the route repair
aiming at 0.4 ns of setup, and its whole sign-off with ``--record``;
ME2 is the kit-update ECO on M2. M3 is M2's repaired database through
the timing round of ``pass_9.rst`` (cell sizing on its own extraction,
routed again), the frozen database of release 1.2, and its whole
sign-off with ``--record``; ME3 is the kit-update ECO on M3 (its first
row the ECO's own figures with the updated rules, its second sign-off's
``--record``), and M3R the rebuild of both from a clean checkout. Run S
is release 1.3's base, built from synthesis with the spare cells and the
metal revision (``pass_10.rst``), and its whole sign-off with
``--record``; SE is the kit-update ECO on S (its first row the ECO's own
figures with the updated rules, its second sign-off's ``--record``). The
RTL column of S and SE names commit 10ec977, where the metal revision
entered the RTL. S2 is S rebuilt from the floorplan with release 1.2's
pins (figures of its route repair's own extraction); its ECO was not
finished, and its build was lost with the machine. Run T is the base
from synthesis with the sample FIFO's reset repaired (``pass_11.rst``);
its first row is the flow's global route, its second the scan enable's
worst setup path in mode shift (marked s) that made it be laid out
again. T2 is the base from synthesis with the scan enable bounded in the
flow, and its whole sign-off with ``--record``; T2E is the kit-update
ECO on T2 (its first row the ECO's own figures with the updated rules,
its second its whole sign-off with ``--record``). U is T2's flow from
synthesis with Brent-Kung carry lookahead for the size target, stopped
in global route's repair (``pass_11.rst``). Run V is the base from
synthesis with the SRAM diodes (``pass_12.rst``; its first row the
flow's global route, its second its whole sign-off with ``--record``),
and VE its kit-update ECO with its whole sign-off with ``--record``. VR
and VRE are V and VE built again from the same files at the same thread
counts (14 and 8), for the own checks and the slack figures whose logs
were lost with V's build; their rows are sign-off's slack check alone.
Runs 1 to 6
left the banned cells out of synthesis; from run 7 on the full library is
used.

==========  ========  ================================  =========  =========  =========  ========  =======  =========  ==========
Run         RTL       Stage reached                     WNS (ns)   TNS (ns)   Hold (ns)  Overflow  Cells    DRC        Cell area
==========  ========  ================================  =========  =========  =========  ========  =======  =========  ==========
B1          stand-in  floorplan, stopped (strip check)
B2          stand-in  global placement, RSZ-0169
B3          stand-in  power grid, PDN-0179
B4          stand-in  placed, check_flow failed (grid)
1           ef24eb7   placed                            -0.464     -16.36     -0.634     0.099     72,753              1.351 mm2
2           01f0357   placed                            -0.281     -3.73      -0.569     0.100     69,595              1.321 mm2
N           01f0357   floorplan at 90%, stopped
3           ce7b48a   placed                            -1.299     -7.40      -0.574     0.100     66,829              1.301 mm2
3T          ce7b48a   clock tree (trial)                -1.358     -12.54     0.03                 70,696
4           d0f93d3   placed                            -0.672     -6.64      -0.565     0.099     67,481              1.314 mm2
5           f8c3c44   placed                            -0.727     -6.30      -0.605     0.099     66,906              1.310 mm2
5D          f8c3c44   placed, ABC -D 5500 (no change)
5S          f8c3c44   placed, ABC speed script          -1.400     -43.41     -0.622               71,271              1.374 mm2
6           f8c3c44   placed, setup repair (CI clone)   +0.030     0.00       -0.605     0.099     66,906              1.310 mm2
7           7cf8ab3   placed, full library (CI clone)   +0.14      0.00                            66,575              1.297 mm2
R1          90fa89c   global route (trial)              -0.226     -29.1      +0.03      0 (GRT)
R1b         90fa89c   detailed route (trial)                                                                0 router
A           82e5133   GDS, whole sign-off (8 threads)   -0.532     -4.87      -0.072     0 (GRT)   78,887   0 router   1.506 mm2
C           95cdefc   global route (6 threads)          -0.007     -0.007     +0.030     0 (GRT)   70,850              1.420 mm2
C           95cdefc   GDS, flow's final report          -0.605     -0.705     -0.211     0 (GRT)   70,953   0 router   1.421 mm2
CE          2f6167a   ECO trial on C's database (6 th)  -0.107                -0.011                        0 router
D           ebad7c1   global route (8 threads)          +0.001                +0.030     0 (GRT)
D           ebad7c1   GDS after ECO, whole sign-off     -1.143     -3.277     -0.012     0 (GRT)   71,887   0 router   1.433 mm2
E           ebad7c1   D's routed DB, ECO e13bf49        -0.346     -0.585     -0.045                        0 router
F           ebad7c1   detailed route (8 threads)        -1.248                -0.043     0 (GRT)             0 router
G           ebad7c1   F's DB, ECO, whole sign-off       +0.161     0.000      +0.019     0 (GRT)   75,420   0 router   1.491 mm2
GE          ebad7c1   G's DB, kit-update ECO (4 th)     -0.447                +0.045                        0 router
H           ebad7c1   global route (12 threads)         -0.821     -0.85      +0.012     0 (GRT)   73,339
H           ebad7c1   GDS, sign-off in groups           -0.702     -0.791     -0.131     0 (GRT)   80,920   0 router   1.522 mm2
I1          ebad7c1   global route, stopped (hold)      -0.493 h   -14.3 h               0 (GRT)
I           ebad7c1   global route (8 threads)          -0.09      -0.40      0.000      0 (GRT)
I           ebad7c1   GDS, whole sign-off (10 cores)    +0.247     0.000      +0.088     0 (GRT)   80,220   0 router   1.511 mm2
IE          ebad7c1   I's DB, kit-update ECO (4 th)     -0.190     -0.490     +0.086                        0 router
IE4         ebad7c1   IE's DB, ECO route repair trial   -0.168                +0.096                        0 router
J           ebad7c1   I's route, new repair, sign-off   +0.258     0.000      +0.085     0 (GRT)   80,332   0 router   1.513 mm2
JE          ebad7c1   J's DB, kit-update ECO (4/8 th)   -0.136                +0.097                        0 router
JT2         ebad7c1   JE's route, route repair trial    -0.210                +0.093                        0 router
JT3         ebad7c1   route repair trial, legalized     -0.903 e              +0.096 e
JT4         ebad7c1   route repair trial, legalized     -0.947 e              +0.091 e
JE2         ebad7c1   J's DB, kit-update ECO (8 th)     +0.159     0.000      +0.095                        0 router
K1          ebad7c1   route repair, stopped (GRT-0703)  -0.987                +0.050     0 (GRT)             0 router
K           ebad7c1   GDS, whole sign-off (6 cores)     +0.305     0.000      +0.095     0 (GRT)   69,056   0 router   1.365 mm2
L           ebad7c1   GDS, whole sign-off (12 cores)    +0.327     0.000      +0.082     0 (GRT)   70,507   0 router   1.380 mm2
LE1         ebad7c1   L's DB, ECO, sign-off FAIL (cap)  +0.235     0.000      +0.097                        0 router
LE          ebad7c1   L's DB, kit-update ECO (12 th)    +0.235     0.000      +0.097                        0 router
LE          ebad7c1   GDS, whole sign-off (6 cores)     +0.235     0.000      +0.097               72,960   0 router   1.398 mm2
LR          ebad7c1   clean checkout, GDS (6 threads)   as run L                                   70,507   0 router   1.380 mm2
LR          ebad7c1   LR's ECO (3 th), --release        as LE                                      72,960   0 router   1.398 mm2
M           ebad7c1   GDS, whole sign-off (6 cores)     +0.274     0.000      +0.091     0 (GRT)   68,381   0 router   1.350 mm2
ME          ebad7c1   M's DB, kit-update ECO (7 th)     +0.271                +0.100                        0 router
M2          ebad7c1   repair at 0.4, whole sign-off     +0.239     0.000      +0.091     0 (GRT)   68,398   0 router   1.350 mm2
ME2         ebad7c1   M2's DB, kit-update ECO (8 th)    +0.190                +0.100                        0 router
ME2         ebad7c1   GDS, whole sign-off (6 cores)     +0.190     0.000      +0.093               70,906   0 router   1.370 mm2
M3          ebad7c1   timing round, whole sign-off      +0.405     0.000      +0.092     0 (GRT)   68,400   0 router   1.350 mm2
ME3         ebad7c1   M3's DB, kit-update ECO (5 th)    +0.252                +0.100                        0 router
ME3         ebad7c1   GDS, whole sign-off (6 cores)     +0.252     0.000      +0.093               70,889   0 router   1.370 mm2
M3R         ebad7c1   clean checkout, GDS (4 threads)   as run M3                                  68,400   0 router   1.350 mm2
M3R         ebad7c1   M3R's ECO (4 th), --release       as ME3                                     70,889   0 router   1.370 mm2
S           10ec977   spares, whole sign-off (7 cores)  +0.417     0.000      +0.046     0 (GRT)   71,588   0 router   1.386 mm2
SE          10ec977   S's DB, kit-update ECO (8 th)     +0.298                +0.100                        0 router
SE          10ec977   GDS, whole sign-off (7 cores)     +0.298     0.000      +0.098               74,078   0 router   1.405 mm2
S2          10ec977   final DB, own checks (13 th)      +0.398                +0.095               70,446
T           9f709a4   global route (10 threads)         -0.06      -0.07      +0.032     0 (GRT)
T           9f709a4   GDS, shift mode from scan_en      -7.351 s              +0.315 s                      0 router
T2          9f709a4   global route (14 threads)         -0.001     -0.0       +0.031     0 (GRT)
T2          9f709a4   GDS, whole sign-off (7 cores)     +0.412     0.000      +0.058     0 (GRT)   70,610   0 router   1.370 mm2
T2E         9f709a4   T2's DB, kit-update ECO (8 th)    +0.248                +0.084                        0 router
T2E         9f709a4   GDS, whole sign-off (7 cores)     +0.248     0.000      +0.084               72,995   0 router   1.388 mm2
U           9f709a4   global route, stopped (crash)     -1.670     -296.1                0 (GRT)
V           9f709a4   global route (14 threads)         -0.001     -0.0       +0.031     0 (GRT)
V           9f709a4   GDS, whole sign-off (5 cores)     +0.404     0.000      +0.065     0 (GRT)   72,356   0 router   1.381 mm2
VE          9f709a4   GDS, whole sign-off (9 cores)     +0.267     0.000      +0.082               74,730   0 router   1.399 mm2
VR          9f709a4   V rebuilt, sign-off slack check   +0.404     0.000      +0.065     0 (GRT)   72,356   0 router   1.381 mm2
VRE         9f709a4   VE rebuilt, sign-off slack check  +0.267     0.000      +0.082               74,730   0 router   1.399 mm2
==========  ========  ================================  =========  =========  =========  ========  =======  =========  ==========

Cells are the placed standard cells without the seven macros, and the cell
area leaves out the 0.776 mm2 of macros. Run 6 is the run of ``.ci/run``
in a fresh clone (14 minutes for the flow, 16 for the whole script, which
ended with ``4 passed, 0 failed``).

Records:

* ``sram_liberty.rst``: B2, the SRAM views.
* ``power_grid.rst``: B3 and B4, Metal5 offset, short rows and the FFT
  store's supply.
* ``strip_check.rst``: B1 and N, the north strip check.
* ``place_1.rst``: banned cells and the growth factor.
* ``place_2.rst``: the first run within the timing target.
* ``place_3.rst``: scan order and the utilization check.
* ``cts_trial.rst``: the clock hooks on run 3.
* ``place_4.rst``: runs 4 to 6, the synthesis experiments and the setup
  repair at placement.
* ``bench.rst``: the bench and the mutant check.
* ``place_7.rst``: run 7, the full library and the banned-cell count.
* ``route_trial.rst``: R1 and R1b, clock tree, global and detailed route on a copy.
* ``pass_1.rst``: runs A and C, the first full pass to GDS and its sign-off.
* ``scan_shift.rst``: the scan shift simulation of run A's final netlist.
* ``place.png``: the placed design of run 7. Standard cells are blue,
  macros grey and halos hatched.
* ``pass_2.rst``: run D, the ECO round and the whole sign-off with
  ``--record``; run E, the round as it now stands on run D's database,
  with a partial sign-off.
* ``pass_3.rst``: runs F and G, the rebuild from synthesis on a new
  machine, the changed ECO round and its whole sign-off with ``--record``.
* ``pass_4.rst``: run H, the fixed outline, the port bands, the scripted
  clock tree and its sign-off in groups.
* ``eco_trial.rst``: the kit-update ECO on run G's database.
* ``pass_5.rst``: run I, the new scan order, the SRAM clocks left early,
  the route repair that keeps its untouched wires, and the whole sign-off
  with ``--record``.
* ``eco.rst``: the kit-update ECO on run I's final database.
* ``pass_6.rst``: run J, the route repair that buffers SRAM outputs, and
  its whole sign-off with ``--record`` and ``--release``.
* ``eco_2.rst``: the kit-update ECO on run J, the trial of its route
  repair on run I's ECO, its sign-off and hand-off.
* ``eco_3.rst``: the kit-update ECO on run J with the route repair that
  buffers slow stages and long nets without wires (JE2), its trials,
  sign-off and hand-off.
* ``pass_7.rst``: runs K1, K and L, the pin plan, the top-down
  ``core_clk`` tree and its trials, the core derived from run K's area,
  the SRAM clock trim of the route repair, and the sign-offs of runs K
  and L.
* ``routed.png``: run V's routed design, and ``clocks.png`` its clock
  nets, from the flow's final report (scaled to 1,200 pixels, 64 colours).
* ``paths_L_setup_slow.rpt``, ``paths_L_hold_fast.rpt``: the full
  reports of run L's worst setup path at slow and worst hold path at
  fast, written by ``make worst-paths``.
* ``eco_4.rst``: the kit-update ECO on run L (LE), its sign-offs, own
  checks and hand-off, the ``--release`` run on run L, and the rebuild
  of release 1.1 from a clean checkout (LR).
* ``paths_LE_setup_slow.rpt``, ``paths_LE_hold_fast.rpt``: the same
  reports of LE, timed with the updated kit.
* ``power_1.rst``: run L's power by group, from its sign-off's
  per-instance figures (``make power-breakdown``).
* ``pass_8.rst``: runs M and M2 with the ``core_clk`` tree built for
  power, its trials, the route repair's setup margin, their sign-offs,
  the kit-update ECO ME2 with its sign-off, own checks and hand-off.
* ``paths_M2_setup_slow.rpt``, ``paths_M2_hold_fast.rpt``,
  ``paths_ME2_setup_slow.rpt``, ``paths_ME2_hold_fast.rpt``: the worst
  setup and hold paths of run M2 and of ME2 (updated kit).
* ``pass_9.rst``: run M3, the timing round after the route repair, the
  kit-update ECO ME3, the sign-offs of both with ``--record`` and
  ``--release``, their own checks and hand-off, release 1.1 against
  release 1.2 by power group and clock figures, and the rebuild of
  release 1.2 from a clean checkout (M3R).
* ``paths_M3_setup_slow.rpt``, ``paths_M3_hold_fast.rpt``,
  ``paths_ME3_setup_slow.rpt``, ``paths_ME3_hold_fast.rpt``: the worst
  setup and hold paths of run M3 and of ME3 (updated kit).
* ``pass_10.rst``: release 1.3's base, run S with the spare cells and
  the metal revision, the kit-update ECO SE, their sign-offs, own checks
  and hand-off, and the spare-cell figures.
* ``spares.png``: run T2's spare clusters over its standard cells and
  macros (``scripts/place_image.py`` with the check's spare list).
* ``paths_S_setup_slow.rpt``, ``paths_S_hold_fast.rpt``,
  ``paths_SE_setup_slow.rpt``, ``paths_SE_hold_fast.rpt``: the worst
  setup and hold paths of run S and of SE (updated kit).
* ``pass_11.rst``: the sample FIFO's reset status, the scan enable in
  mode shift, the size target, runs T and T2 with T2's sign-off, own
  checks and power, and the kit-update ECO T2E.
* ``paths_T2_setup_slow.rpt``, ``paths_T2_hold_fast.rpt``: the worst
  setup and hold paths of run T2; ``paths_T2_shift_scan_en_setup_slow.rpt``
  and ``paths_T2_shift_scan_en_hold_fast.rpt`` the worst paths from
  ``scan_en`` in mode shift, and ``paths_T_shift_scan_en_setup_slow.rpt``
  run T's, which missed.
* ``signoff.csv``: run V's and VE's figures (``--record``).
* ``pass_12.rst``: antenna diodes at the SRAMs, the strict antenna check
  on the GDS, run V and its kit-update ECO VE with their sign-offs, own
  checks and strict antenna results, and their rebuilds VR and VRE with
  the clock, spare and mode shift figures.
