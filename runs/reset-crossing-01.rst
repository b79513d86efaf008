reset-crossing-01: reset crossings mended in the metal of release 1.4
=======================================================================

Release 1.4 could copy a configuration that no write asked for when
``ring_rst_n`` fell alone. The ring reset cleared both flops of the
configuration toggle pair in the core (``toggle_seen``, the last stage of
``u_config_sync``, and ``toggle_last``) through ``core_xrst_n``, while the
registers that the copy loads (``config_pending``, ``config_loaded``,
``cmd_restart``, ``cmd_bist_start``) only follow the core reset. The clear
reaches the two flops at different times, and a core edge in between sees
``copy`` high. After a write with ``restart``, that repeats the restart and
abandons the bearing; after ``bist_start``, BIST starts again. A ring reset
just before the edge of a due copy could also tear the copy, since ``copy``
then falls at once and reaches the 166 enables at different times. In the
ring, the accept logic of the holding register and ``refused`` was formed
from ``frame[0]``, which the ring reset clears at once, and from the core
reset's synchronizer, which asserts at once, so either reset just before a
load edge could leave the holding register with part of a write. Zero-delay
simulation clears every flop of a reset in the same instant, so no earlier
test could show any of this.

This record covers the change (RTL patch ``eco2/rtl.patch``, testbench
``eco2/tests/reset_tb.sv``, script ``eco2/eco_connect.py``), its first build
on the development build of release 1.4 (8 threads) and the two sign-off
failures that the first build left.

The change
----------

No register that a reset leaves alone is now loaded from logic that that
reset clears at once:

- The toggle pair in the core and ``config_toggle`` in the ring are cleared
  by the core reset alone, together with every register that the copy
  loads. A ring reset no longer touches the configuration crossing, so a
  write that the ring has accepted reaches the core whole.
- The ring reset reaches the frame and ``refused`` through
  ``u_ring_rst_sync`` with no clear on its second stage, so they clear just
  after the first ``ring_clk`` edge after ``ring_rst_n`` falls. The status
  crossing's ring end keeps a reset that asserts at once, from a new
  synchronizer (``u_ring_rst_status_sync``), so that it still clears with
  ``ring_clk`` stopped.
- The accept logic takes the core reset from a register one ``ring_clk``
  edge behind ``u_core_rst_ring_sync``. A first version gave it a
  synchronizer of its own, but two synchronizers of one pin can leave reset
  one edge apart, and a write accepted while ``config_toggle`` is still held
  would be lost with ``refused`` at 0. Following the same synchronizer by
  one edge accepts a
  write only after the toggle has left reset, from the fourth ``ring_clk``
  edge after ``core_rst_n`` rises.

In the metal of release 1.4 this is four clears moved to the core reset's
nets, the second stage of ``u_ring_rst_sync`` moved to the tie-high cell of
its first stage, and seven spare cells (``eco2/cells.tsv``): two flops, a
multiplexer and an inverter of cluster ``spare_2_0`` as the status
synchronizer with its scan bypass, and one flop, a multiplexer and an
inverter of cluster ``spare_1_1`` as the accept logic's register with its
bypass. The inverters' inputs are tied low, so they give the constant high
of the new clears and first stage. The three flops are clocked from
``ring_clk`` leaves.

Testbench
---------

``reset_tb`` runs the whole chip on skewed copies of ``ring_cdc`` and
``ctrl_ring`` that ``eco2/tests/skew_crossing.py`` writes from the sources
under test: the clear reaches ``toggle_last`` 40 ps late, ``copy`` reaches
half of the copy's enables 20 ps late, and ``accept`` reaches half of the
holding register and ``config_toggle`` 100 ps late. The delays are assumed.
Each case sweeps a reset's assertion across a period:

.. list-table::
   :header-rows: 1

   * - Case
     - Sweep
     - Release 1.4
     - Release 1.5
   * - ring_reset_repeat
     - 1,667 points, 5 ps, one core period
     - 8 points fail (a restart with no write)
     - pass
   * - ring_reset_copy
     - 1,667 points, 5 ps, the core period of a due copy
     - 1,665 fail (1,663 writes lost, 2 copies torn)
     - pass, every copy whole
   * - ring_reset_load
     - 2,000 points, 50 ps, the ring period before a load edge
     - 2 fail (holding register torn)
     - pass
   * - core_reset_load
     - 2,000 points, 50 ps, the ring period before a load edge
     - 2 fail (holding register torn, ``refused`` 1)
     - pass

Without the skew, release 1.4 fails only ring_reset_copy, on lost writes.
``make eco2-bench`` takes about 30 s and ``make eco2-bench-bad`` checks that
every case fails on release 1.4 for its own fault and that the skew script
refuses a source whose pattern is missing.

First build and sign-off
------------------------

The first wiring run stopped where ``config_toggle``'s clear left
``ring_xrst_n``: its Via1 and a 0.42 um Metal2 stub land on a Metal3 trunk
that passes over the pin, and no Metal1 to Metal3 segment was long enough to
cut. ``eco2/eco_connect.py`` now removes, from the pin outwards, the
elements that reach only that pin. The branch router then stopped at
``_50235_/Y`` (DRT-0222): release 1.4 left the old driver of frame bit 41
alone on a net without a wire, which the router took for a net to route.
``eco2/eco_dangling.py`` takes such pins off in the router's copy only.

Sign-off of the first changed chip (``signoff run signoff/baguio_eco2.toml``,
8 threads) passed every check but two:

.. code-block:: text

   FAIL  frozen       15 of 16 items passed, 176 s
           fail clock_tree: 1 changes: spare_2_0_gate (was sg13g2_slgcp_1 on clkbuf_3_1_0_core_clk_spare_root.X at 873.12 457.38 MX, is on clkbuf_3_1_0_core_clk_spare_root.X at 873.12 457.38 MX)
   FAIL  routing      5 of 6 items passed, 378 s
           fail rules/Metal_Spacing/Metal2: 1 in .../routing/violations.txt: net15206 at 552.963 677.227 um

The first chip's ``drc`` (2,351 s) failed one marker at the same place,
``M2.b: Min. Metal2 space or notch: 0.21 um`` at (553.12, 677.23).

The change takes both flops of cluster ``spare_2_0``, so its closed spare
clock gate has no sink left, and ``[frozen].except`` now names it. The
routing marker sits where the new ``test_mode`` branch leaves an old Via2
pad (0.21 um wide, against 0.2 um of wire) and turns within the spacing. The
notch between pad, wire and turn did not trouble the router in the scratch
copy, where the old via is a fixed shape. ``eco2/eco_notch.py`` widens each
new Metal1 to Metal3 segment to the pad of an old via that it meets, over
the layer's spacing beyond the pad, and checks each patch against every
other net. ``routing`` passed on the patched database (3 patches; a partial
run of the routing check alone).

Second chip
-----------

The chip was built again with both fixes (commit 1d0071c, the same wiring,
routes and 20 neighbours taken over, plus the 3 patches), and the whole
level ran on it (6 threads):

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 102 s
   PASS  equiv        6 of 6 items passed, 130 s
   PASS  frozen       16 of 16 items passed, 187 s
   PASS  routing      6 of 6 items passed, 368 s
   PASS  lvs          23 of 23 items passed, 1049 s
   PASS  gatesim      22 of 22 items passed, 1362 s
   PASS  mutants      2 of 2 items passed, 1751 s
   PASS  drc          3 of 3 items passed, 2576 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for baguio_eco2: run once with --record, and commit it
   SIGNOFF FAIL baguio_eco2 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Every check but the record passed; the record is written by the release
run. B-pulse power was 82.960 mW, setup slack +0.180 ns and hold slack
+0.053 ns, as in release 1.4. The spare audit passed on this chip with the
cells of both changes (48 clusters), including cluster ``spare_2_0`` with its
gate left without a sink. The whole level was then run from a fresh clone in
run release-1.5.
