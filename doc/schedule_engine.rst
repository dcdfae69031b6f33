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
They share no multiplier, no CORDIC and no register, so the overlap needs
no checks.

State ring
----------

``chan_state`` holds two rings that shift together once a slot, at phase 63,
behind one clock gate (``u_ring_gate``, enabled by ``ring_shift``):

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
on ``slot_chan``.

Slot map
--------

Phases are counted from the slot start. ``k`` is the correlator index and
``F`` the engine frame.

=========  =====================  ============================================
Phase      Burst buffer port      Other activity
=========  =====================  ============================================
0          idle                   ``bin_rd`` of bin ``(c + 16) mod 32``
2k, k=1-16 read ``F - p[k]``      sample ``a[k]`` in ``rd_sample`` at 2k + 2
3          idle                   bin data converted into ``new_sample``
4                                 operands of ``|a[0]|^2``
5          write sample ``F``     first product ``a[0] conj(a[1])``
5 to 37                           complex multiplier (four 16 x 16 products)
7 to 39                           energy sums ``Ea`` (to 37) and ``Eb`` (9 on)
8 to 42                           sync-step unrotation, 46341 scaling, ``C``
43                                energy length, shift ``18 + sh``
44                                ``C'``, ``Ea'`` and ``Eb'``
45                                metric lanes square ``C'``, CORDIC start
46, 47                            metric lanes form ``Ea' Eb'``, ``P`` and ``Q``
48                                divider start, ``P >= Q``, ``Q = 0`` and balance tests
49 to 56                          radix-4 divider against ``Q``, ``2Q``, ``3Q``
46 to 59                          Doppler CORDIC, one iteration a cycle
60                                ``dw`` from the angle (shift-add)
62                                peak test, pending-clear bit taken
63         read ``F - 77``        ``ring_shift``, ``demod_go``, ``eng_done`` in
                                  slot 31
=========  =====================  ============================================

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
17      80        ``z`` and ``z - zprev``
18-19   81-82     interpolation product on the two lanes, ``s``
20      83        ``smid``, ``zprev`` and ``tau`` stored, vectoring start
21-23   84-86     timing error ``g`` on the two lanes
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
schedule. This is allowed because the next schedule can start one cycle
after ``eng_done`` at the earliest. Its slot 0 then begins at what would have
been phase 65 of slot 31, and stage B runs on its own counter, so the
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
  peak test of slot ``c`` reads the registered bit at phase 62 and clears it
  in the same edge. A set in that same cycle wins over the clear, so a
  disable that arrives at phase 62 is taken in the next frame.
* Pending clear in the slot. Stage A resets the fresh count to the enable
  value read at phase 62 and drops the candidate. Stage B sends the held
  word with ``last = 1`` and clears the burst flag. Samples are still
  written to the buffer.
* Enable read without a pending bit. If the enable reads 0 at phase 62 but
  the pending bit is not yet set, the fresh count holds and the channel is
  not armed for that frame. The pending bit then clears the channel in the
  next frame.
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
longest path in generic gates before mapping, with flops cut.

==========  ===========  ===========  =====  =====
Unit        Cells        Cells booth  Flops  Depth
==========  ===========  ===========  =====  =====
bb_ctrl     985          985          60     40
sync_corr   15,207       12,394       1,224  90
dopp_est    1,206        1,206        76     48
demod_dp    10,286       9,217        777    65
chan_state  7,934        7,934        7,752  9
total       35,618       31,736       9,889
==========  ===========  ===========  =====  =====

The engine alone is therefore close to the planned 32,000 cells of the
whole block. Most of it is in the ring flops, the four 16 x 16
multipliers, the two split 20 x 20 lanes, the 46341 shift-add scaler and
the four normalization shifters. The deepest path in ``sync_corr`` is the
second stage of the 46341 scaler (two levels of 50-bit adders). This must
be confirmed by static timing at the slow corner, and the stage can be
split because the Doppler word is ready one cycle before the peak test needs it.
