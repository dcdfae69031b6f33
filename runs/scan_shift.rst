Scan shift simulation
=====================

The block has eight scan chains from ``scan_in[7:0]`` to ``scan_out[7:0]``,
stitched by ``flow/scan_stitch.tcl`` after global placement, with a lockup
latch wherever a chain changes clock. ``tests/scan/run.sh NETLIST`` shifts a
pattern through every chain of a gate-level netlist and passes only if each
chain returns it unchanged after exactly as many cycles as it has flops.

How the check works
-------------------

* The chains are first traced in the netlist, from each ``scan_in`` port
  through ``SCD`` and ``Q`` of the scan flops to a ``scan_out`` port. Repair
  and hold buffers on the way are followed, and lockup latches are counted
  but add no cycle. The trace gives each chain's flop count, and it reports
  scan flops that lie on no chain.
* Verilator then simulates the netlist in shift mode. One 25 MHz clock
  drives ``core_clk``, ``smp_clk`` and ``apb_clk`` in phase, ``scan_en`` and
  ``scan_mode`` are high, and the three reset ports are held asserted, so
  only the synchronizers' bypass releases the internal resets.
* Every chain gets its own random bit stream for three mean chain lengths
  (4,816 cycles). ``scan_out`` is recorded on each falling edge.
* The shift delay of each chain is measured from the recording alone, as the
  delay at which ``scan_out`` repeats the driven stream bit for bit. It must
  equal the traced flop count, and every bit after that delay must match.
* The chains must be balanced: the longest may exceed the shortest by at
  most 5%.

The standard cells are modelled by Yosys from the typical Liberty. The clock
gate ``sg13g2_slgcp_1`` has no function there and has its own latch model in
``tests/scan``. The SRAMs use the kit's behavioural models. They are on no
chain.

Results
-------

Three netlists were checked:

* ``6_final.v`` of the flow, written at 11:18 by the run whose floorplan
  dates from 10:18, just after commit 82e5133 (stamp
  ``finish-6fb0a85577763abe``, file SHA-256 ``1e61d1661ee32133...``). It
  has no fill, decap or antenna cells, because ORFS leaves physical-only
  cells out of it, and it has the split clock gates of ``chan_state`` (79
  gates) and a buffered ``scan_en``.
* ``flow_5_1_grt.v``, written with OpenROAD (``read_db``,
  ``write_verilog``) into ``build/scan`` from a copy of the same run's
  global-route database (10:47).
* ``r1_5_1_grt.v``, written the same way from the global-route database of
  trial R1.

All three pass with the same chains. The output for the final netlist::

   scan trace: 12667 scan flops, 12667 on chains, 0 flops without scan
   chain 0: 1583 flops, 1 lockup latch, shifts in 1583 cycles, 3233 of 3233 bits unchanged  PASS
   chain 1: 1583 flops, 0 lockup latches, shifts in 1583 cycles, 3233 of 3233 bits unchanged  PASS
   chain 2: 1583 flops, 0 lockup latches, shifts in 1583 cycles, 3233 of 3233 bits unchanged  PASS
   chain 3: 1583 flops, 0 lockup latches, shifts in 1583 cycles, 3233 of 3233 bits unchanged  PASS
   chain 4: 1583 flops, 2 lockup latches, shifts in 1583 cycles, 3233 of 3233 bits unchanged  PASS
   chain 5: 1584 flops, 0 lockup latches, shifts in 1584 cycles, 3232 of 3232 bits unchanged  PASS
   chain 6: 1584 flops, 0 lockup latches, shifts in 1584 cycles, 3232 of 3232 bits unchanged  PASS
   chain 7: 1584 flops, 0 lockup latches, shifts in 1584 cycles, 3232 of 3232 bits unchanged  PASS
   balance: 1583 to 1584 flops, spread 0.06% (limit 5%)  PASS
   coverage: 12667 of 12667 scan flops on a chain, 0 flops without scan  PASS
   SCAN PASS
   run time 68 s, 4816 shift cycles, netlist build/flow/results/ihp-sg13g2/vdl2_demod/base/6_final.v

The three lockup latches are where the stitch order changes clock: chain 0
from ``smp_clk`` to ``core_clk``, chain 4 into and out of ``apb_clk``.

===================  =========  ========  ============  =========
Netlist              Flops      Latches   Spread        Run time
===================  =========  ========  ============  =========
``6_final.v``        12,667     3         0.06%         68 s
``flow_5_1_grt.v``   12,667     3         0.06%         122 s
``r1_5_1_grt.v``     12,667     3         0.06%         85 s
===================  =========  ========  ============  =========

The run time is 68 to 122 s on this machine with four threads, nearly all of
it the Verilator build. The simulation itself takes under a second.

Bad inputs
----------

``tests/scan/break_chain.py`` writes a copy of a netlist with one fault in a
chain, picked by chain and flop position. Three were made from the trial
netlist and the check run on each::

   python3 tests/scan/break_chain.py build/scan/r1_5_1_grt.v build/scan/bad_swap.v swap 3 400 1200
   python3 tests/scan/break_chain.py build/scan/r1_5_1_grt.v build/scan/bad_cut.v cut 5 700
   python3 tests/scan/break_chain.py build/scan/r1_5_1_grt.v build/scan/bad_enable.v enable 6 900
   tests/scan/run.sh build/scan/bad_swap.v

Swapping the ``SCD`` nets of flops 400 and 1200 of chain 3 shortens the
chain to 783 flops and closes the other 800 into a ring. The short chain
still shifts correctly, so the balance and coverage lines catch it::

   chain 3: 783 flops, 0 lockup latches, shifts in 783 cycles, 4033 of 4033 bits unchanged  PASS
   balance: 783 to 1584 flops, spread 102.30% (limit 5%)  FAIL
   coverage: 11867 of 12667 scan flops on a chain, 0 flops without scan  FAIL
   SCAN FAIL

Tying ``SCD`` of flop 700 of chain 5 low breaks the chain in the trace and in
the simulation::

   chain 5: 700 flops, 0 lockup latches, no shift delay matches, 2035 of 4116 bits unchanged  FAIL
     trace: 0 scan loads after 700 flops (net \u_demod_dp.frac[7])
     2081 bits wrong at 700 cycles
   SCAN FAIL

Tying ``SCE`` of flop 900 of chain 6 low leaves the trace intact, and only
the simulation sees it, because that flop now loads its functional input::

   chain 6: 1584 flops, 0 lockup latches, no shift delay matches, 1598 of 3232 bits unchanged  FAIL
     1634 bits wrong at 1584 cycles
   SCAN FAIL

All three exit with status 1. A missing netlist also fails
(``SCAN FAIL: build/scan/none.v not found``).

==============  ========  ========  ========  ========
Input           Chains    Balance   Coverage  Result
==============  ========  ========  ========  ========
trial netlist   8 pass    pass      pass      pass
swap            8 pass    fail      fail      fail
cut             7 pass    fail      fail      fail
enable          7 pass    pass      pass      fail
==============  ========  ========  ========  ========

Not checked
-----------

* The final netlist was checked once, on the run above. The command is
  ``tests/scan/run.sh build/flow/results/ihp-sg13g2/vdl2_demod/base/6_final.v``,
  which works in ``build/scan/6_final``. A later flow run needs it again.
* The simulation has no delays, so hold and setup of the shift paths and the
  lockup latches' timing are left to STA in mode shift.
* Verilator is two-state, so an unknown value shows as 0 or 1. A chain cut
  to an undriven or constant net still fails, as the cut case shows.
* Capture cycles (``scan_en`` low) and the SRAMs are not simulated.
