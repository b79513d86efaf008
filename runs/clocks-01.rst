clocks-01: ADC capture clocks, clock-pin slew and the three skew figures
=======================================================================

route-01 failed two clock items of the sign-off run:

.. code-block:: text

   port_skew/func/slow_1p08V_125C/adc_clk  1.0472 ns (at most 0.75), u_core.u_adc_capture.i_capture[1]/CLK at 2.389, mean 1.342; 14 of 28 port registers over
   slew/func/typ_1p20V_25C                 215.41 ps (at most 150), u_core.u_history.u_ram2.read_data[2]/CLK; 3 of 5913 pins over

ADC capture registers
---------------------

The tree builder hung ``u_adc_clk_inv`` on a leaf of the rising-edge
``adc_clk`` tree. The falling-edge registers therefore saw the pad's slow
fall (0.84 ns against a 0.15 ns rise at the slow corner), the whole rising
tree of five levels, the inverter and a tree of their own. ``flow/cts.tcl``
now moves the inverter onto the net that the clock multiplexer drives, the
root of the rising tree, so that both edges pass the pad, the multiplexer
and a tree of similar depth. The pad's rise and fall still differ, which is
what is left of the offset.

Arrivals of the 28 capture registers (ns, from the ``adc_clk`` port) in the
sign-off run of route-03, against the mean over all 541 ``adc_clk``
registers. Each group is within 17 ps, so a range stands for it.

======  ===================  ===================  ======  ===============
Corner  i_capture (falling)  q_capture (rising)   Mean    Worst off mean
======  ===================  ===================  ======  ===============
slow    1.775 to 1.779       1.262 to 1.273       1.282   0.497 (0.75)
typ     1.119 to 1.123       0.799 to 0.809       0.814   0.309 (0.75)
fast    0.727 to 0.730       0.526 to 0.535       0.537   0.193 (0.75)
======  ===================  ===================  ======  ===============

Each register, as sign-off reports its arrival (``i`` is ``i_capture``,
``q`` is ``q_capture``):

===  ======  ======  ======  ======  ======  ======
Bit  i slow  q slow  i typ   q typ   i fast  q fast
===  ======  ======  ======  ======  ======  ======
0    1.778   1.273   1.122   0.809   0.730   0.535
1    1.778   1.273   1.122   0.809   0.730   0.535
2    1.778   1.273   1.122   0.809   0.730   0.535
3    1.778   1.273   1.122   0.809   0.730   0.535
4    1.776   1.270   1.120   0.806   0.728   0.533
5    1.775   1.265   1.119   0.802   0.727   0.529
6    1.775   1.267   1.119   0.804   0.727   0.531
7    1.775   1.266   1.119   0.805   0.727   0.532
8    1.777   1.265   1.121   0.802   0.728   0.529
9    1.778   1.262   1.122   0.799   0.729   0.526
10   1.778   1.273   1.122   0.809   0.730   0.535
11   1.779   1.269   1.123   0.806   0.730   0.533
12   1.779   1.269   1.123   0.806   0.730   0.533
13   1.779   1.270   1.123   0.806   0.730   0.533
===  ======  ======  ======  ======  ======  ======

Clock-pin slew
--------------

Sink clustering left a few registers on nets that also drive the next level
of buffers, through the long wire of that branch. Three such SRAM read
registers had 215 ps at typical. ``flow/cts.tcl`` now gives every group of
registers on a branch net a leaf buffer (``sg13g2_buf_8``) at its centre, 33
of them on route-03, and places each SRAM's clock buffer beside the driver of
its parent net, so that the long wire to the macro is the buffer's own. The
worst clock pin at typical in route-03 is an SRAM clock pin,
``u_core.u_history.u_ram2.u_macro/A_CLK`` at 128 ps.

A leaf buffer first had the same name as its net, and 33 clock nets then read
back from SPEF without parasitics (the flow's per-corner timing and the
sign-off netlist both refused it). The buffers are now named ``..._leaf_buffer_N``.

Skew figures
------------

Three figures were quoted for the same tree and disagreed. Each measures
something else:

===================  ==========================================  =========
Figure               What it measures                            route-01
===================  ==========================================  =========
clock-latency (own)  func mode, every core_clk sink (2,096 ungated, 0.400 ns
                     2,797 gated, 8 SRAM clock pins), one derate
                     for both ends, slow corner
flow report          latest late arrival less earliest early     0.643 ns
                     arrival, so the 5% derates count as skew
sign-off             largest spread of any clock in any mode,    1.326 ns
``clock_skew_ns``    midpoint of early and late arrival
===================  ==========================================  =========

The sign-off figure was traced to shift mode at the slow corner, between
``u_core.u_adc_capture.i_capture[1]/CLK`` (3.341 ns, reached from the falling
edge of ``core_clk`` through the ADC multiplexer, the tree and the inverter)
and ``u_core.u_ring.holding_bist_start/CLK`` (2.014 ns, on the short ring
tree). In the function these registers are on ``adc_clk`` and ``ring_clk``,
which are asynchronous to each other, and in shift they sit in different
chains with no path between them, so it is not a ``core_clk`` miss. The same
measure over the functional ``core_clk`` sinks alone gives 0.381, 0.284 and
0.240 ns at the slow, typical and fast corners. The plan's section Clock skew
now defines the target, and the flow's report calls its figure a spread.
