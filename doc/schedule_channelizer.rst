Channelizer schedule
====================

The channelizer works one frame at a time on three single-port memories.
``pfb_filter`` owns ``u_dl`` and ``u_coef``, and ``pfb_fft`` owns
``u_fft``. Each unit drives its macro inputs from registers, so an
access issued in cycle ``i`` is the macro's address cycle ``i + 1``, and
read data sits on the wrapper's ``dout`` in cycle ``i + 3``.

In these notes cycle 0 is the cycle in which ``frame_start`` is high for
frame ``f``, with newest sample ``N = 16f + 15``.

Frame timeline
--------------

=============  ====================================================
Cycle          Event
=============  ====================================================
0              ``frame_start``, and ``pfb_fft`` moves to half ``f mod 2``
1 to 384       filter window, one tap read a cycle on ``u_dl`` and
               ``u_coef`` in lockstep
17 + 12m       ``branch_valid`` with ``v[m]``, for m = 0 to 31
389            ``v[31]``
390            ``v[31]`` written to ``u_fft``, FFT starts
391 to 721     331 FFT steps, one port cycle each
=============  ====================================================

Each cycle of the table after cycle 389 moves one cycle later for every
bin read that lands in it. The bench measured the FFT end at cycle 734
at the latest, with bin reads packed more densely than the engine will
issue them.

Delay line
----------

=========  ====================  ==========================================
Address    Contents              Written
=========  ====================  ==========================================
n mod 512  ``{4'b0, i, q}``      when sample ``n`` is taken from the FIFO
=========  ====================  ==========================================

The port serves three kinds of access, which never meet:

* The clear sweep writes zero at ``sweep_addr`` in each of its 512 cycles
  after a core reset.
* The filter reads ``x[N - 32k - m]`` in cycles 1 to 384, tap
  ``k`` of branch ``m`` in cycle ``1 + 12m + k``.
* A sample is written in any other cycle. The FIFO is popped at most every
  other cycle, and never in the ``frame_start`` cycle, so the window can
  open in the next one.

Samples that arrive during the window wait in the FIFO. At 143.75 core
cycles per sample at most three arrive in 384 cycles, and the FIFO holds
eight. While ``cfg_run`` is low every word is popped and dropped, and the
write pointer stays put.

The writer may run ahead of ``N`` while a frame waits for the end of the
previous schedule. The window reads back to ``N - 383``, so the writer
may lead ``N`` by up to 128 samples (eight frames) before it overwrites a
tap that is still to be read.

Coefficient store
-----------------

=========  ====================  ==========================================
Address    Contents              Access
=========  ====================  ==========================================
t          ``h[t]``, 16 bits     filter read in the window, APB otherwise
=========  ====================  ==========================================

Tap ``t = 32k + m`` is read in the same cycle as its sample. APB gets the
port in every cycle outside the window, with or without frames.

=========  ================================================
Cycle      APB access issued in cycle ``i``
=========  ================================================
i          ``coef_req`` seen, port not used by the filter
i + 1      address cycle of the macro
i + 3      ``coef_ack``, with ``coef_rdata`` for a read
=========  ================================================

A request raised during the window is issued in cycle 385 at the
latest, so it waits at most 384 cycles. A write lands before the next
window. After ``coef_ack`` the unit waits for ``coef_req`` to fall before
it takes the next request, which keeps one access per request.

The ``u_coef`` port registers have no reset. ``coef_block`` clears the
enable register through its D input one cycle before the core registers
are cleared, so an access already at the macro finishes and none starts.
The testbench cuts writes with a core reset at six distances from the
request and finds every other tap intact.

FFT store
---------

==============  ================================  ===========================
Word            Contents                          Use
==============  ================================  ===========================
32h + m         ``{8'b0, re[27:0], im[27:0]}``    element ``m`` of half ``h``
==============  ================================  ===========================

Frame ``f`` is stored and transformed in half ``f mod 2``. The engine
reads the other half, which holds frame ``f - 1``. A bin read of bin
``b`` goes to word ``32(1 - h) + bitrev5(b)``, and the word is on
``bin_re`` and ``bin_im`` in exactly the third cycle after ``bin_rd``.

Port priority in each cycle:

1. A bin read.
2. A sweep write of zero at ``sweep_addr[5:0]``.
3. A pending ``v[m]`` write. One ``v[m]`` is held, and a new one arrives
   every 12 cycles.
4. The next FFT step.

A bin read stalls every FFT step register for its cycle. The two read
words of a butterfly are caught on their own timing, three cycles after
their issue, so a bin read between issue and return cannot replace them.

The FFT runs 80 butterflies in slots of four steps. Butterfly ``j`` is
stage ``j >> 4`` and butterfly ``j mod 16`` of that stage, in the
natural order of ``i0``.

=====  =============================================  ===============
Step   Access                                         Butterfly
=====  =============================================  ===============
0      read ``X[i0]``                                 j
1      write ``a + b`` to ``X[i0]``                   j - 2
2      write the twiddled ``a - b`` to ``X[i0+half]``  j - 3
3      read ``X[i0 + half]``                          j
=====  =============================================  ===============

The lags come from the twiddle pipeline. The difference is held from step
3 of slot ``j + 1``, its four partial products enter the two multipliers
in the four steps of slot ``j + 2``, and the last one leaves the join in
step 2 of slot ``j + 3``. Slot 82 runs to step 2, so the transform takes
``82 x 4 + 3 = 331`` steps.

The lags never read a stale word. Within a stage no two butterflies share
a word. Across stages, the first three butterflies of stage ``s + 1``
read only words 0 to 10, while the last three of stage ``s`` write only
words 13 to 31. A script of the unit testbench replays the whole step
order against the algorithm order. It finds no stale read with these
lags and starts to find them once the sum lag reaches 16 slots.

Time budget
-----------

The FFT of frame ``f`` must be finished before the next ``frame_start``.

* The FFT ends in cycle 721 plus one cycle for each bin read in cycles
  390 to its end. The engine reads 32 bins per schedule, so the end is
  cycle 753 at the latest.
* The first schedule after reset is taken as ended at once, so frame 1
  starts on samples alone. At most eight of its 16 samples can be queued
  when frame 0 starts, and the other eight arrive at the sample rate, so
  frame 1 starts no earlier than ``8 x 143.75 = 1,150`` cycles after
  frame 0. The margin is 397 cycles.
* Every later frame also waits for ``eng_done``, and ``frame_start``
  follows it by at least two cycles. The schedule is planned at 2,200
  cycles. It must not end before cycle 752.

``FRAME_CYCLES`` is the number of cycles from the ``frame_start`` cycle
to the ``eng_done`` cycle (``eng_done`` in cycle 1 counts 1). The first
schedule after reset is not counted, and an ``eng_done`` while no
schedule runs is ignored.

Limits on the engine
--------------------

* ``bin_rd`` must not stay high for 12 cycles in a row while
  branch values arrive (cycles 17 to 390), or a held ``v[m]`` is lost.
* ``eng_done`` must not come before cycle 752.
