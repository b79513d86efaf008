clocks-03: spare gates and balancing on global routes
=====================================================

Release 1.2 balanced the clock gates against the ungated registers with
placement parasitics only. On its routed layout the display port's branch
came 0.25 ns ahead of the ``core_clk`` mean, and the own skew check read
0.552 ns at the slow corner against the limit of 0.6 ns (0.298 ns at
placement). Release 1.3 also adds 48 spare clusters, each with a clock gate
that must be clocked at the arrival of the other gates, since a metal-only
change can add no clock buffer. This record follows three versions of the
clock tree script on development builds of the same RTL, 8 threads. Figures
are at the slow corner. Placement and global-route figures are the script's
own rounds (late arrivals of the rising-edge ``core_clk`` register pins,
spare flops included); final figures are ``scripts/clock_latency.tcl`` on the
extracted layout.

First version: a tap per trunk stage for each spare gate
--------------------------------------------------------

Each spare gate took a tap beside its nearest trunk buffer, like a unit gate,
and the rounds balanced each spare gate on its own. After the rounds on
placement parasitics the balancing was repeated on global routes, with the
layers and adjustments of the global route stage, ahead of hold repair.

.. code-block:: text

   cts: round 5 on placement parasitics, core_clk registers from 2.944 to 3.367 ns, spread 0.423 ns
   cts: round 1 on global_routing parasitics, core_clk registers from 2.387 to 3.032 ns, spread 0.646 ns
   cts: round 2 on global_routing parasitics, core_clk registers from 2.884 to 3.159 ns, spread 0.275 ns

The spare gates near the first trunk stages arrived up to 1.4 ns early, and
the rounds put 10 to 16 ``sg13g2_buf_4`` ahead of each, about 600 buffers
switching at 120 MHz behind closed gates. Global placement had also marked
the spare cells do-not-touch before ``global_connect``, which skips marked
cells, so 22 cells of each cluster had open supply pins. The build was
stopped after global routing. The same build folder was also written by a
second make during this run, so only the log's rounds are quoted here.

Second version: one spare tap and a tree of its own
---------------------------------------------------

All 48 spare gates now hang on one tap (``core_clk_trunk_tap_spare``)
beside the fourth of the five trunk buffers, driven from that buffer's input,
with a tree of their own below it. The rounds treat the tap as one gate: the
mean of the 96 spare flops is compared with the ungated mean, and delay goes
ahead of the tap. Global placement connects the supplies before marking the
spare cells.

.. code-block:: text

   cts: round 4 on placement parasitics, core_clk registers from 2.936 to 3.255 ns, spread 0.320 ns
   cts: round 1 on global_routing parasitics, core_clk registers from 2.279 to 2.802 ns, spread 0.523 ns
   cts: round 1 core_clk_branch_display on core_clk, 25 registers at 2.292 ns, target 2.706 ns, 3 buffers added
   cts: round 2 on global_routing parasitics, core_clk registers from 2.637 to 2.850 ns, spread 0.212 ns

The first round on global routes shows the cause of release 1.2's margin
loss directly: the display port's branch is 0.41 ns ahead of the mean on
routed wires while placement parasitics put it on the mean. Three buffers
ahead of the branch brought it back. The spare tap needed five buffers in
all, against about 600 in the first version, and the tree builder gave the
spare tree 21 ``sg13g2_buf_16``.

The build went on to the routed layout. The spare tree's 21 buffers drew
0.76 mW in sign-off's B-pulse power run, and the chip's total was 84.03 mW,
1.75 mW over release 1.2. Besides the spare tree, the rounds on placement
parasitics had put the integration gate's registers 0.75 ns late (3.121 ns
against an ungated mean of 2.365 ns), where global routes put them 0.35 ns
early (2.350 ns against 2.706 ns). Seven root buffers chased that lag, and
the rounds on global routes then added 13 more cells.

Third version: a gated spare tree, balanced on global routes alone
------------------------------------------------------------------

A gate of its own behind the spare tap (``spare_clock_gate``, enable and test
enable tied low) keeps the spare tree still, and the rounds on placement
parasitics are gone: after the tree is built, the script routes globally and
balances on those routes alone.

.. code-block:: text

   cts: round 1 on global_routing parasitics, core_clk registers from 1.839 to 2.436 ns, spread 0.597 ns
   cts: round 1 core_clk ungated mean 1.983 ns, latest gate 2.356 ns, 3 root buffers added
   cts: round 1 core_clk_branch_display on core_clk, 25 registers at 1.874 ns, target 2.283 ns, 3 buffers added
   cts: round 2 on global_routing parasitics, core_clk registers from 2.220 to 2.425 ns, spread 0.205 ns

Two rounds settled the tree with 20 changes, against 65 in the second
version, and the insertion delay fell by 0.4 ns. In the development build's
B-pulse power run the spare cells and their feed drew 0.03 mW and the chip
82.94 mW. This is the version of release 1.3.

=========================================  ============  ============  ============
Figure (slow corner)                       Placement     Global route  Final
=========================================  ============  ============  ============
First version, spread of ``core_clk``      0.423 ns      0.275 ns      not routed
Second version, spread of ``core_clk``     0.320 ns      0.212 ns      0.369 ns
Second version, insertion delay            3.255 ns      2.850 ns      3.074 ns
Third version, spread of ``core_clk``      not balanced  0.205 ns      0.362 ns
Third version, insertion delay             not balanced  2.425 ns      2.649 ns
Release 1.2, own skew                      0.298 ns      -             0.552 ns
=========================================  ============  ============  ============

Final figures are the own skew check on each development build's own
extraction (``flow/final.tcl``). The release figures, on sign-off's
extraction, are in release-1.3. In the second version's build the spare tie
nets carried the names of their tie cells, and sign-off's netlist reader
stopped on them (``Cannot add cell spare_0_0_tie_0 because a signal with the
same name was already created``), as did its parasitics check. The nets are
now named ``spare_C_R_low_N``. That build was patched the same way before
its sign-off checks, and structure, parasitics, slack, crossings, equiv,
rtl, clocks, power, IR and LVS passed.

Not checked here
----------------

The routed ECO does not trim the tree: on the third version nothing was
left to trim. It repairs hold only in mode ``func``. Shift-mode hold is
repaired once, in the scan hold stage, which now runs after the balancing on
global routes, and sign-off times both modes at every corner.
