release-1.3: spare cells and the skew margin
============================================

Release 1.3 places 48 clusters of spare cells for a later metal-only change,
clocks their gates from a trunk tap of their own, and balances the clock
tree on global-route parasitics (run record clocks-03, specification sections
Spare cells and Clock trunk). The RTL and the locked testbench are those of
release 1.2. The own skew check reads 0.362 ns at the slow corner, against
0.552 ns on release 1.2.

Release run
-----------

The chip was built and signed off from a fresh clone of commit e6c2007
beside the lock, with an empty build folder, at 8 threads, in one command:

.. code-block:: text

   git clone /work/main rel13 && cd rel13
   make signoff SIGNOFF_FLAGS=--record

It ran from 21:41 to 23:24 (1 h 42 min): the GDS in 50 minutes, the whole
sign-off in 38 (its drc check in all of them), the BIST and idle power runs
in 8, and the own checks, the scan flush, the four-state simulation and the
views in 6:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   SIGNOFF PASS baguio: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   own-checks: 9 passed
   scan_shift_sim: PASS all 4 chains shift exactly their reported length (60 s)
   xcheck_sim: PASS no control output unknown after reset on the netlist build/baguio/final.v (14 s)
   signoff: SIGNOFF PASS, and every own check passed

The record was committed as 111604e. The release bars then ran with ``make
signoff-release`` on the same build, from the clone moved to 111604e
(23:25 to 23:39):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS baguio: 30 passed; not applicable: frozen, rebuilt, levels, faults

A plain ``make signoff`` then ran from a fresh clone of commit 111604e,
which holds the record, beside the lock, with an empty build folder, at 8
threads (23:24 to 01:06, 1 h 42 min, with the release bars and a CI run
sharing the machine for part of it): the GDS by 00:13, the whole sign-off by
00:52, with the same flow and sign-off figures as the release run (setup
+0.180 ns, hold +0.053 ns, 82.94 mW). It compared the record and passed:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS baguio: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own-checks: 9 passed
   scan_shift_sim: PASS all 4 chains shift exactly their reported length (62 s)
   xcheck_sim: PASS no control output unknown after reset on the netlist build/baguio/final.v (15 s)
   signoff: SIGNOFF PASS, and every own check passed

CI (``.ci/run`` on a clean clone of 793a1e8, empty HOME) ended in ``ci: 17
passed, 0 failed`` in 17 minutes.

After the record run, ``make power-report`` was started in the release clone
with ``NUM_THREADS=4``. The thread count is part of every stage's stamp, so
make began to rebuild that clone from the floorplan. It was stopped within a
minute, in the floorplan stage. The final database, the GDS and the sign-off
folders of the run were not touched (their times are those of the run), and
the power report and pinout were then made from another checkout with the
run's files named by absolute path.

Development builds ahead of the release, and two stopped clones, are in
clocks-03: a clone of 15429ff was stopped in its clock tree stage once the
development build showed the spare tree's power, and the tie net names that
stopped sign-off's netlist reader were fixed before it.

Before and after
----------------

Release-1.2 is the released chip of commit 67c9299, release-1.3 this run.
Slacks are sign-off's, in ns. Power is sign-off's at the typical corner.

==========================================  ====================  ========================  ========================
Figure                                      Limit                 release-1.2               release-1.3
==========================================  ====================  ========================  ========================
Power, last B pulse / BIST / idle           release 1.2 + 0.5 mW  82.28 / 41.74 / 18.61 mW  82.94 / 42.08 / 18.66 mW
Idle core power (VDD, no pads, no macros)   9.53 mW               9.03 mW                   9.09 mW
Average chip power, PRI 250 us / 1 ms       -                     32.15 / 21.99 mW          32.33 / 22.08 mW
Setup, func, slow / typ / fast              0 ns                  +0.470 / +3.571 / +5.210  +0.180 / +3.421 / +5.145
Setup, shift, slow / typ / fast             0 ns                  +3.511 / +5.313 / +6.293  +3.974 / +5.538 / +6.443
Hold, func and shift, slow / typ / fast     0 ns                  +0.206 / +0.131 / +0.045  +0.247 / +0.137 / +0.053
Display hold, slow / typ / fast             0 ns                  +1.690 / +0.848 / +0.429  +1.607 / +0.806 / +0.410
Display setup, slow / typ / fast            0 ns                  +5.011 / +6.500 / +7.289  +5.065 / +6.532 / +7.307
ADC capture port skew, slow / typ / fast    0.75 ns               0.304 / 0.185 / 0.111     0.297 / 0.177 / 0.108
Display port skew, slow / typ / fast        0.5 ns                0.253 / 0.151 / 0.090     0.034 / 0.030 / 0.033
Core insertion delay, slow / typ / fast     3.5 ns                2.72 / 1.80 / 1.26        2.65 / 1.76 / 1.24
Core skew, own check, slow / typ / fast     0.45 ns (goal)        0.55 / 0.39 / 0.29        0.36 / 0.30 / 0.26
Core skew, sign-off arrivals in func        -                     0.526 / 0.375 / 0.276     0.345 / 0.282 / 0.246
Sign-off clock_skew_ns (not judged)         -                     1.573                     1.362
Clock-pin slew at typical                   150 ps                58 ps                     51 ps
IR drop at 1.25 x peak, VDD / VSS           2%                    0.541% / 0.595%           0.544% / 0.587%
Worst current density at 1.25 x, B pulse    70% of 125 C limit    45.9% (VSS Metal1)        62.3% (VSS Metal1)
Worst current density at 1.25 x, BIST       70% of 125 C limit    53.5% (VDD Metal1)        50.7% (VDD Metal1)
Clock gate enables, setup (slow) / hold     0 ns                  +4.62 / +0.49 (by hand)   +4.357 / +0.422 (fast)
Spare clusters                              -                     none                      48, 15,938 um2
Core utilization on the frozen outline      -                     52.4%                     53.0%
Scan chains, flops                          -                     1,482 x 4                 1,482 x 4
Lockup latches, chains 0 to 3               -                     2, 1, 1, 0                2, 1, 1, 0
Synthesized cells                           -                     42,272                    42,272
Mutants, all / control (locked testbench)   85% / 70%             90.0% / 95.0%             90.0% / 95.0%
Coverage, lines / branches                  90%                   99.76% / 99.69%           99.76% / 99.69%
==========================================  ====================  ========================  ========================

Sign-off's functional ``core_clk`` arrivals are the ``sink`` rows of its
timing runs in mode ``func``. The spare flops are not among them, because
the timer carries their gates' tied enables through as a constant; the own
check opens the spare gates in its own session and counts them.

Power
-----

The B pulse is 0.66 mW over release 1.2, 0.16 mW more than the release
allows. The spare cells and their feed draw 0.03 mW, since
``spare_clock_gate`` keeps the spare tree still. The rest is in the clock
trees below the data path gates, 15.13 mW against 14.54 mW on release 1.2 in
the development build's breakdown, with 36 more tree cells: the fixed
clusters moved the placement, and the correlator's and history's trees grew
(their clock shares rose by 0.31 and 0.17 mW). BIST is 0.34 mW and idle
0.05 mW over release 1.2, within the limit.

The power report judges the targets of release 1.2 against release 1.1
(``before`` is release 1.1 in its lines), which release 1.3 still meets:

.. code-block:: text

   power_report: ok   Idle core power 9.0896 mW in release-1.3 idle, at most 14.1557 mW
   power_report: ok   B-pulse chip power 82.9373 mW in release-1.3 full, at most 84.2015 mW
   power_report: ok   BIST chip power 42.0828 mW in release-1.3 bist, at most 48.6154 mW
   power_report: chip average at 250 us: 47.98 mW before, 32.33 mW after
   power_report: chip average at 1000 us: 40.64 mW before, 22.08 mW after

Clock skew
----------

.. code-block:: text

   clock_latency: slow_1p08V_125C ok   insertion delay 2.649 ns at u_core.u_history.u_ram2.read_data[21]/CLK, limit 3.5 ns
   clock_latency: slow_1p08V_125C ok   skew 0.362 ns, late arrivals 2.287 to 2.649 ns, early 2.017 to 2.345 ns, first at u_core.u_correlator.gen_tap[9].partial_i[5]/CLK, limit 0.6 ns
   clock_latency: slow_1p08V_125C skew goal of release 1.3 0.45 ns met
   clock_latency: typ_1p20V_25C ok   skew 0.296 ns, late arrivals 1.466 to 1.762 ns, early 1.295 to 1.563 ns, first at u_core.u_correlator.gen_tap[42].partial_q[11]/CLK, limit 0.6 ns
   clock_latency: fast_1p32V_m40C ok   skew 0.258 ns, late arrivals 0.980 to 1.238 ns, early 0.868 to 1.102 ns, first at u_core.u_dc_remove.difference_q[11]/CLK, limit 0.6 ns

At the slow corner the ungated registers arrive from 2.315 to 2.384 ns, the
gated ones from 2.287 to 2.649 ns, the 96 spare flops from 2.311 to
2.366 ns and the SRAM clock pins from 2.417 to 2.516 ns. The display port's
branch, 0.25 ns early on release 1.2, is now on the mean, and its port skew
fell from 0.253 to 0.034 ns. Sign-off's ``clock_skew_ns`` pair:

.. code-block:: text

   release-1.3  shift/slow_1p08V_125C core_clk  1.362  u_core.u_correlator.gen_tap[9].partial_i[5]/CLK 2.152  scan_lockup_0_0/GATE_N 3.514

The latest pin is again the ADC domain's lockup latch, which is not a
functional ``core_clk`` sink.

Capture in shift mode
---------------------

``make capture-paths`` times the final layout with the shift constraints
and sign-off's parasitics, one corner a session:

.. code-block:: text

   capture_paths: slow_1p08V_125C scan_en reaches 5928 scan flop SCE pins and no other pin
   capture_paths: slow_1p08V_125C setup adc to core slack 35.184 ns, u_core.u_adc_fifo.gen_word[7].data[28]/Q -> u_core.u_adc_fifo.rd_binary[1]/D
   capture_paths: slow_1p08V_125C setup ring to core slack 38.238 ns, u_core.u_ring.holding_config[8]/Q -> u_core.u_ring_cdc.config_pending[8]/D
   capture_paths: fast_1p32V_m40C hold adc to core slack 0.365 ns, u_core.u_adc_fifo.wr_gray[0]/Q -> u_core.u_adc_fifo.gen_pointer_sync[0].u_wr_gray_sync.sync_stage0/D
   capture_paths: fast_1p32V_m40C hold core to ring slack 0.124 ns, u_core.u_ring_cdc.status_held[58]/Q -> u_core.u_ring_cdc.status_copy[58]/D

Each ends at a D pin and starts on a clock root that test mode joins to
``core_clk``, so the shift mode times the capture cycle across the roots at
40 ns. Sign-off's own setup and hold figures in mode ``shift`` (+3.974 ns,
+0.053 ns) cover every such path; its reports list only the worst ones.

Spares and gate enables
-----------------------

.. code-block:: text

   spare_audit: area: 1056 spare cells of 15415.1 um2 without their 96 antenna diodes, 1.79% of std_cell_area 863151.8 um2 in 52835 cells
   spare_audit: distance: every row point, 109255 points, largest Euclidean 357.5 um, from (1615.2, 1831.41) to spare_5_5
   spare_audit: distance: outside the macro groups grown by 40 um, 99308 points, largest Euclidean 151.4 um, from (355.2, 2035.53) to spare_0_7
   spare_audit: 48 clusters passed
   gate_slack: slow_1p08V_125C setup u_core.u_tracker.u_cg_tracker.u_icg/GATE 4.357
   gate_slack: fast_1p32V_m40C hold u_core.u_mbist.u_cg_mbist.u_icg/GATE 0.422
   gate_slack: fast_1p32V_m40C PASS 26 enable pins met setup and hold

``gate-slack`` skips the 49 gates whose enable is on a tie cell (the 48
cluster gates and ``spare_clock_gate``). Its failing case, 16 delay cells
ahead of the correlator gate's enable, fails at -4.249 ns, and the spare
audit rejects a spare input on a functional net, a cluster gate on a
register clock leaf and ``spare_clock_gate`` enabled from a functional net.
``make gating-bench-bad`` fails the clock gate testbench's three runs on an
RTL copy with a 2-cycle drain (23, 27 and 24 errors); CI runs it.

Not checked or noticed
----------------------

* The B pulse is 0.16 mW over its limit (see Power).
* The routed ECO repairs hold only in mode ``func`` and does not trim the
  tree. Shift hold is repaired once, in the scan hold stage, after the
  balancing on global routes; sign-off passes both modes at every corner.
* Worst current density in the B pulse rose from 45.9% to 62.3% of the 125 C
  limit, on a Metal1 rail at (1609.67, 627.48) near the integration macros;
  it stays under 70%.
* Setup at the slow corner fell from +0.470 to +0.180 ns (correlator tap
  path), still met.
* The history and integration channels are up to 357.5 um from a cluster.
* The lock was judged in the record run and in the release bars.
