Channel engine schedule
=======================

The engine works one channel per slot of 68 core cycles. Channel ``c``
owns slot ``c`` and buffer ``u_bb(c mod 4)``, so two consecutive slots
never share a macro. The first slot starts in the cycle after
``frame_start``. Every access of a slot sits at a fixed phase
(0 to 67) of that slot, and nothing is arbitrated.

Each slot is split into two stages:

* Stage A (``bb_ctrl``, ``sync_corr``, ``dopp_est``) runs in phases 0 to 62 of
  the slot. It reads the bin, writes the new sample, reads the 17
  correlator samples, forms the metric and the Doppler word and makes the
  peak decision. It holds no channel state apart from the peak fields.
* Stage B (``demod_dp``) starts with the demodulator read at phase 63 and
  runs for 38 cycles on its own step counter, so it ends at phase 33 of
  the next slot. It derotates and interpolates the sample and runs the
  symbol steps and the word output.

The two stages of one channel overlap the stage A of the next channel.
They share no CORDIC and no register. The two product lanes of
``demod_dp`` are lent to ``sync_corr`` for the metric: their operand
registers load the metric terms in phases 45 and 46, while stage B loads
them at steps 17 and 20, which fall in phases 12 and 15 of the next slot
(14 and 17 after a back-to-back start). The two uses never meet.

State ring
----------

``chan_state`` holds two rings that shift together once a slot, at phase 63,
behind one clock gate an entry (``g_entry[n].u_gate``, all enabled by
``ring_shift``), so that no gated branch of the clock tree holds more than
248 registers:

==========  =====  ========  ===============================================
Group       Bits   Entries   Fields
==========  =====  ========  ===============================================
peak        38     31 + 1    fresh count, candidate flag, ``q`` and ``dw``
demod       210    31 + 1    burst flag, nco, dwh, fi, tau, tstep, k, zprev,
                             smid, sprev, last decision, weak count, held word
==========  =====  ========  ===============================================

The 32nd entry of each group is the working entry in ``sync_corr`` or
``demod_dp``. At the shift, the working entry is written into the head of
its ring and the ring tail is loaded into the working entry. A channel
therefore goes round the ring exactly once per frame, and no
32-to-1 multiplexer is needed on either group.

The peak working entry holds channel ``c`` from phase 63 of slot ``c - 1`` to
phase 63 of slot ``c``, which covers its peak test at phase 62. The demod
working entry holds channel ``c`` from phase 63 of slot ``c`` to phase 63 of
slot ``c + 1``, which covers all 38 steps of stage B. The peak test reads the
burst flag of channel ``c`` from the demod ring tail, where channel ``c``
sits during slot ``c``.

The 32 pending-clear bits and the last enable value are ordinary
registers in ``chan_state``. They are read through a one-bit multiplexer
on ``slot_chan`` whose output is registered, so the peak test at phase 62
sees the enable and the pending bit of phase 61.

Slot map
--------

Phases are counted from the slot start. ``k`` is the correlator index and
``F`` the engine frame.

==========  =====================  ============================================
Phase       Burst buffer port      Other activity
==========  =====================  ============================================
0           idle                   ``bin_rd`` of bin ``(c + 16) mod 32``
2k, k=1-16  read ``F - p[k]``      sample ``a[k]`` in ``rd_sample`` at 2k + 2
3           idle                   bin data negated for odd bins in odd frames
4                                  ``BIN_SHIFT`` and saturation into
                                   ``new_sample``
5           write sample ``F``     first product ``a[0] conj(a[1])``
5 to 37                            complex multiplier (four 16 x 16 products),
                                   ``|a[0]|^2`` at 37
9 to 40                            energy sums, ``Ea`` without phase 39 and
                                   ``Eb`` without phase 40
8 to 42                            sync-step unrotation, 46341 scaling, ``C``
43                                 energy length, shift ``18 + sh``
44                                 ``C'``, ``Ea'`` and ``Eb'``
45                                 lane operands ``C'``, CORDIC start
46                                 lane operands ``Ea'`` and ``Eb'``
47, 48                             squares back, then ``P`` and ``Q``
49                                 divider start, ``P >= Q``, ``Q = 0`` and
                                   balance tests
50 to 57                           radix-4 divider steps, digits into the
                                   quotient one phase later (51 to 58)
46 to 59                           Doppler CORDIC, one iteration a cycle
60, 61                             ``dw`` from the angle (shift-add in two
                                   steps)
61                                 metric against threshold and candidate,
                                   enable and pending bit registered
62                                 peak test, pending-clear bit taken
63          read ``F - 77``        ``ring_shift``, ``demod_go``, ``eng_done`` in
                                   slot 31
==========  =====================  ============================================

The read at phase 63 and its ``ring_shift`` and ``demod_go`` are decoded
at phase 62 into a register, because they load the working entries of
both rings.

Every macro is used in phases 2 to 63 of its own slots only, which is 18
accesses in 62 cycles. The next use of the same macro comes four slots
later.

Stage B runs on its own step counter, started by ``demod_go``:

======  ========  ===========================================================
Step    Phase     Work
======  ========  ===========================================================
1       64        pending clear or rewind, held word out with last = 1
2       65        sample at the derotator, quadrant turn, ``t1`` and strobes
3       66        ``frac``, rotation iteration 0
3-16    66-79     rotation, one iteration a cycle
17      80        ``z``, lane operands ``z - zprev`` and ``frac``
18-19   81-82     interpolation product on the two lanes, ``s``
20      83        ``smid``, ``zprev`` and ``tau`` stored, vectoring start,
                  lane operands ``s - sprev`` and ``smid``
21-22   84-85     timing error products on the two lanes
23-25   86-88     ``g`` summed in two 20-bit halves, then its sign
21-34   84-97     vectoring, one iteration a cycle
35      98        decision, phase error, level
36      99        loops, ``k``, held word out, burst end test
37      100       ``nco`` step by ``dwh + (fi >>> 4)``, ending word out
======  ========  ===========================================================

Phases above 67 fall into the next slot. The CORDIC and the two product
lanes of ``demod_dp`` are free again after step 34, well before the next
channel needs them at step 2.

Frame length
------------

The slot grid gives ``eng_done`` at phase 63 of slot 31, which is 2,172
cycles after ``frame_start`` (1 + 31 x 68 + 63). The testbench counts 2,173
because it starts from the ``frame_start`` cycle itself. This leaves 27 cycles on
the 2,200-cycle plan. Stage B of channel 31 runs for another 38 cycles after
``eng_done``. Its words therefore leave up to 38 cycles after the end of the
schedule. This is allowed because the next schedule can start two cycles
after ``eng_done`` at the earliest. Its slot 0 then begins at what would have
been phase 66 of slot 31, and stage B runs on its own counter, so the
overlap matches a normal slot boundary.

The first ``frame_start`` after reset carries no engine frame. The engine runs
no slots for it and pulses ``eng_done`` in the next cycle.

Rewind path
-----------

A confirmed peak needs no new address. The burst starts at sample
``f - 76`` for a peak at ``f``, confirmed in frame ``F = f + 1``, so the
first sample read is ``F - 77``. Every later frame reads one sample more,
so the continuing address is ``F - 77`` too. The demodulator read at phase
63 is therefore the same in every slot, and the rewind only selects the
fresh state at step 1.

===========  =====  =========================================================
Phase        Count  Event
===========  =====  =========================================================
62           0      peak test decides, ``peak_event`` pulses, ``confirm`` set
63           1      demodulator read of ``F - 77`` on ``u_bb(c mod 4)``
64           2      step 1, working entry set to the burst start state
65           3      read data in ``bb_dout``, quadrant turn by ``nco = 0``
66           4      first reread sample at the derotator input
===========  =====  =========================================================

The bound of six cycles is met with two cycles to spare. An immediate
assertion in ``demod_dp`` counts the cycles from ``peak_event`` to the first
derotator step and fails above six. A mutant with the peak test moved to
phase 59 was seen to fail it.

Meeting requests
----------------

* Rewind against the continuing read. Both use address ``F - 77`` and the
  same cycle, so they cannot collide. The confirm only changes the state
  loaded at step 1.
* Re-sync. The held word of the running burst is sent with ``last = 1`` at
  step 1, before the working entry takes the new ``dwh``, so that word still
  carries the Doppler of its own burst.
* Disable against the slot. A 1-to-0 change of ``cfg_chan_en[c]`` or
  ``chan_clear_all`` sets bit ``c`` of the pending vector one cycle later. The
  peak test of slot ``c`` sees the bit as it was at phase 61 and clears it
  at the end of phase 62. A set in phase 62 wins over the clear, and a bit
  that was set after phase 60 is not seen, so a disable that arrives after
  phase 59 is taken in the next frame. The enable is registered in the
  same way, so the two keep their order.
* Pending clear in the slot. Stage A resets the fresh count to the enable
  value seen at phase 62 and drops the candidate. Stage B sends the held
  word with ``last = 1`` and clears the burst flag. Samples are still
  written to the buffer.
* Enable read without a pending bit. If the registered enable reads 0 at phase 62 but
  the pending bit is not yet set, the fresh count holds and the channel is
  not armed for that frame. A candidate of the frame before is then
  confirmed, whatever this frame's metric, if its own metric is not 0, and
  stage B runs as in any other frame. The pending bit then clears the
  channel in the next frame.
* Two words in one slot. A data symbol that ends the burst sends the held
  word at step 36 and its own word at step 37. A burst end by clear or
  re-sync sends at step 1 only, so a slot never sends more than two words.
* Clear sweep. While ``sweep_active`` is high, ``bb_ctrl`` drives all four
  macros from ``sweep_addr`` with zero data and a full bit mask in the same
  cycle. The sweep ends before the first frame, so it never meets a slot.

Verification
------------

The unit testbench (``tests/engine/run.sh``) drives the boundary nets with a
fake FFT port that returns garbage outside the third cycle after
``bin_rd``. It uses the four real ``sram_512x64`` wrappers and compares
``word_data`` with the reference model over 700 frames on 32 channels.

=====================  ================  ====================================
Run                    Frame spacing     Result
=====================  ================  ====================================
normal                 2,300 cycles      417 of 417 words match
back to back           eng_done + 1      417 of 417 words match
=====================  ================  ====================================

The case covers bursts ended by carrier loss, by ``MAX_SYMBOLS`` (40), by
re-sync, by a disable, by a disable followed at once by an enable and by
``chan_clear_all``. It also covers a disabled channel, a noise-only channel,
a saturating channel and ``BIN_SHIFT`` = 3. The testbench also checks that
every schedule makes 32 bin reads and ends within 2,200 cycles.

Synthesis
---------

Each unit was synthesized alone with yosys (``synth -flatten``, then
``dfflibmap`` and ``abc -D 8695`` on the typical SG13G2 library). The
``-booth`` column uses Booth multipliers, as the flow does. Depth is the
longest path in generic gates before mapping (with ``-booth``), with flops
cut.

==========  ===========  ===========  ======  =====
Unit        Cells        Cells booth  Flops   Depth
==========  ===========  ===========  ======  =====
bb_ctrl     1,148        1,148        124     28
sync_corr   15,615       12,780       1,386   89
dopp_est    1,314        1,314        77      49
demod_dp    10,252       9,100        778     61
chan_state  7,936        7,936        7,754   9
total       36,265       32,278       10,119
==========  ===========  ===========  ======  =====

The engine alone is therefore close to the planned 32,000 cells of the
whole block. Most of it is in the ring flops, the four 16 x 16
multipliers, the two split 20 x 20 lanes, the 46341 shift-add scaler and
the four normalization shifters. The stage split described below added
542 cells (230 flops) to the Booth total.

Timing estimate
---------------

The first placed runs of the block failed setup at the slow corner by up
to 0.46 ns, almost only in the engine. The long stages had a slot counter
decode or a wide negation in front of the arithmetic, or two carry chains
in series. They were removed as follows:

* Decodes one cycle early into registers: the demodulator read with
  ``ring_shift`` and ``demod_go``, the peak test, the unrotation step, the
  scaler's parity select, the enable and pending bit of the slot channel
  and a one-hot select of the read word.
* Operand registers in front of the product lanes (in place of the old
  difference registers) and separate ``x`` registers for the two cross
  products of the correlator, which halves the fanout of ``x``.
* Split stages: the bin conversion (negation at phase 3, shift and
  saturation at phase 4), the Doppler word (phases 60 and 61), the timing
  error sum (two 20-bit halves) and the peak test (comparisons at phase
  61).
* No wide negation before an adder. A negated part or sum of the
  unrotation is stored inverted with a flag, and the missing one enters
  later as a carry into the correlation sum or as 46341 in the scaler.
* The divider keeps all four candidates of a step with a one-hot pick
  from their compares and chooses at the start of the next step, so the
  compare carry no longer drives the 36-bit select.

``tests/engine/synth.sh`` maps the five units together
(``tests/engine/engine_top.v``) on the slow library with Booth multipliers
and Kogge-Stone adders, as the flow does, and times them in OpenROAD with
the block's clock, uncertainty and late derate after a buffering pass.
``MAP=area`` uses the area script of the flow instead of ``abc -D 8000``.
The estimate has no wires and no scan flops, so it reads 1 to 3.5 ns more
optimistic than the placed block on the same paths. Each stage is
therefore judged by how much of the cycle its logic takes, and a plain
16 x 16 product with its final adder is the reference. Worst slack per register
group, in ns:

=======================  ========  ========  ========  ========
Group                    -D 8000             area script
-----------------------  ------------------  ------------------
(prefix)                 before    after     before    after
=======================  ========  ========  ========  ========
u_demod_dp.lane0_lo      0.45      1.75      0.62      2.00
u_demod_dp.lane1_lo      0.34      1.63      0.62      2.11
u_sync_corr.cand_dw      3.19      6.27      2.55      6.02
u_sync_corr.cand_q       3.19      6.30      2.55      6.02
u_demod_dp.g\_           1.70      2.30      2.34      2.74
u_demod_dp.cy            2.30      2.27      1.97      2.20
u_sync_corr.rem          1.53      2.20      1.63      2.34
u_sync_corr.quot         2.00      4.76      1.87      4.94
u_bb_ctrl.new_sample     2.17      5.15      1.22      4.43
u_sync_corr.prod\_       1.50      1.26      1.65      1.81
u_sync_corr.turn\_       0.52      1.67      0.66      2.53
engine worst             0.28      1.26      0.62      1.81
engine cells             33,038    33,469    44,589    44,500
=======================  ========  ========  ========  ========

The worst stage after the change is a correlator product in both
mappings. The read select into ``cy`` and the divider step (``rem``)
gained least here. The read path still carries the quadrant negation and
the wires from the burst buffers, and the divider still has a 39-bit
compare per step, so both must be watched in the next placed run. Between
runs of the mapper the same stage moves by up to 0.5 ns and the cell count
by several hundred cells, which is the resolution of this estimate.
