SRAM Liberty at global placement
================================

The first global placement of the bring-up top (the seven SRAM wrappers
with a little logic, before the units existed) stopped in timing-driven
placement::

   [ERROR RSZ-0169] Max cap for driver u_fft.u_macro/A_DOUT[9] of type
   RM_IHPSG13_1P_64x64_c2_bm_bist is unreasonably small 0.000pF. Min buffer
   or inverter input cap is 0.001pF

Cause
-----

The flow took the 512x64 and 64x64 views from the ORFS platform and the
512x32 and 512x16 views from the PDK, where alone they exist. The
platform's Liberty of the first two gives the output pins
``max_capacitance : "6.4e-14"``, a value in farads in a library whose unit
is the picofarad. The PDK's copy of the same file gives ``0.064``, and the
LEFs of the two sources are identical.

Fix
---

Every SRAM view (LEF, GDS and the three Liberty corners) now comes from
``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram``. The sign-off configuration
names the PDK views of the two affected macros under ``[[macro]]``, because
sign-off would otherwise look in the platform first.

==========================  ===================  ===============
Item                        Before               After
==========================  ===================  ===============
A_DOUT max_capacitance      6.4e-14 pF           0.064 pF
Global placement            stopped (RSZ-0169)   completed
==========================  ===================  ===============

Not checked: whether the two GDS files (which differ between platform and
PDK) match their LEFs. That belongs to the layout sign-off.
