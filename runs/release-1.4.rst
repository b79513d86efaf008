release-1.4: the offset-binary input in the metal of release 1.3
================================================================

Release 1.4 adds ``adc_format`` (frame bit 41) as a metal-only change on
release 1.3's final database: 12 spare cells rewired, new wires on Metal1 to
Metal3 with Via1 and Via2, every cell, filler and wire above Metal3 where it
was (specification, section Metal-only change (release 1.4); run records
adc-format-01 and adc-format-02). This run rebuilt release 1.3 from the
committed files, signed it off as level ``baguio``, made the change on its
final database, and signed off the changed chip as level ``baguio_eco``.

Release run
-----------

The chip was built and signed off from a fresh clone of commit 0df4613
beside the lock, with an empty build folder, at 8 threads, in one command:

.. code-block:: text

   git clone /work/main rel14 && cd rel14
   make signoff SIGNOFF_FLAGS=--record

It ran from 07:32 to 10:10 (2 h 38 min), with the plain run below sharing
the machine at a lower priority the whole time: release 1.3's GDS by 08:20
(48 min), the change on it by 08:30 (the start matched
``eco/release-1.3.fingerprint`` in all 18 items), the sign-off of
``baguio`` from 08:20 to 08:54, its BIST and idle power runs, own checks,
scan flush, four-state simulation and views by 09:06, the sign-off of
``baguio_eco`` from 09:06 to 09:44, and its power runs, own checks, scan
flush, four-state simulation, ADC format testbench on the netlist and views
by 10:10:

.. code-block:: text

   db_fingerprint: PASS build/baguio/final.odb matches eco/release-1.3.fingerprint in all 18 items
   SIGNOFF PASS baguio: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   own-checks: 9 passed
   scan_shift_sim: PASS all 4 chains shift exactly their reported length (54 s)
   xcheck_sim: PASS no control output unknown after reset on the netlist build/baguio/final.v (14 s)
   views: 12 views in build/views

   PASS  lock         2 of 2 items passed, 1 s
   PASS  bench        16 of 16 items passed, 93 s
   PASS  crossings    10 of 10 items passed, 109 s
   PASS  antenna      1 of 1 items passed, 112 s
   PASS  parasitics   3 of 3 items passed, 124 s
   PASS  slack        39 of 39 items passed, 128 s
   PASS  equiv        6 of 6 items passed, 151 s
   PASS  coverage     4 of 4 items passed, 184 s
   PASS  clocks       16 of 16 items passed, 209 s
   PASS  frozen       16 of 16 items passed, 220 s
   PASS  gatesim      22 of 22 items passed, 401 s
   PASS  routing      6 of 6 items passed, 412 s
   PASS  power        5 of 5 items passed, 441 s
   PASS  rtl          6 of 6 items passed, 837 s
   PASS  mutants      2 of 2 items passed, 838 s
   PASS  lvs          23 of 23 items passed, 859 s
   PASS  drc          3 of 3 items passed, 2240 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS baguio_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   own-checks: 9 passed
   scan_shift_sim: PASS all 4 chains shift exactly their reported length (71 s)
   xcheck_sim: PASS no control output unknown after reset on the netlist build/baguio_eco/final.v (25 s)
   eco-bench-netlist: adc_format_tb: PASS readback, exit 0, 47.67 s
   eco-bench-netlist: adc_format_tb: PASS mid_bearing, exit 0, 89.23 s
   eco-bench-netlist: adc_format_tb: PASS offset_binary, exit 0, 93.70 s
   eco-bench-netlist: adc_format_tb: PASS resets_ring, exit 0, 97.63 s
   eco-bench-netlist: adc_format_tb: PASS resets_core, exit 0, 734.53 s
   views: 12 views in build/views_eco
   signoff-eco: SIGNOFF PASS, and every own check passed
   signoff: SIGNOFF PASS at both levels, and every own check passed

The ``baguio_eco`` lines above are a selection of the 30 checks; every one
passed (the others: design, size, placement, structure, grid, macros,
electrical, corners, constrained, sdc, exceptions, ir, goals). The rebuild
of release 1.3 wrote the same figures as its committed record, so
``runs/signoff.csv`` changed only in ``baguio_eco``'s B-pulse power
(82.9568 mW from the development build, now 82.9574 mW). The record was
committed as a02c07c.

Release bars
------------

The release bars then ran with ``make signoff-release`` on the same build,
from the clone moved to the record commit a02c07c (10:17 to 10:47, the two
levels one after the other):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS baguio: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS baguio_eco: 31 passed; not applicable: rebuilt, levels, faults

Plain run
---------

A plain ``make signoff`` ran from a second fresh clone of 0df4613, beside
the lock, with an empty build folder, at 8 threads and a lower priority,
at the same time as the release run (07:32 to 10:21, 2 h 48 min). That
commit holds the record of release 1.3 and the ``baguio_eco`` rows of the
development build (adc-format-01); the record commit a02c07c changes only
``runs/signoff.csv`` and run records, none of which make reads. Both levels
compared their record and passed:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS baguio: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own-checks: 9 passed
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS baguio_eco: 31 passed; not applicable: rebuilt, levels, faults
   own-checks: 9 passed
   signoff-eco: SIGNOFF PASS, and every own check passed
   signoff: SIGNOFF PASS at both levels, and every own check passed

A second plain ``make signoff`` from a fresh clone of e3b664b, whose code is
that of 0df4613 and of the landed commit (the commits between change only
documents and run records), ran alone from 10:48. By 12:59 it had passed
release 1.3 and the sign-off of the changed chip:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS baguio: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own-checks: 9 passed
   SIGNOFF PASS baguio_eco: 31 passed; not applicable: rebuilt, levels, faults

Its power runs, own checks, ADC format testbench and views of the changed
chip had not ended when the session's time ran out; that run is not
complete, and the complete plain run is the one from 0df4613 above.

CI (``.ci/run`` on a clean clone of 792b8d4, which adds the regenerated
power report and pinout to the record commit, empty HOME, 4 threads) ended
in ``ci: 24 passed, 0 failed`` in 18 minutes, while the release bars ran.

The change
----------

The cells, their places and the nets are given in the specification's
section Metal-only change (release 1.4). In this run:

- Cells used: 12 spare cells in five clusters (``spare_2_1``: flop,
  multiplexer, inverter; ``spare_3_1``: multiplexer; ``spare_2_2``: flop,
  multiplexer; ``spare_1_2``: flop, multiplexer, XOR2, inverter;
  ``spare_0_2``: XOR2, inverter), as listed in ``eco/cells.tsv``, which the
  query reproduced. ``[frozen]``: cells added, removed, resized and moved 0.
- Nets tapped, each keeping its wire and gaining one branch: three clock
  leaves (``clknet_leaf_45_u_core.ring_clk_int``, 5 loads;
  ``clknet_leaf_35_core_clk_pad_regs`` and
  ``clknet_leaf_15_core_clk_pad_regs``, 4 loads each), the load selects
  ``net11555`` (accept), ``net15050`` (``ring_load``), ``net14744`` (copy
  strobe) and ``net14952`` (bearing start), the core resets ``net14470`` and
  ``net14108``, and frame bits 41 and 42. The splice split the old wire at
  the meeting point on four nets and left out three branch segments that old
  ones covered (run record adc-format-02).
- Nets rerouted: ``[frozen]`` counts 56 (``build/baguio_eco/reports/eco_nets.tsv``):
  10 new nets, 14 nets with a branch (the tapped nets and the Q channel's
  cut sample nets), 19 rerouted whole (the I channel's two sample nets and
  17 tie and gated clock nets of the used clusters), the old D net of frame
  bit 41 cleared, and 12 neighbours that the router moved on Metal1 to
  Metal3 in the scratch copy, which the change takes over.
- Layers that change: Metal1, Via1, Metal2, Via2, Metal3. ``[frozen]``
  found 0 changes on Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1,
  TopVia2 and TopMetal2, and on ports, pins, pin order, outline, placement,
  base layers and clock tree (with the three flops excepted). Fill was copied
  from release 1.3, with the Metal1 to Metal3 fill shapes within 0.42 um of a
  new wire left out (445 of them).

Before and after
----------------

Release-1.3 is this run's rebuild of release 1.3 (level ``baguio``, the
same figures as run release-1.3), release-1.4 the changed chip. Slacks are
sign-off's, in ns; power is sign-off's at the typical corner; skew and
insertion are the own check's.

==========================================  ====================  ========================  ========================
Figure                                      Limit or target       release-1.3               release-1.4
==========================================  ====================  ========================  ========================
Power, last B pulse / BIST / idle           release 1.3 +- 0.2    82.94 / 42.08 / 18.66 mW  82.96 / 42.10 / 18.68 mW
Idle core power (VDD, no pads, no macros)   9.53 mW               9.09 mW                   9.11 mW
Average chip power, PRI 250 us / 1 ms       -                     32.33 / 22.08 mW          32.35 / 22.10 mW
Setup, func, slow / typ / fast              0 ns                  +0.180 / +3.421 / +5.145  +0.180 / +3.421 / +5.145
Setup, shift, slow / typ / fast             0 ns                  +3.974 / +5.538 / +6.443  +3.973 / +5.538 / +6.443
Hold, func and shift, slow / typ / fast     0 ns                  +0.247 / +0.137 / +0.053  +0.248 / +0.137 / +0.053
ADC capture port skew, slow / typ / fast    0.75 ns               0.297 / 0.177 / 0.108     0.297 / 0.177 / 0.108
Display port skew, slow / typ / fast        0.5 ns                0.034 / 0.030 / 0.033     0.034 / 0.030 / 0.033
Core insertion delay, slow / typ / fast     3.5 ns                2.65 / 1.76 / 1.24        2.65 / 1.76 / 1.24
Core skew, own check, slow / typ / fast     0.45 ns (goal)        0.362 / 0.296 / 0.258     0.362 / 0.296 / 0.258
Sign-off clock_skew_ns (not judged)         -                     1.362                     1.362
Clock-pin slew at typical                   150 ps                51 ps                     51 ps
IR drop at 1.25 x peak, VDD / VSS           2%                    0.544% / 0.587%           0.544% / 0.587%
Worst current density at 1.25 x, B pulse    70% of 125 C limit    62.3% (VSS Metal1)        62.3% (VSS Metal1)
Worst current density at 1.25 x, BIST       70% of 125 C limit    50.7% (VDD Metal1)        50.7% (VDD Metal1)
Clock gate enables, setup (slow) / hold     0 ns                  +4.357 / +0.422 (fast)    +4.357 / +0.422 (fast)
Capture paths, setup (slow) / hold (fast)   0 ns                  +35.184 / +0.124          +35.184 / +0.124
Ring to core endpoints under max delay      every one             172                       173
Core utilization on the frozen outline      -                     53.0%                     53.0%
Cell area, sign-off (um2)                   -                     864,638                   864,638
Synthesized cells (reference netlist)       -                     42,272                    42,355 (patched RTL)
Mutants, all / control                      90% / 95% (1.3)       90.0% / 95.0%             90.0% / 95.0%
Coverage, lines / branches                  99.76 / 99.69% (1.3)  99.765% / 99.692%         99.765% / 99.692%
==========================================  ====================  ========================  ========================

Worst slack of each mode and corner (``make eco-slack`` on this run):

.. code-block:: text

   Check  Mode   Corner              release-1.3  release-1.4    Change
   hold   func   fast_1p32V_m40C          +0.053       +0.053      +0 ps
   hold   func   slow_1p08V_125C          +0.247       +0.248      +1 ps
   hold   func   typ_1p20V_25C            +0.137       +0.137      +0 ps
   hold   shift  fast_1p32V_m40C          +0.053       +0.053      +0 ps
   hold   shift  slow_1p08V_125C          +0.247       +0.248      +1 ps
   hold   shift  typ_1p20V_25C            +0.137       +0.137      +0 ps
   setup  func   fast_1p32V_m40C          +5.145       +5.145      -0 ps
   setup  func   slow_1p08V_125C          +0.180       +0.180      -0 ps
   setup  func   typ_1p20V_25C            +3.421       +3.421      -0 ps
   setup  shift  fast_1p32V_m40C          +6.443       +6.443      -0 ps
   setup  shift  slow_1p08V_125C          +3.974       +3.973      -0 ps
   setup  shift  typ_1p20V_25C            +5.538       +5.538      -0 ps
   slack_compare: no worst slack lost more than 50 ps

No hold repair, antenna repair or spare buffer was needed: every hold slack
stayed within 1 ps, the antenna check passed, and each tapped data net had
fewer than 8 loads before the change.

The power report (``doc/power.rst``) and pinout (``doc/pinout.rst``) were
regenerated from this run's changed chip in the release clone (``make
power-report POWER_LAYOUT=release-1.4 POWER_COMMIT=0df4613`` with the ECO
level's runs and own-check folder, and ``make pinout
PINOUT_ODB=build/baguio_eco/final.odb PINOUT_RUN=release-1.4``, at the
default 8 threads, so nothing was rebuilt). The pinout is the same as
release 1.3's. The picture ``doc/figures/baguio_eco_routed.png`` was drawn
again from this run (``make eco-picture``) and is unchanged, since the
branches routed the same as in adc-format-01.

.. code-block:: text

   power_report: ok   Idle core power 9.1059 mW in release-1.4 eco_idle, at most 14.1557 mW
   power_report: ok   B-pulse chip power 82.9574 mW in release-1.4 eco, at most 84.2015 mW
   power_report: ok   BIST chip power 42.0991 mW in release-1.4 eco_bist, at most 48.6154 mW

The power figures within 0.2 mW of release 1.3 are compared here and in the
README, not by a script. The B pulse stays 0.18 mW over release 1.2's
82.28 mW plus 0.5 mW, as release 1.3 was (0.16 mW); a change in the metal
cannot move the clock trees that cause it.

Not checked
-----------

- The locked testbench on the changed netlist ran in sign-off's netlist
  simulation (gatesim, zero delay) only; no timing-annotated simulation.
- ``[frozen]`` names only the three new flops under ``except``, not all
  twelve used cells, because the tool fails on a name that matches no change.
- Hold in mode ``shift`` was not repaired by the change; sign-off passed it
  at every corner.
- No test patterns are generated for either release.
