release-1.0: the released chip and its whole sign-off
=====================================================

The chip was built and signed off from a fresh clone of commit 83c09fe, with
an empty build folder, at 8 threads:

.. code-block:: text

   git clone /work/main release && cd release
   make signoff SIGNOFF_FLAGS="--record --release" NUM_THREADS=8

``make signoff`` built the GDS in 34 minutes (01:18 to 01:52, synthesis to
fill). Its sign-off step then stopped at once, because sign-off writes the
record and applies the release bars only in runs of their own:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The remaining steps of the target were stopped and run by hand in the same
clone on the same build, in the order of the target: the whole sign-off with
``--record`` (44 minutes), the BIST and idle power runs beside it, the own
checks, the scan flush and four-state simulation of the final netlist, the
views, the per-corner timing, the pinout and the power report. The Makefile
now has ``signoff-release`` for the release bars, and the release bars were
applied in a run of their own on the same build, from the checkout whose
commit holds ``runs/signoff.csv`` (below). The commits after 83c09fe change
the Makefile, the views script and documents, and none of them changes the
chip. The kit's seal-ring step printed "fatal: not a git repository" in the
GDS stage, which had no effect on its output.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS baguio: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   record       19 figures were written to runs/signoff.csv, not compared

The lock check had nothing to compare in the clone, which lies outside the
project's own folder, and the record was written by this run, so neither was
judged here. Both passed in the release-bar run below.

===========================================  ====================  ================================
Figure                                       Limit                 release-1.0
===========================================  ====================  ================================
Setup, func, slow / typ / fast               0 ns                  +0.631 / +3.641 / +5.266 ns
Setup, shift, slow                           0 ns                  +4.541 ns
Hold, func, slow / typ / fast                0 ns                  +0.165 / +0.107 / +0.051 ns
Hold, shift, worst (fast)                    0 ns                  +0.051 ns
Display hold, slow / typ / fast              0 ns                  +1.690 / +0.844 / +0.422 ns
Display setup, slow / typ / fast             0 ns                  +4.728 / +6.334 / +7.188 ns
ADC capture port skew, slow / typ / fast     0.75 ns               0.497 / 0.309 / 0.193 ns
Clock-pin slew at typical                    150 ps                36 ps
Power, last B pulse / BIST / idle            -                     84.19 / 48.61 / 38.18 mW
IR drop at peak, VDD / VSS                   1.6% (2% at 1.25x)    0.606% / 0.555%
Die area                                     5.722 to 5.736 mm2    5.729 mm2
Router markers, opens, LVS, DRC, antennas    clean                 clean, density rules included
Mutants, all / control                       85% / 70%             96.7% / 90%
Coverage, lines / branches                   90%                   99.76% / 99.68%
Testbench runs on the final netlist          all                   11 of 11, 4 starts each, BIST in
===========================================  ====================  ================================

Release bars
------------

``make signoff-release`` ran ``signoff run signoff/baguio.toml --release``
on the same build from the project checkout at commit f37a1fb, which holds
``runs/signoff.csv``. It judged the lock and the record too (02:41 to 02:55):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS baguio: 30 passed; not applicable: frozen, rebuilt, levels, faults

Flow against sign-off
---------------------

``make corner-timing`` timed the chip on the flow's own SPEF files, one
session a corner. It agrees with sign-off within 1 ps:

======  ====================  ====================  ====================
Corner  Display hold          Display setup         Worst hold (func)
======  ====================  ====================  ====================
slow    1.690 / 1.6902        4.728 / 4.7284        0.165 / 0.16535
typ     0.844 / 0.84379       6.334 / 6.3339        0.107 / 0.10707
fast    0.422 / 0.42182       7.188 / 7.188         0.051 / 0.050959
======  ====================  ====================  ====================

Each cell gives the flow's figure and then sign-off's, in ns.

Own checks
----------

.. code-block:: text

   clock_latency: slow_1p08V_125C ok   insertion delay 2.768 ns at u_core.u_history.u_ram2.read_data[26]/CLK, limit 3.5 ns
   clock_latency: slow_1p08V_125C ok   skew 0.430 ns, late arrivals 2.338 to 2.768 ns, early 2.064 to 2.453 ns, first at u_core.u_correlator.tap_add[52]/CLK, limit 0.6 ns
   utilization: final core utilization 52.3%, cells 841760 um2 and 8 macros 637759 um2 in a 1682.88 x 1682.10 um core
   tm2_spacing: ok   TM2.bR: every long run beside a wide line keeps 5 um, closest 5.00 um
   em_check: b_pulse VDD wire Metal1 ok   43.1% of the DC limit, 0.4312 of 1 mA/um, at (438.09, 1485.54), 0.26 um wide
   em_check: b_pulse VSS wire Metal1 ok   40.4% of the DC limit, 0.4037 of 1 mA/um, at (2037.31, 1821.96), 0.44 um wide
   ir_restate: VDD ok   0.606% at peak power is 0.757% at 1.25 times, limit 2%
   ir_restate: VSS ok   0.555% at peak power is 0.694% at 1.25 times, limit 2%
   own-checks: 5 passed
   scan_shift_sim: PASS all 4 chains shift exactly their reported length (72 s)
   xcheck_sim: PASS no control output unknown after reset on the netlist build/baguio/final.v (30 s)
   views: 12 views in build/views

Not checked or not established
------------------------------

* The DC current limit of the technology LEF holds at 105 C, and the kit
  gives no rule to restate it at 125 C (run record power-01). The worst
  supply wire is at 43.1% of the 105 C limit.
* Scan capture is not timed and no test patterns are delivered. The chains
  have no lockup latch, which the specification's section Modes calls for
  where a chain passes between branches of the tree. Hold in shift is met at
  every corner by hold buffers instead.
* The views were written from this build after a fix to the views script
  that came after 83c09fe (commit f360103).
