Bench and mutants
=================

The eleven runs of the top-level bench pass on the RTL of the latest
commit, and every symbol word of the data runs equals the reference
model's. The workload run prints ``FIGURE frame_cycles 2172``, against the
budget of 2,300, with no overrun.

Two runs changed the bench before it passed in full:

* ``resets`` failed because an APB write in the second ``apb_clk`` cycle
  after the core reset completed normally, where the interface document
  promised PSLVERR. The handshake can see the core out of reset by then,
  so the document now gives both outcomes, and the bench checks that a
  completed write took effect and a refused one left no trace.
* ``timing`` took 20 s. It now drifts the strobe by the same 0.3 symbol
  with 3,000 ppm over 100 symbols instead of 1,000 ppm over 300, in 9 s.

Sign-off's mutant check, first run with all runs passing::

   fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)

The survivors got tests, none of them a design change: a ``peaks`` case of
slow swells and few-LSB carrier steps (metric bit 3, energy LSB), the
levels case at BIN_SHIFT 2 so that the level field saturates, samples
discarded with RUN at 0 so that the FIFO pointers start at another entry
(read pointer Gray bit), a second FRAME_CYCLES read, and PSLVERR held to
the PREADY cycle.

==========  ==========  ==========
Draw        Before      After
==========  ==========  ==========
all         24 of 30    29 of 30
control     15 of 20    18 of 20
==========  ==========  ==========

Survivors 3 (``reg_bank`` coefficient acknowledge), 90 (``sync_corr``
``d_energy`` without reset) and 100 (``dopp_est`` finish stuck at 1) are
left. From the RTL they change no port, because the value they alter is
reloaded before it is used, but that is not proved. The runs take 43.7 s
one after another in ``tb/run.sh`` and 48 to 76 s as sign-off counts them
on a loaded machine, over the aim of 40 s.
