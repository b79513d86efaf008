clocks-02: a clock tree for 26 gates
=====================================

Release 1.2 puts 24 new clock gates into the RTL: a unit gate in each data
path unit and one gate for each of the 16 FIFO words. With the two
correlator gates of release 1.1 there are ten gates on ``core_clk`` and 16 on
``adc_clk``, and 4,320 of the 4,916 functional ``core_clk`` sinks sit behind a
gate. This record follows the clock tree script through four versions on the
placement of commit a62ef44 (development build, 8 threads). Every figure is
at the slow corner with placement parasitics, from the script's own rounds
and from ``scripts/clock_latency.tcl`` on the tree database. The extracted
figures of the release are in release-1.2.

First version: the release-1.1 feed
------------------------------------

Release 1.1 fed each gate from the output of its nearest trunk buffer through
two ``sg13g2_buf_4``, and left a gate nearest the last trunk buffer on the
root net. The first version fed those gates from a tap buffer beside the
last trunk buffer instead, with one ``sg13g2_buf_4`` ahead of each gate, and
took the FIFO word gates off the ``adc_clk`` root net onto two taps at the
clock multiplexer. The tree builder then stopped at once:

.. code-block:: text

   [ERROR CTS-0056] Error when finding -clk_nets in DB.

The FIFO words' tree nets carry brackets, which the database escapes
(``u_core.u_adc_fifo.gen_word\[9\].u_cg_word.gclk``), and the Tcl list passed
each such name in braces that the tree builder took as part of the name. The
list is now passed as a plain string. With that fixed, the mean arrivals of
the registers behind each gate were:

=================================  ============  ================
Registers                          Mean (ns)     Against ungated
=================================  ============  ================
ungated ``core_clk``               2.649
``u_cg_history``                   3.088         +0.439
``u_cg_tracker``                   3.005         +0.356
``u_cg_correlator`` (chain)        2.886         +0.237
``u_cg_dc_remove``                 2.413         -0.236
ungated ``adc_clk``                1.441
FIFO words                         2.11 to 2.28  +0.67 to +0.84
=================================  ============  ================

A buffer ahead of a gate can only delay it, so the late gates could not be
mended. The FIFO words were late because the two taps stayed on the
``adc_clk`` root net, which the tree builder buffers, so the taps ended up at
the leaves of the ADC tree.

Second version: earlier taps and balancing in both directions
-------------------------------------------------------------

Each gate now takes a tap beside its nearest trunk buffer, driven from that
buffer's input, one trunk stage earlier, and no buffer ahead of it. After the
tree is built the script compares each gate's mean with the ungated mean in
rounds, adds ``sg13g2_buf_4`` cells ahead of an early gate, and, where a gate
comes late, delays the whole ungated tree with an ``sg13g2_buf_16`` at its
root. The ungated ADC registers get a root buffer of their own behind the
multiplexer, so that the multiplexer output drives only buffers and the taps
stay at it.

The ``core_clk`` gates came to within 0.06 ns of the ungated mean, but the
own check still read a skew of 0.517 ns, all of it among the ungated
registers (2.693 to 3.210 ns). The latest were the display port's free
registers, whose leaf buffer hung on a 600 um wire from a tree buffer near
the core centre:

.. code-block:: text

   clkbuf_leaf_50_core_clk_pad_regs   sg13g2_buf_16  (1856, 956)  arrival 3.125
   clkbuf_4_15_0_core_clk_pad_regs    sg13g2_buf_16  (1230, 934)  arrival 2.590

With most registers behind gates, the ungated tree holds 588 sinks, and the
tree builder's topology for so few, spread over the whole core, left the
display port at the east edge a long branch.

Third version: a branch for the display port
--------------------------------------------

The display port's 25 free registers (the ``dsp_clk`` divider, the read side
of the queue and the pin registers) now take a branch buffer of their own,
fed from a trunk tap like a gate and balanced like one. The rest of the
ungated tree became compact, and its mean fell from 2.64 to 2.28 ns before
balancing. The ``adc_clk`` capture registers were then checked against the
``adc_clk`` mean, which the FIFO words now dominate: the falling-edge
``i_capture`` registers came 0.679 ns after the mean (limit 0.75 ns),
because the capture inverter had been moved behind the new ungated root
buffer and its balancing delays.

Fourth version: the capture inverter at the multiplexer
-------------------------------------------------------

The capture inverter is fed from the multiplexer output again, ahead of the
ungated root buffer, and the root delays leave it alone. This is the version
that the release was built from (commit ac2f0e4).

=======================================  =========  =========  =========  =========
Figure (slow corner, placement)          First      Second     Third      Fourth
=======================================  =========  =========  =========  =========
``core_clk`` skew, own check             -          0.517      0.298      0.298
``core_clk`` insertion delay             -          3.210      2.883      2.883
Gate means against the ungated mean      -0.24 to   -0.06 to   -0.05 to   -0.05 to
                                         +0.44      +0.04      +0.04      +0.04
ADC capture against the ``adc_clk``      -          -          0.679      0.322
mean, worst
Setup WNS after the tree                 -          +0.619     +0.678     +0.678
Hold WNS after the tree (fast)           -          +0.040     +0.040     +0.040
=======================================  =========  =========  =========  =========

The balancing rounds of the fourth version ended in round 5 with no change.
At the fast corner the own check read a skew of 0.295 ns and an insertion
delay of 1.548 ns.

Not checked here
----------------

These figures use placement parasitics. Sign-off's extracted figures, the
port skew of every clock at every corner and sign-off's own
``clock_skew_ns`` are in release-1.2. The display port's port skew was not
measured separately at this stage.
