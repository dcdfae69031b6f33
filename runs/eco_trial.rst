Kit-update ECO, trial on run G
==============================

``make eco`` (``flow/eco.tcl``, ``flow/eco_gates.py``, ``mk/eco.mk``) ran
end to end on run G's final database in a work folder of its own, at four
threads. Run G is not the closing database, so these figures show what the
ECO does and where it stands, not the ECO that counts.

Updated kit
-----------

``scripts/kit_update.py`` derives the kit from the installed one. It
writes the Liberty of each corner without the eight banned cells (76 cells
left in each), the dont-use list, a ``setRC.tcl`` and extraction rules with
15% more capacitance on Metal1 to Metal5. It re-reads what it wrote and
fails on a Liberty it cannot read, a banned cell left in, a cell lost or a
capacitance it cannot scale (``tests/kit_update/run.sh``, six bad inputs,
each seen to fail).

Replacement
-----------

Each banned kind is replaced by allowed cells of the same function, chosen
for the fewest changes and checked against the Liberty truth tables
(``flow/eco_gates.py``, which rejected a wrong NAND4 mapping once):

==================  =======================  =========  =======
Banned cell         Replacement              Instances  Changes
==================  =======================  =========  =======
``a22oi_1``         ``and2_1`` + ``a21oi_1``  1,741      5,223
``a221oi_1``        ``a21o_1`` + ``a21oi_1``  278        834
``nand4_1``         ``and3_1`` + ``nand2_1``  152        456
``nor4_1``          ``or3_1`` + ``nor2_1``    96         288
``nor4_2``          ``or3_1`` + ``nor2_2``    27         81
``buf_16``          ``buf_8`` (resize)        26         26
``inv_16``          ``inv_8`` (resize)        6          6
``mux4``            three ``mux2_1``          0          0
==================  =======================  =========  =======

A gate that changes function counts as removed and added, so a two-cell
replacement is three changes. The budget is 12% of 75,420 cells, 9,050.

Timing and electrical
---------------------

Slow corner with the updated extraction at x 1.12, as the route repair
uses:

====================================  =========  ========  ====  ====  =======
Point                                 Setup      Hold      Slew  Cap   Changes
====================================  =========  ========  ====  ====  =======
Frozen database (run G)               -0.401     0.065     36    14    0
After replacement                     -0.301     0.065     27    14    6,914
After repair_design and weak drivers  -0.157     0.084     0     1     6,937
After setup and hold repair           0.119      0.238     0     1     7,424
Routed                                -0.447     0.206     0     6     7,461
====================================  =========  ========  ====  ====  =======

Fast-corner hold went from 0.000 to 0.045 ns routed, under the 0.1 ns
margin. The repair's figures rest on placement estimates for about 10,000
nets without wires, which were 0.57 ns optimistic on setup. The final count
is 5,092 added, 2,300 removed and 69 resized, with 37 antenna diodes.

Routing
-------

The router got 12,118 nets: 10,101 touched by the ECO and 2,017 whose kept
wires have an extension point next to a turn. Such a wire is what stopped
earlier kept-wire routes with DRT-1010. Its cause is that
``extract_parasitics`` rewrites the block's wires as continuous paths and
drops the router's minimum-area patches (1,093,160 paths and 122,841
patches down to 152,492 paths and none). The ECO therefore extracts in
sessions of its own, and reroutes the nets that still carry such a point.
Router violations by pass were 12,496, 4,837, 4,657, 51, 1 and 0, and a
second pass after 37 antenna diodes ended at 0. Detailed routing took
62.5 minutes at four threads.

Counting
--------

``scripts/eco_count.py`` (``make eco-count``) compares an ECO database with
the frozen one. It was seen to fail on a moved macro, a moved pin, two
swapped pins, 2,326 banned instances and 9,150 changes (12.16%), and to
pass on run G against itself (``tests/eco_count/run.sh``).

Not done
--------

* The routed ECO misses setup by 0.447 ns at slow and has 6 capacitance
  pins, so it does not close. Setup repair on estimates stopped at about
  0.11 ns, short of the 0.3 ns margin.
* No ``signoff run`` of ``signoff/vdl2_demod_eco.toml`` on an ECO database.
  Its configuration was read by ``signoff validate`` and by a partial run
  on a copy of run G with the banned cells deleted (frozen 4 of 4 pass).
* The ECO has not run on the closing database of run H.
