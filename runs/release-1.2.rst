release-1.2: clock gating for idle power
========================================

Release 1.2 gates the clock of every data path unit between sweeps and of
each ADC FIFO word, and keeps the function cycle-exact under the locked
testbench. Sweep control opens the unit gates for each sweep and a drain of
48 cycles, and for BIST; each of the 26 gates is fed from a trunk tap and
balanced against the ungated registers (run records power-02 and clocks-02,
specification sections Clock gates and Clock trunk). Idle core power fell
from 28.31 to 9.03 mW.

Release run
-----------

The chip was built and signed off from a fresh clone of commit 67c9299
beside the lock, with an empty build folder, at 8 threads, in one command:

.. code-block:: text

   git clone /work/main rel12c && cd rel12c
   make signoff SIGNOFF_FLAGS=--record

It ran from 15:49 to 17:23 (1 h 33 min): the GDS in 47 minutes, the whole
sign-off in 34 (its drc check in all of them), the BIST and idle power runs
in 7, and the own checks, the scan flush, the four-state simulation and the
views in 4:

.. code-block:: text

   SIGNOFF PASS baguio: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   own-checks: 6 passed
   signoff: SIGNOFF PASS, and every own check passed

The record was committed as 87d9e0a. The release bars then ran with ``make
signoff-release`` on the same build, from the clone moved to 87d9e0a
(17:25 to 17:43):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS baguio: 30 passed; not applicable: frozen, rebuilt, levels, faults

A plain ``make signoff`` then ran from a fresh clone of commit 87d9e0a,
which holds the record, beside the lock, with an empty build folder, at 8
threads (17:20 to 18:58, with the other runs above sharing the machine): the
GDS by 18:06, the whole sign-off by 18:46, with the same flow figures as the
release run (setup +0.470 ns, hold +0.045 ns). It compared the record and
passed:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS baguio: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own-checks: 6 passed
   scan_shift_sim: PASS all 4 chains shift exactly their reported length (73 s)
   xcheck_sim: PASS no control output unknown after reset on the netlist build/baguio/final.v (17 s)
   signoff: SIGNOFF PASS, and every own check passed

Two earlier clones did not reach a release:

* Clone of ac2f0e4: 27 checks passed. ``electrical`` failed on fanout, since
  the tree builder gave the root buffers of four small gated trees 16 to 32
  leaf buffers (``clkbuf_0_u_core.u_dc_remove.u_cg_dc_remove.gclk/X`` 32, the
  display, BIST and pair summer trees 16, against 8), and on slew, since two
  outputs of the history read multiplexer (``sg13g2_a22oi_1``, which comes in
  one size) drove 340 to 380 um to the tracker at 2.72 to 2.77 ns against
  2.51 ns. ``crossings`` failed because the FIFO storage is now one register
  per word, ``u_adc_fifo.gen_word[*].data``, which the qualified crossing
  still named ``u_adc_fifo.storage``. The clock tree script now splits every
  clock net over 8 loads, the ECO buffers a net whose driver has no larger
  size, and the crossing names the new registers. While that clone's make
  was still in its power runs, a ``make`` of some own checks was started in
  the same clone with ``NUM_THREADS=4``, which changed the stage stamps and
  made both rebuild from the floorplan; that build was then stopped and
  used no further.
* Clone of 767523a, the SDC with the adc_clk to ring_clk bound: stopped after
  global route, which it had reached with the figures of ac2f0e4 to the last
  digit, once that clone's sign-off had shown the fixes above were needed.

Before and after
----------------

Release-1.1 is the released chip of commit 341ea35, release-1.2 this run.
Slacks are sign-off's, in ns. Power is sign-off's at the typical corner.

==========================================  ==================  ========================  ========================
Figure                                      Limit               release-1.1               release-1.2
==========================================  ==================  ========================  ========================
Idle core power (VDD, no pads, no macros)   14.16 mW            28.31 mW                  9.03 mW
Power, last B pulse / BIST / idle           no higher           84.20 / 48.62 / 38.20 mW  82.28 / 41.74 / 18.61 mW
Average chip power, PRI 250 us / 1 ms       -                   47.98 / 40.64 mW          32.15 / 21.99 mW
Setup, func, slow / typ / fast              0 ns                +0.688 / +3.641 / +5.267  +0.470 / +3.571 / +5.210
Setup, shift, slow / typ / fast             0 ns                +4.524 / +5.842 / +6.568  +3.511 / +5.313 / +6.293
Hold, func and shift, slow / typ / fast     0 ns                +0.189 / +0.105 / +0.060  +0.206 / +0.131 / +0.045
Display hold, slow / typ / fast             0 ns                +1.705 / +0.854 / +0.429  +1.690 / +0.848 / +0.429
Display setup, slow / typ / fast            0 ns                +4.973 / +6.473 / +7.267  +5.011 / +6.500 / +7.289
ADC capture port skew, slow / typ / fast    0.75 ns             0.474 / 0.295 / 0.185     0.304 / 0.185 / 0.111
Display port skew, slow / typ / fast        0.5 ns              0.128 / 0.084 / 0.070     0.253 / 0.151 / 0.090
Core insertion delay, slow / typ / fast     3.5 ns              2.77 / 1.80 / 1.26        2.72 / 1.80 / 1.26
Core skew, own check, slow / typ / fast     0.6 ns              0.37 / 0.27 / 0.24        0.55 / 0.39 / 0.29
Core skew, sign-off arrivals in func        -                   0.353 / 0.261 / 0.228     0.526 / 0.375 / 0.276
Sign-off clock_skew_ns (not judged)         -                   0.756                     1.573
Clock-pin slew at typical                   150 ps              35 ps                     58 ps
IR drop at 1.25 x peak, VDD / VSS           2%                  0.560% / 0.603%           0.541% / 0.595%
Worst current density at 1.25 x, B pulse    70% of 125 C limit  53.9% (VSS Metal1)        45.9% (VSS Metal1)
Worst current density at 1.25 x, BIST       70% of 125 C limit  37.7% (VSS Metal1)        53.5% (VDD Metal1)
Clock gates, core_clk / adc_clk             -                   2 / 0                     10 / 16
Scan chains, flops                          -                   1,478 x 3, 1,479          1,482 x 4
Lockup latches, chains 0 to 3               -                   1, 2, 1, 0                2, 1, 1, 0
Cell area                                   -                   842,889 um2               846,062 um2
Synthesized cells                           -                   42,595                    42,272
Mutants, all / control (locked testbench)   85% / 70%           96.7% / 90%               90.0% / 95.0%
Coverage, lines / branches                  90%                 99.76% / 99.68%           99.76% / 99.69%
==========================================  ==================  ========================  ========================

Sign-off's functional ``core_clk`` arrivals are the ``sink`` rows of its
timing runs in mode ``func``, the set that the own check measures. The
release-1.1 column of the power rows comes from the rebuilt release-1.1
runs of power-02, which match the release figures to 0.01 mW.

Power
-----

Between bearings the clock network fell from 15.84 to 5.04 mW and the
registers from 12.08 to 3.62 mW; logic and leakage did not change. The
ungated ``core_clk`` trees now drive 588 sinks instead of 2,104:

.. code-block:: text

   power_report: ok   Idle core power 9.0338 mW in release-1.2 idle, at most 14.1557 mW
   power_report: ok   B-pulse chip power 82.2786 mW in release-1.2 full, at most 84.2015 mW
   power_report: ok   BIST chip power 41.7441 mW in release-1.2 bist, at most 48.6154 mW
   power_report: chip average at 250 us: 47.98 mW before, 32.15 mW after
   power_report: chip average at 1000 us: 40.64 mW before, 21.99 mW after
   power_report: u_pad_dsp_clk draws 9.499 mW in release-1.2 idle, of which 6.535 mW switching, against 6.534 mW for 10 pF at 60 MHz

The estimate of power-02 was 10.9 mW. What is left is mainly sweep control,
the ring crossing with the configuration copy, the ADC side and the display
port's free registers, with their share of the trees. The ``dsp_clk`` pad
alone draws half of the idle chip power, and the integration notes give it.
BIST draws less than before, since the correlator, the DC removal, the pair
summer and the display queue now stop during it.

Clock skew
----------

Sign-off's ``clock_skew_ns`` is the widest spread of sink arrivals of any
clock, in any mode and at any corner, over every clock pin, the lockup
latches included. Its pairs:

.. code-block:: text

   release-1.1  shift/slow_1p08V_125C core_clk  0.7563  u_core.u_adc_fifo.storage[1][8]/CLK 2.219   scan_lockup_2_0/GATE_N 2.976
   release-1.2  shift/slow_1p08V_125C core_clk  1.5734  u_core.u_display.read_pointer[1]/CLK 2.037  scan_lockup_0_0/GATE_N 3.610

Neither latest pin is a functional ``core_clk`` sink. In shift mode the ADC
and ring domains run on ``core_clk`` through the clock multiplexers, after
the trunk, and the lockup latches sit on them. Release 1.1 raised the figure
from 0.567 ns with the latches themselves. In release 1.2 the latch
``scan_lockup_0_0`` of the ADC domain is clocked through the two root
buffers that delay the ungated ADC registers to meet the FIFO word gates
and the ungated tree's own root buffer (clocks-02), three ``sg13g2_buf_16``
more than before, and it comes 0.63 ns later than release 1.1's latest
latch. In mode ``func`` that domain is timed on its own clock and its
capture registers are 0.30 ns off its mean at the slow corner. Over the
functional ``core_clk`` sinks sign-off's arrivals spread by 0.526 ns at the
slow corner and the own check reads 0.552 ns, both within 0.6 ns. The
earliest is the display port's branch, which the clock tree script balanced
with placement parasitics and which is 0.25 ns ahead of the mean on the
extracted layout.

Clock gate enables
------------------

Sign-off lists no clock-gating item of its own: the enable pin of each
``sg13g2_slgcp_1`` is a setup and hold endpoint of the cell's Liberty, inside
sign-off's setup and hold figures, which pass. Timed on their own in one
session with sign-off's three SPEF files, mode ``func``, the 26 enable pins
give:

.. code-block:: text

   gating: slow max u_core.u_display.u_cg_display.u_icg/GATE slack 4.62
   gating: slow max u_core.u_adc_fifo.gen_word[11].u_cg_word.u_icg/GATE slack 20.46
   gating: fast min u_core.u_mbist.u_cg_mbist.u_icg/GATE slack 0.49
   gating: fast min u_core.u_adc_fifo.gen_word[13].u_cg_word.u_icg/GATE slack 0.68

Shift mode holds ``test_mode`` at 1, which opens every gate through its
``SCE`` pin, so the enables do not switch there. This session was run by
hand and is not a make target.

Crossings
---------

``make clock-pairs`` counts the endpoints that each ordered pair of the
three input clocks reaches in mode ``func``:

.. code-block:: text

   clock_pairs: ok   core_clk to adc_clk, 5 endpoints, each bounded by set_max_delay
   clock_pairs: ok   core_clk to ring_clk, 64 endpoints, each bounded by set_max_delay
   clock_pairs: ok   adc_clk to core_clk, 53 endpoints, each bounded by set_max_delay
   clock_pairs: ok   adc_clk to ring_clk, 1 endpoints, each bounded by set_max_delay
   clock_pairs: ok   ring_clk to core_clk, 172 endpoints, each bounded by set_max_delay
   clock_pairs: ok   ring_clk to adc_clk, no path

The one adc_clk to ring_clk path runs from the ADC domain's lockup latch
into a ring register's scan data pin, and release 1.1 has it too
(``scan_lockup_1_0/Q`` to ``u_ring.holding_config[45]/SCD``). It was timed
as if the clocks were related, and it now carries the 8 ns bound of the
other crossings. The failing case feeds an ADC register from a ring register
and is rejected.

Own checks
----------

.. code-block:: text

   clock_latency: slow_1p08V_125C ok   insertion delay 2.718 ns at u_core.u_history.write[1]/CLK, limit 3.5 ns
   clock_latency: slow_1p08V_125C ok   skew 0.552 ns, late arrivals 2.166 to 2.718 ns, early 1.908 to 2.407 ns, first at u_core.u_display.read_pointer[1]/CLK, limit 0.6 ns
   utilization: final core utilization 52.4%, cells 845365 um2 and 8 macros 637759 um2 in a 1682.88 x 1682.10 um core
   tm2_spacing: ok   TM2.bR: every long run beside a wide line keeps 5 um, closest 5.00 um
   em_check: b_pulse VSS wire Metal1 ok   45.9% of the 125 C limit (22.9% of the 105 C table), 0.2293 of 0.4997 mA/um, at (1604.83, 567), 0.44 um wide
   em_check: bist VDD wire Metal1 ok   53.5% of the 125 C limit (26.7% of the 105 C table), 0.2672 of 0.4997 mA/um, at (1332.23, 1508.22), 0.26 um wide
   ir_restate: VDD ok   0.433% at peak power is 0.541% at 1.25 times, limit 2%
   ir_restate: VSS ok   0.476% at peak power is 0.595% at 1.25 times, limit 2%
   clock_pairs: every path between clocks is a bounded crossing
   own-checks: 6 passed
   scan_shift_sim: PASS all 4 chains shift exactly their reported length (75 s)
   xcheck_sim: PASS no control output unknown after reset on the netlist build/baguio/final.v (19 s)

The gate audit (``make gate-audit``, in CI) runs the locked testbench's 11
runs on the RTL with every unit and word gate replaced by a wire and finds
no register that changes at an edge at which its gate was closed, over
11,123,492 closed gate edges. Its failing case, a data path drain of 2
cycles, fails with 34,392 such changes. With a drain of 16 the tracker's
registers still change behind the closed gate, with 24 none do. The
correlator's two slot gates are the only load strobe of their registers, so
the audit keeps them as gates and does not judge them.

The clock gate testbench (``tests/gating_tb.sv``, counted under
``[[extra_bench]]`` for coverage and mutants) lands a restart 4 us into a
sweep with two bearings after it, BIST requests 8, 23 and 41 cycles into a
sweep's drain, and configuration writes between bearings with every gate
closed, and compares every display word and tracker phase with the model.
On a copy of the RTL with a drain of 2 cycles its three runs fail (23, 27
and 24 errors); that was shown once by hand and has no make target.

Not checked or noticed
----------------------

* The clock tree script balances with placement parasitics. On the extracted
  layout the display port's branch comes early and sets the own skew figure
  at 0.552 ns against 0.6 ns.
* Sign-off's ``clock_skew_ns`` is 1.573 ns, in shift mode. It is not judged,
  and no functional sink sets it.
* The mutant draw changed with the RTL. Four survivors remain: ADC ``wr_en``
  and the display gap counter as before, the history ``read_pending`` reset
  and the clock of FIFO word 15's gate. The review table gives each
  argument. The clock gate testbench caught no further mutant.
* The 125 C limit is the project's restatement, not a kit figure. Scan
  capture is not timed, and no test patterns are delivered.
