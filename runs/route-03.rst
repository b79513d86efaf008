route-02 and route-03: closure runs on the frozen outline
=========================================================

Both runs rebuilt the chip on the 2,393.5 um die with ``make gds
NUM_THREADS=8`` and ran the whole sign-off on it with ``signoff run
signoff/baguio.toml --out build/signoff/full -j 8``, with the BIST and idle
power runs beside it. route-02 is commit 74d16b2, route-03 commit b37de94.
Each fixed most of what the run before it left open, and each left a few
items that the next commit addresses. Neither is signed off.

Verdicts
--------

==============  ==========================================  ==========================================
Check           route-02                                    route-03
==============  ==========================================  ==========================================
verdict         SIGNOFF FAIL, 15 passed                     SIGNOFF FAIL, 23 passed
routing, lvs    core_clk_trunk_1 open after the ECO         the same open
drc             M5.d on the open trunk; density passes      the same; density passes
parasitics      34 nets unread (leaf buffer named as net)   the open trunk
netlist checks  netlist refused (same names)                pass (equiv, rtl, crossings, gatesim)
slack           pass, hold +0.050 ns                        hold -0.004 ns at fast (A_DIN[5])
clocks          pass                                        pass
electrical      12 slew pins (A_DIN), 1 capacitance         pass
power, ir       netlist refused                             84.2 mW over the last B pulse, 0.61%
==============  ==========================================  ==========================================

.. code-block:: text

   routing opens: 1 of 51633 signal nets open: core_clk_trunk_1 (core_clk_trunk_buf_2/A on Metal1 at 426.050 1389.355 um does not reach core_clk_trunk_buf_1/X)
   hold/func/fast_1p32V_m40C  -0.003989 ns (at least 0), u_core.u_history.write_data[5]/Q to u_core.u_history.u_ram1.u_macro/A_DIN[5]; 1 of 12456 endpoints miss

Flow figures of route-03
------------------------

==============  =========  ===  ========  ========  ===  ===============
Stage           WNS        TNS  Hold WNS  Overflow  DRC  Cell area (um2)
==============  =========  ===  ========  ========  ===  ===============
placement       +0.254     0    +0.019    -         -    759,716
clock tree      +0.548     0    +0.051    -         -    837,854
scan hold       +4.369     0    +0.022    -         -    839,781
global route    +0.883     0    +0.048    0         -    840,662
ECO, before     +0.550     0    +0.004    -         -    840,662
final           +0.561     0    -0.004    -         0    841,042
==============  =========  ===  ========  ========  ===  ===============

Hold is at the fast corner with the display port left to the per-corner
sessions, and the scan-hold row is timed in shift mode.

Causes and what the next commit does
------------------------------------

* The open trunk net came from the ECO's detailed route, which rerouted the
  double-width trunk where its new guides left the old wires. The ECO now
  takes the non-default rule off before it reroutes. On a copy of route-03
  this left the trunk connected (the per-corner timing reads every net).
* The hold miss came from the sizing step: a stronger driver on a rerouted,
  shorter wire sharpens the slew at the SRAM input, whose hold time then
  grows. The ECO now sizes first, then repairs hold, then gives each SRAM
  input below 0.3 ns of hold whose driver it changed, and every other one
  below 0.1 ns, a delay cell of its own.

Sign-off's ``clock_skew_ns`` fell from 1.33 ns (route-01) to 0.569 ns with the
ADC capture inverter at the root of its tree, and ``port_skew_ns`` from
1.047 ns to 0.497 ns. The class records display-hold-01, electrical-01,
clocks-01, outline-01, eco-01 and fill-01 give the figures of each fix.
