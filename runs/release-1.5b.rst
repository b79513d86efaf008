release-1.5b: release 1.5 with the ring_sdo gate, signed off
=============================================================

Run release-1.5 signed off every level, but the four-state simulation failed
on release 1.5's first netlist (``ring_sdo`` unknown from the resets'
assertion until the first ``ring_clk`` edge), so that chip was not handed
off. Run record reset-crossing-02 gives the gate that holds ``ring_sdo`` low
through a ring reset, its test and its development sign-off. This run built
every level again from the committed files and signed off release 1.5 with
the gate.

Every level from a fresh clone
------------------------------

A fresh clone of commit 283786f, beside the lock, with an empty build
folder, at 8 threads:

.. code-block:: text

   git clone /work/main rel15b && cd rel15b
   make signoff SIGNOFF_FLAGS=--record

It started at 02:22 (machine time). At 03:07 and 03:23, while release 1.3's
detailed routing ran, the clone was moved on to commits 1f3410e and a856c05,
which give ``baguio_eco2`` the extra testbench of reset-crossing-02 and make
it build on netlists without hierarchy; they change no input of any build
stage (``eco2/tests/reset_tb.sv``, ``mk/eco2_bench.mk``,
``signoff/baguio_eco2.toml``). The run is therefore the code of a856c05.

Release 1.3's GDS was written at 03:20, and both changes were built
beside its sign-off; both start checks matched:

.. code-block:: text

   db_fingerprint: PASS build/baguio/final.odb matches eco/release-1.3.fingerprint in all 18 items
   db_fingerprint: PASS build/baguio_eco/final.odb matches eco2/release-1.4.fingerprint in all 18 items
   eco: 8 spare cells used, 33 pin changes, table in build/baguio_eco2/reports/eco_cells.tsv
   SIGNOFF PASS baguio: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: power_mw=42.083          (BIST window)
   figures: power_mw=18.662          (idle window)
   own-checks: 9 passed
   scan_shift_sim: PASS all 4 chains shift exactly their reported length (99 s)
   xcheck_sim: PASS no control output unknown after reset on the netlist build/baguio/final.v (25 s)
   views: 12 views in build/views
   SIGNOFF PASS baguio_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: power_mw=42.099          (BIST window)
   figures: power_mw=18.679          (idle window)
   own-checks: 9 passed
   scan_shift_sim: PASS all 4 chains shift exactly their reported length (137 s)
   xcheck_sim: PASS no control output unknown after reset on the netlist build/baguio_eco/final.v (46 s)
   eco-bench-netlist: every case passed on build/baguio_eco/final.v
   views: 12 views in build/views_eco
   signoff-eco: SIGNOFF PASS, and every own check passed

``baguio`` and ``baguio_eco`` wrote the same figures as their committed rows
of ``runs/signoff.csv``.

To save time, ``make signoff-eco2 SIGNOFF_FLAGS=--record`` ran from the same
clone at 04:15, beside the rest of ``make signoff``, instead of after it:

.. code-block:: text

   PASS  frozen       16 of 16 items passed, 228 s
           note: clock_tree: frozen.except allows 4 changes
   PASS  slack        39 of 39 items passed, 144 s
   PASS  mutants      2 of 2 items passed, 1191 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
   PASS  drc          3 of 3 items passed, 2979 s
   SIGNOFF PASS baguio_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: power_mw=42.103          (BIST window)
   figures: power_mw=18.681          (idle window)
   own-checks: 9 passed
   scan_shift_sim: PASS all 4 chains shift exactly their reported length (148 s)
   xcheck_tb: ring_sdo                 20.0    35139        0  -
   xcheck_sim: PASS no control output unknown after reset on the netlist build/baguio_eco2/final.v (31 s)
   eco-bench-netlist: every case passed on build/baguio_eco2/final.v
   views: 12 views in build/views_eco2
   signoff-eco2: SIGNOFF PASS, and every own check passed

It ended at 05:54. The own checks found the same figures as on release 1.4:
core clock skew 0.362 / 0.296 / 0.258 ns, current density 62.3% (B pulse)
and 50.7% (BIST) of the 125 C limit, IR drop 0.544% / 0.587% at 1.25 times,
26 clock gate enables met at every corner, and the spare audit with the 20
used cells of both changes in 6 clusters. The four-state simulation found
``ring_sdo`` known from 20 ns, where the first chip had 8 unknown samples.
The ADC format testbench's ``resets_core`` case took 1,466 s on the netlist
under Icarus, within its time-out of 3,600 s.

Its record rows differ from those of the first chip only in
``synth_cells`` (42,547 from 42,273: ABC maps the changed RTL differently in
the reference synthesis of the equivalence check) and ``wire_length_um``
(2.26967e+06 from 2.2691e+06). They were committed as 8e42855.

``make signoff`` reached ``signoff-eco2`` at 06:04, after ``signoff-eco``
had passed, and was stopped there by a watch script before that level ran a
second time; the level had already passed beside it, and a second run would
have emptied its folder. The stop came before the new run emptied
``build/signoff/eco2``, so that folder holds the report of the passing run.
The run is therefore not one command: ``make signoff`` made every chip and
signed off ``baguio`` and ``baguio_eco``, and ``make signoff-eco2`` from the
same clone signed off ``baguio_eco2``.

Release bars
------------

The release bars ran at each level from the clone moved to the record commit
8e42855, on the same build (the code is that of a856c05):

.. code-block:: text

   signoff run signoff/baguio_eco2.toml --release --out build/signoff/eco2_release -j 6
   PASS  lock         2 of 2 items passed, 1 s
   PASS  lvs          23 of 23 items passed, 1554 s
   PASS  drc          3 of 3 items passed, 1681 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS baguio_eco2: 31 passed; not applicable: rebuilt, levels, faults
   signoff run signoff/baguio.toml --release --out build/signoff/release -j 4
   SIGNOFF PASS baguio: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/baguio_eco.toml --release --out build/signoff/eco_release -j 4
   SIGNOFF PASS baguio_eco: 31 passed; not applicable: rebuilt, levels, faults

``baguio_eco2`` ran from 05:19 to 05:48, beside the end of ``make signoff``;
``baguio`` and ``baguio_eco`` ran side by side from 05:43 to 06:16.

CI (``.ci/run`` on a clean clone of cc26d76, empty HOME) ended in ``ci: 28
passed, 0 failed`` in 23 minutes, beside the run; the later commits change
the record, documents and run records only.

Figures
-------

The figures of release 1.4 are those of this run's ``baguio_eco`` level.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Power, last B pulse / BIST / idle (mW)
     - 82.957 / 42.099 / 18.679
     - 82.960 / 42.103 / 18.681
   * - Setup slack, func, slow / worst in shift, slow (ns)
     - +0.180 / +3.973
     - +0.180 / +3.943 (recovery, ``core_rst_n`` to a correlator clear)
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
   * - Cells added, removed, resized, moved; nets changed by the change
     - 0; 56 (against release 1.3)
     - 0; 48 (against release 1.4: 28 for the function, 20 neighbours)
   * - Coverage, lines / branches
     - 99.765% / 99.692%
     - 99.767% / 99.694%
   * - Mutants caught, all / control, locked testbench alone
     - 90.0% / 95.0%
     - 90.0% / 90.0% (95.0% control with the extra testbenches)

Not run or not met: the power report and pinout were not regenerated for
release 1.5 (same pads; window powers within 5 uW of release 1.4); the reset
testbench runs on the RTL only, not on the netlist, and its arrival
differences are assumed.
