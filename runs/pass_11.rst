Pass 11: the sample FIFO's reset status, the scan enable in mode shift, the size target (runs T and T2)
=======================================================================================================

Two faults of the base needed the RTL and the constraints to change, so
the base was laid out again from synthesis. Run T is the first layout
with the RTL repaired. It showed that the scan enable's network, which
no mode had timed, misses mode shift by 7.35 ns, so run T2 lays the base
out again with the flow bounding that network. The size target of
32,000 cells is now the specification's figure, and its miss is stated.

Sample FIFO reset
-----------------

Each side of the FIFO must clear its own pointer only once the other
side has stopped reading it. Both reset-status synchronizers of
``smp_if`` reset to "stopped, not ready", which is not true of the other
side while only one reset is low. With ``smp_rst_n`` alone low,
``wr_clear`` was true at once, and the write pointer was cleared at the
next ``smp_clk`` edge while the core still ran for up to three of its
cycles. A core edge in that window saw a changed Gray pointer and popped
an entry that had been read before or never written, so the delay line
held one sample more than the port had given. The core side had the same
pattern against ``wr_full`` under ``core_rst_n`` alone.

Both synchronizers now reset to the other side running and ready
(``2'b01``). A side in reset therefore keeps its pointer until the other
side's own report of having stopped has passed the synchronizer.

The resets run of the bench now asserts ten sample-side resets of the
minimum length at 0.0 to 0.9 of an ``smp_clk`` period after a rising
edge, with the FIFO empty, and compares the samples held (16 x
``FRAME_COUNT`` once it moves) with those given, at the ports only::

    old RTL:  resets: sample-side resets at phase 0.0 to 0.9, extra samples 0 0 0 0 0 0 1 0 1 1, 7280 taken in for 7277 given
              BENCH FAIL resets: 3 errors
    new RTL:  resets: sample-side resets at phase 0.0 to 0.9, extra samples 0 0 0 0 0 0 0 0 0 0, 7232 taken in for 7232 given

All twelve runs pass on the repaired RTL (47 s of simulation in all).
The coverage exclusion of ``end else if (wr_clear)`` in ``smp_if`` is
gone, since the write side now waits with the read side running, and
coverage passes without it.

Scan enable in mode shift
-------------------------

Mode shift held ``scan_en`` at 1 by case analysis, so its 10 ns input
budget timed nothing, and the flow left the net's setup out. Mode shift
now leaves ``scan_en`` free, so it times the shift paths, the capture
paths at 25 MHz and the scan enable itself, setup and hold, to every
scan flop and clock gate.

On run T, whose flow still left the setup out, the repair had buffered
the net for fanout and slew only, into a chain of 72 buffers over the
core. ``make worst-paths`` in mode shift (slow, setup; fast, hold)::

    worst_paths: worst slack -7.351 ns at u_smp_if.u_in_gate.u_cell/SCE      (setup, paths from scan_en)
    worst_paths: worst slack 0.315 ns at u_cap_pipe.u_cap_stage2_gate.u_cell_r21_3/SCE   (hold, paths from scan_en)
    worst_paths: worst slack 0.059 ns at u_coef.u_macro/A_ADDR[2]          (hold, every path)

The scan enable reached the sample input's clock gate 34.6 ns after
its port, against the 30 ns that the tester's cycle leaves after the
budget. The flow's constraints now bound the net at 20 ns from the port
in place of the false path, so the placement's repair builds it for mode
shift with margin for the kit update. Run T2 is that flow from synthesis.

Size
----

The specification plans about 32,000 placed standard cells, and the
limits now give ``cells = 32000``. Sign-off's size check bars more than
1.5 times that in the synthesized netlist, buffers and ties aside, so it
fails::

    fail cells: 49716 cells (at most 48000), buffers and ties aside; 32000 planned

The synthesized netlist of runs T and T2 holds 92,713 standard cells at 32
channels, 49,716 of them neither buffers nor ties. No build with fewer
channels (the specification accepts 24 to 32) has been made, so the miss
stands at 32 channels, with its figures in the README's targets table
and in ``signoff/pending``. The block is not signed off at this target.

Trial U: a smaller carry lookahead
----------------------------------

The flow maps the carry lookahead of every adder to the Kogge-Stone
network of its default map. Trial syntheses (one or two threads each,
``make synth`` in folders of their own with the settings on the command
line) counted the cells that are neither buffers nor ties:

==========================================  =========
Synthesis                                   Cells
==========================================  =========
Kogge-Stone, area script (run T2)           49,716
Yosys's Brent-Kung, area script             45,865
Kogge-Stone, speed script                   51,174
Brent-Kung, speed script                    51,029
Kogge-Stone from 20 bits up, else Brent-K.  49,098
Kogge-Stone from 26 bits up, else Brent-K.  49,518
Kogge-Stone from 30 bits up, else Brent-K.  48,571
==========================================  =========

Only Brent-Kung throughout comes under the bar of 48,000, so run U is
the flow from synthesis with it (8 threads). Its placement's repair
left 29 endpoints at -0.170 ns in ``u_sync_corr`` (T2: none). The
repair after the tree ended at -0.777 ns (T2: +0.309 ns), and global
route's repair started at -2.205 ns with 264 endpoints (T2: -0.971 ns
with 70), in ``u_bb_ctrl``, ``u_sync_corr`` and the channel state's
clock gates. It stood at -1.670 ns when OpenROAD stopped on signal 11::

    200* | 11 | 13 | 132 | 0 | 43 | +0.0% | -1.670 | -296.1 | -159.8 | 264 | u_sync_corr.pick\[2\]$_SDFFE_PP0P_/D
    Signal 11 received

The smaller lookahead costs about 1 ns on paths that T2 meets, so the
flow keeps Kogge-Stone and the size miss stands.

Run T2
------

Run T2 is the flow of commit 1d3ab9d from synthesis (``make finish`` at
14 threads, 80 min: synthesis 2, floorplan 1, placement 22, tree 3,
global route 6, detailed route 18, route repair 17, timing round and
finish 11). With the 20 ns bound the scan enable's net stayed a tree.
After the tree the flow read it at about 10 ns from the port with 4.1 ns
of slack, and on the final database mode shift reads::

    worst_paths: worst slack 18.975 ns at u_smp_if.g_entry[1].entry[6]$_DFF_P_/SCE   (setup at slow, paths from scan_en)
    worst_paths: worst slack 0.643 ns at u_cap_pipe.u_cap_stage2_gate.u_cell_r21_3/SCE (hold at fast, paths from scan_en)

A first sign-off of T2 failed its electrical check on two flop outputs
in ``u_pfb_filter`` at 310 and 309 fF against their 300 fF limit, which
the route repair had reported and left::

    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_pfb_filter.tap_first[3]$_DFF_PN0_/Q 310 fF (at most 300), u_pfb_filter.product_re[9]$_DFF_P_/Q 308.6 fF (at most 300)

The route repair buffers the nets over a limit that it finds before its
repairs, and times the rest on placement estimates. The timing round on
the routed database now gives each driver over its capacitance limit
the next drive of its own cell, which keeps the net's pins and wire. It
was run again from the repaired database, with the finish (8 threads,
15 min)::

    retime: [60 s] u_pfb_filter.tap_first[3]$_DFF_PN0_/Q over its capacitance limit at slow: sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2
    retime: [60 s] u_pfb_filter.product_re[9]$_DFF_P_/Q over its capacitance limit at slow: sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2
    retime: [63 s] after the capacitance repair: setup 0.413 ns (0 endpoints), hold 0.058 ns (0 endpoints)

The rest of that first sign-off, read before it was stopped, passed
size aside: lock, design, structure, equivalence, crossings, antennas,
grid, placement, coverage, the bench, parasitics, corners, slack,
constrained, exceptions, clocks and sdc. The sign-offs below are of the
database with the repaired timing round.

Own checks of run T2
--------------------

``scripts/own_checks.sh`` on T2's final database (1 thread) gave 10
passed, 1 failed and 2 reported:

========================  ==============================================
Check                     Run T2
========================  ==============================================
Scan shift                eight chains of 1,578 flops, every one shifts;
                          203 spare flops counted apart, none on a chain
Four-state reset          passes; both bad inputs fail as they must
Layout                    49.1% (70,610 cells, 1,369,667 um2); every pin
                          on its edge; port wires at most 61.3 um
Clocks, slow              ``core_clk`` insertion 2.246 to 2.548 ns,
                          skew 0.302 ns; SRAM clocks 0.514 to 0.587 ns
                          ahead of the register mean (limit 0.722)
Clocks, typical / fast    skew 0.174 / 0.109 ns; worst tree pin
                          0.1184 ns at typical
Spare cells               38,306 um2, 2.80%; farthest register 98.0 um;
                          every cell FIRM; revision pairs at most
                          1.92 um apart; **fails**: the nearest ungated
                          leaf of 3 spare flops (c12_r03, c11_r03,
                          c12_r02) is full
Updated rules (reported)  setup -0.223 ns at slow, hold +0.077 ns at
                          fast; 2,302 banned instances for the ECO
========================  ==============================================

The spare check's failure is the one that runs S and S2 had. The tree's
pass after the last legalization freed 4 nearest leaves by moving a
register to a sibling or cousin leaf, and found no room for the other 3::

    clock_tree: [204 s] core_clk legalized: 203 spare flops, nearest ungated leaf at most 509.8 um away; 4 leaves freed a sink by moving a register to a sibling or cousin, 3 nearest leaves stay full

Sign-off of run T2
------------------

``signoff run signoff/vdl2_demod.toml --record`` (7 cores, 72 min)
ended in ``SIGNOFF OPEN`` with 28 checks passed and the size check open
on its pending row. Setup at slow is +0.412 ns (``u_sync_corr.y_im[0]``
to ``prod_ii[29]``, ``paths_T2_setup_slow.rpt``) and hold +0.058 ns at
fast, +0.132 at typical and +0.259 at slow (``u_coef.u_macro/A_DIN[9]``).
Mode shift, which now times the scan enable, has its worst setup at
+15.64 ns at slow (a lockup latch's path) and its worst hold equal to
the func mode's. IR drop is 0.036%, and DRC, LVS, antennas, gatesim,
equivalence, the RTL comparison, the bench, coverage and mutants (96.7%
and 90.0%, survivors 3, 90 and 100) pass.

Power at typical on the workload is 40.28 mW (``make power-breakdown``):

====================================  ===========  ===========
Group                                 Run T2 (mW)  Run S (mW)
====================================  ===========  ===========
Clock trees                           11.03        12.35
- leaf buffers of ungated registers   4.68 (439)   4.94 (445)
- always-on pads                      0.60 (183)   0.91 (282)
Registers                             17.14        17.13
Logic                                 6.91         6.71
SRAMs                                 5.19         5.19
Total                                 40.28        41.37
====================================  ===========  ===========

The spare flops' clocks are tied low, so the spares draw leakage only.

Kit-update ECO T2E
------------------

The first ``make eco`` on T2 (8 threads) stopped in its repair step.
``repair_design`` with the updated rules left 12 pins over their
capacitance limit, two of them flop outputs in ``u_pfb_fft``. The kit's
cell classes give each flop a class of its own, so the weak-driver step
found no stronger cell for them and called ``insert_buffer``, which
stops on the merged extraction that the step reads::

    eco: [103 s] after repair_design: 4563 added, 2278 removed, 25 resized, 6866 changes of 8473 allowed (70610 cells)
    [ERROR EST-0104] inconsistent parasitics state

A flop now takes the next drive of its own family, which has the same
pins. The rerun (8 threads, 58 min: steps 1 to 5 in 2, 12, 20, 17 and 7
min) left no pin over its limit after that step and ended with its own
check passed::

    eco: [217 s] after the weak drivers: 4565 added, 2280 removed, 35 resized, 6880 changes of 8473 allowed (70610 cells)
    eco: [77 s] routed ECO, slow: setup 0.248 ns, 0.248 ns without the 0 endpoints out of reach, hold 0.270 ns, slew 0, capacitance 0
    eco: [79 s] routed ECO, fast: setup 3.651 ns, over 0.3 ns without the 0 endpoints out of reach, hold 0.084 ns, slew 0, capacitance 0
    eco: [82 s] 0 banned instances

``make eco-count`` counts 6,994 changes, 9.95% of 70,263 frozen
instances (limit 12%), no banned instance left, and macros, pins, pin
order and outline unchanged.

A partial sign-off came first
(``--only frozen,equiv,slack,electrical,clocks,antenna,routing,placement``,
10 cores, 7 min), and all eight checks passed. The whole
``signoff run signoff/vdl2_demod_eco.toml --record`` (7 cores, 89 min,
5,363 s of it DRC with the kit's extra rules) then ended in
``SIGNOFF OPEN`` with 29 checks passed and the size check open: T2E's
netlist holds 72,620 cells, 54,548 of them neither buffers nor ties.
Setup at slow with the updated rules is +0.248 ns (``u_sync_corr.y_re[5]``
to ``prod_ir[29]``, ``paths_T2E_setup_slow.rpt``), hold +0.084 ns at fast
(``u_coef.u_macro/A_DIN[12]``, ``paths_T2E_hold_fast.rpt``), +0.167 at
typical and +0.270 at slow. Mode shift's worst setup is +15.365 ns at
slow. IR drop is 0.037%; DRC, LVS, antennas, gatesim, equivalence, the
RTL comparison, the frozen table (ports, pins, pin order and outline
unchanged), the bench, coverage and mutants (96.7% and 90.0%, the same
survivors 3, 90 and 100) pass, and sign-off counts 6.68% of the
instances changed. 72,995 cells are placed (49.6%). From ``scan_en`` in
mode shift with the updated kit, ``scripts/worst_paths.tcl`` reads setup
+18.055 ns at slow and hold +0.705 ns at fast
(``paths_T2E_shift_scan_en_setup_slow.rpt``,
``paths_T2E_shift_scan_en_hold_fast.rpt``).

Power at typical on the workload is 41.31 mW
(``make power-breakdown POWER_SIGNOFF=build/signoff/vdl2_demod_eco``):
clock trees 11.48 (leaf buffers of ungated registers 4.85 in 439 cells,
always-on pads 0.60 in 183), registers 17.25, logic 7.40 and SRAMs 5.19.

Hand-off
--------

``make handoff`` (8 threads, 6 min) wrote the views from T2E. The own
abstract check on its LEF passes, so the chip's abstract of release 1.2
still holds::

    PASS abstract: size 2663.04 1674.54 against size 2663.04 1674.54, 428 pins (reference 428), 0 differ

``make check-handoff`` at slow, typical and fast compared the model's
port arcs with the block's own timing, 1,210 arcs at each corner with no
miss, and
``make check-handoff-sdc`` read both modes' SDC without an error; the
shift mode's SDC holds ``scan_mode`` by case analysis and leaves
``scan_en`` free.

The ECO's own checks first ran before the hand-off and gave 14 passed
and 2 failed: the spare check's 3 full leaves, and the abstract check,
which found no LEF then. Run again after it (4 threads), they gave 15
passed and 1 failed, the spare check's same 3 full leaves. The 3,061
spare and revision cells are equal in both databases.

Release runs
------------

``signoff run --release`` of both configurations (7 cores each, side by
side, 41 min each) failed on the size check alone, since the release
bars allow nothing open; every other check passed, the record check
too, with each level's figures within 2% of ``signoff.csv``::

    SIGNOFF FAIL vdl2_demod (not signed off): 29 passed; failed: size; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL vdl2_demod_eco (not signed off): 30 passed; failed: size; not applicable: rebuilt, levels, faults

Mutant proofs
-------------

``make proofs`` ran again on this RTL (1 thread each) and proved each
surviving mutant of sign-off's draw equivalent within its context::

    PROOF PASS mutant_3: equivalent (110 s)
    PROOF PASS mutant_90: equivalent (35 s)
    PROOF PASS mutant_100: equivalent (411 s)

Open
----

- The size target is missed (above, and trial U); neither level is
  signed off at it.
- The own spare check fails on T2 and T2E: 3 of the 203 nearest leaves
  are full.
- The route repair's weak-net step looks instances up by the report's
  names without the database's escapes of bus brackets, so it would
  pass over a flop output with a bracketed name without a word (found by
  reading the step; T2's two pins arose only after its repairs, so it
  never saw them). The step is not mended in this build.
