outline-01: the frozen 2,393.5 um outline and the signal ports on Metal5
=======================================================================

RTL freeze fixed the outline at 52% core utilization: 836,945 um2 of cells
and 637,759 um2 of macros give a 1,683.5 um core and a 2,393.5 um die. The
locked limits hold it as a goal on ``die_area_um2`` between 5,722,000 and
5,736,000 um2. route-01 still used the 2,350 um die of place-01, and its
ports sat on the bond pads' TopMetal2:

.. code-block:: text

   routing/top_layer  51 nets above Metal5: adc_clk on TopMetal2 at 105.000 997.000 um, ...

Fix
---

* ``DIE_SIDE`` is 2393.5. The pads, macro groups, channels, grid and clock
  trunk are placed by query, so nothing else changed. The core snaps inward
  to the site and row grid, 1,682.88 x 1,682.10 um at (355.20, 355.32).
* ``flow/floorplan.tcl`` moves each signal port from the bond pad's TopMetal2
  to its Metal5 square after ``place_bondpad``. The bond pad's pin covers
  Metal2 to TopMetal2 with the same square, so the port stays on the pad and
  the opening stays in TopMetal2. Supply ports stay on TopMetal2.
* ``scripts/utilization.tcl`` no longer passes any utilization from 47% to
  57%. It holds the die to 2,393.5 um and the core to 1,683.5 um less the
  site and row rounding, and reports the utilization beside them. On the
  route-01 database it now fails (``FAIL die 2350.000 x 2350.000 um``).

Judged at placement and global route
------------------------------------

=================  ===============  ==================
Figure             route-01         route-02
=================  ===============  ==================
Die                2,350 um         2,393.5 um
Core               1,639.7 um       1,682.9 um
Placed WNS (slow)  +0.231 ns        +0.254 ns
Placed hold        +0.021 ns        +0.019 ns
Utilization, place 52.0%            49.4%
Global route       no overflow      no overflow
Final utilization  54.9%            52.2%
=================  ===============  ==================

The own check on route-02 (commit 74d16b2):

.. code-block:: text

   utilization: ok   die 2393.500 x 2393.500 um, frozen 2393.5 um square
   utilization: ok   core width 1682.880 um, frozen 1683.5 um less at most 0.96 um of site rounding
   utilization: ok   core height 1682.100 um, frozen 1683.5 um less at most 4.20 um of track and row rounding
   utilization: final core utilization 52.2%, cells 840924 um2 and 8 macros 637759 um2 in a 1682.88 x 1682.10 um core

Sign-off's routing check of route-02 passed ``top_layer``, so no signal or
clock net reaches TopMetal1 or TopMetal2, and its pending row was removed.
The wire lengths per layer of the released chip are in
``runs/release-1.0.rst``.
