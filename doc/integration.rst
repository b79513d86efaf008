Baguio-PC integration notes
===========================

Baguio-PC is a Golay pulse-pair compressor with Doppler phase correction for a
solid-state marine radar. It sits between the receiver ADC and the display
processor, on a board inherited from the previous part, and keeps that part's
pinout. It takes 14-bit I/Q samples at 40 MS/s, a trigger from the
transmitter and a serial register ring from the host, and it sends one 16-bit
word per range bin to the display processor beside a forwarded clock. The
chip is one flat level on IHP SG13G2 with 71 pads and eight SRAM macros.

The pins and their behaviour are defined in the Baguio-PC interface, and the
design in the Baguio-PC specification. Rules taken from either are cited here
by section. The pad positions and bond pad centres are listed in the
Baguio-PC pinout, which is generated from the final layout.

The chip that is handed off is release 1.6 (run release-1.6): release 1.3
with three metal-only changes, ``adc_format`` (release 1.4), the reset
crossings (release 1.5), and writes refused and status reads kept whole at a
core reset (release 1.6). Its remaining limitations are listed at the end of
these notes.

Supplies
--------

The core runs from VDD and VSS at 1.2 V, and the pad drivers from IOVDD and
IOVSS at 3.3 V. The core grid is fed only from its own six VDD and six VSS
pads, three pairs on the north edge and one pair on each other edge. The four
IOVDD and four IOVSS pads sit at the east ends of the north and south edges
and on the west edge. Every signal pin is a 3.3 V pad.

Sign-off times the chip at these corners, which are also the corners of the
Liberty views.

===============  ========  ==========  ===========
Corner           Core      I/O         Temperature
===============  ========  ==========  ===========
slow             1.08 V    3.0 V       125 C
typical          1.20 V    3.3 V       25 C
fast             1.32 V    3.6 V       -40 C
===============  ========  ==========  ===========

Power-up and reset
------------------

Hold ``core_rst_n`` and ``ring_rst_n`` low while the supplies ramp, and start
``core_clk``, ``adc_clk`` and ``ring_clk``. Both resets are active low and
asserted asynchronously, and each is released through a synchronizer in every
clock domain that it reaches.

Each reset must stay low for at least 400 ns with the clocks running. That is
four periods of a 10 MHz ``ring_clk``, because each synchronizer must be
clocked twice while the reset is held (Baguio-PC specification, section
Resets). If you run ``ring_clk`` slower, hold the resets for four of its
periods. The resets may be released in either order.

After the release the chip accepts traffic as follows.

===============================  ==============================================
Event                            Accepted from
===============================  ==============================================
Ring transfer                    the third rising edge of ``ring_clk`` after
                                 ``ring_rst_n`` rises
Ring write                       the fourth rising edge of ``ring_clk`` after
                                 ``core_rst_n`` rises (writes at the first
                                 three are refused)
Trigger                          a rise eight ``adc_clk`` periods (200 ns) or
                                 more after ``core_rst_n`` rises (a rise less
                                 than seven periods after it is ignored, and
                                 one in between may be either)
===============================  ==============================================

A ring write is refused from the moment ``core_rst_n`` falls. When the fall
and a load edge meet in the two flops that hold ``refused`` (the flag and its
bit in the reloaded frame), each can take 0 or 1. The core never copies such
a write, so read the status after the reset and write again if ``loaded`` is
0. A fall at least 2.7 ns before the rising edge of ``ring_clk`` at its pin
sets both at every corner. That figure comes from a timing probe of release
1.6 that follows the reset synchronizer's clear to its output, which
sign-off's timing does not (run record release-1.6).

While the core is in reset, ``dsp_clk``, ``dsp_data`` and ``dsp_valid`` are
low and the ADC port drops every sample. The ring keeps its holding register
through a core reset, and the core keeps its configuration through a ring
reset. What each reset clears is listed in the Baguio-PC interface, section
Resets.

The ring's holding register has no reset, so the configuration fields read
back undefined values until the first write after power-up. The core itself
starts from the defaults after every core reset. A typical start is:

#. Hold both resets low for at least 400 ns with all clocks running, then
   release them.
#. Wait three ``ring_clk`` periods, then write the configuration through the
   ring with ``write`` set to 1.
#. Read the status word until ``loaded`` is 1.
#. Optionally run the memory BIST and check its result.
#. Send a write with ``restart`` set before the transmitter's first A pulse.
   The next trigger then starts pair 0 of a bearing.

Clocks
------

The three input clocks are mutually asynchronous. Every clock is timed with
250 ps of setup uncertainty and 50 ps of hold uncertainty, and the jitter of
the board's clocks must stay within them.

============  =========  ===========  ==============================================
Clock         Direction  Frequency    Notes
============  =========  ===========  ==============================================
``core_clk``  in         120 MHz      8.333 ns. Carries the 25 MHz shift clock in
                                      scan test.
``adc_clk``   in         40 MHz       25 ns. Both edges capture data, so the chip
                                      is timed with a 50% duty cycle.
``ring_clk``  in         10 MHz max   May stop between ring accesses.
``dsp_clk``   out        60 MHz       ``core_clk`` divided by two, low during a
                                      core reset.
============  =========  ===========  ==============================================

``dsp_clk`` runs whenever the core is out of reset, between bearings too,
because the display processor of the existing board expects a free-running
clock. Its pad drives the 10 pF board load at 60 MHz, which takes about
10 pF x (3.3 V)\ :sup:`2` x 60 MHz = 6.5 mW from the I/O supply. A display
processor that accepts a gapped clock would let that power be saved between
bearings, but this chip never stops ``dsp_clk``. The Baguio-PC power report
gives the pad's power in the idle window.

The core gates the clock of each data path unit between sweeps (Baguio-PC
specification, section Clock gates), which changes nothing at the pins. A
ring load, a restart or a BIST request acts in the same core cycle whether
the gates are open or closed.

A sweep processes one range bin every three core cycles, so ``core_clk`` must
stay at three times the ADC sample rate. The ADC FIFO and its prefill absorb a
mismatch of 1,000 ppm either way between ``adc_clk`` and a third of
``core_clk`` over the longest sweep (Baguio-PC specification, section Sizes
and margins). Each trigger must leave at least three samples between the last
sample that the sweep before reads and the sample that it tags, so that the
FIFO can shed the words that a fast ``adc_clk`` adds (Baguio-PC interface,
section Trigger handling). A larger mismatch or a closer trigger can overflow
or empty the FIFO and set ``fifo_error``.

Pin timing
----------

Each budget is given at the chip's pins, so it must include the board's skew.
These are the budgets of the Baguio-PC specification, section Timing budgets,
as the sign-off constraints apply them.

======================================  ====================================================
Pins                                    Budget
======================================  ====================================================
``adc_data`` against ``adc_clk``        changes from 1.0 ns and is stable by 5.0 ns after each
                                        edge, I after the rising and Q after the falling edge
``dsp_data``, ``dsp_valid`` against     the display processor may need up to 7.5 ns of setup
``dsp_clk``                             and no hold time
``ring_sdi``, ``ring_load`` against     changes from 0 ns and is stable by 40 ns after the
``ring_clk``                            rising edge
``ring_sdo`` against ``ring_clk``       valid at least 40 ns before the next rising edge
``trig``, ``core_rst_n``,               asynchronous
``ring_rst_n``
``scan_in``, ``scan_out`` in shift      10 ns input and output delay against ``core_clk``
======================================  ====================================================

ADC
~~~

Each half of a sample is captured on the opposite edge of ``adc_clk``, 12.5 ns
after the edge that launched it. Samples are 14-bit two's complement. From
release 1.4 the chip also takes offset binary when you set ``adc_format``
(frame bit 41) to 1 (Baguio-PC interface, section ADC format).

``trig`` must stay high for at least two ``adc_clk`` periods and low for at
least two periods before its next rising edge. Sample 0 of a pulse is the pair
whose I is launched at the first rising edge of ``adc_clk`` that samples
``trig`` high. A rising edge of ``trig`` inside the setup window of an
``adc_clk`` edge can make sample 0 one pair later, so change ``trig`` in the
middle of an ``adc_clk`` period to avoid this (Baguio-PC interface, section
Trigger).

Display port
~~~~~~~~~~~~

``dsp_data`` and ``dsp_valid`` change only at rising edges of ``dsp_clk`` and
hold each word for one full ``dsp_clk`` period. The display processor
captures each word on the next rising edge. During a bearing ``dsp_valid`` is
high in two of every three periods and never low for more than one period in
a row. Between two bearings it stays low for at least eight periods, and the
next valid word is bin 0. A bearing that is cut short by an abort, a restart,
a BIST start or a core reset ends with fewer than N words. Your display
processor should discard such a bearing (Baguio-PC interface, section Display
port).

The outputs drive a 10 pF board load. This is above the Liberty limit of the
kit's output pads but inside their characterized tables.

Register ring
-------------

The ring is a shift register of 240 bits (112 + 2 x ``TAPS``, with ``TAPS``
= 64) clocked by ``ring_clk``. Several chips can share one host by chaining
``ring_sdo`` to the next ``ring_sdi``. The frame layout, field defaults and
status word are defined in the Baguio-PC interface, section Register ring.

To write a configuration:

#. Shift the new frame in on ``ring_sdi`` with ``ring_load`` low, bit 0
   first, one bit per rising edge of ``ring_clk``. Set ``write`` (bit 0) to 1,
   and any command bits (``restart``, ``bist_start``) that you want.
#. Hold ``ring_load`` high for exactly one ``ring_clk`` cycle. At that edge
   the ring copies the configuration and commands into its holding register
   and reloads the frame for reading.

The core copies the new configuration within 1 us. It becomes active at the
next bearing start, so every pulse of a bearing uses one configuration. A
``restart`` or ``bist_start`` in the same write acts as soon as the core has
the copy.

To read, load a frame with ``write`` at 0 and shift the next 240 bits out of
``ring_sdo`` while you shift the following frame in. ``ring_sdo`` shows bit 0
right after the load. A change of the status word shows in a read within
the time that the Baguio-PC interface gives in section Status word, which
grows with the ``ring_clk`` period.

Memory BIST
-----------

BIST runs a March C- test of all eight SRAMs in functional mode on
``core_clk``. To start it, write a frame with ``write`` and ``bist_start`` set.
The write also loads the configuration fields, so send the configuration that
you want to keep with it. BIST starts at once when no sweep is running, or at
the end of the running sweep, and abandons the bearing either way. How long
it takes is given in the Baguio-PC interface, section Memory BIST.

While BIST runs, triggers are dropped and counted in ``dropped``. A core reset
aborts it and returns ``bist_state`` to 0, and a second ``bist_start`` while it
runs is ignored. BIST overwrites the range history and the integration
memory, so the next bearing starts at the next trigger whose pulse flag is A.

Read the result from the status word, whose fields sit in frame bits 176 to
239 for 64 taps.

===============  ==========  ====================================================
Field            Status bit  Meaning
===============  ==========  ====================================================
``bist_state``   3:2         0 not run, 1 running, 2 passed, 3 failed
``bist_fail``    11:4        one bit per failing macro, H0 to H3 in bits 4 to 7
                             and I0 to I3 in bits 8 to 11 of the status word
===============  ==========  ====================================================

Poll the status until ``bist_state`` is 2 or 3. Allow the time from the load
edge that the Baguio-PC interface gives in section Memory BIST, plus the time
for the status to reach the ring that it gives in section Status word.

Scan test
---------

The chip has four scan chains from ``scan_in[3:0]`` to ``scan_out[3:0]``,
shifted at up to 25 MHz on ``core_clk``. The SRAMs are not in the chains, but
their read registers are. To shift:

#. Set ``test_mode`` to 1 and keep it there for the whole test. This switches
   the ADC and ring domains to ``core_clk``, bypasses the reset
   synchronizers and opens every clock gate. ``adc_clk`` and ``ring_clk``
   are then ignored.
#. Run ``core_clk`` at 25 MHz (40 ns).
#. Pulse ``core_rst_n`` and ``ring_rst_n`` low to clear the flops (the scan
   flush holds them for two ``core_clk`` cycles), then keep both high while
   you shift.
#. Set ``scan_en`` to 1 and shift. Change ``scan_in`` after the falling edge
   of ``core_clk``, and sample ``scan_out`` in the last 10 ns of each period.

Chain 0 starts with the 14 falling-edge capture registers of the ADC, so a
``scan_in`` change before the falling edge makes that chain shift one bit
short. The scan flush (``make scan-sim``) drives ``scan_in`` 25 ns and samples
``scan_out`` 35 ns after each rising edge, and every chain then shifts exactly
its listed length. Outside test mode ``scan_out`` is held low.

The chains of run release-1.3 hold 5,928 flops and four lockup latches. A
latch (``scan_lockup_CHAIN_N``, ``sg13g2_dllrq_1``) sits where a chain passes
from one clock root to another between rising-edge flops, gated by the
launching flop's clock, and adds no shift cycle. The flow writes the full
order, one flop or lockup latch per line from ``scan_in`` to ``scan_out``, to
``reports/scan_chains.txt`` in its build folder.

=====  =====  =======  ============================================  ============================================
Chain  Flops  Latches  First flop (at ``scan_in``)                   Last flop (at ``scan_out``)
=====  =====  =======  ============================================  ============================================
0      1,482  2        ``u_core.u_adc_capture.i_capture[11]``        ``u_core.u_adc_fifo.rd_gray[4]``
1      1,482  1        ``u_core.u_ring.frame[0]``                    ``u_core.u_ring_cdc.status_held[61]``
2      1,482  1        ``u_core.u_ring_cdc.status_copy[29]``         ``u_core.u_integrator.u_ram2.read_data[0]``
3      1,482  0        ``u_core.u_integrator.u_ram2.read_data[18]``  ``u_core.u_integrator.u_ram3.read_data[31]``
=====  =====  =======  ============================================  ============================================

Results of run release-1.4
--------------------------

The figures below come from run release-1.4 (commit 0df4613) on the
2.3935 mm die: release 1.3 as make rebuilds it, with the same figures as
its own run release-1.3 (commit e6c2007), and the changed chip of release
1.4. Power is the sign-off figure at the typical corner. The peak is the
last B pulse of the workload run, a full four-pair bearing under full-scale
sea clutter. The Baguio-PC power report gives every figure of release 1.4
per rail, layer and pad, and the breakdown against release 1.1.

==========================================  ===========================  ===========================
Figure                                      Release 1.3                  Release 1.4
==========================================  ===========================  ===========================
Power, last B pulse                         82.94 mW, 28.67 mW of it in  82.96 mW, 28.67 mW of it in
                                            the output pads on the I/O   the output pads on the I/O
                                            supply                       supply
Power, BIST interval and idle               42.08 mW and 18.66 mW        42.10 mW and 18.68 mW
Idle core power (VDD, no pads or macros)    9.09 mW                      9.11 mW
Average power, one sweep per 250 us / 1 ms  32.33 mW / 22.08 mW          32.35 mW / 22.10 mW
Static drop at peak power                   0.435% VDD, 0.469% VSS;      0.435% VDD, 0.470% VSS;
                                            0.544% and 0.587% at 1.25    0.544% and 0.587% at 1.25
                                            times (limit 2%)             times (limit 2%)
Worst current density at 1.25 times         62.3% of the DC limit at     62.3% of the DC limit at
                                            125 C                        125 C
Current per supply pad at 1.25 times        5.6 to 17.8 mA               5.6 to 17.8 mA
Setup slack, slow corner, func and shift    +0.180 ns and +3.974 ns      +0.180 ns and +3.973 ns
Hold slack, every mode and corner           +0.053 ns worst              +0.053 ns worst
Display outputs, hold and setup             +0.41 ns and +5.06 ns worst  +0.41 ns and +5.06 ns worst
Core clock insertion delay from the pad     2.65 ns slow, 1.24 ns fast   2.65 ns slow, 1.24 ns fast
Core clock skew, every functional sink      0.36 ns slow, 0.26 ns fast   0.36 ns slow, 0.26 ns fast
Scan chain lengths                          1,482 flops in each of the   1,482 flops in each of the
                                            four                         four
Spare clusters                              48; every row point outside  48, of which 5 give 12
                                            the macro groups is within   cells to the change
                                            151 um of one
==========================================  ===========================  ===========================

Metal-only changes
------------------

The chip carries 48 clusters of spare cells for a logic change after tapeout
(Baguio-PC specification, section Spare cells). A change that uses them
keeps every cell, filler cell and diode where it is and changes only the
metal and via layers, so the base layers can be reused. Sign-off's
``[frozen]`` check with ``base_layers`` kept, against this release's final
database, judges such a change.

To make a change:

#. Pick the cluster nearest the logic that you change. The nearest cluster
   centre is about 150 um away or less outside the macro groups, and up to
   360 um inside a macro channel.
#. Take each input that you use off its ``spare_C_R_low_N`` tie net and
   connect it to the new signal, and connect the outputs that you use. Inputs
   that you leave alone stay tied low, and outputs stay open. A logic 1 comes
   from a spare inverter whose input stays tied.
#. Clock a new flop of the core clock from a leaf net of the ungated
   ``core_clk`` tree (``clknet_leaf_N_core_clk_pad_regs``) that has fewer
   than 8 loads, and take its ``CLK`` pin off the cluster's gated clock net.
   Do not use the cluster gate. Opening ``spare_clock_gate`` starts the
   whole spare tree, which draws about 0.8 mW (run record clocks-03) for a
   few flops. A leaf with fewer than 8 loads leaves room under the fanout
   limit, and its arrival lies within the spread of the ungated registers.
#. A flop of the ADC or ring domain likewise takes a leaf net of that
   domain's tree, and its arrival must stay within that domain's limits.
#. Connect ``RESET_B`` to a net with fewer than 8 loads of the reset tree of
   the registers that the flop joins, or hold it high with a spare inverter
   off its tie. Leave ``SCE`` tied low.
#. A load select or another widely used signal is usually a buffer tree.
   Tap the net of that tree nearest the new pin that has fewer than 8 loads.
#. Connect a multiplexer's inputs by the polarity that its select has in the
   existing logic, which you can find by evaluating the D input of a register
   that the same signal loads. A load signal can be active low, as the copy
   strobe of the pending configuration is.
#. Name the output net of a new flop after its register in the patched RTL,
   so that the equivalence check pairs the two.
#. Mend an antenna violation of a new long route with one of the cluster's
   ``sg13g2_antennanp`` diodes on the input's net near the gate, or by
   jumping to a higher metal layer near the pin. Mend a hold miss with the
   cluster's ``sg13g2_dlygate4sd3_1`` delay cell or its buffer in the data
   path.

When you insert logic behind a register, move only the loads that need the
new value. The register's own hold path and its scan connection stay on its
output, because moving them would change the register's next state and put
an unscanned flop into the chain (Baguio-PC design review, U1). The spare
flops are not in the scan chains, so a register that a change adds is not
scanned.

A net that only gains a pin keeps its wire and gets one new branch. A net
that loses loads to a new net is parted in one of two ways. If its wire has
nothing above Metal3, reroute the old and the new net whole on Metal1 to
Metal3. Otherwise cut the wire on one Metal3 segment that parts the moving
loads from the rest, and leave a stub on each side long enough for Metal3's
minimum area. The moved loads then keep their old wires, Metal4 and Metal5
included.

Change flow of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 adds ``adc_format`` in this way, and releases 1.5 and 1.6
are built on it. Its cells, nets and targets are given in the Baguio-PC
specification, section Metal-only change (release 1.4). The change is a
script on release 1.3's final database. ``make eco-chip`` rebuilds that
database from the frozen sources where needed, runs the steps below and
writes into ``build/baguio_eco``.

#. The start check (``make eco-start-check``) fingerprints
   ``build/baguio/final.odb`` with ``scripts/db_fingerprint.tcl`` and
   compares it with ``eco/release-1.3.fingerprint``, item by item: the
   outline, the instances with their masters and places, the connectivity,
   the ports, and the wires, vias, special wires and fill of each layer. Any
   difference stops the change. Give ``ECO_START_DETAIL`` a folder to keep
   the sorted lines of each item, so that you can find the difference with
   diff.
#. ``eco/eco_connect.py`` finds the spare cells and the nets to tap by query
   on that database, wires the cells, and splits each net whose loads move.
   The make rule stops if the cells and pin nets that it found differ from
   ``eco/cells.tsv``, the table that sign-off and the spare audit read.
#. ``eco/eco_branches.py`` routes the branches on Metal1 to Metal3 in a
   scratch copy of the database. There each changed net keeps only the pins
   to be joined, and its old wires stay as fixed shapes that every branch
   keeps clear of. A neighbour that the router moves is taken over whole if
   it moved only on Metal1 to Metal3.
#. ``eco/eco_splice.py`` appends the branches to the changed nets. It checks
   that no new wire comes closer than the layer's spacing to a wire of any
   other net and that each changed net joins all its pins in one piece, and
   lists the changed nets in ``reports/eco_nets.tsv``.
#. The final stage writes the database, DEF, netlist and parasitics, and the
   GDS is streamed with the kit's seal ring.
#. ``eco/eco_fill.py`` copies release 1.3's fill into the new GDS. On Metal1
   to Metal3 it leaves out every fill shape within 0.42 um of a wire that
   the change drew, and it adds no fill. ``reports/eco_fill.tsv`` counts the
   shapes kept and left out on each layer.

What the change holds is checked by the sign-off level ``baguio_eco``: the
ports, pins, pin order, outline, placement, base layers and clock tree, and
every shape on Via3 and the layers above it. Only Metal1, Via1, Metal2, Via2
and Metal3 change, five masks in all. Every net that only gains a pin keeps
its wires. The sample nets of the I channel are rerouted whole within Metal1
to Metal3, and those of the Q channel are cut on Metal3. The scripts stop on
any new wire above Metal3. Of the used cells only the three
flops are listed there, because the clock tree comparison lists them as new
sinks. No kept item lists the other nine, and sign-off fails on an
``except`` name that matches no change, so they are left out.

``make signoff`` signs off both levels, release 1.3 and then release 1.4,
and ``make signoff-eco`` the change alone. Its views are written into
``build/views_eco``. ``make eco-bench-netlist`` runs the ADC format testbench
on the changed chip's final netlist, and sign-off's gatesim item
``final/test=bist`` of ``baguio_eco`` shows BIST on that netlist. The three flops that hold ``adc_format`` are not in the
scan chains, so the chains keep the lengths listed under Scan test.

Change flow of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 mends the reset crossings in the same way, on release 1.4's
final database. Its cells, nets and
targets are given in the Baguio-PC specification, section Reset crossing
change (release 1.5). ``make eco2-chip`` rebuilds release 1.4 where needed
and writes into ``build/baguio_eco2``. The steps are those of release 1.4,
with three differences:

#. The start is compared with ``eco2/release-1.4.fingerprint``, and the
   wiring script is ``eco2/eco_connect.py`` with its table
   ``eco2/cells.tsv``. Where no segment can be cut to free a pin, because its
   via stack lands on a trunk that passes over it, the script removes the
   wire elements that reach only that pin.
#. The router's copy leaves out the pins of nets without a wire and with a
   single pin (``eco2/eco_dangling.py``), such as the old driver of frame
   bit 41 that release 1.4 left.
#. After the splice, ``eco2/eco_notch.py`` widens each new segment on Metal1
   to Metal3 to the pad of an old via that it meets, over the layer's spacing
   beyond the pad, so that a new wire turning next to an old via pad leaves
   no notch.

The level ``baguio_eco2`` lists the three new flops and ``spare_2_0_gate``,
whose cluster lost both its flops, under ``except``, and runs the reset
testbench's ``ring_sdo_reset`` as an extra testbench for coverage and
mutants. ``make signoff-eco2`` signs off the change alone and writes its
views into ``build/views_eco2``.

Change flow of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6 refuses ring writes from the fall of ``core_rst_n`` and clears
the ring's status copy at a ``ring_clk`` edge, on release 1.5's final
database. Its cells, nets and targets are given in the Baguio-PC
specification, section Refused writes and status reads (release 1.6).
``make eco3-chip`` rebuilds release 1.5 where needed and writes into
``build/baguio_eco3``. The start is compared with
``eco3/release-1.5.fingerprint``, the wiring script is
``eco3/eco_connect.py`` with its table ``eco3/cells.tsv``, and the routing,
splice and notch steps are release 1.5's. The change uses two spare AND
gates and moves five pins. It adds no flop, so ``baguio_eco3`` lists nothing
under ``except``. ``make signoff-eco3`` signs off the change alone and writes
its views into ``build/views_eco3``, which are the hand-off views.

Hand-off views
--------------

``make views`` writes the views of the final layout into ``build/views``, and
``make signoff-eco3`` those of release 1.6, the chip that is handed off, into
``build/views_eco3``.

==================================  ============================================
File                                Contents
==================================  ============================================
``baguio.gds``                      layout with seal ring and fill
``baguio.lef``                      abstract of the chip
``baguio_CORNER.lib``               timing model of the chip in mode ``func``,
                                    one per corner
``baguio_CORNER.spef``              extracted parasitics, one per corner
``baguio.v``, ``baguio_power.v``    final netlist without and with supply pins
``baguio_func.sdc``,                constraints of the two modes, with
``baguio_shift.sdc``                propagated clocks as sign-off reads them
==================================  ============================================

CORNER is ``slow_1p08V_125C``, ``typ_1p20V_25C`` or ``fast_1p32V_m40C``. Each
timing model is written in a session that loads only its own corner, because
with several corners loaded the fast model takes the slow delays. The models
are written without the board's driving cell on the inputs, which would add
about 0.1 ns to every arc. The kit's extraction rules hold a single model, so
the slow and fast SPEF files take 1.12 and 0.88 times its capacitance, as in
sign-off.

Limitations and open items
--------------------------

Run release-1.6 signed off every level, release 1.3, 1.4 and 1.5 rebuilt
and release 1.6's changed chip, with the release bars, and release 1.6 is the
chip that is handed off. The documents describe it. Where a board still
carries release 1.4: there a ring write is accepted from the third
``ring_clk`` edge after ``core_rst_n`` rises, a ring reset clears the frame at
once, and a ring reset alone also clears the configuration crossing, with
the faults that release 1.5 mends (a repeated command or a torn copy when the
reset meets a copy). Where a board carries release 1.5: there a write whose
load is the first ``ring_clk`` edge after ``core_rst_n`` falls, or the first
edge after ``ring_clk`` restarts when it was stopped through the whole core
reset, is taken with ``refused`` 0 and never reaches the core, and a status
read whose load edge meets the fall of ``core_rst_n`` can show a mix of the
old word and zeros. These limitations remain.

- Capture is timed only at the shift rate of 25 MHz, by the shift mode, which
  covers stuck-at capture. At-speed capture is not planned, and no test
  patterns are delivered, because no test pattern generator is installed on
  the build machine.
- A register that a metal-only change adds from a spare flop is not in the
  scan chains. In release 1.4 these are the holding, pending and active bits
  of ``adc_format``, and in release 1.5 the status crossing's ring reset
  synchronizer and the accept logic's core reset register.
- After a core reset through which ``ring_clk`` was stopped, the ring's
  status copy clears only at the first edge after the restart, so a read
  loaded at that edge returns the whole status word from before the reset.
  Read again from the second edge on.
- A write whose load edge meets the fall of ``core_rst_n`` can leave
  ``refused`` and its bit in the reloaded frame at different values (section
  Power-up and reset). How close the fall must come to the edge for this is
  estimated by a timing probe, which sign-off does not check.
- The core's held status word has no reset. A reset that meets a send can
  load it torn, but every reset holds the request toggle and sets the resend
  flag, so the word is loaded again, whole, at the edge that sends it. That
  is an argument, and no test covers it. The ADC FIFO words and the SRAM
  contents, which no reset clears either, rest on the same kind of argument.
- The BIST failure path (``bist_state`` 3) is not reached in simulation,
  because no input at the pins can make the fault-free macro models return a
  wrong word.
- The current-density limit at 125 C is the kit's 105 C table restated by
  Black's equation (Baguio-PC specification, section Power), since the kit
  gives no figure for SG13G2 at 125 C.
- The kit's I/O documentation gives no current rating for the supply pads.
- No order between the core and I/O supplies was analysed.
- The Liberty models give the ``dsp_clk`` output arcs against ``dsp_clk``
  itself, because that clock is generated at its pin. Time the display port
  from the SDC and SPEF instead.
