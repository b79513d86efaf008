power-02: where the power of release-1.1 goes
=============================================

Release 1.1 draws 28.3 mW of core power between bearings, and release 1.2
must bring that down to 14.2 mW or less by gating clocks. This run breaks
the B-pulse, idle and BIST power of release 1.1 down by unit and by group,
and checks the unit gates against it. The gates can reach the target, by an
estimated 3.3 mW, but only because each one stops the clock tree below it.
Two fifths of the saving is register clock pins and three fifths is tree.

Runs
----

The layout of release 1.1 was rebuilt from a clean clone of commit 1bb3e8c,
and sign-off's power check ran on it in three windows of the testbench (runs
``pw_bpulse``, ``pw_idle`` and ``pw_bist``). report.json gives each window:

.. code-block:: text

   84.2 mW on the run test=workload, mode func, corner typ_1p20V_25C
   activity is counted from 376124 to 429302 ns of the run's 455970
   38.2 mW on the run test=workload, mode func, corner typ_1p20V_25C
   activity is counted from 429302 to 455000 ns of the run's 455970
   48.62 mW on the run test=bist, mode func, corner typ_1p20V_25C
   activity is counted from 25778.4 to 196550 ns of the run's 877270

``scripts/power_breakdown.py`` reads each run's instance powers and final
netlist. You can repeat the breakdown from the repository, with ``$REBUILD``
the rebuilt clone:

.. code-block:: text

   make power-breakdown POWER_RUNS="$REBUILD/build/signoff/pw_bpulse $REBUILD/build/signoff/pw_idle $REBUILD/build/signoff/pw_bist"
   make power-breakdown-bad POWER_RUNS=$REBUILD/build/signoff/pw_idle

The instance powers add up to report.json's total in every window, and the
clock, register and logic groups each match report.json's
``clock_power_mw``, ``sequential_power_mw`` and ``combinational_power_mw``
to within 1 uW. The clock network that the script traces from the three
clock pads is therefore the same set of cells that the power check counts as
clock.

.. code-block:: text

   power_breakdown: pw_bpulse: core 51.103 mW, pads 28.673 mW, macros 4.426 mW, total 84.202 mW against 84.202 mW in report.json (+0.000000 mW)
   power_breakdown: pw_idle: core 28.312 mW, pads 9.574 mW, macros 0.312 mW, total 38.197 mW against 38.197 mW in report.json (-0.000001 mW)
   power_breakdown: pw_bist: core 28.705 mW, pads 9.625 mW, macros 10.285 mW, total 48.615 mW against 48.615 mW in report.json (-0.000001 mW)
   power_breakdown: PASS

The damaged copy of ``pw_idle``, whose ``u_pad_dsp_clk`` row draws nothing,
fails as it must:

.. code-block:: text

   power_breakdown: FAIL the instances add up to 28.698 mW, but report.json gives 38.197 mW
   power-breakdown-bad: the script rejected the power table without the dsp_clk pad, as it must

Groups
------

Core power is every cell on VDD other than the pads and the macros. Leakage
is the leakage of every core cell, and the other groups are given without
it. Register power includes the clock pins. Powers are in mW.

=========================  =======  ======  ======
Group                      B pulse  Idle    BIST
=========================  =======  ======  ======
Clock network              20.652   15.840  15.840
Registers                  21.128   12.078  11.913
Combinational logic        9.310    0.383   0.942
Leakage of the core cells  0.012    0.012   0.011
Core                       51.103   28.312  28.705
Pads                       28.673   9.574   9.625
Macros                     4.426    0.312   10.285
Chip                       84.202   38.197  48.615
=========================  =======  ======  ======

Between bearings the logic draws 0.38 mW and leakage 0.012 mW, so idle
power is clock power. It is the clock network's 15.8 mW plus the registers'
12.1 mW, of which only 0.02 mW is output switching, so the registers draw
almost all of it at their clock pins.
Neither leakage nor the ADC and ring domains dominate. BIST adds only
0.4 mW of core power to the idle figure, most of it in the BIST engine
(0.61 against 0.30 mW), because the core clock runs in full in both windows.

Units
-----

A register keeps its hierarchical name. Of the unnamed cells, 2,878 take
their unit from a hierarchical output net and 39,104 from the first named
register, gate or macro in their fanout. In the B pulse these carry 0.819
and 8.452 mW. 582 cells reach more than one unit at that depth (0.064 mW)
and go to the unit with the most endpoints there. Five cells reach no named
register and draw nothing. Clock cells stay in the clock network. The
clock share below spreads every clock cell below the trunk over the units
of the sinks that it drives, in proportion to their number.

=====================  =========  ==========  ===========  ==========  ===========  ==========================
Unit                   Registers  Idle, own   Idle, clock  B pulse,    B pulse,     Release 1.2
                                  cells       share        own cells   clock share
=====================  =========  ==========  ===========  ==========  ===========  ==========================
u_core.u_tracker       506        2.646       3.625        6.015       3.625        unit gate
u_core.u_integrator    257        1.338       1.881        1.566       1.881        unit gate, macros included
u_core.u_history       227        1.186       1.743        1.130       1.743        unit gate, macros included
u_core.u_correlator    2,965      0.881       1.223        14.301      6.037        unit gate, slot gates
u_core.u_dc_remove     163        0.853       1.172        1.370       1.172        unit gate
u_core.u_pair_summer   71         0.370       0.476        0.671       0.476        unit gate
u_core.u_mbist         58         0.301       0.352        0.305       0.352        unit gate
u_core.u_display       96         0.519       0.578        0.650       0.578        queue write side gated
u_core.u_adc_fifo      516        0.999       1.026        0.951       1.026        each word gated
u_core.u_sweep         283        1.645       1.772        1.770       1.772        free-running
u_core.u_ring_cdc      305        1.266       1.472        1.269       1.472        free-running
u_core.u_ring          410        0.181       0.204        0.179       0.204        free-running
u_core.u_adc_capture   50         0.258       0.084        0.246       0.084        free-running
resets                 10         0.026       0.036        0.026       0.036        free-running
=====================  =========  ==========  ===========  ==========  ===========  ==========================

The four scan lockup latches have no unit in their names and count with the
unit of their fanout. The correlator's chain and code gates close between
sweeps already, which is why its idle figures are small.

Clock network
-------------

=========================  =====  =====  =======  ======
Level                      Cells  Sinks  B pulse  Idle
=========================  =====  =====  =======  ======
core_clk to the gates      8      0      0.154    0.154
core_clk gates             2      0      0.008    0.004
core_clk below the gates   833    2,797  4.810    0.001
core_clk ungated trees     754    2,104  14.532   14.534
adc_clk tree               117    543    0.908    0.908
ring_clk tree              155    481    0.242    0.242
=========================  =====  =====  =======  ======

The first level holds trunk buffers 1 to 4 and the two feed buffers of each
gate. The last trunk buffer drives the root of the ungated trees and the
test clock branch to the clock multiplexers, so it counts with the ungated
trees. The test branch has no sink in mode ``func``.

The tree below the correlator's gates draws 4.81 mW in the B pulse and
0.001 mW between bearings, so a gate that stands above a tree stops the
whole tree. The ungated trees draw 14.5 mW whatever the chip does. Their
389 leaf buffers (362 of them ``sg13g2_buf_16``) drive 5.4 sinks each and
draw 8.7 mW of it, and the 231 dummy loads 0.9 mW.

Idle power behind the gates
---------------------------

The estimate takes the idle run, removes the own power and the clock share
of every unit behind a unit gate, and adds the gates. Each gate is costed at
0.024 mW, the larger of the two release-1.1 gates with its two feed
buffers, and the RTL of release 1.2 has 26 of them before any cloning by
region (eight unit gates, the correlator's two slot gates and 16 FIFO word
gates). The display queue and the FIFO words are left in, so the estimate
is high by up to their share.

=============================================================  =======
Idle core power                                                mW
=============================================================  =======
Release 1.1, measured                                          28.31
Registers of the seven gated units                             -7.57
Clock share of the seven gated units                           -10.47
26 gates with their feed buffers                               +0.62
Release 1.2, estimate                                          10.9
Target, half of release 1.1                                    14.2
=============================================================  =======

What remains is mainly sweep control (3.4 mW with its clock share), the
ring crossing with the configuration copy (2.7 mW), the FIFO (2.0 mW) and
the display port (1.1 mW). The margin of 3.3 mW rests on the clock share.
Gates placed at the leaves, with the tree above them still running, would
save only the 7.6 mW of register power and leave about 21 mW, over the
target. The margin also
covers a free-running tree up to about 1.6 times as costly per sink as now
(the free-running units' share is 5.2 mW). The idle run of release 1.2 must
show its tree below the unit gates near zero, as the correlator's tree is
here.

If release 1.2 misses, the leaf level of the tree is the place to look next,
because fewer and larger clusters per leaf buffer would cut the 8.7 mW of
the ungated leaves. The configuration copy and sweep control must stay on
the free-running clock.

Not checked
-----------

* Activity comes from a simulation without cell delays, so glitch power is
  left out. All figures are at the typical corner, and macro power rests on
  the kit's typical SRAM model, so it is an estimate.
* The clock share assumes that a tree costs the same per sink after the
  tree of release 1.2 is built. Only the release-1.2 idle run can confirm
  the estimate.
* A net that keeps the name of a unit's input port gives its driver to that
  unit, so some logic at unit boundaries may be counted in the neighbouring
  unit. This moves power between units, never out of the core.
* Pad power includes whatever part of each pad cell draws from VDD, because
  the power check gives one figure per cell.
