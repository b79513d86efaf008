release-1.6: writes refused and status reads whole at a core reset
==================================================================

Release 1.5 took a ring write whose load was the first ``ring_clk`` edge
after ``core_rst_n`` fell with ``refused`` 0, although the core never copied
it. Its ``core_in_reset`` came from the register that follows the ring's core
reset synchronizer by one edge, which still read 1 at that edge, while the
configuration toggle, cleared at once, could not flip. The same happened at
the first edge after ``ring_clk`` restarted when it was stopped through a
whole core reset. A status read whose load edge met the fall of
``core_rst_n`` could also show a mix of the old word and zeros, because the
frame, which the core reset leaves alone, loaded its status field from the
ring's status copy, which the core reset cleared at once and whose 63 flops
the clear reaches at different instants.

Mend
----

Release 1.6 (``eco3/rtl.patch``) sets ``refused`` from the moment the core
reset falls: ``refuse`` takes ``!core_rst_ring_n`` beside the edge-aligned
``core_in_reset``, while ``accept``, which loads the holding register and
flips the toggle, keeps the edge-aligned term. A write at the first edge
after the fall is therefore refused, and it still enters the holding register
whole; the toggle is in reset, so the core never copies it. The status copy
now clears through ``ring_copy_rst_n = ring_rst_status_n &
core_rst_accept_n``, which falls one ``ring_clk`` edge after the core reset,
after the frame has loaded the copy. The handshake of the status crossing
stays on ``ring_xrst_n``, which still clears at once: with the handshake on
the edge-aligned clear too, a core end that restarted while ``ring_clk`` was
stopped could take a stale acknowledge for its first word and leave the ring
showing 0 for a nonzero status.

In the netlist, ``refused_next`` is ``!((!refused & !write) | accept)``, an
a21oi (``_49643_``) whose B1 took a copy of ``accept``. B1 now takes
``accept & core_rst_ring_n`` from ``spare_2_1_and2``, which gives the patched
function exactly (the equivalence check proves it). The first wiring put an
OR behind the a21oi instead, moving its output to a new net. That cut left a
piece of the old wire on the new net, and the scratch router drew a branch
of the write request across it without a violation; ``eco_splice.py``
stopped on the clash (``_02941_`` Metal2 over ``reset_crossing_refused_kept``
at 893.66, 645.02 um). The B1 wiring moves a pin whose net has nothing above
Metal3, so its old net is rerouted whole and no piece is left behind.
``spare_2_0_and2`` clears the handshake, and ``_49025_/A``, the old
``ring_xrst_n`` gate, which now clears the 63 status copy flops alone, moves
to ``reset_crossing_core_rst_accept_n``.

.. code-block:: text

   eco: refused_next _02448_ from _49643_/Y, write request _02941_
   eco: refuse at once: cluster spare_2_1, 27.5 um from the logic
   eco: net11554: _49643_/B1 moves to reset_crossing_accept_kept; rerouted whole, since it has nothing above Metal3
   eco: status crossing's ring reset _49025_/A clears 63 status_copy flops and the handshake
   eco: handshake reset: cluster spare_2_0, 160.2 um from the logic
   eco: 2 spare cells used, 11 pin changes, table in build/baguio_eco3/reports/eco_cells.tsv
   eco: 7 neighbours moved
   eco: no new wire comes closer than the spacing to a wire of another net (46302 nets near the branches compared)
   eco: 17 changed nets each join all their pins

The seven neighbours that the router moved are all nets that release 1.5
wired (``core_rst_n_pad``, ``net1637``, ``net15206``, ``net15209``,
``net14020`` and two ``ring_clk`` leaves); they are taken over whole on
Metal1 to Metal3.

Tests
-----

``reset_tb`` gained three cases. ``core_reset_first_write`` drops
``core_rst_n`` at 18 points from 95 ns to 10 ns before the load edge of a
write with ``ring_clk`` running, and once with ``ring_rst_n`` together.
``core_reset_stopped_write`` stops ``ring_clk`` before the load edge, pulses
the core reset and loads at the first to fourth edge after the restart.
``core_reset_status_read`` runs on the skewed copies, where the clear of
``status_copy[63:32]`` comes 40 ps after that of ``status_copy[31:0]``, and
drops ``core_rst_n`` at 180 points across a ring period around the load edge
of a read. On release 1.5's RTL (``make eco3-bench-bad``) each fails on its
own fault, and on release 1.6's RTL (``make eco3-bench``) all eight cases
pass:

.. code-block:: text

   eco3-bench-bad: core_reset_first_write failed as it must, 18 of 19 points failing, errors of kind refused
   eco3-bench-bad: core_reset_stopped_write failed as it must, 1 of 4 points failing, errors of kind refused
   eco3-bench-bad: core_reset_status_read failed as it must, 8 of 180 points failing, errors of kind status
   eco3-bench: reset_tb: PASS core_reset_first_write, 19 points, exit 0, 1.78 s
   eco3-bench: reset_tb: PASS core_reset_stopped_write, 4 points, exit 0, 0.33 s
   eco3-bench: reset_tb: PASS core_reset_status_read, 180 points, exit 0, 6.79 s
   eco3-bench: every case passed on the RTL of release 1.6 with skewed crossings

On release 1.5 the torn reads came at the 8 points from 40 ps to 5 ps before
the edge, the width of the assumed skew. ``core_reset_load`` now expects
``refused`` 1 at every point (``RESET_TB_REFUSE_AT_FALL``). Sign-off of
``baguio_eco3`` runs the two write cases, which read the pins alone, with
``ring_sdo_reset`` as extra testbenches.

``core_reset_stopped_write`` also prints the status of each read. At the
first edge after the restart release 1.6 shows the word from before the
reset (``loaded`` 1) with ``refused`` 1, where release 1.5 showed 0, because
the status copy now clears at that edge. Reads from the second edge show 0.
This is what the interface states, and it is listed as open.

Refused window
--------------

Sign-off's timing does not follow a flop's clear to its output, so the time
by which ``core_rst_n`` must lead a load edge to set ``refused`` was taken
from an OpenSTA probe on the release 1.6 database of the development build,
with ``sta_preset_clear_arcs_enabled`` set, the functional constraints, the
extracted parasitics of each corner and a zero input delay on
``core_rst_n`` against ``ring_clk``:

.. code-block:: text

   slow  core_rst_n -> u_core.u_ring.refused/D      3.252 ns, clock at the flop 1.222 ns, setup 0.419 ns
   slow  core_rst_n -> u_core.u_ring.frame[177]/D   3.522 ns, clock at the flop 1.203 ns, setup 0.327 ns
   fast  core_rst_n -> u_core.u_ring.refused/D      1.273 ns, clock at the flop 0.515 ns, setup 0.150 ns
   fast  core_rst_n -> u_core.u_ring.frame[177]/D   1.369 ns, clock at the flop 0.504 ns, setup 0.132 ns

The path runs through the pad, the synchronizer's second stage (clear to
output), its bypass multiplexer, ``spare_2_1_and2`` and the a21oi. A fall at
least 2.45 ns (``refused``) and 2.65 ns (frame bit 177) before the edge at
the ``ring_clk`` pin sets both at the slow corner, 0.91 and 1.00 ns at the
fast corner. The documents give 2.7 ns. A later fall can leave either flop at
0 or 1. This is a probe, not a sign-off check.

Development build
-----------------

The change was first built on a copy of run release-1.5b's build folder. The
checkout was new, so make rebuilt release 1.4's and 1.5's changes by the
dates of their scripts; release 1.5's rebuilt database matched the new
fingerprint, which was written from run release-1.5b's database before the
rebuild:

.. code-block:: text

   db_fingerprint: PASS build/baguio_eco2/final.odb matches eco3/release-1.5.fingerprint in all 18 items

``make signoff-eco3`` then built the change. Its sign-off run was spoiled: a
``make -n`` of the same target, which runs recipes that call make, started a
second sign-off of the level into the same folder before the GDS was
written, and the development run's own sign-off was refused because that
folder was in use. The stray run's report (``drc`` and ``lvs`` failed on the
missing ``build/baguio_eco3/final.gds``, ``record`` on the missing rows) still
showed every other check passing, power 82.96 mW, setup +0.180 ns and hold
+0.053 ns, and the development run's own steps passed:

.. code-block:: text

   clock_latency: slow_1p08V_125C ok   skew 0.362 ns, late arrivals 2.287 to 2.649 ns
   own-checks: 9 passed
   scan_shift_sim: PASS all 4 chains shift exactly their reported length (164 s)
   xcheck_sim: PASS no control output unknown after reset on the netlist build/baguio_eco3/final.v (37 s)

A run of its own then judged the layout:

.. code-block:: text

   signoff run signoff/baguio_eco3.toml --only drc,lvs,frozen --out build/signoff/eco3_layout -j 8
   PASS  frozen       15 of 15 items passed, 174 s
   PASS  lvs          23 of 23 items passed, 1507 s
   PASS  drc          3 of 3 items passed, 3641 s

Every level from a fresh clone
------------------------------

A fresh clone of commit cb88351, beside the lock, with an empty build
folder, at 8 threads, from 09:43 to 14:09 (machine time):

.. code-block:: text

   git clone /work/main rel16 && cd rel16
   make signoff SIGNOFF_FLAGS=--record

All three start checks matched, and the three changed levels were signed
off side by side after release 1.3:

.. code-block:: text

   db_fingerprint: PASS build/baguio/final.odb matches eco/release-1.3.fingerprint in all 18 items
   db_fingerprint: PASS build/baguio_eco/final.odb matches eco2/release-1.4.fingerprint in all 18 items
   db_fingerprint: PASS build/baguio_eco2/final.odb matches eco3/release-1.5.fingerprint in all 18 items
   eco: 7 neighbours moved
   SIGNOFF PASS baguio: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS baguio_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS baguio_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  frozen       15 of 15 items passed, 317 s
   PASS  slack        39 of 39 items passed, 463 s
   PASS  coverage     4 of 4 items passed, 501 s
   PASS  lvs          23 of 23 items passed, 1362 s
   PASS  mutants      2 of 2 items passed, 2503 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
   PASS  drc          3 of 3 items passed, 4260 s
   SIGNOFF PASS baguio_eco3: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: power_mw=42.104          (BIST window)
   figures: power_mw=18.681          (idle window)
   own-checks: 9 passed
   scan_shift_sim: PASS all 4 chains shift exactly their reported length (82 s)
   xcheck_sim: PASS no control output unknown after reset on the netlist build/baguio_eco3/final.v (24 s)
   views: 12 views in build/views_eco3
   signoff-eco3: SIGNOFF PASS, and every own check passed
   signoff: SIGNOFF PASS at every level, and every own check passed

Each level passed with every own check, the scan flush, the four-state
simulation, the views and, at the changed levels, the ADC format testbench on
the netlist; gatesim ran the locked testbench on each final netlist, BIST on
all eight macros included. ``baguio``, ``baguio_eco`` and ``baguio_eco2``
compared no record here (the run wrote rows); their figures are those of run
release-1.5b. The ``baguio_eco3`` rows (power 82.9599 mW, setup +0.179624
ns, hold +0.052657 ns, ``synth_cells`` 42,240, ``wire_length_um``
2.27017e+06) were committed as 9f06a4f.

Figures of ``baguio_eco3``: skew 0.362 / 0.296 / 0.258 ns and insertion
2.649 ns; setup +0.180 / +3.421 / +5.145 ns in mode ``func``, +4.511 ns in
mode ``shift`` at the slow corner; hold +0.053 ns; ADC capture 0.297 ns and
display port 0.034 ns off their means; IR 0.544% / 0.587% at 1.25 times;
current density 62.3% (B pulse) and 50.7% (BIST) of the 125 C limit; 26
clock gate enables met at every corner; the spare audit with the 22 used
cells of the three changes; 173 ring to core endpoints bounded. The change
altered 17 nets: 3 that gained a branch, 2 new, 5 rerouted whole and 7
neighbours.

CI (``.ci/run`` on a clean clone of cb88351, empty HOME) ended in ``ci: 32
passed, 0 failed``, beside the run.

Release bars
------------

The release bars were started at 14:17 at each level, side by side with 4
jobs each, from the clone moved to the record commit 9f06a4f:

.. code-block:: text

   signoff run signoff/baguio.toml --release --out build/signoff/release -j 4
   signoff run signoff/baguio_eco.toml --release --out build/signoff/eco_release -j 4
   signoff run signoff/baguio_eco2.toml --release --out build/signoff/eco2_release -j 4
   signoff run signoff/baguio_eco3.toml --release --out build/signoff/eco3_release -j 4

They ended between 14:44 and 14:45:

.. code-block:: text

   SIGNOFF PASS baguio: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS baguio_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS baguio_eco2: 31 passed; not applicable: rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 1 s
   PASS  drc          3 of 3 items passed, 1080 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS baguio_eco3: 31 passed; not applicable: rebuilt, levels, faults

The last block is ``baguio_eco3``'s.
