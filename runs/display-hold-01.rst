display-hold-01: designed data delay at the display port
=========================================================

Hold at the display outputs failed in route-01 on 17 of the 18 outputs, at
every corner. Sign-off reported:

.. code-block:: text

   output_hold/func/slow_1p08V_125C  -0.97587 ns (at least 0), u_core.u_display.dsp_data[8]/Q to dsp_data[8]; 17 of 18 endpoints miss
   output_hold/func/typ_1p20V_25C    -0.80954 ns (at least 0), u_core.u_display.dsp_data[8]/Q to dsp_data[8]; 17 of 18 endpoints miss

Cause
-----

``dsp_clk`` leaves through the divider register and ``u_dsp_clk_buf``
(``sg13g2_buf_4``), the data through its register alone, both on the same
core edge, and both drive a 30 mA pad into 10 pF. At the slow corner the
clock pad rises in 4.34 ns (late derate) while the data pad falls in 3.73 ns
(early derate). That 0.6 ns, the clock buffer and the leaf difference of the
tree add up to the -0.98 ns. No placement of the registers can recover it.

The flow did not see the real figure. With three corners in one session,
the generated clock's latency mixes the corners, and the flow read about
-4 ns at the fast corner. Its hold repair chased that figure with buffers in
an earlier attempt and was stopped.

Fix
---

* Each data and valid output now passes five ``sg13g2_dlygate4sd3_1`` and then
  an ``sg13g2_buf_4`` like the clock's (``rtl/display_port.sv``), so that data
  and clock leave through the same output structure. The chain was sized at
  the slow corner and checked at the fast one. Four cells left +0.17 ns at
  the fast corner on placement parasitics, so five were taken.
* The flow's three-corner sessions no longer time display-port hold
  (``flow/common.tcl``), and ``flow/corner_timing.tcl`` times every mode at
  each corner in a session of its own.

Flow against sign-off
---------------------

``flow/corner_timing.tcl`` was run on the database and SPEF files of the
sign-off run of route-01. Its display-port slack agrees with sign-off's to
the picosecond:

======  ===============  ===================  ================  ====================
Corner  Hold, own (ns)   Hold, sign-off (ns)  Setup, own (ns)   Setup, sign-off (ns)
======  ===============  ===================  ================  ====================
slow    -0.976           -0.97587             7.041             7.0413
typ     -0.810           -0.80954             7.819             7.8187
fast    -0.684           -0.6841              8.281             8.2813
======  ===============  ===================  ================  ====================

Result
------

Display-port slack of the routed chip after the fix (route-02, commit
74d16b2, one OpenROAD session a corner on the sign-off SPEF files):

======  ===================  ===================
Corner  Hold (ns)            Setup (ns)
======  ===================  ===================
slow    -0.976 -> +1.69      +7.04 -> +4.73
typ     -0.810 -> +0.84      +7.82 -> +6.33
fast    -0.684 -> +0.42      +8.28 -> +7.19
======  ===================  ===================

The final figures of the released chip are in ``runs/release-1.0.rst``.
