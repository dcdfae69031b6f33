Bench coverage
==============

Sign-off's coverage check counts the lines and branches of the RTL that the
bench runs reach, with every instance of a module counted once. Before any
change, the eleven runs already passed the check by a wide margin::

   signoff run signoff/vdl2_demod.toml --only coverage --out build/cov/signoff_coverage_before
   PASS  coverage     3 of 3 items passed, 47 s
   lines     99.582 % (at least 90), 1192 of 1197 covered
   branches  98.515 % (at least 90), 597 of 606 covered

Nine points were missed. Each was read in the RTL and sorted into points
that some input reaches and points that no input reaches.

Reachable points
----------------

* ``sync_corr`` ``sat19``, both arms. The specification (Demodulation)
  says that the rounding of the 45-degree rotations can lift a part of
  ``C`` above ``E``.
  A search of the model's correlator for 17-sample windows that do it found two. One
  has an energy of 2^29 - 52 and a real part of 2^29 + 53 (the factor
  46341 rounds up), and the other has an energy of 31 and a real part of
  -33 (the floor of negative values).
* ``reg_bank`` line 118, a held coefficient access that finishes while the
  APB side is in reset. No run reset the APB side during a coefficient
  access.
* ``demod_dp`` ``fi`` saturation. Data decisions bound the phase error to
  an eighth of a turn, so ``fi`` can grow by at most 63 a symbol. Reaching
  32,767 takes about 390 data symbols with the error on one side, about
  1,900 frames or some 28 s of bench time. It is left uncovered.

Three additions to the bench target these points.

* A new ``saturation`` run and case. The case loads a prototype with a
  single tap of 1024 at BIN_SHIFT 0, so input sample ``16f + 15`` becomes
  channel sample ``f`` of every even channel, and the odd channels see it
  negated in odd frames. The high window is placed for the even channels
  and the low one, three frames later, for the odd channels. With both
  thresholds at 0xFFFF every channel sends one burst of two words. Every
  word is compared with the model. A rule also holds the Doppler field to
  0 on the even channels and to -1724 (half a turn) on the odd channels.
* In the ``apb`` run, three rounds of back-to-back transfers, with the
  setup phase right after the PREADY cycle, mixing register and
  coefficient writes and reads. Every read is checked against the writes
  before it and every transfer against the wait-state bound.
* In the ``apb`` run, an APB reset 45 core cycles into a coefficient write
  that waits for the filter window, done twice. After the release and 64
  core cycles, ID is read and then the coefficient, which must hold the
  new value.

Unreachable points
------------------

These four are excluded in ``signoff/coverage.toml``, each with its reason.

========  ====================================  ==========================================
Module    Point                                 Why no input reaches it
========  ====================================  ==========================================
apb_if    ``else`` of ``~ack_seen`` in IDLE     the acknowledge is seen low before the
                                                next access phase at the specified clocks
demod_dp  ``rewind_age`` at 15                  peak test and rewind read sit at fixed
                                                slot phases, four cycles apart
frame_seq ``cycle_count`` at 65,535             the counter runs only while a schedule
                                                of 2,172 cycles is busy
smp_if    write side stopped, read side         ``rd_ready`` falls in the same edge as
          running                               ``rd_stopped`` rises, and the
                                                synchronizer resets to stopped
========  ====================================  ==========================================

The ``apb_if`` point is unreachable only at the clock periods of the
specification. The back-to-back transfers, the tightest case, leave it
unreached.

Result
------

The ``apb`` run now fails, and the failure is in the RTL::

   tb/run.sh +test=apb
   BENCH FAIL 1412651.8 ns: APB access to 0x000 took 100 wait states, bound 7
   BENCH FAIL 1412651.8 ns: ID read first after an APB reset that cut a held coefficient write reads 0x00002384, expected 0x56440200
   BENCH FAIL 1436391.8 ns: APB access to 0x000 took 101 wait states, bound 7
   BENCH FAIL 1436391.8 ns: ID read first after an APB reset that cut a held coefficient write reads 0x00002384, expected 0x56440200

The APB reset lasted 160 ns, far less than the rest of the filter window.
``reg_bank`` samples ``apb_active`` only when ``coef_ack`` arrives. By then
the APB side is back, so the cut write is acknowledged. The next transfer
(the ID read, 28 APB cycles after the release, where the interface
allows 8 in "Interface of vdl2_demod", Clocks and resets) takes that acknowledge as its own and returns the read
data register, which still holds the last coefficient read. The ID read is
never executed. A write in its place would be acknowledged and lost. The
interface ("APB-side reset alone") says that the core completes such an
access without an acknowledge and repeats no transfer from before the
reset. The run stays in
the bench as it is, and the RTL is unchanged.

Because a run fails, sign-off's coverage check stops before it counts. The
figures were therefore measured once on a copy of the bench that waits 3,000
core cycles instead of 64 after the release, so that the held write is over
before the next transfer. The committed bench keeps the failing check.

==========  =================  =================================
Figure      Before (11 runs)   After (12 runs, waiting variant)
==========  =================  =================================
Lines       99.582 % (1192 of  99.916 % (1187 of 1188)
            1197)
Branches    98.515 % (597 of   99.498 % (595 of 598)
            606)
==========  =================  =================================

Still uncovered in the variant:

* ``demod_dp`` lines 354 and 355, the saturation of ``fi`` (see above).
* ``reg_bank`` line 118, the ``ST_IDLE`` arm. The variant's 160 ns reset
  ends before ``coef_ack``, which is exactly the faulty case. An APB reset
  that outlasts the window would reach this arm, but none was added.

Checks seen to fail
-------------------

The ``saturation`` comparison was run once against expected words from a
model in which ``sat19`` wraps instead of saturating, placed for that run
only as ``tests/cases/saturation_wrap``::

   build/cov/tb_final/obj/bench +test=saturation +case=saturation_wrap +period_ns=8.695
   BENCH FAIL 3637284.6 ns: saturation: word 0 is 05800000 (ch 0 tribit 5 first 1 last 0 doppler 0 level 0), expected 05a51000 (ch 0 tribit 5 first 1 last 0 doppler -1724 level 0)
   BENCH FAIL 3637284.6 ns: saturation: 64 words differ
   BENCH FAIL saturation: 7 errors

The new APB checks fail on the RTL itself, as shown above.

Bench time
----------

Both timings below were taken in ``tb/run.sh`` while another flow run kept
the machine loaded (load average 5 to 9), so they are not exact.

=====================  ===========  ==========
Run                    Before       After
=====================  ===========  ==========
apb                    1.2 s        1.6 s
saturation             none         2.5 s
all, one after another 58.2 s       67.6 s
=====================  ===========  ==========

Sign-off's bench check counted 89 s for all twelve runs under the same
load. The additions cost about 3 s, and the bench stays over the aim of
40 s.

Not run
-------

* Sign-off's bench and mutant checks cannot pass while ``apb`` fails.
  Both were run on the bench as committed with this record. ``--only bench``
  passed 16 of 17 items and failed ``run/test=apb``. ``--only mutants``
  stopped before drawing a mutant, and its own build of the RTL as Yosys
  reads it shows the same fault::

     ERROR mutants      0 of 1 items passed, 75 s
     error run: with no mutant on, run test=apb of vdl2_demod_tb does not pass on the RTL as Yosys reads it: BENCH FAIL 1412651.8 ns: APB access to 0x000 took 100 wait states, bound 7

  The mutant score of the new runs is therefore not known.
* The ``fi`` saturation has no test.
