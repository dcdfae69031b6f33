North strip width check
=======================

``flow/floorplan.tcl`` stops the run when the core is narrower than the
north strip (``u_dl``, ``u_bb0`` and ``u_bb1`` with two 20 um gaps,
2,025.6 um). It was made to fail twice on purpose.

* On the bring-up top, whose few cells (160,075 um2) gave a small core at
  the default 50%::

     floorplan: cells 160075 um2 (x 1.20), macros 775928 um2, core 1760.2 x 1103.8 um at 50%
     Error: floorplan.tcl, 157 floorplan: the core is 1760.2 um wide and the north strip needs 2025.6 um

* On the full RTL of the second run, with the target raised from the
  command line (``make floorplan WORK=build/flow/narrow
  CORE_TARGET_UTILIZATION=90``). Synthesis was taken from the stamp and not
  run again::

     floorplan: cells 1064851 um2 (x 1.35), macros 775928 um2, core 1983.8 x 1243.6 um at 90%
     Error: floorplan.tcl, 157 floorplan: the core is 1983.8 um wide and the north strip needs 2025.6 um

At 80% the same netlist gave a core 2,104.3 um wide and passed. The limit
for this netlist is 86.3%.

==============  ===========  ==============  ========
Target          Core width   Strip need      Result
==============  ===========  ==============  ========
50% (run 2)     2,661.6 um   2,025.6 um      pass
80%             2,104.3 um   2,025.6 um      pass
90%             1,983.8 um   2,025.6 um      stopped
==============  ===========  ==============  ========
