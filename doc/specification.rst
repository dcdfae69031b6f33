VDL Mode 2 burst demodulator specification
==========================================

The block demodulates VDL Mode 2 D8PSK bursts on the 32 channels from
136.200 to 136.975 MHz. It takes 0.8 MS/s complex samples from the
front end, splits them into 32 channels of 25 kHz with a 2x-oversampled
polyphase filter bank, finds each burst by its synchronization sequence,
rereads the burst from its start with the measured Doppler removed, and
sends one 32-bit word per decided symbol. A 128-bit capture stream passes
through the block with a latency of exactly two core cycles.

This document is binding for the RTL, the reference model in ``model/``
and the testbench. Every arithmetic step below is bit-exact: the model
and the RTL must give the same symbol words for the same input.

Rates
-----

========================  ===============================================
Quantity                  Value
========================  ===============================================
Input                     0.8 MS/s complex, 14-bit I/Q, one ``smp_valid``
                          every 64 ``smp_clk`` cycles
Channelizer               32 branches, decimation 16, 384-tap prototype
                          (12 taps per branch), 32-point FFT
Bin rate                  50 kS/s, one frame of 32 bins every 16 input
                          samples (20 us)
Frame budget              2,300 core cycles at 115 MHz; the schedule
                          is planned at 2,200
Symbol rate               10.5 ksymbols/s, 4.762 samples per symbol
Burst buffer              128 samples per channel (2.56 ms)
========================  ===============================================

A frame is started by the samples, not by a core counter. Frame ``f``
(counted from 0 after a core reset) starts when sample ``16f + 15`` has
been written into the delay line.

Channels and bins
-----------------

The front end centres its band on 136.600 MHz. Channel ``c`` (0 to 31)
at 136.200 + 0.025c MHz therefore sits at a baseband offset of
``(c - 16) x 25 kHz`` and is FFT bin ``b = (c + 16) mod 32``. Bin 16 sits
at half the sample rate and carries channel 0 (136.200 MHz), whose band
wraps across plus and minus 400 kHz without loss.

``NUM_CHANNELS`` is 32. The channelizer always computes all 32 bins.

Sync sequence and Gray map
--------------------------

These values follow the VDL Mode 2 physical layer (ICAO Annex 10,
Volume III, Part I, Chapter 6) as used here. The sequence and the map
agree with the preamble phase table and the Gray code table in the
demodulator source of dumpvdl2, an open-source VDL Mode 2 decoder. The
standard's own text has not been read, and the check of these values
against it is open.

The burst begins with a reference symbol of phase 0 (the end of the
ramp-up) followed by 16 synchronization symbols with cumulative phases,
in steps of pi/4::

    0 3 5 1 1 2 0 4 5 4 6 3 1 6 5 0

The phase steps ``D[0..15]`` from the reference symbol onwards are
therefore::

    0 3 2 4 0 1 6 4 1 7 2 5 6 5 7 3

A phase step of ``k x pi/4`` carries the tribit given by ``k = 0..7`` to
``000 001 011 010 110 111 101 100``. The tribit field of the symbol word
holds these three bits, most significant first. The transmit pulse is
raised cosine with 0.6 excess bandwidth.

Arithmetic
----------

Notation: ``>>>`` is an arithmetic shift right (floor division by a
power of two), ``sat_n(x)`` clamps ``x`` to the signed ``n``-bit range,
``wrap_n(x)`` keeps the ``n`` low bits and reads them as signed (or
unsigned where stated). All intermediate values are exact integers
unless a width is given.

Samples
~~~~~~~

``x[n]`` is the ``n``-th complex input sample written into the delay
line since the core reset, ``smp_i`` and ``smp_q`` as signed 14-bit
integers. Samples that arrive while ``CTRL.RUN`` is 0 are dropped and
not counted. The delay line
``u_dl`` holds ``x[n]`` at address ``n mod 512`` as ``{i[13:0], q[13:0]}``
in bits 27 to 0.

Polyphase filter
~~~~~~~~~~~~~~~~

The prototype ``h[t]``, ``t = 0..383``, is signed 16-bit and sits in
``u_coef`` at address ``t``. For frame ``f`` with newest sample
``N = 16f + 15``, branch ``m = 0..31`` gives::

    acc[m] = sum over k = 0..11 of h[32k + m] * x[N - 32k - m]     (I and Q alike)
    v[m]   = wrap22(acc[m] >>> 10)                                   (22-bit signed)

Samples with a negative index read as zero (the delay line is cleared
after reset). The wrap to 22 bits never acts on the default prototype,
whose branch sums stay far inside that range.

FFT
~~~

The 32-point transform uses the positive exponent, so a tone at
``+b x 25 kHz`` lands in bin ``b``. It is a radix-2 decimation in
frequency, in place, with natural order in and bit-reversed order out.
Data words are complex with 28-bit signed parts. Twiddles are
``W[j] = (round(16384 cos(2 pi j/32)), round(16384 sin(2 pi j/32)))``,
``j = 0..15``, as signed 16-bit values. Stage ``s = 0..4`` with
``half = 16 >> s`` does, for every ``i0`` with ``(i0 & half) == 0``::

    j  = (i0 mod half) << s
    a  = X[i0]
    b  = X[i0 + half]
    X[i0]        = a + b
    d            = a - b
    X[i0 + half] = ((d.re*W[j].re - d.im*W[j].im) >>> 14,
                    (d.re*W[j].im + d.im*W[j].re) >>> 14)

with ``X[m] = v[m]`` at the start. Sums are exact and no stage scales.
The result for bin ``b`` is ``S[b] = X[bitrev5(b)]``. The 28-bit parts
cannot overflow for 22-bit inputs.

Channel sample
~~~~~~~~~~~~~~

The 2x-oversampling phase correction negates odd bins in odd frames.
Channel ``c`` (bin ``b``) gets in frame ``f`` the 16-bit sample::

    y   = S[b]            if (b * f) is even
    y   = -S[b]           otherwise
    r_c[f] = (sat16(y.re >>> BIN_SHIFT), sat16(y.im >>> BIN_SHIFT))

``BIN_SHIFT`` is a register (reset value 4). The burst buffer of the
channel holds ``r_c[f]`` ("sample ``f`` of channel ``c``").

Burst buffer layout
~~~~~~~~~~~~~~~~~~~

Channel ``c`` lives in buffer ``u_bb(c mod 4)`` as its local channel
``l = c >> 2`` (0 to 7). Sample ``f`` of the channel is at word address
``(l << 6) | ((f mod 128) >> 1)``; even ``f`` in bits 31 to 0, odd ``f``
in bits 63 to 32, each as ``{re[15:0], im[15:0]}``. Writes use the bit
mask, so the other half is kept.

Correlator
~~~~~~~~~~

The offsets are ``p[k] = round(k x 4.762)`` for ``k = 0..16``::

    0 5 10 14 19 24 29 33 38 43 48 52 57 62 67 71 76

In frame ``f`` for channel ``c``, with ``a[k] = r_c[f - p[k]]`` (newest
first, zero before the clear sweep's first write)::

    d[k]  = a[k] * conj(a[k+1])                   (exact, 33-bit parts)
    e[k]  = d[k] * conj(u(D[15 - k]))              k = 0..15
    C     = sum over k of e[k]
    Ea    = sum over k = 0..15 of |a[k]|^2
    Eb    = sum over k = 1..16 of |a[k]|^2

``u(m)`` is the unit step ``e^(j m pi/4)``. Multiplication by its
conjugate is exact for even ``m`` (a swap and negation). For odd ``m``
the product is rotated by the even part exactly and then by 45 degrees
as ``((re + im) * 46341) >>> 16`` and ``((im - re) * 46341) >>> 16``
(46341 is ``round(2^16 / sqrt 2)``), applied to the value after the
even rotation. The odd rotation by ``-45`` degrees is therefore
``(re, im) -> (((re + im) * 46341) >>> 16, ((im - re) * 46341) >>> 16)``.

Normalization. Let ``E = max(Ea, Eb)``. If ``E = 0`` the metric is 0 and
the frame is no candidate. Otherwise ``sh = bitlength(E) - 18`` (it may be
negative) and::

    Ea' = Ea >>> sh,  Eb' = Eb >>> sh,  C' = (sat19(C.re >>> sh), sat19(C.im >>> sh))

with a left shift where ``sh`` is negative. Then ``Ea'`` and ``Eb'`` fit
18 bits unsigned and the parts of ``C'`` 19 bits signed, and the metric
is the 16-bit ratio::

    P = C'.re^2 + C'.im^2
    Q = Ea' * Eb'
    q = min(65535, floor(65536 * P / Q))            (0 if Q = 0)

If ``2 * min(Ea', Eb') < max(Ea', Eb')`` the metric is 0. Without this
balance test the tail of a strong burst, whose energy sits in the oldest
samples of the window alone, reads as a near-perfect match and fires a
false re-sync.

The metric is level-free because numerator and denominator share the
shift. By Cauchy-Schwarz ``P <= Q`` up to the truncation, so ``q`` is a
fraction of one.

Doppler estimate
~~~~~~~~~~~~~~~~

The angle of ``C'`` comes from the vectoring CORDIC below, as a 16-bit
angle ``theta`` (``2^16`` is a full turn). Over 16 products the offsets
span 76 samples, so the per-sample phase step is ``theta x 16/76``::

    dw = (theta_signed * 862) >>> 12               (14-bit signed)

``dw`` is the Doppler word in units of ``2 pi / 2^16`` per sample
(0.763 Hz). The symbol word carries ``dw >>> 2`` (12 bits, 3.05 Hz).

The candidate angle is computed in every frame in which the channel is a
candidate, whether or not it is in a burst, into a field of its own. It
is copied into the NCO state at every confirmed peak, a re-sync too.

CORDIC
~~~~~~

Both CORDICs use 20-bit signed ``x`` and ``y``, a 16-bit angle ``z``
and 14 iterations ``i = 0..13`` with ``atan[i] = round(atan(2^-i) x
65536 / (2 pi))``::

    8192 4836 2555 1297 651 326 163 81 41 20 10 5 3 1

Vectoring (angle and magnitude of ``(x, y)``): if ``x < 0`` then
``x, y = -x, -y`` and ``z = 32768``, else ``z = 0``. Then in each
iteration, if ``y < 0``::

    x, y, z = x - (y >>> i), y + (x >>> i), z - atan[i]

else ``x, y, z = x + (y >>> i), y - (x >>> i), z + atan[i]``. ``z`` is
kept modulo ``2^16``. The angle is ``z``, the magnitude ``x`` (about
1.647 times the true one).

Rotation (``(x, y)`` turned by ``-phi``): the top two bits of ``phi``
turn it by a multiple of 90 degrees exactly
(``q = phi >> 14``; q = 1 maps ``(x, y)`` to ``(y, -x)``, q = 2 to
``(-x, -y)``, q = 3 to ``(-y, x)``), and the remaining
``z = phi mod 16384`` is worked off with the rule "if ``z >= 0`` then
``x, y, z = x + (y >>> i), y - (x >>> i), z - atan[i]`` else
``x, y, z = x - (y >>> i), y + (x >>> i), z + atan[i]``", with ``z``
signed. The result carries the gain of about 1.647.

Peak test
~~~~~~~~~

A channel is armed when it has 77 fresh samples, counted from the core
reset, from its enable or from the end of a sample-side reset. Because
77 frames are more than the 24 that the filter needs to fill, this also
keeps the test off while the filter output is still settling. Fresh
samples are counted only while the channel is enabled.

The threshold is ``SYNC_THRESH`` when the channel is idle and
``RESYNC_THRESH`` when it is in a burst. Frame ``f`` is a candidate when
the channel is armed and ``q[f] >= threshold``. A candidate at frame
``f`` is confirmed in frame ``f + 1`` when ``q[f + 1] < q[f]``; if
``q[f + 1] >= q[f]`` and ``f + 1`` is a candidate itself, it replaces
the candidate. Otherwise the candidate is dropped. The confirming frame
is never a candidate itself. The
confirming slot is the earliest cycle at which the peak can be known,
and the rewind bound is counted from it. A disabled channel has no
candidate, no burst and no words, and its state stays cleared.

On a confirmed peak at frame ``f`` (the peak is sample ``f``, the last
sync symbol), the burst starts at sample ``f - 76``, the reference
symbol. A burst in progress ends first (see Burst end).

Demodulation
~~~~~~~~~~~~

From the rewind on, the channel reads one sample a frame: the first at
sample ``f - 76`` in the confirming frame ``f + 1``, then one later
sample in each following frame, so the lag behind the writer stays at
77 samples. At the rewind the state is set to::

    nco   = 0               16-bit phase, unsigned
    dwh   = candidate dw    held for the burst
    fi    = 0               16-bit signed loop frequency
    tau   = 65536 - 13763   16-bit symbol phase, unsigned
    tstep = 0               timing correction for the next sample
    k     = 0               symbol count, 16-bit

Each sample ``r`` read is worked in these steps:

1. ``z = rotate(r, nco)``, both parts kept as 18-bit signed.
2. ``t0 = tau``, ``t1 = tau + 13763 + tstep``, then ``tstep = 0``.
3. If ``t1 >= 65536`` the sample carries an on-time strobe with
   ``t = t1 - 65536``. Otherwise, if ``t0 < 32768 <= t1``, it carries a
   mid-symbol strobe with ``t = t1 - 32768``. A sample carries at most
   one strobe.
4. On a strobe, ``frac = min(65535, (t * 4876) >>> 10)`` and the
   interpolated value is ``s = z - (((z - zprev) * frac) >>> 16)`` for
   each part. A mid-symbol strobe keeps ``s`` as ``smid``. An on-time
   strobe makes ``s`` symbol ``k`` and runs the symbol steps below.
5. ``tau = t1 mod 65536``.
6. ``nco = wrap16(nco + dwh + (fi >>> 4))``.
7. ``zprev = z``.

Symbol steps, for symbol ``k`` with value ``s``:

1. ``theta, mag = vector(s)``.
2. Decision ``dk``: for ``k = 0`` and for ``k >= 17``,
   ``((theta + 4096) mod 65536) >> 13``; for ``k = 1..16``,
   ``(d(k-1) + D[k-1]) mod 8`` (the known sync steps).
3. Phase error ``e = wrap16(theta - dk * 8192)``, signed.
4. Loop: ``nco = wrap16(nco + (e >>> 2))``, ``fi = sat16(fi + (e >>> 6))``.
5. Timing error, for ``k >= 1``:
   ``g = (s.re - sprev.re) * smid.re + (s.im - sprev.im) * smid.im``.
   ``tstep = +1024`` if ``g > 0`` (the strobe is late), ``-1024`` if
   ``g < 0`` and 0 if ``g = 0`` while ``k < 48``; ``+256``, ``-256`` or 0
   from ``k = 48`` on.
6. ``level = min(1023, mag >>> 6)``.
7. For ``k >= 17`` the symbol is a data symbol. Its tribit is the Gray
   code of ``(dk - d(k-1)) mod 8``, and it is handed to the symbol
   word rules below.
8. ``sprev = s``, ``k = k + 1``.

The vectoring CORDIC of the Doppler estimate takes
``(C'.re >>> 1, C'.im >>> 1)`` so that its 20-bit parts cannot
overflow. ``C'`` parts are saturated to 19 bits (``sat19``) after the
normalization shift, since truncation in the 45-degree rotations can
lift ``|C|`` slightly above ``E`` when the energies are tiny.

Burst end
~~~~~~~~~

A burst ends when ``level < CARRIER_THRESH`` for four consecutive data
symbols (the fourth is the last), when its data symbol count reaches
``MAX_SYMBOLS`` (that symbol is the last), at a confirmed re-sync peak,
when the channel is disabled, and after a sample-side reset. The count
is compared for equality, so 0, or a value below the running count,
ends no burst by count. A disable or a sample-side reset sets the channel's pending-clear bit. At its next
slot the channel then ends any burst, clears its state and restarts its
fresh-sample count, whatever the enable reads by then, so a disable
followed at once by an enable still restarts the channel. A core reset
clears everything and sends nothing. The last flag can therefore trail the last
real symbol by up to four symbols, and the next stage reads the burst
length from the header.

Symbol words
~~~~~~~~~~~~

The engine holds each channel's newest data symbol back by one. A held
word is sent when the next data symbol of the burst is decided (with
``last = 0``) or when the burst ends (with ``last = 1``). The first data
symbol of a burst carries ``first = 1``. When a data symbol itself ends
the burst (the fourth weak symbol, or the one that reaches
``MAX_SYMBOLS``), its slot sends two words of the channel: the held word
with ``last = 0`` and then the new one with ``last = 1``. Any other end
sends the held word alone, with ``last = 1``, and a burst that ends
before its first data symbol sends nothing.

=========  ==========  ==============================================
Bits       Field       Meaning
=========  ==========  ==============================================
31:27      channel     channel number ``c``
26:24      tribit      decoded tribit
23         first       first data symbol of the burst
22         last        last data symbol of the burst
21:10      doppler     ``dwh >>> 2``, signed, 3.05 Hz per LSB
9:0        level       ``level`` of the symbol
=========  ==========  ==============================================

The output FIFO holds eight words. When ``sym_ready`` stays low longer
than the FIFO covers, words are dropped and counted (``DROP_COUNT``),
because the engine never stalls. Once a word of a burst is dropped, the
rest of that burst is dropped too, so every burst that leaves the block
opens with a first-symbol word.

Registers
---------

APB is 32-bit, word addressed by ``apb_paddr[11:2]``. An address that is
not listed reads 0 and ignores writes, with ``PSLVERR`` low.

=======  ================  ======  =====================================
Offset   Name              Access  Contents (reset value)
=======  ================  ======  =====================================
0x000    ID                RO      [31:8] block identifier 0x5644_02,
                                   [7:0] metal revision (0x5644_0200)
0x004    CTRL              RW      bit 0 RUN, frames are processed (0)
0x008    STATUS            W1C     bit 0 frame overrun (the last sample
                                   of a frame was written while the
                                   frame before it had not started or a
                                   schedule was still running), bit 1
                                   sample FIFO overflow (0)
0x00C    CHAN_EN           RW      one enable bit per channel (0)
0x010    SYNC_THRESH       RW      [15:0] idle threshold (0xB000)
0x014    RESYNC_THRESH     RW      [15:0] re-sync threshold (0xE000)
0x018    CARRIER_THRESH    RW      [9:0] level threshold (16)
0x01C    MAX_SYMBOLS       RW      [14:0] data symbols per burst (8191)
0x020    BIN_SHIFT         RW      [3:0] channel sample shift (4)
0x024    FRAME_CYCLES      RO/W    largest frame schedule length in
                                   core cycles; a write clears it (0)
0x028    DROP_COUNT        RO/W    dropped symbol words, saturating;
                                   a write clears it (0)
0x02C    FRAME_COUNT       RO      frames started since the core reset,
                                   so it reads f + 1 once frame f has
                                   started, 32-bit (0)
0x800    COEF[0..383]      RW      [15:0] prototype tap ``t`` at
                                   0x800 + 4t; not reset
=======  ================  ======  =====================================

The metal revision is 0x00 until a change is made on metal only, so
``ID`` reads 0x5644_0200 ("Floorplan and clocking", Metal revision).

Units and interfaces
--------------------

The top ``vdl2_demod`` holds the port registers, the wrappers and the
units. Each unit is one module in one file under ``rtl/``.

==========  =========  ==================================================
Module      Clock      Job
==========  =========  ==================================================
smp_if      smp, core  input register, 8-entry asynchronous FIFO with
                       Gray pointers, overflow marker
cap_pipe    core       capture stream, stage 1 at the west edge and
                       stage 2 at the east edge
pfb_filter  core       polyphase MAC over ``u_dl`` and ``u_coef``, one
                       tap a cycle; owns both ports and the APB path to
                       ``u_coef``
pfb_fft     core       32-point FFT in place on ``u_fft``, twiddle
                       table, bin read port for the engine
frame_seq   core       clear sweep after reset, frame start, frame
                       counter, ``FRAME_CYCLES``, overrun flag
bb_ctrl     core       burst buffer ports, write and read slots, rewind
                       address
sync_corr   core       differential correlator, energies, metric, peak
                       test
dopp_est    core       iterative vectoring CORDIC of the correlation,
                       Doppler word
demod_dp    core       derotator, interpolator, phase and timing loops,
                       slicer, Gray and differential decode, level
chan_state  core       per-channel state ring, one entry per slot,
                       behind one clock gate
sym_out     core       symbol word FIFO of eight words, drop rule and
                       counter
apb_if      apb        APB slave and the APB side of the handshake
reg_bank    core       registers and the core side of the handshake
metal_rev   \-         metal revision, a tie-low and a tie-high cell
                       per bit
sram_*      core       macro plus its read data register
cdc_sync    any        two-stage synchronizer
rst_sync    any        reset synchronizer
clk_gate    any        clock gate with test enable (``sg13g2_slgcp_1``)
==========  =========  ==================================================

The engine (``bb_ctrl``, ``sync_corr``, ``dopp_est``, ``demod_dp``,
``chan_state``) meets the rest of the block only through these nets of
the top:

=======================  =====  ==========================================
Net                      Dir    Meaning
=======================  =====  ==========================================
frame_start              in     one-cycle pulse, start of a frame's
                                schedule (frame_seq)
sweep_active             in     clear sweep running (frame_seq)
sweep_addr[8:0]          in     word to clear in this cycle
eng_done                 out    one-cycle pulse at the last burst buffer
                                access of the last slot (to frame_seq)
bin_rd                   out    read of one FFT bin of the previous frame
bin_addr[4:0]            out    bin number ``b``; pfb_fft does the bit
                                reversal
bin_re[27:0], bin_im     in     ``S[b]``, valid exactly 3 cycles after
                                ``bin_rd``
bb_men[3:0], bb_wen      out    burst buffer enables, one bit a macro
bb_addr[35:0]            out    9 bits a macro, ``u_bb0`` lowest
bb_din[255:0], bb_bm     out    64 bits a macro
bb_dout[255:0]           in     registered read data, valid 2 cycles after
                                the address cycle
cfg_chan_en[31:0]        in     CHAN_EN
cfg_sync_thresh[15:0]    in     SYNC_THRESH
cfg_resync_thresh[15:0]  in     RESYNC_THRESH
cfg_carrier_thresh[9:0]  in     CARRIER_THRESH
cfg_max_symbols[15:0]    in     MAX_SYMBOLS (bit 15 reads 0)
cfg_bin_shift[3:0]       in     BIN_SHIFT
chan_clear_all           in     one-cycle pulse: the sample side was
                                reset; every channel gets its
                                pending-clear bit
word_valid               out    one symbol word this cycle (to sym_out)
word_data[31:0]          out    the word
scan_en                  in     test enable of the clock gates
=======================  =====  ==========================================

The engine processes frame ``f - 1`` while the filter and FFT process
frame ``f``. The first ``frame_start`` after a core reset carries no
engine frame.

The fixed schedules of every memory port, cycle by cycle, are part of
this specification and stand in two documents of their own: "Channelizer
schedule" (``u_dl``, ``u_coef``, ``u_fft``) and "Channel engine schedule"
(the slot map, the burst buffers and the rewind path). The engine's last
access comes 2,172 cycles after ``frame_start``, within the 2,200 of the
plan and the 2,300 of the budget. The rewind takes four cycles from the
confirming cycle to the derotator input, against a bound of six, and an
assertion in the RTL checks the bound in every simulation. Because the
demodulator always reads at a lag of 77 samples, the burst start address
equals the continuing address, so the rewind resets the channel's
demodulator state and needs no address select.

The floorplan, pins, power grid and clock tree, with their derivations,
are in "Floorplan and clocking".

Memories
--------

Read data is registered in the wrapper, next to the macro. The BIST
ports are tied off and ``A_DLY`` is tied to 1. A wrapper reads when
``men`` is high and ``wen`` low, writes when both are high (through the
bit mask), and its ``dout`` register loads only in the cycle after a
read, so it holds the last read word.

========  =========================================  =====================
Instance  Macro                                      Owner
========  =========================================  =====================
u_bb0..3  RM_IHPSG13_1P_512x64_c2_bm_bist            bb_ctrl
u_dl      RM_IHPSG13_1P_512x32_c2_bm_bist            pfb_filter
u_coef    RM_IHPSG13_1P_512x16_c2_bm_bist            pfb_filter
u_fft     RM_IHPSG13_1P_64x64_c2_bm_bist             pfb_fft
========  =========================================  =====================

``u_fft`` word ``h x 32 + m`` holds element ``m`` of half ``h`` as
``{re[27:0], im[27:0]}`` in bits 55 to 0. Frame ``f`` is transformed in
half ``f mod 2``.

After a core reset, frame_seq runs one 512-cycle sweep that writes zero
to every word of the burst buffers, the delay line and the FFT store
before the first frame. Coefficients are kept. APB reaches ``u_coef`` in
every cycle in which the filter does not read it, with or without
running frames, so an access waits at most for the filter's 384-cycle
window. A write takes effect from the next frame's window.

Clocks and resets
-----------------

========  ==========  =========  ========================================
Clock     Port        Period     Contents
========  ==========  =========  ========================================
core_clk  core_clk    8.695 ns   all but the two interface sides
smp_clk   smp_clk     19.531 ns  sample register, FIFO write side
apb_clk   apb_clk     20.0 ns    APB slave, handshake side
========  ==========  =========  ========================================

The three clocks are asynchronous in mode func. In mode shift all three
run at 25 MHz. Each clock has its own active-low reset port
(``core_rst_n``, ``smp_rst_n``, ``apb_rst_n``). ``scan_mode`` forces the
released state of every internal reset.

No register is cleared asynchronously by another domain's reset. A
reset of one domain alone clears that domain, and the other side learns
of it through a reset-status synchronizer. The APB handshake's
reset-status synchronizers reset to the in-reset value. The sample
FIFO's two reset-status synchronizers reset to the other side running
and ready, so that a side in reset keeps its pointer until it has seen
the other side's own report of having stopped.

* The core reset is synchronized to ``core_clk`` on assertion as well
  as on release. The first synchronized stage blocks the ``u_coef``
  enable through a normally timed path, and the core registers are
  cleared one cycle later, so an APB coefficient write at the macro
  either completes or never starts.
* APB to core is a four-phase level handshake that returns to zero,
  with address and data held stable while the request is high. While
  the APB side sees the core in reset it keeps its request low and
  answers every transfer at once with ``PSLVERR`` and no effect. While
  the core sees the APB side in reset it keeps its acknowledge low and
  ignores requests.
* The sample FIFO resets as one unit. Each side clears its own pointer
  in its own clock, only once the other side has stopped moving its
  pointer, and neither side reads or writes until it sees the other out
  of reset. The core then ends the bursts in progress and re-arms the
  channels (``chan_clear_all``). An overflow travels as a marker bit in
  the next FIFO word, and the sticky flag lives in the core. The core
  reads the FIFO at most every other cycle.
* ``sym_valid`` is low while the core is in reset, and no port accepts a
  transfer while the logic behind it is in reset.

The minimum length of each reset, in cycles of every clock that it must
clear, is given in the interface document.
