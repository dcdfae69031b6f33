Power grid channels and the FFT store supply
============================================

Three bring-up runs on the stand-in top shaped ``flow/pdn.tcl``.

Rails blocked by Metal5
-----------------------

The first grid had Metal5 stripes at a pitch of 30.24 um with offset 7.56,
which is a multiple of the row height. Every stripe lay over a rail, so the
via stacks from the other net's rails up to TopMetal1 were blocked::

   [WARNING PDN-0178] Remaining channel (10.0800, 207.6800) - (2405.2800, 722.2000) on Metal1 for nets: VSS
   [WARNING PDN-0178] Remaining channel (10.0800, 797.3600) - (2405.2800, 1311.8800) on Metal1 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

The offset moved to 9.45 um, half a row off the rails. Four channels were
left, all in halos: the 20 um gaps of the strips and the 38 um west of
``u_fft``::

   [WARNING PDN-0178] Remaining channel (429.1200, 1311.4400) - (444.4800, 1512.2200) on Metal1 for nets: VSS
   [WARNING PDN-0178] Remaining channel (10.0800, 725.5400) - (48.0000, 801.5800) on Metal1 for nets: VDD

No cell may be placed there, so rows shorter than 80 um are now removed
before the grid is built. ``cut_rows -row_min_width 80`` did not remove
them (the rows had already been cut at the macros), so this is done with
``odb::dbRow_destroy``.

FFT store supply
----------------

With the grid built, the placed-design check (``scripts/check_flow.tcl``)
still failed on VDD::

   [WARNING PSM-0039] Unconnected instance u_fft.u_macro/VDDARRAY! at location (442.320um, 738.987um).
   [ERROR PSM-0069] Check connectivity failed on VDD.
   FAIL check_power_grid VDD PSM-0069

The 64x64 macro's ``VDDARRAY!`` segment on Metal4 is only 18.9 um high,
and a VDD stripe every 30.24 um can miss it. The 64x64 macro now has a
grid of its own with a 15.12 um pitch. The same run showed 6,922 supply
pins of repair buffers on no net, which a ``global_connect`` after
detailed placement cured (now in ``flow/place_repair.tcl``).

===============================  ==============  =====================
Item                             Before          After
===============================  ==============  =====================
PDN channels left                10, then 4      0
u_fft VDDARRAY! connected        no              yes
Supply pins on no net            6,922           0
check_power_grid VDD / VSS       fail / pass     pass / pass
===============================  ==============  =====================

The static drop has not been computed. It needs the power of a routed
design and is part of the later sign-off.
