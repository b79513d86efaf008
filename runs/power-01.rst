power-01: power windows, current density and the BIST interval
===============================================================

Three figures of route-01 were wrong in what they claimed, not in what was
measured:

* The sign-off configuration set no power window, so the 61.9 mW "B-pulse"
  figure was the average of the whole workload run (456 us), idle stretches
  included.
* ``scripts/em_check.py`` printed 0.468 mA/um as "67%" of a 70% share of the
  1.0 mA/um limit. As a share of the DC limit that is 47%.
* The BIST figure (45.7 mW, 52%) averaged the whole bist run, which also
  holds ordinary bearings.

Fix
---

* ``signoff/baguio.toml`` now takes power, drop and currents between the
  times that the workload run prints (``power_from_ns`` and
  ``power_to_ns``), the last B pulse of a four-pair bearing under full-scale
  sea clutter. ``baguio_bist.toml`` takes the first BIST of the bist run
  (``bist_start_ns`` to ``bist_end_ns``, 25.78 to 196.55 us, no trigger in
  it), and ``baguio_idle.toml`` the stretch after the last display word.
  The three share ``baguio_chip.toml``.
* ``scripts/em_check.py`` reports each rail, wires and vias by layer, as a
  percentage of the DC limit at 1.25 times the current, and passes under
  70%. ``scripts/ir_restate.py`` reports each rail at peak and at 1.25
  times with the worst place.
* The technology LEF's DCCURRENTDENSITY is the table of the SG13G2 Process
  Specification, section 2.15 (Maximum Current Densities), which holds for
  11 years at 105 C (its note A.v). The document gives no rule to restate the
  limit at 125 C, so the figures are shares of the 105 C limit.
* ``scripts/power_report.py`` writes ``doc/power.rst`` from the runs, and the
  plan's Power section derives the margins from the measured figures.

Figures
-------

Typical corner, at 1.25 times the current for drop and density. route-03
is commit b37de94.

==============================  ===================  ==================
Figure                          route-01             route-03
==============================  ===================  ==================
Power, last B pulse             61.9 mW (whole run)  84.2 mW
Power, BIST interval            45.7 mW (whole run)  48.6 mW
Power, idle between bearings    not measured         38.2 mW
IR drop VDD / VSS at 1.25 x     0.65% / 0.64%        0.757% / 0.694%
Worst wire, VDD (Metal1)        "67%" misstated      43.1% of the limit
Worst wire, VSS (Metal1)        "67%" misstated      40.4% of the limit
Worst wire, BIST, VSS (Metal1)  "52%" whole run      35.9% of the limit
Worst via, either rail          -                    under 9%
==============================  ===================  ==================

Not established
---------------

The 70% target holds at 125 C only if the limit at 125 C is at least 62% of
the 105 C figure (43.1 / 70). Under Black's equation with a current exponent
of 2 and an activation energy of 0.7 to 0.9 eV, usual for aluminium lines,
the limit at 125 C would be 50 to 58% of the 105 C figure, and the worst
Metal1 rail would then stand at 74 to 86% of it. The kit gives neither
figure, so the target at 125 C is neither met nor missed by what can be read
here. The kit's I/O documentation gives no current rating for the supply
pads either.
