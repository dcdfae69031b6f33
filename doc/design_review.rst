Design review
=============

These are the faults found in the plan before design work, each worked
through as a concrete failing case (R-01 to R-19), and those found on a
second reading of the plan against the requirements (S-1 to S-6) and
those of the spare cells and the metal-only change (M-1 to M-8). Each
row gives the failing case, the fix now in the specification (or the
reason for none) and the test or run that covers it. The state column
says whether that test has been run on the design and passed, and
names the run.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 20 10

   * - ID
     - Failing case
     - Fix
     - Covered by
     - State
   * - R-01
     - 32 state entries of about 190 bits read through a 32-to-1
       multiplexer map to about 1,900 four-input muxes, each costing
       four changes in the kit update: about 7,600 changes against a
       budget of 3,840.
     - The channel state is a ring that advances one entry per slot,
       with no read multiplexer. The frozen netlist is budgeted at 600
       banned instances.
     - ``make banned`` after every synthesis, figure in runs/
     - open: 2,453 at synthesis (runs D, F and H to L), 2,328 in run
       J's final database, 2,332 in run L's. The kit-update ECO on run J
       (JE2) replaced all of them with 7,564 changes of the 9,613
       allowed (9.44%, counted by ``make eco-count``), and the ECO on
       run L (LE) with 7,114 of the 8,431 allowed (10.12%), so the
       budget that decides holds in both releases
   * - R-02
     - A 25-stage multiplier path closed at zero slack loses 0.13 to
       0.27 ns with 15% more wire capacitance.
     - The frozen design closes with 0.3 ns setup slack (0.5 ns on the
       long crossings), and the frozen database is timed with the
       updated RC from the first routed run.
     - timing with the updated RC, in runs/
     - open: the closing run J passes setup at sign-off with the
       original RC (+0.258 ns at slow), short of the 0.3 ns margin.
       ``scripts/check_update_timing.tcl`` on run J's final database with
       the updated rules and sign-off's corner scale gives setup -0.312 ns
       (TNS -4.797 ns) at slow, hold +0.129 ns at slow and +0.072 ns at
       fast. The first ECO on run J (JE) ended routed at -0.136 ns
       setup at slow with the updated rules, on two endpoints whose
       launching clock arrives 0.70 ns after the capturing one and
       whose last gate, an xnor2_1 or xor2_1, drove a long wire to the
       register. The second (JE2), whose route repair buffers such
       outputs and every long net that has lost its wire, ends routed
       at +0.159 ns at slow, hold +0.163 ns at slow and +0.095 ns at
       fast (``runs/eco_3.rst``), so the kit update closes without the
       margin; the margin itself stays unmet on the frozen design of
       release 1.0. Release 1.1's frozen database (run L, top-down
       clock tree, ``runs/pass_7.rst``) holds +0.327 ns at slow (the
       worst-path report of ``make worst-paths``; sign-off +0.327 ns at slow, hold +0.082 ns at fast), and
       with the updated rules -0.333 ns (TNS -1.054 ns, own check); its
       ECO (LE, ``runs/eco_4.rst``) ends routed at +0.235 ns at slow,
       hold +0.248 ns at slow and +0.097 ns at fast (own extraction).
       In release 1.1 the frozen design holds the margin and the kit
       update closes on it
   * - R-03
     - With 40 um halos on every side the north strip needs 2,146 um,
       more than a 1.6:1 core at 50% gives below 0.663 mm2 of cells.
     - 20 um between macros of a strip, halo on the channel side only,
       2,026 um needed. The floorplan script derives the minimum and
       stops if the outline is narrower.
     - floorplan width check, seen to fail on a narrow outline
     - passed (every floorplan of runs A to J; the fixed core of runs H
       to J is 2,693.28 um wide against 2,025.6 um needed), and seen to stop an
       outline 1,984 um wide
   * - R-04
     - After one completed APB write both toggles are 1. A core reset
       alone clears the acknowledge, and the core repeats the write.
     - Four-phase return-to-zero handshake, reset-status
       synchronizers that reset to the in-reset value, PSLVERR while
       the core is in reset, acknowledge held low while the APB side is
       in reset.
     - bench runs ``resets`` and ``reset_all``
     - passed (bench runs in run D's sign-off)
   * - R-05
     - Pointers both at 5, a sample-side reset alone clears the write
       pointer, and the core reads 11 stale words.
     - The FIFO resets as one unit, each side clears its own pointer
       only when the other has stopped, and the core then ends bursts
       and re-arms channels.
     - bench runs ``resets`` and ``reset_all``
     - passed (bench runs in run D's sign-off)
   * - R-06
     - After reset the first frames read unwritten FFT and buffer
       words, so control outputs go unknown, and a burst on air across
       a core reset is stitched into one.
     - A 512-cycle clear sweep of buffers, delay line and FFT store
       after a core reset. A channel arms only after 77 fresh samples.
       A disable ends the burst and clears the state.
     - four-state reset simulation, bench runs ``resets`` and
       ``enable``
     - passed (bench runs in run D's sign-off), except a channel enabled in mid-burst, which no run has yet
   * - R-07
     - With no samples arriving no frame starts, so a coefficient write
       that waits for a frame slot holds PREADY low for ever.
     - APB reaches the coefficient store in every cycle in which the
       filter does not read it, frames or not.
     - bench run ``apb``
     - passed (run D's sign-off)
   * - R-08
     - ``|C|^2`` grows with the fourth power of the amplitude and the
       window energy with the square, so one threshold fires on noise
       20 dB higher and misses a burst 20 dB lower.
     - Level-free test ``|C|^2 >= T Ea Eb``, as a 16-bit ratio.
     - bench run ``levels``
     - passed (bench runs in run D's sign-off)

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 20 10

   * - ID
     - Failing case
     - Fix
     - Covered by
     - State
   * - R-09
     - The correlator term was lagged one sample and needed 32 reads.
     - Symbol-spaced products at ``p[k] = round(4.762 k)``, 17 reads.
     - bench runs against the reference model
     - passed (bench runs in run D's sign-off)
   * - R-10
     - ``u_fft`` overlapped the convergence of the buffer buses.
     - Placed at mid-height, 40 to 825 um from the west core edge, with
       the logic east of it.
     - floorplan check in CI
     - passed (CI of the last landing)
   * - R-11
     - A clock pin in the middle of the north edge sat over ``u_bb0``.
     - The pin is placed in the gap between ``u_bb0`` and ``u_bb1``.
     - pin-side check in CI
     - passed (CI of the last landing)
   * - R-12
     - An early peak on a noise ripple is taken, and a following burst
       merges into the current one.
     - The peak test stays armed during a burst against a higher
       re-sync threshold.
     - bench run ``resync``
     - passed (bench runs in run D's sign-off)
   * - R-13
     - The last flag trails the last real symbol by up to four symbols.
     - Not fixed. Holding four symbols per channel costs about 4,000
       flops, and the next stage reads the length from the header. The
       specification states it.
     - bench run ``trailing``
     - passed (bench runs in run D's sign-off)
   * - R-14
     - Gray pointer bits with a one-period bound can skew past a read.
     - Pointer bits bounded to 4.3 ns, and the core reads at most every
       other cycle.
     - early sign-off of the constraints, RTL assertion on read spacing
     - passed (early sign-off)
   * - R-15
     - An overflow pulse is missed across clocks.
     - Overflow travels as a marker bit in the FIFO, sticky flag in the
       core.
     - bench run ``overflow``
     - passed (bench runs in run D's sign-off)
   * - R-16
     - Drops under long backpressure lose first and last flags and merge
       bursts.
     - After one dropped word the rest of that burst is dropped.
     - bench run ``backpressure``
     - passed (bench runs in run D's sign-off)
   * - R-17
     - Candidate angles change the Doppler of a running burst.
     - The Doppler word is copied into the NCO at the rewind and held.
     - bench run ``resync`` (Doppler constant within a burst)
     - passed (bench runs in run D's sign-off)
   * - R-18
     - FRAME_CYCLES either failed on the clock ratio or measured
       nothing.
     - Counted from frame start to the last slot access, with a sticky
       overrun flag.
     - bench run ``workload``
     - passed (bench runs in run D's sign-off), 2,172 cycles
   * - R-19
     - The rewind bound was counted from the frame of the peak, which
       cannot be known then.
     - Counted from the confirming slot, the earliest cycle at which
       the peak is known. The specification says so.
     - RTL assertion on the rewind path, in every bench run
     - passed, 4 cycles (bench runs in run D's sign-off)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 20 10

   * - ID
     - Failing case
     - Fix
     - Covered by
     - State
   * - S-1
     - A noise ripple starts a burst with a random Doppler word. A real
       burst then passes the re-sync threshold, but no candidate angle
       was computed during the burst, so the new burst keeps the
       ripple's word and decodes wrongly.
     - Candidate angles are computed in every candidate frame, in a
       field of their own, and copied into the NCO at every confirmed
       peak, a re-sync too.
     - bench run ``resync`` (second burst with a different Doppler)
     - passed (bench runs in run D's sign-off)
   * - S-2
     - With a fixed truncation to 18 bits, a clean burst of amplitude
       100 gives zero energies and a zero metric, so it is never
       confirmed, and a slightly stronger one gives false peaks.
     - One normalization shift, set by the larger energy, for ``C``,
       ``Ea`` and ``Eb``, and a zero energy gives no candidate.
     - bench run ``levels`` (burst of amplitude 100)
     - passed (bench runs in run D's sign-off)
   * - S-3
     - With no timing loop the strobe drifts 0.3 symbol over 6,000
       symbols at 50 ppm, and the end of a long burst decodes wrongly.
     - A Gardner timing detector steers each channel's symbol phase.
     - bench run ``timing`` (3,000 ppm over 100 symbols), model check
       of 6,000 symbols at 50 ppm
     - passed (bench runs in run D's sign-off)
   * - S-4
     - An asynchronous core reset during an APB coefficient write can
       reach the macro with write high and a partly cleared address,
       and overwrite another coefficient.
     - The core reset is asserted synchronously. Its first stage blocks
       the coefficient store's enable through a timed path, and the
       core registers clear one cycle later.
     - static timing of the reset paths, bench run ``resets``
     - bench passed; recovery and removal met in both modes at every
       corner in the sign-off of runs A and D, whose setup and hold
       still fail
   * - S-5
     - A sample-side reset clears the core-side FIFO pointer
       asynchronously, so core registers sample the empty flag with
       setup or hold violated.
     - No register is cleared by another domain's reset. Each side
       clears its own pointer synchronously once the other has stopped.
     - bench runs ``resets`` and ``reset_all``, crossing check
     - passed (bench runs in run D's sign-off), crossing check passed on run D's final netlist
   * - S-6
     - A channel disabled and re-enabled between two of its slots
       never sees the disable, so its burst continues.
     - A per-channel pending-clear bit, set by the disable and cleared
       by the channel's next slot, which ends the burst and clears the
       state.
     - bench run ``enable``
     - passed (bench runs in run D's sign-off)

Spare cells and metal-only change
---------------------------------

These were found by working concrete cases through the intended spare
cells and metal-only change against the design of release 1.2. None of
the covering runs has been made yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 20 10

   * - ID
     - Failing case
     - Fix
     - Covered by
     - State
   * - M-1
     - About 200 spare scan flops on no chain fail the scan trace. A new
       register put into a chain between two ``apb_clk`` flops needs
       lockup latches (about 1.4 ns of hold in shift mode at slow), and
       one put after a synchronizer's first stage breaks the
       synchronizer.
     - The scan trace counts the spares apart. A new register goes
       between two ``core_clk`` flops of a chain, neither of them a
       synchronizer's first stage.
     - scan check and shift-mode timing on the base and on the
       metal-only database
     - not run yet
   * - M-2
     - The leaf nearest a cluster drives eight sinks, so a ninth breaks
       the fanout limit of 8. The reset and ``scan_en`` networks are
       buffered to eight loads as well.
     - The spare flop's reset and scan enable are on their networks in
       the base. The leaf keeps a free clock sink for the flop.
     - own clock check and sign-off's electrical checks on both
       databases
     - not run yet
   * - M-3
     - A base-layer comparison of our own would duplicate sign-off, and
       it would read a renamed spare as a removed cell.
     - The ``[frozen]`` table of the sign-off configuration for the
       metal-only database holds ``base_layers``, ``placement``,
       ``ports``, ``pins``, ``pin_order`` and ``outline``. Spares keep
       their names.
     - sign-off on the metal-only database
     - not run yet
   * - M-4
     - A change adds ``STATUS`` bit 2 for dropped words. With
       ``sym_ready`` low, ``DROP_COUNT`` reaches 65535 in about 0.2 s and
       stops, so a bit set by the counter stays clear once software has
       cleared it, while words are still dropped.
     - Bit 2 is set by the drop term, not by the counter.
     - bench check with ``DROP_COUNT`` at 65535
     - not run yet
   * - M-5
     - A wire to a spare (about 100 um) and a new signal across the core
       (about 2.8 mm) exceed the antenna ratio of 200, and a metal-only
       change cannot add a diode.
     - Every cluster holds a diode with its pin open. Layer changes.
     - sign-off's antenna check on the metal-only database
     - not run yet
   * - M-6
     - A 120 um pitch takes 3.2% of the cell area.
     - The pitch is set by the share of 2 to 3% and the distance of
       100 um ("Floorplan and clocking", Spare cells).
     - spare figures in the base's run records
     - not run yet
   * - M-7
     - A revision bit moved to 1 has no tie-high near it, and tie repair
       can merge tie cells.
     - A tie-low and a tie-high for each bit, kept and left alone by tie
       repair.
     - equivalence and the bench's ``ID`` check on the metal-only
       database
     - not run yet
   * - M-8
     - The new signal across the core is about 1.4 pF at slow, over the
       0.3 pF that a drive-1 spare may drive.
     - The new register sits at one end, and spare buffers serve as
       repeaters.
     - sign-off's setup and electrical checks on the metal-only database
     - not run yet
