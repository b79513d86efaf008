eco-01: the routed ECO as a stage of the flow
=============================================

The last violations of a routed chip are fixed by ``flow/eco_extract.tcl``
and ``flow/eco.tcl``, run by ``make eco`` between detailed routing and the
final stage. The ECO starts from the routed database, so a rerun of the
stage repeats it exactly.

Steps
-----

1. ``eco_extract.tcl`` extracts the routed wires with the kit's rules and
   writes one SPEF a corner, with capacitance scaled by 1.12 (slow) and
   0.88 (fast) as sign-off does. Its database is not saved, because
   extraction turns the router's patches into non-orthogonal wires.
2. ``eco.tcl`` reads the routed database and the three SPEF files, repairs
   slew and capacitance with a 20% margin, hold with 0.05 ns and setup, and
   then sizes up the driver of every pin still over a limit, and of every
   SRAM input over 80% of its slow-corner limit.
3. Only new and resized cells are legalized. The nets of every changed cell
   and of its neighbours in the row are rerouted, except the neighbours'
   clock nets, and antennas are repaired on the routed wires.
4. Where the router stops with DRT-1231 (a pin without an access point), the
   make rule collects the cells from the log and runs the stage again with
   the nets around them rerouted too, three times at most.

What went wrong on the way
--------------------------

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1631.28, 1733.45) end=(1631.04, 1734.18), layer Metal2 on net net953
   [ERROR DRT-1231] Pin _39346_/A1 does not have access point
   routing opens: core_clk_trunk_1 (core_clk_trunk_buf_2/A on Metal1 at 426.050 1389.355 um does not reach core_clk_trunk_buf_1/X)
   electrical slew: u_core.u_history.u_ram0.u_macro/A_DIN[23] 0.8996 ns (at most 0.5952)

* Extraction in the same session as the reroute gave DRT-1010 on 20 SRAM
  pin nets, so extraction moved to a session of its own.
* Antenna diodes inserted ahead of the reroute landed beside old pins and
  left ``_39346_/A1`` without access. Antennas are now repaired after
  routing, as in the detailed-route stage.
* Rerouting the neighbours' nets took in the clock trunk beside a changed
  cell, and its double-width net came back open (route-02). Neighbours'
  clock nets now keep their wires.
* On extracted wires ``repair_design`` found the SRAM write-data nets over
  their slew limit and changed nothing (route-02). The sizing step fixes
  them: on the route-02 database it sized up 16 buffers and left no pin
  over a limit.

Results
-------

============================  ========================  =======================
Figure                        route-02 (74d16b2)        route-03
============================  ========================  =======================
Cells added                   23                        22
Nets rerouted                 186                       246
Router markers after          0                         0
Hold at fast, flow            +0.004 -> +0.050 ns       see release-1.0
Signoff opens                 1 (core_clk_trunk_1)      see release-1.0
============================  ========================  =======================
