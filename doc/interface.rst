Interface of vdl2_demod
=======================

The block has three clock domains that meet only inside it. Samples
arrive on ``smp_clk``, the APB slave runs on ``apb_clk`` and everything
else, the capture stream and the symbol output included, runs on
``core_clk``. Every output is driven by a register and every input is
registered before it is used, so the ports see no combinational path.
The three clocks are asynchronous to each other, and the block holds
every synchronizer that its crossings need.

These notes give what a testbench must know about the ports. The
function behind them (filter bank, engine, symbol decisions) is in the
specification.

Ports
-----

All ports are active high unless the name ends in ``_n``. A signal is
sampled, or changes, at the rising edge of the clock in the table.

=================  =====  ===  ========  =========================================
Name               Width  Dir  Clock     Meaning
=================  =====  ===  ========  =========================================
core_clk           1      in   \-        core clock, 115 MHz (8.695 ns)
core_rst_n         1      in   core_clk  core reset, asynchronous source,
                                         sampled on assertion and release
smp_clk            1      in   \-        sample clock, 51.2 MHz (19.531 ns)
smp_rst_n          1      in   smp_clk   sample-side reset
smp_valid          1      in   smp_clk   ``smp_i`` and ``smp_q`` carry a sample
smp_i              14     in   smp_clk   in-phase part, signed
smp_q              14     in   smp_clk   quadrature part, signed
cap_in_valid       1      in   core_clk  capture word present
cap_in_data        128    in   core_clk  capture word
cap_out_valid      1      out  core_clk  capture word present, two cycles later
cap_out_data       128    out  core_clk  capture word
sym_valid          1      out  core_clk  ``sym_data`` carries a symbol word
sym_data           32     out  core_clk  symbol word (specification, Symbol
                                         words)
sym_ready          1      in   core_clk  the sink takes the word shown
apb_clk            1      in   \-        APB clock, 50 MHz (20 ns)
apb_rst_n          1      in   apb_clk   APB-side reset
apb_psel           1      in   apb_clk   APB select
apb_penable        1      in   apb_clk   APB access phase
apb_pwrite         1      in   apb_clk   write when high
apb_paddr          12     in   apb_clk   byte address, bits 11 to 2 decoded
apb_pwdata         32     in   apb_clk   write data
apb_prdata         32     out  apb_clk   read data, valid with ``apb_pready``
apb_pready         1      out  apb_clk   transfer ends in this cycle
apb_pslverr        1      out  apb_clk   transfer refused, valid with
                                         ``apb_pready``
scan_en            1      in   \-        shift enable of the scan chains and
                                         test enable of every clock gate
scan_mode          1      in   \-        holds every internal reset released
scan_in            8      in   \-        scan chain inputs, not used until the
                                         chains are stitched in the back end
scan_out           8      out  \-        scan chain outputs, tied low until then
=================  =====  ===  ========  =========================================

In functional simulation ``scan_en``, ``scan_mode`` and ``scan_in`` are
held low.

Clocks and resets
-----------------

Each clock has its own active-low reset, and each reset clears only its
own domain. The other domains learn of it through reset-status
synchronizers. Those of the APB handshake reset to the in-reset value,
so a side that has just left reset treats the other side as down until
it has seen otherwise. Those of the sample FIFO reset to the other side
running and ready, so a FIFO side in reset, or just out of it, clears
its pointer only once it has seen the other side stopped, and the
samples written never exceed the samples taken at the port, whatever
the phase of a reset. All three clocks must run during every reset.

The resets are synchronized as follows.

* ``core_rst_n`` passes two flops in ``core_clk`` that have no reset
  of their own, so its assertion is synchronous too. The output of the
  second flop (``coef_block``) stops every enable to ``u_coef``. One
  cycle later a third flop clears the core registers. Counting the edge
  that samples ``core_rst_n`` low as the first, ``coef_block`` rises
  after the second and the core registers are cleared after the third.
  The release takes the same three edges.
* ``smp_rst_n`` and ``apb_rst_n`` clear their domain at once and are
  released two edges after they are sampled high.
* ``scan_mode`` high forces all of them released.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A reset must last until every other domain has seen it, because only
then is the handshake back to its starting state. Seeing a reset takes
a two-flop synchronizer, up to one cycle of phase and one cycle for the
state change, so four cycles of the observing clock. The specification asks for
twice that.

==========  =============================================  ============
Reset       Low for at least                               At nominal
                                                           clocks
==========  =============================================  ============
core_rst_n  8 cycles of ``core_clk``, ``smp_clk`` and       160 ns
            ``apb_clk`` each
smp_rst_n   8 cycles of ``smp_clk`` and of ``core_clk``     157 ns
apb_rst_n   8 cycles of ``apb_clk`` and of ``core_clk``     160 ns
==========  =============================================  ============

A shorter pulse can leave one side of the sample FIFO or of the APB
handshake unaware of the reset, and the FIFO can then deliver stale
words.

After a release the ports come up in this order.

==============  ==========================================================
Port            Usable after
==============  ==========================================================
capture         4 ``core_clk`` cycles after ``core_rst_n`` rises
APB             8 ``apb_clk`` cycles after the later of ``apb_rst_n`` and
                ``core_rst_n``. An earlier transfer either ends with
                ``PSLVERR`` and no effect or completes normally with its
                effect, as the phase of the two clocks decides.
samples         16 ``smp_clk`` cycles after the later of ``smp_rst_n``
                and ``core_rst_n``. Earlier samples can be dropped
                without a marker.
symbol output   ``sym_valid`` is low from reset until the engine sends
                its first word
==============  ==========================================================

Core reset alone
~~~~~~~~~~~~~~~~

* Every core register is cleared, the configuration registers return to
  their reset values and the coefficients in ``u_coef`` are kept. A
  coefficient write that has reached the macro completes, and one that
  has not is never started.
* ``cap_out_valid`` and ``sym_valid`` go low. Words in the capture
  stages and in the symbol FIFO are lost, and no symbol word is sent for
  a burst that was in progress.
* The sample FIFO stops and empties. The sample side drops samples until
  the FIFO has restarted. Because ``CTRL.RUN`` is 0 after the reset,
  ``x[0]`` is the first sample that the filter reads once ``RUN`` has
  been set again.
  ``chan_clear_all`` does not pulse, because the core reset has already
  cleared the channels.
* The APB side answers every transfer with ``PSLVERR`` while it sees the
  core in reset. A transfer that was waiting for the core when the
  reset arrived also ends with ``PSLVERR``, and it may or may not have
  taken effect.

Sample-side reset alone
~~~~~~~~~~~~~~~~~~~~~~~

* The input register and the write side of the FIFO are cleared at
  once. The core stops reading, and both pointers are cleared once both
  sides have stopped. Words written before the reset that the core had
  not yet read are discarded.
* When the FIFO restarts, the core pulses ``chan_clear_all`` once. Every
  channel then ends its burst, clears its state and restarts its
  fresh-sample count (specification, Burst end).
* The frame sequencer is not reset and keeps counting written samples,
  so the first frame after the restart can hold samples from before
  the reset.

APB-side reset alone
~~~~~~~~~~~~~~~~~~~~

* The APB slave drops its request and ``apb_pready`` stays low while
  ``apb_rst_n`` is low. A transfer must begin with its setup phase after
  the release.
* The core keeps its acknowledge low and ignores requests while it sees
  the APB side in reset. A register access that the core had already
  started is completed inside the core without an acknowledge. A
  coefficient access that was waiting in the filter is completed too,
  and its late acknowledge is dropped, even when the APB side is out
  of reset again by then. A transfer that begins meanwhile waits for
  it.
* No transfer from before the reset is repeated after it.

Sample input
------------

A sample is taken at every rising ``smp_clk`` edge at which
``smp_valid`` is high. The nominal rate is one sample every 64 cycles.
The input register and the FIFO accept one sample per ``smp_clk``
cycle, but the sustained rate is limited by the filter, which reads
the FIFO at most every other ``core_clk`` cycle and not while it is in
its 384-cycle window.

The FIFO holds eight samples. A FIFO word is ``{overflow_marker,
smp_i, smp_q}``. While ``CTRL.RUN`` is 0 the filter reads and discards
a word every other cycle, in its window too, so the FIFO does not
overflow at the port's rate. These samples do not count as ``x[n]``.

Samples against a full FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A sample that arrives while the write side sees the FIFO full is
dropped. The next sample that is written carries the overflow marker,
however many were dropped. When the filter reads that word,
``STATUS`` bit 1 is set. The write side sees reads two to three
``smp_clk`` cycles late, so the FIFO can count as full for that long
after a word has left it.

Capture stream
--------------

The capture stream passes two register stages (``cap_stage1_*`` at the
west edge, ``cap_stage2_*`` at the east edge). A word that is on
``cap_in_data`` with ``cap_in_valid`` high in one cycle is on
``cap_out_data`` with ``cap_out_valid`` high exactly two cycles later,
for one cycle. The stream has no backpressure and never drops a word.
``cap_out_data`` holds the last word while ``cap_out_valid`` is low,
and it is undefined until the first word has passed. After a core
reset it is undefined until the next word has passed. ``cap_in_data``
is ignored when ``cap_in_valid`` is low.

Symbol output
-------------

A word moves from the block to the sink at every rising ``core_clk``
edge at which ``sym_valid`` and ``sym_ready`` are both high.
``sym_ready`` is registered before it is used, so the block learns one
cycle later whether a word was taken. To avoid sending a word twice,
``sym_valid`` is never high in two consecutive cycles.

* A word is shown with ``sym_valid`` high for one cycle. ``sym_valid``
  is low in the next cycle.
* If the word was not taken, it is shown again in the cycle after that.
  ``sym_data`` does not change until the word has been taken.
* If it was taken, the next word follows in the cycle after that, so
  the output carries at most one word every two cycles.
* ``sym_ready`` may change in any cycle. It has no effect while
  ``sym_valid`` is low.

Words are sent in the order in which the engine produces them, across
channels.

sym_ready low against the FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine never stalls, so a FIFO of eight words sits behind the
output register. A word from the engine is dropped when the FIFO holds
eight words and none leaves it in the same cycle. Nine words can
therefore wait in all.

The drop rule keeps bursts whole.

* Once a word of a channel is dropped, every following word of that
  channel is dropped as well, whatever the fill level.
* A word with ``first = 1`` starts afresh. It is kept if there is room
  and clears the channel's drop state, or it is dropped and the channel
  stays in the drop state.
* Every dropped word increments ``DROP_COUNT``, which stops at 65535.

A burst that leaves the block therefore opens with a first-symbol
word and has no gaps, but it may lack its last words.

APB
---

The slave follows APB with wait states. Address, write and write data
are taken in the setup phase. ``apb_pready`` is high for exactly one
cycle per transfer, and ``apb_prdata`` and ``apb_pslverr`` are valid in
that cycle only. ``apb_pslverr`` is low in every other cycle. The two address bits 1 and 0 are ignored.

With the nominal clocks a transfer takes these wait states.

=====================================  ==================================
Transfer                               Wait states
=====================================  ==================================
register read or write, also at an     6
unlisted offset
coefficient, filter idle               8
coefficient, filter window running     8 to about 175
any transfer while the core is seen    2, with ``PSLVERR``
in reset
first transfer after an APB reset      as a coefficient access, filter
that cut a coefficient access          window running: the core first
                                       completes the cut access
=====================================  ==================================

The counts can grow by one with the phase of the clocks. Every
transfer ends within 200 ``apb_clk`` cycles, which a testbench can use
as its time-out.

Handshake into the core
~~~~~~~~~~~~~~~~~~~~~~~

The APB side raises a request level and holds address, data and
direction stable while it is high. The core takes the fields, does the
access, and raises an acknowledge that it holds with the read data.
The APB side ends the transfer when it sees the acknowledge and drops
its request, and the core drops the acknowledge when it sees the
request low. A new request is raised only when the acknowledge is seen
low. The handshake returns to zero after every transfer, so a
one-sided reset can never leave a half of it that the other side reads
as a new transfer.

Reset during a transfer
~~~~~~~~~~~~~~~~~~~~~~~

=========================  ==============================================
Case                       Outcome
=========================  ==============================================
core reset, transfer       ends with ``PSLVERR``. Its effect may or may
waiting                    not have happened. A register write that
                           happened is lost anyway, because the core
                           reset restores the reset values.
core reset, coefficient    the write at the macro completes or never
write                      starts. No other word of ``u_coef`` changes.
APB reset, transfer        the transfer is abandoned on the bus. The
waiting                    core completes an access it has begun, sends
                           no acknowledge and does not repeat it.
=========================  ==============================================

Registers
---------

Registers are 32-bit and word addressed. Bits not listed read 0 and
ignore writes. An offset that is not listed reads 0, ignores writes and
answers with ``PSLVERR`` low. This holds for 0x030 to 0x7FC and for
0xE00 to 0xFFC above the last coefficient.

=======  ==============  ======  ==========  =================================
Offset   Name            Access  Reset       Contents
=======  ==============  ======  ==========  =================================
0x000    ID              RO      0x56440200  [31:8] block identifier,
                                             [7:0] metal revision
0x004    CTRL            RW      0           bit 0 RUN, frames are processed
0x008    STATUS          W1C     0           bit 0 frame overrun (the last
                                             sample of a frame was written
                                             while the frame before it had
                                             not started or a schedule was
                                             still running), bit 1 sample
                                             FIFO overflow
0x00C    CHAN_EN         RW      0           bit ``c`` enables channel ``c``
0x010    SYNC_THRESH     RW      0xB000      [15:0] idle threshold
0x014    RESYNC_THRESH   RW      0xE000      [15:0] re-sync threshold
0x018    CARRIER_THRESH  RW      16          [9:0] level threshold
0x01C    MAX_SYMBOLS     RW      8191        [14:0] data symbols per burst
0x020    BIN_SHIFT       RW      4           [3:0] channel sample shift
0x024    FRAME_CYCLES    RO/W    0           [15:0] largest frame schedule
                                             length in core cycles, a write
                                             of any value clears it
0x028    DROP_COUNT      RO/W    0           [15:0] dropped symbol words,
                                             saturating, a write of any value
                                             clears it
0x02C    FRAME_COUNT     RO      0           frames started since the core
                                             reset, so it reads f + 1 once
                                             frame f has started
0x800    COEF[t]         RW      kept        [15:0] prototype tap ``t`` at
                                             0x800 + 4t, ``t`` = 0 to 383
=======  ==============  ======  ==========  =================================

Note these rules for the status and counter registers.

* A ``STATUS`` bit is set by its event and cleared by writing 1 to it.
  An event in the same core cycle as the clearing write sets the bit
  again.
* A write to ``DROP_COUNT`` clears it. A word dropped in the same core
  cycle is counted, so the register then reads 1.
* ``ID`` bits 7 to 0 are the metal revision. It is 0x00 until a change is
  made on metal only, so ``ID`` reads 0x56440200.
* A write to a read-only register (``ID``, ``FRAME_COUNT``) is
  ignored without an error.
* A read of a coefficient returns the tap in bits 15 to 0 and zero
  above.

Coefficient write against the filter's read of u_coef
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_coef`` has one port, and the filter owns it. In each frame the
filter reads all 384 taps in one window of 384 core cycles. An APB
coefficient access is served in the first cycle in which the filter is
not in its window, whether frames are running or not, so it waits at
most for the rest of one window. The window is never interrupted, so a
frame always uses one consistent set of taps. A write made during a
window takes effect from the next frame's window.

Meeting points inside the engine
--------------------------------

Two more cases meet on one resource. Their outcome is fixed by the
specification and is visible at the ports only through the symbol
words.

* Rewind against the continuing read. When a peak is confirmed for a
  channel that is already in a burst, the burst in progress ends first
  (its held word leaves with ``last = 1``), and the read of the new
  burst from sample ``f - 76`` takes the slot of the continuing read in
  the confirming frame. The old burst sends no further words.
* Burst buffer read against write. The demodulation read lags the
  writer by 77 samples and a channel holds 128, so it never meets the
  write of the same word, and their order within a frame is free.

Crossings
---------

These are the only paths between the domains. Each needs a
``set_max_delay -datapath_only`` of at most one period of the
receiving clock, and the Gray pointers need a tighter bound (4.3 ns),
because the core reads at most every other cycle.

===============================  ==========  ==========  ====================
Path                             From        To          Held stable by
===============================  ==========  ==========  ====================
write pointer (Gray, 4 bits)     smp_clk     core_clk    Gray code
read pointer (Gray, 4 bits)      core_clk    smp_clk     Gray code
FIFO words to the filter         smp_clk     core_clk    write pointer
FIFO state flags (2 bits)        both        both        either bit alone is
                                                         safe to act on
core reset status                core_clk    apb_clk     synchronizer
APB reset status                 apb_clk     core_clk    synchronizer
request level                    apb_clk     core_clk    synchronizer
request fields (43 bits)         apb_clk     core_clk    request level
acknowledge level                core_clk    apb_clk     synchronizer
read data (32 bits)              core_clk    apb_clk     acknowledge level
===============================  ==========  ==========  ====================
