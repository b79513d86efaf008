release-1.5: the reset crossings mended in the metal of release 1.4
====================================================================

Release 1.5 mends the reset crossings between the register ring and the core
as a metal-only change on release 1.4's final database (specification,
section Reset crossing change (release 1.5); run record
reset-crossing-01). This run rebuilt release 1.3 from the committed files and
signed it off as level ``baguio``, rebuilt release 1.4 on it and signed it off
as level ``baguio_eco``, and made and signed off the change as level
``baguio_eco2``. The first changed chip failed the four-state simulation, so
the run has two parts.

First part: every level from a fresh clone
------------------------------------------

A fresh clone of commit 29a1bef, beside the lock, with an empty build
folder, at 8 threads and a lower priority:

.. code-block:: text

   git clone /work/main rel15 && cd rel15
   make signoff SIGNOFF_FLAGS=--record

It started at 21:11. Release 1.3's GDS was written by 22:00, and both
changes were built beside its sign-off; both start checks matched:

.. code-block:: text

   db_fingerprint: PASS build/baguio/final.odb matches eco/release-1.3.fingerprint in all 18 items
   db_fingerprint: PASS build/baguio_eco/final.odb matches eco2/release-1.4.fingerprint in all 18 items
   SIGNOFF PASS baguio: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   own-checks: 9 passed
   scan_shift_sim: PASS all 4 chains shift exactly their reported length (75 s)
   xcheck_sim: PASS no control output unknown after reset on the netlist build/baguio/final.v (21 s)
   views: 12 views in build/views
   SIGNOFF PASS baguio_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   own-checks: 9 passed
   scan_shift_sim: PASS all 4 chains shift exactly their reported length (102 s)
   xcheck_sim: PASS no control output unknown after reset on the netlist build/baguio_eco/final.v (23 s)
   eco-bench-netlist: every case passed on build/baguio_eco/final.v
   views: 12 views in build/views_eco
   signoff-eco: SIGNOFF PASS, and every own check passed

Both levels wrote the same figures as their committed rows of
``runs/signoff.csv``.

To save time, ``make signoff-eco2 SIGNOFF_FLAGS=--record`` ran from the same
clone at 22:56, beside ``baguio_eco``'s sign-off, instead of after it:

.. code-block:: text

   SIGNOFF PASS baguio_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: power_mw=42.104          (BIST window)
   figures: power_mw=18.681          (idle window)
   own-checks: 9 passed
   make[1]: *** [Makefile:68: build/baguio_eco2/stamps/eco_branches.sha] Error 1
   xcheck_tb: ring_sdo unknown at 20.000 ns
   xcheck_sim: FAIL xcheck_tb: FAIL 8 unknown samples on the control outputs (23 s)
   eco-bench-netlist: adc_format_tb: PASS ... (5 of 5)

Two steps failed. The scan flush did not run: ``signoff-eco2`` called it with
``BUILD_DIR`` pointed at ``build/baguio_eco2``, so the Makefile's stage rules
took over that folder and stopped on a stamp of a stage that does not exist.
It now runs in the base build's folder, as release 1.4's does (commit
0d52dc9), and it passed when run again on the same netlist:

.. code-block:: text

   make scan-sim SCAN_ODB=build/baguio_eco2/final.odb SCAN_CHAINS=build/baguio/reports/scan_chains.txt
   scan_shift_sim: PASS all 4 chains shift exactly their reported length (110 s)

The four-state simulation found ``ring_sdo`` unknown for 8 samples from
20 ns, 10 ns after the resets were asserted, until the first ``ring_clk``
edge. The frame now clears only at that edge, so until then the pad shows
the frame's power-up state, where release 1.4 showed 0. The check was run
again on the same netlist with the same result. It stays failing, and
release 1.5 is not signed off (``signoff/pending``).

The make of the first part was stopped after ``baguio_eco``'s steps had
ended, before it would have run ``signoff-eco2`` a second time. Its start had
already emptied ``build/signoff/eco2``, so the report of the passing run is
kept only in the lines above; the release bars below ran the whole level
again.

A gate for ``ring_sdo``
-----------------------

The pad was made to take frame bit 0 through an AND with the status
crossing's ring reset, which asserts at once (``spare_0_0_and2``, commits
640ec79 and e1b632e). The changed chip was built from a clone of e1b632e on a
copy of this run's release 1.3 database; release 1.4 was rebuilt on it and
matched ``eco2/release-1.4.fingerprint`` again. The four-state simulation
then passed on its netlist (``xcheck_sim: PASS``), but sign-off failed in
mode ``shift``:

.. code-block:: text

   FAIL  slack        36 of 39 items passed, 112 s
           fail output_setup/shift/slow_1p08V_125C: -8.6231 ns (at least 0), ring_rst_n to ring_sdo; 1 of 23 endpoints miss, by 8.623 ns in all
           fail output_setup/shift/typ_1p20V_25C: -6.0126 ns (at least 0), ring_rst_n to ring_sdo; 1 of 23 endpoints miss, by 6.013 ns in all
           fail output_setup/shift/fast_1p32V_m40C: -4.8407 ns (at least 0), ring_rst_n to ring_sdo; 1 of 23 endpoints miss, by 4.841 ns in all

In scan test the reset synchronizer's bypass passes ``ring_rst_n`` straight
to the gate, which makes a combinational path from an input to an output of
the shift clock, over about 700 um of new wire. That run was stopped, and the
gate was taken out again (b576878). A gate that takes the synchronizer's
output ahead of its bypass would leave no such path; it was not built in
this run. Run record reset-crossing-02 builds it, and run release-1.5b signs
it off.

Record and release bars
-----------------------

The ``baguio_eco2`` rows that the first part wrote were committed as
5bc5d2a; the rows of ``baguio`` and ``baguio_eco`` did not change. The release
bars ran at each level from the clone moved to that commit, on the same
build (the code differs from 29a1bef only in the scan flush call of
``mk/eco2.mk``):

.. code-block:: text

   signoff run signoff/baguio.toml --release --out build/signoff/release -j 4
   SIGNOFF PASS baguio: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/baguio_eco.toml --release --out build/signoff/eco_release -j 4
   SIGNOFF PASS baguio_eco: 31 passed; not applicable: rebuilt, levels, faults
   signoff run signoff/baguio_eco2.toml --release --out build/signoff/eco2_release -j 8
   PASS  lock         2 of 2 items passed, 1 s
   PASS  drc          3 of 3 items passed, 1066 s
   PASS  lvs          23 of 23 items passed, 1344 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS baguio_eco2: 31 passed; not applicable: rebuilt, levels, faults

``baguio`` and ``baguio_eco`` ran side by side from 00:40 to about 01:15,
``baguio_eco2`` from 01:17 to 01:41.

CI (``.ci/run`` on a clean clone of 5bc5d2a, empty HOME, 4 threads) ended in
``ci: 28 passed, 0 failed`` in 26 minutes, beside the release bars; the
later commits change documents, run records and ``signoff/pending`` only.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Power, last B pulse / BIST / idle (mW)
     - 82.957 / 42.099 / 18.679
     - 82.960 / 42.104 / 18.681
   * - Setup slack, func, slow / shift, slow (ns)
     - +0.180 / +3.973
     - +0.180 / +3.943
   * - Hold slack, worst (fast) (ns)
     - +0.053
     - +0.053
   * - Skew, functional ``core_clk`` sinks, slow / typ / fast (ns)
     - 0.362 / 0.296 / 0.258
     - 0.362 / 0.296 / 0.258
   * - Current density, B pulse / BIST, of the 125 C limit
     - 62.3% / 50.7%
     - 62.3% / 50.7%
   * - IR drop at 1.25 times, VDD / VSS
     - 0.544% / 0.587%
     - 0.544% / 0.587%
   * - Cells added, removed, resized, moved; nets rerouted
     - 0; 56 (against release 1.3)
     - 0; 32 (against release 1.4)
   * - Coverage, lines / branches; mutants, all / control
     - 99.765% / 99.692%; 90.0% / 95.0%
     - 99.767% / 99.694%; 90.0% / 95.0%

Not run or not met: the four-state simulation of release 1.5's netlist fails
as above; the power report and pinout were not regenerated for release 1.5;
the reset testbench ran on the RTL only, not on the netlist, and its arrival
differences are assumed.
