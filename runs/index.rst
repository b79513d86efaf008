Baguio-PC runs
==============

Each run that decided something has a record beside this file. The records
outline-01, display-hold-01, electrical-01, clocks-01, fill-01, power-01 and
eco-01 each follow one class of the open items of route-01 through its
cause, fix and figures, grid-01 the current density at 125 C and the
supply pad straps of release 1.1, power-02 where the power of release 1.1
goes, clocks-02 the clock tree for the 26 gates of release 1.2, clocks-03
the spare gates and the balancing on global routes of release 1.3, and
adc-format-01 and adc-format-02 the metal-only change of release 1.4,
release-1.4 its release run, reset-crossing-01 the reset crossing change of
release 1.5, release-1.5 its first release run, reset-crossing-02 the
``ring_sdo`` gate that its four-state simulation called for, and
release-1.5b the release run that signed release 1.5 off, and release-1.6
the change and release run of release 1.6. Slacks are at
the slow corner in mode ``func`` (setup) and at the fast corner (hold), in ns.
Area is placed standard-cell area without fill, and cells are the logic
cells of synthesis. A dash means that the run did not reach or measure the
figure. From route-02 on the figures are sign-off's.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - synth-01
     - 35dfa74
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - -
     - 42,028
   * - place-01
     - 2426219
     - detailed placement
     - +0.231
     - 0.000
     - +0.021
     - -
     - -
     - 757,530
     - 41,976
   * - route-01
     - ce1f814
     - GDS with seal ring and fill
     - +0.251
     - 0.000
     - -0.976
     - 0
     - 25 (density)
     - 836,945
     - 41,976
   * - route-02
     - 74d16b2
     - GDS on the 2.3935 mm die, whole sign-off
     - +0.627
     - 0.000
     - +0.050
     - 0
     - 2 (M5.d, open trunk)
     - 841,582
     - 42,595
   * - route-03
     - b37de94
     - GDS, whole sign-off
     - +0.631
     - 0.000
     - -0.004
     - 0
     - 2 (M5.d, open trunk)
     - 841,722
     - 42,595
   * - release-1.0
     - 83c09fe
     - GDS from a fresh clone, whole sign-off: SIGNOFF PASS
     - +0.631
     - 0.000
     - +0.051
     - 0
     - 0
     - 842,538
     - 42,595
   * - grid-01
     - 71558af
     - global route of three grid candidates (flow figures of the chosen one)
     - +0.883
     - 0.000
     - +0.051
     - 0
     - -
     - 840,630
     - 42,595
   * - release-1.1
     - 341ea35
     - GDS from a fresh clone, whole sign-off: SIGNOFF PASS
     - +0.688
     - 0.000
     - +0.060
     - 0
     - 0
     - 842,889
     - 42,595
   * - power-02
     - 1bb3e8c
     - final layout of release 1.1 rebuilt, sign-off power in three windows
     - +0.688
     - 0.000
     - +0.060
     - 0
     - -
     - 842,889
     - 42,595
   * - clocks-02
     - a62ef44
     - clock tree, four versions of the script (flow figures of the last)
     - +0.678
     - 0.000
     - +0.040
     - -
     - -
     - 840,882
     - 42,272
   * - release-1.2 (first clone)
     - ac2f0e4
     - GDS from a fresh clone, whole sign-off: SIGNOFF FAIL (electrical, crossings)
     - +0.448
     - 0.000
     - +0.048
     - 0
     - 0
     - 845,949
     - 42,272
   * - release-1.2
     - 67c9299
     - GDS from a fresh clone, whole sign-off: SIGNOFF PASS
     - +0.470
     - 0.000
     - +0.045
     - 0
     - 0
     - 846,062
     - 42,272
   * - clocks-03 (second version)
     - 15429ff
     - development build to GDS, flow figures; sign-off checks on a copy with renamed tie nets
     - +0.352
     - 0.000
     - +0.054
     - 0
     - -
     - 864,204
     - 42,272
   * - release-1.3
     - e6c2007
     - GDS from a fresh clone, whole sign-off: SIGNOFF PASS
     - +0.180
     - 0.000
     - +0.053
     - 0
     - 0
     - 863,152
     - 42,272
   * - adc-format-01
     - e71e59d
     - release 1.4 on the development build, sign-off of ``baguio_eco``: 29 passed, parasitics failed
     - +0.180
     - 0.000
     - +0.053
     - -
     - 0
     - 864,638
     - 42,355
   * - adc-format-02
     - 0df4613
     - release 1.4 on the development build: branches joined at shared points; ``parasitics``, ``frozen`` and ``routing`` of ``baguio_eco`` alone pass
     - -
     - -
     - -
     - -
     - 0
     - 864,638
     - 42,355
   * - release-1.4
     - 0df4613
     - release 1.3 rebuilt and the change made from a fresh clone, whole sign-off of both levels: SIGNOFF PASS (``baguio`` 29, ``baguio_eco`` 30 checks)
     - +0.180
     - 0.000
     - +0.053
     - -
     - 0
     - 863,152
     - 42,355
   * - reset-crossing-01
     - 1d0071c
     - release 1.5 on the development build of release 1.4, sign-off of ``baguio_eco2``: first chip failed frozen, routing and drc (one notch), second chip 30 passed, record not yet written
     - +0.180
     - 0.000
     - +0.053
     - -
     - 0
     - 864,638
     - 42,273
   * - release-1.5
     - 29a1bef
     - every level from a fresh clone: ``baguio`` 29 and ``baguio_eco`` 30 checks passed with every own check; ``baguio_eco2`` 30 checks passed, four-state simulation failed (``ring_sdo``); the ``ring_sdo`` gate of 640ec79 failed shift-mode output setup
     - +0.180
     - 0.000
     - +0.053
     - -
     - 0
     - 864,638
     - 42,273
   * - reset-crossing-02
     - 9198bfa
     - the ``ring_sdo`` gate on a copy of run release-1.5's build, sign-off of ``baguio_eco2``: 31 passed with the record; a new mutant survived the locked testbench, caught by ``ring_sdo_reset`` as an extra testbench (a856c05)
     - +0.180
     - 0.000
     - +0.053
     - -
     - 0
     - 864,638
     - 42,547
   * - release-1.5b
     - a856c05
     - every level from a fresh clone of 283786f moved to a856c05: ``baguio`` 29, ``baguio_eco`` 30 and ``baguio_eco2`` 30 checks passed with every own check, the scan flush and the four-state simulation; release bars passed at all three levels (30, 31 and 31 checks)
     - +0.180
     - 0.000
     - +0.053
     - -
     - 0
     - 864,638
     - 42,547
   * - release-1.6
     - cb88351
     - every level from a fresh clone with an empty build folder: ``baguio`` 29 and ``baguio_eco``, ``baguio_eco2``, ``baguio_eco3`` 30 checks passed, each with every own check, the scan flush and the four-state simulation; release bars passed at all four levels (30, 31, 31 and 31 checks)
     - +0.180
     - 0.000
     - +0.053
     - -
     - 0
     - 864,638
     - 42,240
