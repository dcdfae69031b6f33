Power of run L by group
=======================

Run L, the frozen database of release 1.1, draws 49.20 mW at typical on
the workload (sign-off's ``power_mw``). We split that figure by group
with ``make power-breakdown`` on the sign-off folder of run L's
``--release`` run. The tree's rework of run M was chosen on a first sum
of the same per-instance figures by cell type and net activity, and the
script was committed after it:

- ``scripts/power_breakdown.tcl`` walks the three clock trees in the
  final database, giving each tree cell a role (trunk level, local level,
  leaf, gate, pad, SRAM buffer), and gives each logic cell the unit of
  the nearest register, SRAM or output port that it drives, since
  synthesis leaves the logic unnamed (``_N_``).
- It then repeats sign-off's power set-up (same Liberty, database,
  typical SPEF and workload activity) and computes every register again
  with the toggle rate of all pins but the clock set to zero. That gives
  the registers' clock-pin share. Before the change, its register
  figures equal sign-off's exactly.
- ``scripts/power_breakdown.py`` sums sign-off's per-instance figures
  (``power/instances.tsv``) by group and stops unless every line, and
  each group against sign-off's own group figure, agrees within 0.01 mW.
  Fed a cut ``instances.tsv`` it stopped (``does not end in a newline``,
  and ``is not in .../instances.tsv``).

Breakdown
---------

Figures in mW. All lines are sums of sign-off's per-instance figures,
except the registers' clock-pin lines (own run, as above) and the data
lines, which are sign-off's register figures less the clock-pin share.
"Always-on" cells toggle at the clock port's rate, and gated cells below
a clock gate.

==========================================================  =======  ======
Group                                                       Cells    mW
==========================================================  =======  ======
core_clk root, repeaters and trunk levels 0 to 5 (buf_8)    67       1.39
core_clk local levels above the leaves, always-on (buf_8)   781      9.55
core_clk leaf buffers of ungated registers (buf_4)          422      4.48
core_clk pads, always-on (buf_2)                            778      2.31
core_clk clock gates                                        546      1.07
core_clk gate buffers and leaves below gates                2,869    0.92
core_clk pads below gates                                   1,125    0.12
core_clk SRAM clock buffers and their repair pads           18       0.11
smp_clk and apb_clk trees                                   96       0.11
**Clock trees**                                             6,702    20.05
Registers, clock pin, ungated (own run)                     2,965    11.55
Registers, clock pin, gated (own run)                       9,663    1.45
Registers, data pins, output and leakage                    12,628   4.11
**Registers**                                               12,628   17.11
Logic of u_sync_corr                                                 2.82
Placement repair buffers (``place*``)                       7,427    2.42
Logic of the other units, and cells that reach none                  1.05
Hold buffers                                                593      0.29
Other repair and port buffers                                        0.28
**Logic**                                                            6.86
SRAMs u_bb0 to u_bb3 (0.81 each), u_fft 0.82, u_dl 0.74,    7        5.19
u_coef 0.40
**Total** (leakage of all cells 0.02)                                49.20
==========================================================  =======  ======

What this shows
---------------

- Cells that toggle every cycle decide the figure. The tree's always-on
  cells take 18.9 of its 20.05 mW, and the always-on local levels alone
  9.55 mW in 781 buffers of drive 8. Every region was built to the depth
  of the deepest (five levels), so most of those buffers drive one or
  two inputs. The pads that balanced them add 2.31 mW.
- The gated side of the tree is cheap (1.05 mW for 3,994 cells), so its
  size matters little, while each gate copy costs its clock pin every
  cycle (1.07 mW for 546 gates).
- The ungated registers draw 11.55 mW at their clock pins, 3.9 uW each,
  against 0.15 uW for a gated one. Of the 2,926 register pins on the
  ungated core_clk tree, 1,970 belong to registers with a load enable
  (synthesized as enable flip-flops), 897 of them in u_sync_corr and 445
  in u_demod_dp. A clock gate for those groups is an RTL change.

The work therefore starts with the tree's always-on cells (local levels
sized for their load and built to the depth each region needs, pads
placed where a whole branch is early), which can recover most of
the 13.4 mW in local levels, ungated leaves and always-on pads without
touching the RTL. The ungated registers with a load enable come next if
the tree alone does not reach the power target.
