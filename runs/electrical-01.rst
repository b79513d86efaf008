electrical-01: slew on the mode pins and the SRAM inputs
========================================================

route-01 had 8 pins over their slew limit at the slow corner, in both modes:

.. code-block:: text

   slew/func/slow_1p08V_125C  8 pins over; worst u_pad_test_mode/p2c 1.537 ns (at most 1.2), u_core.u_history.u_ram0.u_macro/A_DIN[29] 0.6672 ns (at most 0.5952)

Mode pins
---------

Case analysis holds ``test_mode`` and ``scan_en`` constant in both modes, and
repair skips a constant net, so ``test_mode`` still drove 106 pins from its
pad. ``flow/cts.tcl`` now releases both pins for one ``repair_design`` with a
20% margin and holds them again afterwards. The pad nets then drive one
buffer each (``test_mode_pad`` 1 pin, ``scan_en_pad`` 2). No other net is
held constant in either mode. The reset pins are not held in shift mode
either, they are bounded by a maximum delay, so repair sees them already.
``flow/corner_timing.tcl`` counts the slew, capacitance and fanout
violators of both modes at each corner, for the same gap.

SRAM inputs
-----------

The write-data nets of the history banks each reach two macros across a
110 um channel. The first fix, a 20% slew margin in the repair after global
routing and in the routed ECO, made it worse (route-02):

.. code-block:: text

   slew/func/slow_1p08V_125C  12 pins over; worst u_core.u_history.u_ram0.u_macro/A_DIN[23] 0.8996 ns (at most 0.5952)
   capacitance/func/slow_1p08V_125C  1 pins over; worst place14670/X 309.6 fF (at most 300)

On the extracted wires ``repair_design`` found these nets over their limit
and changed nothing, so the placement estimate had hidden them and no later
step fixed them. The ECO now sizes up the driver of each pin over a limit,
and of each SRAM input over 80% of its slow-corner limit, in up to three
rounds (``place14642`` went from ``sg13g2_buf_2`` to ``sg13g2_buf_8``).

======================================  ==========  =========  ========
Item (slow corner)                      route-01    route-02   route-03
======================================  ==========  =========  ========
Pins over the slew limit                8           12         0
Worst pin                               1.537 ns    0.900 ns   -
Pins over the capacitance limit         0           1          0
======================================  ==========  =========  ========

route-02 is commit 74d16b2 and route-03 commit b37de94,
both with their whole sign-off run. The pending row was removed.
