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

The sixth way is the script's. Its log on the development build:

.. code-block:: text

   eco: old wires of 14 changed nets kept as fixed shapes
   eco: guides above Metal3 dropped on 7059 nets
   [INFO DRT-0199]   Number of violations = 104.
   [INFO DRT-0199]   Number of violations = 26.
   [INFO DRT-0199]   Number of violations = 2.
   eco: net14851: moved by the router on Metal4, Via3, kept as it was
   eco: 12 neighbours moved
   eco: adc_format_sample_q: 1 new vias landed on the old via of the same pin
   eco: no new wire comes closer than the spacing to a wire of another net (7109 nets near the branches compared)
   eco: 56 changed nets each join all their pins

The two markers that the router leaves are the seam faults of the scratch
copy (``net14851`` against a shadow on Metal2 at (646.76, 829.82), ``net14935``
against a shadow on Metal3 at (638.98, 844.94)); both neighbours keep their
release 1.3 wires in the changed chip, where sign-off's deck judges them.
A first sign-off of this routing (stopped in its deck) listed a Via1 cut
beside an old one on 11 tapped pins (``Cut Short/Via1`` in the routing check):
the router had reached those pins at another access point than the old wire.
``eco/eco_splice.py`` now leaves such a via out and joins the branch's Metal2
pad to the old via's pad instead (13 vias on 13 nets).

Fill is copied from release 1.3's GDS, and on Metal1 to Metal3 a fill shape
within 0.42 um of a new wire is left out.

Sign-off
--------

The sign-off run of the final routing, ``make signoff-eco
SIGNOFF_FLAGS=--record`` on the development build at commit e71e59d, 8
threads:

.. code-block:: text

   PASS  frozen       16 of 16 items passed, 221 s
   FAIL  parasitics   0 of 3 items passed, 115 s
           fail slow_1p08V_125C: 1 of 51704 loaded nets have no or partial parasitics (unrouted or open?): clknet_leaf_35_core_clk_pad_regs
   PASS  equiv        6 of 6 items passed, 151 s
   PASS  routing      6 of 6 items passed, 429 s
   PASS  gatesim      22 of 22 items passed, 431 s
   PASS  lvs          23 of 23 items passed, 957 s
   PASS  drc          3 of 3 items passed, 2547 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL baguio_eco (not signed off): 29 passed; failed: parasitics; not applicable: rebuilt, levels, faults, record

``[frozen]`` found no change to ports, pins, pin order, outline, placement,
base layers, clock tree (the three flops excepted) or any layer from Via3 up,
and counted no cell added, removed, resized or moved, and 56 nets rerouted.
The extractor gives the new branch of ``clknet_leaf_35_core_clk_pad_regs``
(to ``spare_2_2_ff_0/CLK``) no resistor to the rest of the net, although
LVS, the router's checker and ``eco/eco_splice.py`` find it joined. On that
pin the branch reaches the old via's exact place, and the splice left its
own via out. Keeping the via, on a copy checked with ``--only parasitics``,
gave a second such net (``net11555``), so this is not the cause; re-encoding
each changed net as one ordered tree has not been tried.

Worst slack before (release 1.3, the development build's sign-off run) and
after (``make eco-slack``):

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

====================================  =============  ===============
Figure                                Release 1.3    Release 1.4
====================================  =============  ===============
Power, last B pulse (mW)              82.94          82.96
Power, BIST interval (mW)             42.08          42.10
``core_clk`` spread, func, slow (ns)  0.345          0.345
ADC capture registers, slow (ns)      0.297          0.297
Display port registers, slow (ns)     0.034          0.034
Clock pin slew, typical (ps)          51             51
IR drop at peak, worst rail (%)       0.469          0.470
Logic cells of synthesis              42,272         42,355
Mutants, all / control                90% / 95%      90% / 95%
Lines / branches covered (%)          99.76 / 99.69  99.765 / 99.692
====================================  =============  ===============

The ADC format testbench passed all five cases on this build's netlist
(``make eco-bench-netlist``: ``resets_core`` in 841 s), the spare audit with
the used-cell table passed (48 clusters; the used cells judged by their 48
table rows) and rejected a moved pin, a missing cell and a missing pin
(``spare-audit-used-bad``), and the start check rejected a moved cell and a
shifted wire (``eco-start-check-bad``).

The power runs of the other windows gave 42.10 mW (BIST) and 18.68 mW
(idle). ``make own-checks`` stopped at ``ir-restate``, which failed for
rounding alone (``FAIL the run's ir_drop_pct of 0.470% is above every rail
item``: 0.469583% against the item printed as 0.46958%); the check now
allows the items' printed precision, passed on the same report and still
fails its bad case. The own checks before it passed (skew 0.362, 0.296 and
0.258 ns with every spare flop, insertion 2.649 ns, utilization 53.0% on the
frozen outline, TopMetal2 spacing 5.00 um, current density 62.3% of the
125 C limit), and those after it passed when run by hand: clock pairs
(ring_clk to core_clk 173 endpoints, one more than release 1.3, each under
``set_max_delay``), the spare audit with the used-cell table (48 clusters),
gate slack with matching SPEF names (26 enables at every corner) and the
capture paths (+35.184 ns setup, +0.124 ns hold). The scan flush (4 chains),
the four-state simulation and the ADC format testbench of the changed
netlist passed, and the 12 views were written. The run took 68 min and ended
in ``signoff-eco: failed: sign-off own-checks``, for the parasitics and the
rounding of ``ir-restate``.

Not made: the release runs (fresh clone with record, release bars, plain
``make signoff``), the power report and the pinout of the changed chip.
