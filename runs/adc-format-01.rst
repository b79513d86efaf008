adc-format-01: the offset-binary input in the metal of release 1.3
===================================================================

Release 1.4 turns frame bit 41 into ``adc_format`` with spare cells of
release 1.3 and new wires on Metal1 to Metal3 only. This record follows the
change script through its development on the development build of release
1.3 (its final database matches ``eco/release-1.3.fingerprint`` in all 18
items), 8 threads, and gives the figures of that build's sign-off run.

Cells and nets
--------------

``eco/eco_connect.py`` finds every part by query on the frozen database and
stops on any structure it does not expect. The log of the final version:

.. code-block:: text

   eco: holding bit: cluster spare_2_1, 176.9 um from the logic
   eco: frame reload: cluster spare_3_1, 138.8 um from the logic
   eco: pending bit: cluster spare_2_2, 168.2 um from the logic
   eco: active bit: cluster spare_1_2, 192.3 um from the logic
   eco: clock leaf clknet_leaf_45_u_core.ring_clk_int (5 loads), 48.8 um away
   eco: accept: u_core.u_ring.holding_config\[36\] follows u_core.holding_config\[36\] with net11560 at 0
   eco: accept: tap net11555 (6 loads) of the tree from _02942_
   eco: ring_load: u_core.u_ring.frame\[41\] follows u_core.u_ring.frame\[42\]$_DFF_PN0_.Q with net15047 at 0
   eco: ring_load: tap net15050 (7 loads) of the tree from net16267
   eco: clock leaf clknet_leaf_35_core_clk_pad_regs (4 loads), 11.5 um away
   eco: core reset: tap net14470 (7 loads) of the tree from u_core.core_rst_sync_n
   eco: copy: u_core.u_ring_cdc.config_pending\[0\] follows u_core.config_pending\[0\] with net14784 at 1
   eco: copy: tap net14744 (7 loads) of the tree from _19150_
   eco: clock leaf clknet_leaf_15_core_clk_pad_regs (4 loads), 33.6 um away
   eco: core reset: tap net14108 (7 loads) of the tree from u_core.core_rst_sync_n
   eco: bearing start: u_core.u_sweep.config_active\[36\] follows u_core.config_active\[36\] with net14962 at 0
   eco: bearing start: tap net14952 (6 loads) of the tree from u_core.u_sweep.bearing_start$_DFF_PN0_.Q
   eco: sample I bit 13: cluster spare_0_2, 282.2 um from the logic
   eco: u_core.sample_i\[13\]: 4 pins move to adc_format_sample_i, 3 stay; both rerouted whole, since the old wire has nothing above Metal3
   eco: _20409_: 2 pins move to adc_format_sample_i_n, 2 stay; both rerouted whole, since the old wire has nothing above Metal3
   eco: sample Q bit 13: cluster spare_1_2, 377.3 um from the logic
   eco: u_core.sample_q\[13\]: 3 pins move to adc_format_sample_q, 3 stay; cut Metal3 (540480, 897960)-(543840, 897960), 0 loose pieces dropped
   eco: _20533_: 3 pins move to adc_format_sample_q_n, 2 stay; cut Metal3 (535200, 898800)-(544320, 898800), 0 loose pieces dropped
   eco: 12 spare cells used, 52 pin changes, table in build/baguio_eco_next/reports/eco_cells.tsv

The synthesized DC removal reads sample bit 13 both directly and through an
inverter that the sample register's own hold path shares, so each channel
takes a spare inverter beside its XOR2 for the inverted DC removal loads,
while the shared inverter, the hold path and the scan connection stay on the
register (U1). A net that loses pins is rerouted whole where its old wire
has nothing above Metal3 (the I channel); otherwise it is cut on one Metal3
segment, each side keeps a 0.55 um stub for Metal3's minimum area, and the
moved loads keep their old wires, Metal4 and Metal5 included (the Q channel).

Three faults of earlier versions were found on the way:

- The first version followed a buffered select only through cells that
  OpenROAD calls buffers, which it cannot tell without Liberty, so every
  select net looked full and four spare buffers each took one existing load
  off a full net (16 spare cells). The buffer trees are now followed by cell
  name, and each select taps the nearest net of its tree with fewer than 8
  loads.
- The first version also assumed every load select to be active high. The
  copy strobe of the frozen netlist is active low, so the pending
  multiplexer held at the copy and loaded the ring-domain holding bit at
  every other edge. Sign-off of that build failed the locked workload run on
  the netlist (``BENCH FAIL 7 errors in workload``, seeds 1 and 2 and all
  ones) and the equivalence check (12 of 5,931 registers' next states, the
  top bits of ``difference_i`` and ``difference_q``, with
  ``config_pending[165]`` and ``config_active[165]`` unpaired), and the new
  testbench on that netlist failed ``resets_core``. The script now finds each
  select's polarity by evaluating a configuration register's D input from
  the kit's Liberty functions, and the three new flops' output nets take the
  patched RTL's register names (``u_core.holding_config[165]``,
  ``u_core.config_pending[165]``, ``u_core.config_active[165]``).
- Sign-off of that build also failed ``[frozen]``: it rejects an ``except``
  name that matches no change, and only the three flops change a kept item
  (the clock tree's sinks). Its deck found the cut ends under Metal3's
  minimum area (5 markers, M3.d), two Metal2 spacing markers (M2.b) and one
  Via1 width marker (V1.a) where a new via overlapped an old one of another
  changed net. The stubs and the routing below answer these.

Routing the branches
--------------------

The new pins must be joined without moving any existing wire above Metal3.
These ways were tried, each on the same connected database.

1. The flow's own routed ECO: ``global_route -start_incremental``, the new
   connections, ``-end_incremental`` and ``detailed_route`` on the whole
   database. Only changed nets moved, but the router rerouted each tapped net
   whole (``u_core.sample_i[13]``: 18 old wire pieces removed, 42 new), which
   on the Q channel would move Metal4 and Metal5. With the tapped pins
   connected before the incremental start, the router kept the net and left
   the new pin open. Limiting the routing layers to Metal3 stopped the router
   at the old guides (DRT-0155).
2. A scratch copy in which every changed net keeps only the pins to be
   joined and no wire, guided on Metal1 to Metal3 only. The router routed
   every branch, but without the old wires of the changed nets in its way.
   ``eco/eco_splice.py`` then found 22 new wires closer than the spacing to
   other nets' wires, among them the accept branch across the old wire of
   ``clknet_leaf_45_u_core.ring_clk_int`` on Metal3. The check stopped the
   change, as it must.
3. The old wires as regular wires of shadow nets. The router tried to
   repair the shadows (minimum area of via pads left without their segment,
   shorts with the pins of the changed nets) and was still at 22 to 262
   violations after 20 rounds; the run was stopped.
4. The old wires as fixed special wires of the changed net itself. The
   router routed every branch in 6 rounds to 0 violations, but it does not
   keep other nets clear of such wires: the splice check found the branch
   of ``clknet_leaf_15_core_clk_pad_regs`` on the old Metal3 wire of the
   reset net ``net14108`` (6 clashes).
5. The old wires within 1.5 um of a pin to be joined as fixed special wires
   of the net itself, the rest as fixed special wires of a shadow net. Every
   branch keeps clear of the old wires, but the router reads two spacing
   faults at the seams between the two kinds that it cannot mend, and after
   64 rounds it had moved 50 neighbours, two of them on Metal4.
6. As 5, stopped after 16 rounds. A neighbour that the router moved only on
   Metal1 to Metal3 is taken over whole; one moved higher is kept as it was.
   The splice check judges the branches against the wires as they stand.

@@ROUTING@@

Fill is copied from release 1.3's GDS, and on Metal1 to Metal3 a fill shape
within 0.42 um of a new wire is left out.

Sign-off
--------

@@SIGNOFF@@
