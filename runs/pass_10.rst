Pass 10: the base with spare cells and a metal revision (runs S and SE)
=======================================================================

Release 1.2 could take no change after tape-out on metal only: it had no
spare cells, and the low byte of ``ID`` was a constant folded into the
read multiplexer. This pass builds a new base from synthesis with both,
keeps release 1.2's outline, macro placement and pins, and runs the
chain of release 1.2 on it: the frozen database (run S, with the route
repair and the timing round), its kit-update ECO (SE), sign-off, hand-off
and the own checks. The design is described in "Floorplan and clocking"
(Spare cells, Metal revision).

What changed
------------

- ``rtl/metal_rev.v`` holds a tie-low and a tie-high cell for each bit of
  the revision, and ``reg_bank`` reads ``ID[7:0]`` from them. The
  synthesized netlist keeps all sixteen cells (``u_metal_rev.u_bitN_lo``
  drives ``metal_rev_bits[N]``, which reaches the read multiplexer's
  gates as a net; ``u_bitN_hi`` is open). ``flow/metal_rev.tcl`` marks
  them dont_touch before the floorplan's dead-logic removal and tie
  repair, which would otherwise remove the tie-highs and replace the
  tie-lows by 851 and 4,138 repaired ties of their own.
- ``flow/spares.tcl``, run from ``flow/pdn.tcl`` once the short rows are
  removed, places 203 clusters of 15 cells on a 19 x 12 grid of 139.1 x
  137.7 um (25 grid points fall on macros or halos), 38,306 um2 in all.
  ``global_connect`` skips dont_touch cells, so ``flow/pdn.tcl`` lifts
  the marks while it connects the supplies. A first placement without
  that step left 5,716 supply pins open, which the flow check caught.
- The scan stitching skips the spare flops, and the scan trace counts
  them apart (12,624 flops in eight chains of 1,578).
- ``flow/clock_tree.tcl`` groups each spare flop's clock pin with the
  ``core_clk`` leaves as a node that is never connected, then frees a sink
  on the nearest leaf where it is still full, by moving one register to a
  sibling or cousin leaf (once after the tree is built, once after the
  last legalization).
- ``TREE_GROWTH`` is x 1.08, the growth from placement to the final
  database of run M3 (1,254,930 to 1,350,496 um2).

Spare cells as built
--------------------

The own spare check (``scripts/check_spares.tcl``, run by
``scripts/own_checks.sh`` on both databases) on run S's final database:

==================================  ==============================
Figure                              Run S
==================================  ==============================
Clusters                            203 (19 x 12 grid, 25 points
                                    on macros or halos)
Spare cells                         3,045, each cluster 15
Spare area                          38,306 um2
Share of the standard cells         2.76% of 1,386,410 um2 (fill
                                    aside)
Largest register to cluster         97.7 um
Revision tie pairs                  8, at most 4.80 um apart
Spare flops' reset                  core reset network (203 of 203)
==================================  ==============================

====================  =====  ==========
Master                Count  Area (um2)
====================  =====  ==========
``sg13g2_sdfrbpq_1``    203    12,891.3
``sg13g2_mux2_1``       203     3,683.2
``sg13g2_xor2_1``       203     2,946.6
``sg13g2_nand2_1``      406     2,946.6
``sg13g2_nor2_1``       406     2,946.6
``sg13g2_buf_4``        203     2,946.6
``sg13g2_inv_1``        406     2,209.9
``sg13g2_a21oi_1``      203     1,841.6
``sg13g2_o21ai_1``      203     1,841.6
``sg13g2_tielo``        203     1,473.3
``sg13g2_tiehi``        203     1,473.3
``sg13g2_antennanp``    203     1,105.0
====================  =====  ==========

``runs/spares.png`` shows the clusters (red, each box grown by 6 um to be
seen) over run S's standard cells (blue, fill left out) and macros.

Two of the check's verdicts fail, and both stay open:

- Four spare flops (``spare_c09_r04_ff``, ``spare_c08_r02_ff``,
  ``spare_c11_r01_ff``, ``spare_c10_r01_ff``) lost their FIRM status, two
  in the global-route stage and two in detailed routing, while keeping
  their place, orientation and master. Each has an antenna diode right
  beside its reset pin (``ANTENNA_12``, ``ANTENNA_11``, ``ANTENNA_134``
  and ``ANTENNA_141``, 0 to 7.6 um away), which the antenna repair of the
  global-route stage and of detailed routing inserted on the long reset
  nets, and the legalization of each diode left its neighbour PLACED. The
  flops cannot be dont_touch while the reset and scan-enable networks are
  buffered (the resizer stops with RSZ-3006 on a dont_touch load). The
  fix, not made in this build, is to set the spare cells FIRM again after
  each antenna repair. The ECO locks every unchanged cell while it
  legalizes, so none of them moved there either.
- For 3 of the 203 spare flops the nearest ungated ``core_clk`` leaf
  drives eight sinks (``spare_c09_r09_ff``, ``spare_c06_r02_ff``,
  ``spare_c02_r02_ff``), as neither a sibling nor a cousin leaf had room
  for one of its registers. The tree's grouping still keeps a free sink
  for each of them on a leaf of its own group. The nearest leaves of the
  other 200 keep a sink free. The tree's first pass freed 23 of them by
  moving a register to a sibling or cousin leaf, and its pass after the
  last legalization one more. The east clusters beside the strips, where
  few registers stand, are up to 466 um from their nearest ungated leaf.

The check failed as meant on a bad input first: on a floorplan-stage
database with the clusters but no tree and no revision pairs it gave
3.12% (synthesized cells), 261 um to the farthest unplaced register, no
leaves and no tie pairs. Its list of spare and revision cells, compared
between the placed and the final database, differs in 17 lines (the
four flops' status and the revision pairs that the tree put back side by
side), so the comparison of the frozen and the ECO database is seen to
fail where the lists differ.

Clock tree
----------

The tree is release 1.2's, with the spare flops grouped in. Against run
M3's tree on its own placement::

    S:  core_clk: 2925 register pins, 7 SRAM clock pins, 517 gates (with copies), 3337 tree buffers, 4 trunk repeaters
    S:  core_clk trim: latest register at 3.209 ns; 675 nodes padded with 839 pads
    M3: core_clk: 2926 register pins, 7 SRAM clock pins, 543 gates (with copies), 3437 tree buffers, 4 trunk repeaters
    M3: core_clk trim: latest register at 3.145 ns; 552 nodes padded with 649 pads

The spare flops toggle nothing, so they cost only leakage and the few
leaf buffers that their reserved sinks add (629 local buffers against
598 in M3, on a different placement).

Sign-off of run S
-----------------

``signoff run signoff/vdl2_demod.toml --record`` (7 cores, 70 min, beside
the ECO) gave ``SIGNOFF PASS`` with 29 checks passed. Setup at slow is
+0.417 ns, over the frozen design's 0.3 ns (the route repair's own
extraction read +0.408 ns, and the timing round found no endpoint under
0.4 ns to resize). Hold is +0.046 ns at fast, +0.102 at typical and
+0.197 at slow, against +0.092 ns at fast in M3. Equivalence, the RTL
comparison, gatesim, structure and the electrical checks take the spare
cells without an entry: the spare flops' resets are the only register
inputs that no mode times (sign-off's note), since their clocks are
tied.

Power at typical on the workload is 41.37 mW (``make power-breakdown``
on this sign-off):

============================================  ===========  ============
Group                                         Run S (mW)   Run M3 (mW)
============================================  ===========  ============
Clock trees                                   12.35        11.93
- leaf buffers of ungated registers           4.94 (445)   4.68 (411)
- always-on pads                              0.91 (282)   0.68 (204)
Registers                                     17.13        17.11
Logic                                         6.71         6.80
SRAMs                                         5.19         5.19
Spare cells and revision (3,061 cells)        0.000        none
Total                                         41.37        41.04
============================================  ===========  ============

The spare flops keep their clocks tied low, so the spares draw only
leakage (0.02 mW for the whole block at typical). Their cost is in the
tree: the 34 more leaf buffers of ungated registers that the reserved
sinks take (0.26 mW), and a trim that padded more on this placement (282
always-on pads against 204). The clock trees are 0.35 mW over the aim of
12.0 mW and within the limit of 14.0.

Pins moved: run S cannot be the base
------------------------------------

The hand-off LEF of SE has release 1.2's size and 428 pins, but 14 of
them are elsewhere: ``core_rst_n``, ``scan_in[2]``, ``scan_in[4]`` to
``scan_in[7]``, ``scan_mode`` and seven ``scan_out`` bits, all on the
north edge east of the strip. The pin plan placed every interface pin by
rule, but left these 19 reset and test pins to the IO placer within a
stretch of the north edge, and the placer follows the placement, which
the spares and the new synthesis changed. The chip holds release 1.2's
abstract, so run S is not a base that it can take. A new own check
compares the hand-off LEF's outline and pin shapes with release 1.2's
(``make check-abstract``, ``tests/abstract/release_1_2.pins`` written
from ME3's LEF by ``scripts/abstract_pins.py``)::

    PASS abstract: size 2663.04 1674.54 against size 2663.04 1674.54, 428 pins (reference 428), 0 differ     (ME3)
    FAIL abstract: size 2663.04 1674.54 against size 2663.04 1674.54, 428 pins (reference 428), 14 differ: core_rst_n scan_in[2] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_mode scan_out[0]     (SE)

``flow/pins.tcl`` now places the 19 pins at release 1.2's coordinates,
and at the floorplan of the rebuild all 428 pins equal run M3's. The
same rebuild sets the spare cells FIRM again after every antenna repair
(``flow/antenna.tcl``, the route repair, the timing round and each ECO
step). The rebuild from the floorplan (run S2, 13 threads) was started
at this landing and had not finished; its ECO, sign-offs, hand-off and
own checks are the next work, and S2 and its ECO will be the base.

Kit-update ECO SE
-----------------

``make eco`` (8 threads, 48 min) on run S's final database replaced all
2,320 banned instances and resized for the updated rules. Its own check
on the routed result::

    eco: [43 s] routed ECO, slow: setup 0.298 ns, 0.298 ns without the 0 endpoints out of reach, hold 0.279 ns, slew 0, capacitance 0
    eco: [44 s] routed ECO, fast: setup 3.566 ns, over 0.3 ns without the 0 endpoints out of reach, hold 0.100 ns, slew 0, capacitance 0
    eco: [45 s] routed ECO: 4786 added, 2296 removed, 61 resized, 7143 changes of 8590 allowed (71588 cells)

``make eco-count`` counts 7,057 changes, 9.91% of 71,186 frozen
instances (limit 12%), no banned instance left, macros, pins, pin order
and outline unchanged, and no spare or revision cell in its change list.
The own checks compare the 3,061 spare and revision cells (names,
masters, places, orientations, status) of the two databases and find
them equal.

``signoff run signoff/vdl2_demod_eco.toml --record`` (7 cores, 64 min,
DRC with the kit's extra rules 63 min) gave ``SIGNOFF PASS`` with 30
checks passed, the frozen table too. Setup at slow with the updated
rules is +0.298 ns (``u_sync_corr.prod_ir[30]``,
``paths_SE_setup_slow.rpt``), hold +0.098 ns at fast. Power is 42.41 mW:
clock trees 12.83 (the tree's cells are S's; the updated rules read the
wires heavier, switching 6.03 to 6.50 mW), registers 17.23, logic 7.17,
SRAMs 5.19. The utilization is 50.0% with 74,078 cells.

Hand-off and own checks
-----------------------

``make handoff`` wrote the views from SE, one corner per session.
``make check-handoff`` at slow, typical and fast compared 1,210 arcs
each with no miss, and ``make check-handoff-sdc`` read both modes' SDC
without an error. The hand-off LEF is the one that moved the 14 pins.

======================  =====================================  =====================================
Own checks              Run S                                  SE
======================  =====================================  =====================================
Result                  10 passed, 1 failed, 2 reported        14 passed, 1 failed
Scan shift              eight chains of 1,578, every one       the same
                        shifts; 203 spare flops apart
Clock, slow             insertion 2.392 to 2.646 ns, skew      insertion 2.389 to 2.648 ns, skew
                        0.255 ns                               0.259 ns
Updated rules, slow     setup -0.054 ns (reported)             setup +0.298 ns
Banned instances        2,320 (reported)                       0
Spare cells             2 fails (above)                        the same 2 fails; cells equal to S's
======================  =====================================  =====================================

``signoff run --release`` on run S was started and stopped when the
pins were found; neither database has a ``--release`` run.

Open
----

- Run S2, the rebuild from the floorplan with the pins fixed and the
  spares held FIRM (``make finish`` at 13 threads from the placement,
  about 35 min after a 23 min placement), reached its final database
  before this landing. The route repair's and the timing round's own
  extraction read setup +0.398 ns at slow and hold +0.095 ns. The own
  checks on it gave 10 passed, 1 failed, 2 reported: every spare cell is
  FIRM now; the nearest leaf of 1 of the 203 spare flops
  (``spare_c02_r06_ff``) is full; and bit 6 of the revision has its two
  tie cells 12.9 um apart, over the check's 10 um (bit 0, which the
  planned revision 0x01 moves, is side by side). The ``core_clk``
  insertion at slow is 2.223 to 2.561 ns with a skew of 0.338 ns, 49.1%
  of the core is used (70,446 cells), and with the updated rules setup
  at slow reads -0.206 ns and 2,316 banned instances remain for the ECO.
  Its ECO was running at this landing; both sign-offs with ``--record``
  and ``--release``, the hand-off with the abstract check and the ECO's
  own checks follow, and S2 becomes the base.
- The clock trees are over the aim of 12.0 mW (12.35 and 12.83 mW) and
  SE's power over the aim of 42.0 mW (42.41 mW); both are within their
  limits.
- Sign-off's mutant 111 (``rtl/pfb_fft.v:88``) survives and needs a
  better test or a proof; 3 and 90 survive as before.
- The change of function and the metal-only ECO are still to come.
