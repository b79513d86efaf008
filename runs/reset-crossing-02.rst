reset-crossing-02: ring_sdo held low through a ring reset
=========================================================

Run release-1.5 found that the first chip of release 1.5 fails the four-state
simulation: ``ring_sdo`` was unknown for 8 samples from the resets'
assertion until the first ``ring_clk`` edge. The frame now clears at that
edge (run record reset-crossing-01), so until then the pad showed frame
bit 0 as it was, undefined after power-up, where release 1.4 cleared the
frame at once.

A first gate took ``ring_sdo`` through an AND with
``reset_crossing_ring_rst_status_n``, the output of the status crossing's
ring reset synchronizer after its scan bypass (commits 640ec79 and e1b632e).
The four-state simulation passed, but sign-off failed slack in mode shift:
in scan test the bypass passes ``ring_rst_n`` straight to the gate, so the
reset pin reached ``ring_sdo`` through logic, and the shift mode bounds that
path at 8 ns from the pin with the output's 10 ns budget
(``constraints/shift.sdc``, section Reset pins), -8.623 ns at the slow
corner. It was taken out (b576878).

The change
----------

The gate now takes the synchronizer's second stage before the bypass
(commit 9198bfa):

- RTL: ``reset_sync`` gains an output ``released_n``, the synchronizer's
  output before its scan bypass, which the other instances leave open.
  ``baguio_core`` drives ``ring_sdo`` with ``ring_sdo_frame &
  ring_rst_status_released_n`` (``eco2/rtl.patch``).
- Layout: ``eco2/eco_connect.py`` takes the AND2 of the spare cluster
  nearest the ``ring_sdo`` pad (``spare_0_0_and2``, 358.1 um from it), moves
  the pad's ``c2p`` pin from ``ring_sdo_core`` (frame bit 0) to the gate's
  output ``reset_crossing_ring_sdo``, and connects the gate's B input to
  ``reset_crossing_status_released_n``, the second stage of
  ``spare_2_0_ff_1``. ``eco2/cells.tsv`` lists the three pins.

The second stage is cleared by ``ring_rst_n_pad`` directly, so the pad reads
0 at once. In scan test the stage is clocked by ``core_clk`` through the
ring clock multiplexer, and the path into ``ring_sdo`` starts at its clock
pin like the frame's.

Test
----

``reset_tb`` gains the case ``ring_sdo_reset`` (commits 810dbd3, 80a5fac):
with the frame full of ones, a ring reset at each 1 ns step of a ring
period, ``ring_sdo`` sampled every 100 ps from the assertion to the release
must read 0. ``make eco2-sdo-bad`` runs it on the patched RTL with the gate
taken out, which is the RTL of the first chip, and must see it fail with
errors of kind ``sdo`` alone. On the development copy (build of
``/var/cache``, 4 threads for the bench):

.. code-block:: text

   eco2-bench: reset_tb: PASS ring_sdo_reset, 100 points, exit 0
   eco2-sdo-bad: reset_tb: FAIL ring_sdo_reset, 100 of 100 points failing, exit 0
   eco2-sdo-bad: ring_sdo_reset failed as it must, 100 of 100 points failing, errors of kind sdo
   eco2-bench-bad: every case failed on release 1.4's RTL for its own crossing fault, as it must

The four crossing cases pass on the patched RTL as before. Release 1.4
clears the frame at once, so ``ring_sdo_reset`` has nothing to find there
and is left out of ``eco2-bench-bad``. The first try of the bad run's error
pattern broke a line inside the alternation, so that no crossing error
matched; it was mended before the run (commit 283786f).

The chip
--------

The change was built on the development copy of run release-1.5's build
(release 1.3 as that run built it, release 1.4 rebuilt and matched against
``eco2/release-1.4.fingerprint``), with ``make eco2-chip`` at 8 threads:

.. code-block:: text

   eco: ring_sdo gate: cluster spare_0_0, 358.1 um from the logic
   eco: ring_sdo_core: u_pad_ring_sdo/c2p moves to reset_crossing_ring_sdo; rerouted whole, since it has nothing above Metal3
   eco: 8 spare cells used, 33 pin changes, table in build/baguio_eco2/reports/eco_cells.tsv
   eco: 20 neighbours moved
   eco: 48 changed nets each join all their pins

First checks on that chip:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 85 s
   figures: period_ns=8.333 setup_slack_ns=0.17962 hold_slack_ns=0.052657
   xcheck_tb: ring_sdo                 20.0    35139        0  -
   xcheck_sim: PASS no control output unknown after reset on the netlist build/baguio_eco2/final.v (16 s)

The whole sign-off of ``baguio_eco2`` on the same chip (``signoff run
signoff/baguio_eco2.toml`` at 6 threads, beside run release-1.5b's base
flow):

.. code-block:: text

   PASS  frozen       16 of 16 items passed, 201 s
           note: clock_tree: frozen.except allows 4 changes
   PASS  slack        39 of 39 items passed, 170 s
   PASS  crossings    10 of 10 items passed, 107 s
   PASS  equiv        6 of 6 items passed, 137 s
   PASS  lvs          23 of 23 items passed, 1051 s
   PASS  rtl          6 of 6 items passed, 1214 s
   PASS  gatesim      22 of 22 items passed, 1507 s
   PASS  mutants      2 of 2 items passed, 1874 s
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 107 (control): .../baguio_core.sv:215: u_core.u_ring_rst_status_sync.u_sync.later_stages
                 stuck at 1 in 'ring_sdo_frame & ring_rst_status_released_n', in the logic of u_core.ring_sdo
   PASS  drc          3 of 3 items passed, 2746 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... power_mw=82.96 period_ns=8.333 setup_slack_ns=0.17962 hold_slack_ns=0.052657 ...
   SIGNOFF PASS baguio_eco2: 31 passed; not applicable: rebuilt, levels, faults

The record item compared the committed rows of the first chip (commit
5bc5d2a), and every figure stayed within its 2%.

Mutant 107 is new: it is the gate's second input stuck at 1, which gives the
first chip's ``ring_sdo``. It survived because none of the level's
testbenches reads ``ring_sdo`` between a ring reset's assertion and the next
``ring_clk`` edge. Four survivors are those of release 1.4 (11, 12, 19 and
106, with their arguments in the specification). ``ring_sdo_reset`` kills
the new one on the RTL with the gate taken out (``eco2-sdo-bad`` above) and
needs no skewed copy, so the level now runs it as an extra testbench for
coverage and mutants (commit 1f3410e; the skewed copies' lag report is under
``RESET_TB_SKEWED``, which ``make eco2-bench`` defines). The first
try did not build in the mutant runs, whose netlists have no hierarchy, so
the crossing cases and their watched registers are now under that define as
well (commit a856c05). The mutants alone, again on the same chip (``signoff
run signoff/baguio_eco2.toml --only mutants`` at 6 threads):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 459 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 11 (all): ... u_core.u_history.read_pending is never reset
           note: survivor 12 (all): ... u_core.u_adc_capture.wr_en stuck at 1
           note: survivor 19 (all): ... clk inverted at pin CLK of u_core.u_adc_fifo.gen_word[15].u_cg_word.u_icg
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 106 (control): ... display_port.sv:107 ...

Mutant 107 is caught. The locked testbench alone still misses it, so the
control figure that binds at a release is 90.0% (18 of 20; 95.0% on release
1.4, whose draw had no such mutant), above the 70% limit.

Own checks were not run on this development chip: the first of them stopped
on a missing BIST power run (``em_check: FAIL bist: no *.current.csv in
build/signoff/eco2_bist/ir``), which this copy had not made. Run
release-1.5b runs them.

Timing of the gate
------------------

A probe outside the repository loaded the chip's database with the kit's
slow Liberty into OpenSTA, with no parasitics and ideal clocks, and asked
for every path from ``ring_rst_n`` to ``ring_sdo`` and through the gate:

.. code-block:: text

   read_sdc constraints/$mode.sdc
   report_checks -from [get_ports ring_rst_n] -to [get_ports ring_sdo] -unconstrained -format end
   report_checks -through [get_pins spare_0_0_and2/B] -path_delay max
   report_checks -through [get_pins spare_0_0_and2/A] -path_delay max

In both modes there is no path from the reset pin to the pad, and the paths
through the gate start at the clock pins of ``spare_2_0_ff_1`` and
``u_core.u_ring.frame[0]``: 5.06 ns to the pad, slack +24.69 ns against
``core_clk`` in mode shift and +54.69 ns against ``ring_clk`` in mode func
(ideal clocks, no parasitics; sign-off's own figures are those above).

Words and memories without a reset
----------------------------------

Run record reset-crossing-01 left the ADC FIFO words and the SRAM contents
unexamined against the rule that no reset looks like a write. They were read
against the RTL here; this is an argument, and no test covers it.

- ADC FIFO (``adc_fifo``): both ends take the core reset, the write side
  through the ADC domain's synchronizer and the read side through the
  core's, and both clear at once. While the clear reaches the pointers at
  different times, ``rd_count`` can read nonzero and a word can be written
  or consumed; every pointer, synchronizer and the consumer's control is then
  held cleared for the rest of the reset (at least 400 ns). The words have no
  reset. After the release the read side reads only addresses that the
  synchronized write pointer has passed, and the write side writes each such
  address before its pointer passes it, so a word written during the
  assertion is overwritten before it is read.
- SRAM contents: the sweep leaves every reset with pulse A of the first pair
  (``sweep_ctrl``: ``pulse_b`` 0, ``first_pair`` 1). The history banks are
  read only for pulse B, at bins that pulse A of the same pair has written,
  and the integrator reads its banks only after the first pair, which takes
  zero instead (``integrator``, edge 2). A word written during a reset's
  assertion is therefore written again before it is read.

Still open
----------

- The path from ``ring_rst_n`` through the stage's clear to ``ring_sdo`` is
  an asynchronous assertion, which the timer does not follow (no path in
  the probe above). How soon the pad falls after the pin is shown only by
  ``ring_sdo_reset`` and the four-state simulation, both without delays.
- The gate adds a long net: ``reset_crossing_status_released_n`` runs from
  cluster ``spare_2_0`` to cluster ``spare_0_0``, about 400 um.
