adc-format-02: branches joined to the old wire at shared points
================================================================

Run adc-format-01 failed sign-off's ``parasitics`` on one net,
``clknet_leaf_35_core_clk_pad_regs``: the extractor gave the new branch to
``spare_2_2_ff_0/CLK`` no resistor to the rest of the net. This record
gives the cause, the change to ``eco/eco_splice.py`` (commit 0df4613) and
the check of it on the development build, 8 threads.

Cause
-----

The wire of the net was read back from the changed database
(``dbWireDecoder``). The old wire runs up from the pin of
``u_core.u_sweep.config_active[100]`` by a Via1 at (863.040, 875.280) and
along Metal2 to (863.040, 878.640). The branch that the router found in the
scratch copy starts on that via's spot, runs along Metal2 over the same
stretch to (863.040, 877.800), and goes up there by a Via2 to Metal3 and on
to the flop. So the branch's Metal2 segment lies on top of the old one, and
its Via2 lands between the two points of the old segment. The shapes touch,
which is why LVS, the router's checker and the splice's own connectivity
check found the net joined; the SPEF of adc-format-01 shows the flop's pin
with two resistors of its own (41.8 and 20 ohm) that meet no other node of
the net.

The splice now splits a segment where a point of the other side lies inside
it on its layer (segment ends, vias and patches: the old wire at the
branch's points, the branch at the old wire's points) and leaves out a
branch segment or via that an old one of the same layer, ends and rule
already covers. Old shapes are never left out, and old segments are split
only at the branch's points, which lie on Metal1 to Metal3, so every layer
above keeps its wire as it was; the union of the shapes does not change.

Check on the development build
------------------------------

The new splice ran on the same wired database and routes as adc-format-01
(``eco_connect.odb`` and ``routes.json`` of the development build), and
sign-off's ``parasitics``, ``frozen`` and ``routing`` ran on its result with
a copy of the level's configuration that names it:

.. code-block:: text

   eco: adc_format_sample_q: 1 segments split where a branch meets them, 0 covered shapes left out
   eco: clknet_leaf_15_core_clk_pad_regs: 1 segments split where a branch meets them, 1 covered shapes left out
   eco: clknet_leaf_35_core_clk_pad_regs: 1 segments split where a branch meets them, 1 covered shapes left out
   eco: net14108: 1 segments split where a branch meets them, 1 covered shapes left out
   eco: no new wire comes closer than the spacing to a wire of another net (7109 nets near the branches compared)
   eco: 56 changed nets each join all their pins

   PASS  parasitics   3 of 3 items passed, 43 s
   PASS  frozen       16 of 16 items passed, 77 s
   PASS  routing      6 of 6 items passed, 171 s

``frozen`` counted no cell added, removed, resized or moved and 56 nets
rerouted, as in adc-format-01. These were partial runs (``SIGNOFF PARTIAL``), not a sign-off. The whole
level was then run from a fresh clone of 0df4613 in run release-1.4.
