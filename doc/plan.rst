Baguio-PC specification
=======================

Baguio-PC is a pulse compressor for a solid-state marine radar. The
transmitter sends the A and B codes of a 64-chip complementary Golay pair on
alternate pulses. For each pulse the chip correlates the ADC samples with
that pulse's code and keeps the A result of each range bin. On the B pulse it
rotates the stored A result by the Doppler phase that has built up between
the two pulses and adds it to the B result, so that the range sidelobes of the
two codes cancel. The magnitudes of up to four pairs per bearing are summed
per bin and streamed to the display processor.

The chip is one flat level, ``baguio``, on IHP SG13G2. The top module
``baguio`` holds the 71 pads and instantiates ``baguio_core``, which contains
the logic and eight ``RM_IHPSG13_1P_512x32_c2_bm_bist`` single-port SRAMs.
The core runs at 120 MHz. You will find the names used here again in the RTL,
the constraints, the flow scripts and the sign-off configuration. What the
chip shows at its pins and registers is defined in the Baguio-PC interface,
and this document refers to it rather than repeating it.

Units and pipeline
------------------

Samples pass through ADC capture and the FIFO, sweep control, DC offset
removal and the correlator. On an A pulse the correlator output is written to
the range history. On a B pulse the Doppler tracker reads it back and rotates
it, the pair summer adds it to the B output and integrates the magnitude, and
on the last pair the display port sends the result.

=========================  ===============================  ==========  =======
Unit                       Modules                          Clock       Planned
                                                                        cells
=========================  ===============================  ==========  =======
ADC capture, FIFO write    ``adc_capture``, ``adc_fifo``    adc_clk     1,400
Sweep control              ``sweep_ctrl``                   core_clk    500
DC offset removal          ``dc_remove``                    core_clk    500
Correlator                 ``correlator``                   core_clk    15,500
Range history bank logic   ``history_bank``                 core_clk    1,000
Doppler tracker            ``doppler_tracker``,             core_clk    6,000
                           ``sincos_table``
Pair summer, integration   ``pair_summer``, ``integrator``  core_clk    2,500
Display port               ``display_port``                 core_clk    500
Register ring              ``ctrl_ring``, ``ring_cdc``      ring_clk,   2,500
                                                            core_clk
Memory BIST                ``mbist``                        core_clk    2,000
Wrappers                   ``clock_gate``, ``clock_mux``,   all         300
                           ``sync_cell``, ``reset_sync``,
                           ``sram_512x32``
=========================  ===============================  ==========  =======

The counts are logic cells without buffers and ties, planned for
``TAPS`` = 64, and add up to 32,700 against the 33,000 first estimated.

``TAPS`` in ``baguio_pkg`` sets the number of correlator taps. Binary Golay
pairs exist only at lengths of the form 2\ :sup:`a` 10\ :sup:`b` 26\ :sup:`c`,
so within the accepted range of 52 to 80 taps only 64 and 80 can carry a
code. ``TAPS`` is set to whichever of the two gives a count nearer 33,000
cells, and no logic is added or removed to reach a size.

The first synthesis (run record synth-01) counted 42,028 logic cells at 64
taps and 47,490 at 80 taps, so one tap costs about 340 cells. ``TAPS`` is
therefore 64, and the planned size of the chip is corrected to the measured
42,000 cells. The synthesis maps for delay, which adds cells against the
estimate above. The sign-off ceiling of 66,000 cells still holds.

Bin slot
~~~~~~~~

A sweep reads one sample and produces one range bin every three core cycles,
which is 40 MS/s at 120 MHz. Sweep control pops one FIFO word in each slot and
issues a slot strobe, and the later units work at fixed offsets from that
strobe. Nothing stalls inside a sweep. Registers that change once per slot,
such as the correlator's partial sums, are loaded on the strobe through
``clock_gate``. Core paths are still timed as single-cycle paths.

Bin n uses macro n mod 4 of each bank at address n >> 2, so a history macro
is accessed once every 12 cycles and an integration macro twice (a read and a
write). An SRAM read returns its data 6.44 to 6.52 ns after the clock at the
slow corner. Each macro output is therefore registered right at the macro
pins, and the bank multiplexer follows in the next cycle.

Integration read-modify-write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The integration word of bin n is read, summed and written back in 4 cycles,
against the limit of 5.

====  ======================================================================
Edge  Step for bin n
====  ======================================================================
0     read of integration macro n mod 4 at address n >> 2
1     word registered at the macro pins
2     bank multiplexer output registered
3     S\ :sub:`p-1`\ (n) + M(n) registered (M(n) alone on the first pair)
4     write of the sum to the same macro and address
====  ======================================================================

The same macro is next read for bin n + 4 at edge 12, after the write, so no
bypass is needed. The read of bin n is scheduled so that M(n) reaches the
adder at edge 3.

Doppler loop
~~~~~~~~~~~~

The loop has 9 cycles. They are counted from the edge at which A(n - 3) is
registered out of its history macro to the edge at which A(n) is registered
the same way and enters the rotator. Counting from the address edge instead
cannot be met by any schedule, because the read of bin n comes exactly
9 cycles after the read of bin n - 3.

====  ======================================================================
Edge  Registered at that edge
====  ======================================================================
0     A(n - 3) out of its macro
1     bank-selected A and the rotator's partial products
2     the four rotator products
3     rotated A'(n - 3), aligned with B(n - 3), and the detector's partial
      products after three levels of reduction
4     detector sums after further reduction
5     phase error e(n - 3)
6     phase with the shifted and saturated error added
7     table address and quadrant
8     cosine and sine of the new phase
9     A(n) out of its macro, to be rotated with the phase of edge 8
====  ======================================================================

The detector's reduction is spread over edges 3 to 5, which uses the loop's
spare cycle.

Sweeps and the display port
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sweep control keeps the pulse flag, the pair index and the bearing state. It
starts, aborts and drops sweeps as the Baguio-PC interface, section Trigger
handling, lays down. A trigger reaches the core as the tag on the sample that
it marks, so triggers and samples stay in order across the FIFO. While BIST
runs, the datapath's clock gates are closed.

The display port has a word register that loads only at core edges at which
``dsp_clk`` rises, and a counter that keeps ``dsp_valid`` low for 16 core
cycles after the last word of a bearing, whole or cut. This gives the stream
rules of the Baguio-PC interface, section Display port.

Data path
---------

This section defines every result of the chip to the bit. The reference model
in ``model/`` computes exactly these formulas, and the testbench compares the
chip's display words with it.

Notation
~~~~~~~~

``x >> k`` is an arithmetic shift right, which rounds towards minus infinity.
sat\ :sub:`w`\ (x) clamps x to the range of a w-bit two's complement number.
All other arithmetic is exact. T is ``TAPS``, N the bin count, L the code
length and P the pair count, each as the ring's configuration fields define
them in the Baguio-PC interface, section Register ring.

Samples
~~~~~~~

A sweep reads the samples x(t) = (x\ :sub:`I`\ (t), x\ :sub:`Q`\ (t)) for
t = 0 to N + T - 2, where x(0) is the tagged sample. Samples are 14-bit two's
complement.

With ``adc_format`` at 1 the 14-bit words w(t) at the pins are offset binary.
The FIFO and the sample registers in sweep control hold them as they arrive,
and the core inverts bit 13 of each I and Q word on its way from the sample
register to DC removal, so that x(t) = w(t) - 8192 with w(t) read as an
unsigned number. ``adc_format`` belongs to the active configuration, so it
changes only at a bearing start, together with the other fields.

DC offset removal
~~~~~~~~~~~~~~~~~

Each of I and Q has a 32-bit signed running mean m, which is cleared to 0 when
a bearing starts and carried from pulse to pulse within the bearing. Only the
samples that sweeps read pass through it. With k = ``dc_shift``, each sample
gives

- y(t) = x(t) - (m >> 16)
- then m = m + (((x(t) << 16) - m) >> k)

When k is 0 the removal is off: y(t) = x(t) and m does not change. y is a
15-bit signed value.

Correlator
~~~~~~~~~~

With c\ :sub:`j` = +1 where bit j of the pulse's code is 1 and -1 where it
is 0, bin n of the pulse is

    s(n) = sum over j = 0 to L - 1 of c\ :sub:`j` y(n + j)

for I and Q alike, a 22-bit signed value. With h = ``correlator_shift``, the
16-bit output is

    r(n) = sat\ :sub:`16`\ ((s(n) + 2\ :sup:`h-1`) >> h), or sat\ :sub:`16`\ (s(n)) when h is 0.

A pulses use code A and give A(n), B pulses use code B and give B(n). The
transposed filter holds T partial sums and places the code at its last L
taps, so bin n leaves it after sample n + T - 1 for every L, and taps below
T - L add zero. The partial sums are not cleared at a pulse start. The sum
that leaves as bin n entered the chain at its last tap with sample n, so it
holds samples n to n + T - 1 of this pulse alone. Sums left from an earlier
pulse, or from taps that a shorter code has turned off, leave the chain
before bin 0 and are discarded.

Range history
~~~~~~~~~~~~~

On an A pulse, A(n) is written to history macro n mod 4 at address n >> 2,
with A\ :sub:`I` in bits 15:0 and A\ :sub:`Q` in bits 31:16. The B pulse of
the same pair reads it back.

Sine and cosine table
~~~~~~~~~~~~~~~~~~~~~

The tracker phase is a 16-bit unsigned number, one turn being 2\ :sup:`16`.
The table holds a quarter wave,

    Q[a] = floor(32767 sin(2 pi (a + 0.5) / 1024) + 0.5), for a = 0 to 255.

For phase p, the quadrant is q = p[15:14] and the address a = p[13:6].

.. list-table::
   :header-rows: 1

   * - q
     - sin
     - cos
   * - 0
     - Q[a]
     - Q[255 - a]
   * - 1
     - Q[255 - a]
     - -Q[a]
   * - 2
     - -Q[a]
     - -Q[255 - a]
   * - 3
     - -Q[255 - a]
     - Q[a]

Doppler tracker
~~~~~~~~~~~~~~~

On a B pulse, for each bin n with c = cos(P(n)) and s = sin(P(n)):

- A'\ :sub:`I`\ (n) = (A\ :sub:`I` c - A\ :sub:`Q` s + 2\ :sup:`14`) >> 15
- A'\ :sub:`Q`\ (n) = (A\ :sub:`I` s + A\ :sub:`Q` c + 2\ :sup:`14`) >> 15
- e(n) = B\ :sub:`Q`\ (n) A'\ :sub:`I`\ (n) - B\ :sub:`I`\ (n) A'\ :sub:`Q`\ (n)
- step(n) = sat\ :sub:`12`\ (e(n) >> ``loop_shift``)

A' is a 17-bit signed value, and e needs 33 bits. The phase applied to bin n
is

- P(n) = P\ :sub:`0` for n = 0, 1 and 2
- P(n) = (P(n - 1) + step(n - 3)) mod 2\ :sup:`16` for n of 3 and more

so P(n) includes the errors of bins up to n - 3 and of no later bin.
P\ :sub:`0` is 0 in the B pulse of pair 0. In the B pulse of a later pair it is
the phase that the loop reached at the end of the previous B pulse,
(P\ :sub:`0` + step(0) + ... + step(N - 1)) mod 2\ :sup:`16` of that pulse.

Pair summer and integration
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each bin of a B pulse, z = A' + B, an 18-bit signed value for I and Q,
and its magnitude is

    M(n) = max + (min >> 2) + (min >> 3), where max and min are the larger and the smaller of abs(z\ :sub:`I`) and abs(z\ :sub:`Q`).

The integrated magnitude after pair p is S\ :sub:`p`\ (n) = M(n) for the first
pair and S\ :sub:`p-1`\ (n) + M(n) for later pairs. It is held in integration
macro n mod 4 at address n >> 2, in bits 19:0 of the word, with bits 31:20
zero.

Display word
~~~~~~~~~~~~

In the B pulse of the last pair, the display word of bin n is
min(S(n) >> ``dsp_shift``, 65535) when ``dsp_select`` is 0, and P(n) when it
is 1.

Clocks and crossings
--------------------

========  ===============================  =========  ========================================
Clock     Source                           Period     Registers
========  ===============================  =========  ========================================
core_clk  pad ``core_clk``                 8.333 ns   all not listed below
adc_clk   pad ``adc_clk``                  25 ns      DDR capture, trigger synchronizer, FIFO
                                                      write side
ring_clk  pad ``ring_clk``                 100 ns     frame, ring control, holding register
dsp_clk   output pad ``dsp_clk``,          16.667 ns  none inside the chip
          core_clk / 2
========  ===============================  =========  ========================================

The three input clocks are mutually asynchronous. ``dsp_clk`` comes from a
divider register in ``display_port`` and is defined as a generated clock at
its output pad, so display data is timed against the pin that the display
processor sees. Every crossing uses one of the schemes below and has a
maximum delay of 8 ns with no hold check.

=====================  ==============================================================
Crossing               Scheme
=====================  ==============================================================
ADC samples to core    ``adc_fifo``, 16 words of I, Q and start tag, 5-bit Gray
                       pointers through two-stage synchronizers
``trig`` to ADC        two-stage synchronizer and edge detector, then the tag
Configuration to core  holding register without reset, qualified by a toggle per
                       accepted write through a two-stage synchronizer
Status to ring         two-phase request and acknowledge toggles through two-stage
                       synchronizers, qualifying a held status word
Resets                 assertion at once or at the first clock edge, release through
                       ``reset_sync``
=====================  ==============================================================

A write into a full FIFO is dropped and sets a sticky overflow flag on the
ADC side, which reaches the core through a two-stage synchronizer. The core
sets ``fifo_error`` for that flag, or when the FIFO is empty at a slot of a
sweep. A sweep starts when the tagged word is at the head and the read side
sees 8 words. Outside a sweep the read side
drains the FIFO and drops untagged words.

At an accepted write the ring loads its holding register, command bits
included, and flips the configuration toggle on the same ``ring_clk`` edge.
When the core sees the toggle change, it copies the holding register into its
pending configuration, acts on the command bits and sets ``loaded``. The copy
is taken at most three core cycles plus the 8 ns bound after the ring edge,
33 ns in all, and the next write cannot come within one ``ring_clk`` period
(100 ns). The holding register has no reset and changes only at an accepted
write. The ring decides a write at a ``ring_clk`` edge from registers that
change only at such edges, because its frame and its accept logic take either
reset at the first ``ring_clk`` edge after the pin falls. The holding register
and the toggle therefore take a write whole or not at all. Only the core reset
clears the toggle, its synchronizer and the core's last copy of it, together
with every register that the copy loads, so no reset can make the core copy a
mix of old, new and cleared bits. A write from the fall of ``core_rst_n``
until the ring has seen its release is refused, and the core never copies
it. At the first ``ring_clk`` edge after the fall the holding register still
takes the write whole, while the reset already holds the toggle; later
refused writes change neither.

The core sends a status word by loading its held register and flipping the
request toggle. The ring copies the held word when it sees the request and
flips the acknowledge toggle. The core sends its latest word only after the
acknowledge has returned, so the held word is stable through each transfer.
A transfer takes at most three ``ring_clk`` periods, three core cycles and
two crossing bounds, about 340 ns at 10 MHz. A change can wait for one
transfer in flight, and its own word then reaches the ring's copy three
``ring_clk`` periods and one bound later, in time for the load at the next
``ring_clk`` edge. A load therefore reads a change at most seven ``ring_clk``
periods, three core cycles and three bounds (25 + 24 = 49 ns) after it, which
the Baguio-PC interface, section Status word, states as seven periods and
50 ns. After either reset the core sends its current
status word once, even if nothing has changed. Both toggles and the ring's
last-seen request restart at 0, so a request that the core flips while the
ring's end is still in reset is seen as new when that end is released, and
the held word waits for it. The ring then shows the present state after
its own reset, including a BIST result that finished during it.

Clock gates
~~~~~~~~~~~

Every register group that holds its value between sweeps sits behind exactly
one ``clock_gate`` (``sg13g2_slgcp_1``), whose enable is launched by flops.
Sweep control keeps one enable register for each unit gate. The data path
gates open while sweep control is in state SWEEP and for a drain of 48 cycles
after it leaves that state, whether the sweep ended at its last sample, at a
restart, at an abort or at a BIST request. The memory, tracker and BIST
gates also open from the first BIST state (the 32-cycle drain before BIST
starts) to 8 cycles after the last one, since BIST reads move the SRAM read
registers and the tracker's pipeline as a sweep does. A sweep entered at
edge *s* and left at edge *x* gives data path gates that pass edges *s* + 2
to *x* + 49. The first register behind them that can change does so at edge
*s* + 2, when ``dc_remove`` takes the first sample. The gate audit shows that
a drain of 16 cycles lets tracker registers change behind the closed gate and
that 24 does not.

=========================  ===========================================  ==================================================
Gate                       Enable                                       Registers
=========================  ===========================================  ==================================================
``u_cg_dc_remove``         sweep or data path drain                     all of ``dc_remove``
``u_cg_correlator_unit``   sweep or data path drain                     sample, count, rounding and bin registers
``u_cg_correlator``        unit enable and ``operand_valid``            the tap chain (partial sums), one edge per slot
``u_cg_code``              unit enable, ``y_valid`` and ``y_first``     tap weights, shift and pulse settings, one edge
                                                                        per pulse
``u_cg_history``           sweep, data path drain, BIST or BIST drain   all of ``history_bank`` and the clocks of H0 to H3
``u_cg_tracker``           sweep, data path drain, BIST or BIST drain   all of ``doppler_tracker``
``u_cg_pair_summer``       sweep or data path drain                     all of ``pair_summer``
``u_cg_integrator``        sweep, data path drain, BIST or BIST drain   all of ``integrator`` and the clocks of I0 to I3
``u_cg_display``           sweep or data path drain                     the display queue's words, first flags and write
                                                                        pointer
``u_cg_mbist``             BIST or BIST drain                           all of ``mbist``
``u_cg_word`` (16)         the word's write select in the ADC domain    one FIFO word each, one ``adc_clk`` edge per write
=========================  ===========================================  ==================================================

A slot gate takes the free clock and holds the unit enable in its own
enable, so no gate stands behind another and every gated register has one
gate delay in its clock path. The enable of each gate is the OR of every
condition that loads or clears its registers. The data path gates open for
the whole sweep, so the bearing-start clears of the DC mean (first sample of
a bearing) and of the tracker phase (bin 0 of the pair-0 A pulse) fall inside
them.

What stays on the free-running clock is sweep control with the active
configuration, the FIFO read side and its pointer synchronizers, the ring
crossing with the configuration copy and its command strobes, the ring, the
reset synchronizers, the ``dsp_clk`` divider, the display queue's read side
and the registers that drive the display pins. A ring load, a restart and a
BIST request therefore act in the same cycle as without gates, whatever the
state of the gates, and sweep control starts each drain when the sweep ends.
The display port keeps ``dsp_clk`` running and goes on counting its gap
between bearings.

Resets
------

Both reset pins are active low. Each is released through a two-stage
``reset_sync`` in every domain that it reaches. Most registers clear as soon
as the pin falls. In the ring, every register that a transfer loads takes a
reset only at a ``ring_clk`` edge, so that a reset never meets a transfer
inside the ring. The frame and its control take ``ring_rst_n`` at the first
edge after the pin falls, through a synchronizer whose second stage has no
clear. The accept logic and the ring's status copy take ``core_rst_n`` at the
first edge after the pin falls, through a register behind the ring's core
reset synchronizer, which also releases them one edge after that
synchronizer, so that the holding register and the toggle accept a write only
once the configuration toggle has left reset. The ``refused`` flag alone
takes the core reset as soon as the pin falls, so that every write from that
moment on is refused. The ends of the status crossing's handshake are reset
from both pins at once, the other domain's end through that domain's
synchronizer. The configuration crossing is reset by ``core_rst_n`` alone, at
both ends, together with the core's configuration. A reset therefore clears
both ends of a crossing together and never looks like a write or a status
update.

==============  ==========================================  ===============================
Reset alone     Clears                                      Keeps
==============  ==========================================  ===============================
``core_rst_n``  core and ADC side: FIFO, sweep, bearing,    frame, holding register,
                pulse flag (to A), counters, BIST, display  ``refused``
                port (``dsp_clk`` and outputs low),
                configuration (to defaults), status word
                (to 0), the ring's status copy, both ends
                of both ring crossings
``ring_rst_n``  frame, ring control, the ring's status      holding register, both ends
                copy, both ends of the status crossing      of the configuration
                                                            crossing and the whole core,
                                                            with any sweep or BIST
==============  ==========================================  ===============================

With both asserted, each side behaves as in the table, and they may be
released in either order. What the pins show is given in the Baguio-PC
interface, section Resets.

Each reset must be held low for at least 400 ns. The length is set by the
synchronizers. While the reset is held, each synchronizer in the domains
that it reaches must be clocked at least twice, so that it carries the reset
value of its source whatever cycle of a transfer the reset caught. In the ring
domain that takes two ``ring_clk`` periods, plus the period in which the reset
fell and one period of margin, 4 x 100 ns = 400 ns. If ``ring_clk`` is stopped
during a core reset, the ring's ends of the crossings' handshakes still clear
at once, and the status copy clears at the first edge after the clock
restarts. The crossings leave reset two ``ring_clk`` edges after the clock
restarts. The ring refuses a write at the first three edges and accepts one
from the fourth. A write at the first edge enters the holding register whole
without reaching the core. If ``ring_clk`` is stopped during
a ring reset, the frame and the ring's control clear at the first edge after
the clock restarts, and ``ring_sdo`` reads 0 from the reset's assertion.

The time after ``core_rst_n`` rises from which a trigger is accepted
(Baguio-PC interface, section Trigger) covers the ADC domain's
``reset_sync`` and the refill of the trigger synchronizer. The release is
asynchronous to ``adc_clk``, so a trigger near the end of that time can be
accepted or ignored. The edge detector starts from the
synchronized level, so a trigger held high through the release starts nothing.

Modes
-----

=====  =========  =======  ===================  =============================
Mode   test_mode  scan_en  core_clk             Covers
=====  =========  =======  ===================  =============================
func   0          0        8.333 ns (120 MHz)   normal operation, memory BIST
shift  1          1        40 ns (25 MHz)       scan shift
=====  =========  =======  ===================  =============================

In shift mode ``test_mode`` switches the ADC and ring domains to ``core_clk``
through ``clock_mux``, bypasses the reset synchronizers and opens all clock
gates. Four chains of about equal length run from ``scan_in[3:0]`` to
``scan_out[3:0]``, with a lockup latch where a chain passes between branches
of the clock tree. ``scan_out`` is held low outside test mode. The SRAMs are
not in the chains, but their read registers are.

The falling-edge flops (the ADC capture registers) come first in each chain,
since a rising-edge flop ahead of one would share its bit, and within each
edge group the flops are ordered by clock root. A lockup latch
(``sg13g2_dllrq_1``, transparent while its gate is low, gated by the
launching flop's clock) sits between two rising-edge flops of different
roots. None sits at the change from falling to rising edge, where half a
period already gives hold and a latch would race or add a cycle. A latch
adds no shift cycle.

Scan capture needs no mode of its own. The kit's scan flop
(``sg13g2_sdfrbp_1``) conditions only the setup check at D on its scan enable,
and OpenSTA ignores that condition under case analysis, while the hold check
at D has none. ``scan_en`` drives nothing but the flops' ``SCE`` pins. The shift
mode therefore times every functional path at 40 ns with the domains joined
and every gate open, which is the capture cycle at the shift rate, and it
covers stuck-at capture at 25 MHz. At-speed capture is not planned, and no
test patterns are generated, because no pattern generator is installed.
``make capture-paths`` reports the worst shift-mode setup path at the slow
corner and hold path at the fast corner into a D pin between the core and
each root that test mode joins, from sign-off's parasitics.

Memory BIST runs in func mode on ``core_clk``. ``mbist`` drives the macros'
BIST ports and runs a March C- test (10N) on one history and one integration
macro at a time, H0 with I0 first, in 10 x 512 x 4 = 20,480 accesses. The
length with the idle cycles and the drain before the test is given in the
Baguio-PC interface, section Memory BIST. Each macro is idle for one cycle
before and after its ``A_BIST_EN`` changes, as its datasheet requires. A core
reset clears the memory enables together with ``A_BIST_EN``, so an abort also
leaves the macro idle. ``A_DLY`` is tied to 1 on all macros.

Pinout
------

Each edge is listed in the flow's placement order, west to east on the north
and south edges and south to north on the east and west edges. The pads are
spread evenly between the corner cells. You will find the pin functions in
the Baguio-PC interface, section Pins.

=====  =====  ==================================================================
Edge   Count  Pads in placement order
=====  =====  ==================================================================
North  12     ``core_clk`` (next to the corner), ``core_rst_n``, VDD, VSS, VDD,
              VSS, VDD, VSS, IOVDD, IOVSS, IOVDD, IOVSS
West   19     ``adc_data[13]`` to ``adc_data[7]``, ``adc_clk``, ``adc_data[6]``
              to ``adc_data[0]``, VDD, VSS, IOVDD, IOVSS
East   20     ``dsp_data[15]`` to ``dsp_data[8]``, ``dsp_clk``, ``dsp_valid``,
              ``dsp_data[7]`` to ``dsp_data[0]``, VDD, VSS
South  20     ``ring_clk``, ``ring_sdi``, ``ring_sdo``, ``ring_load``,
              ``ring_rst_n``, ``trig``, ``scan_en``, ``test_mode``,
              ``scan_in[0]`` to ``scan_in[3]``, ``scan_out[0]`` to
              ``scan_out[3]``, VDD, VSS, IOVDD, IOVSS
=====  =====  ==================================================================

That is 51 signal pads, 12 core supply pads and 8 I/O supply pads. Inputs are
``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut30mA``, whose tables cover the
10 pF board load. The east edge has no room for an I/O supply pair, so those
pairs sit at the east ends of the north and south edges.

Floorplan
---------

From the die edge inwards there are the seal ring and its gap, the 70 um bond
pads, the 180 um pad ring with ``sg13g2_Corner`` cells, the 35 um core ring
and the core. Die and core are square (see Sizes and margins).

::

                 north: core_clk, core_rst_n, supply pairs
      +-------------------------------------------------------+
      | correlator         | H0 (R0)           H1 (R0)    |   |
      | DC removal         | history_bank channel         |   |
    w | sweep control      | H2 (MX)           H3 (MX)    |   | e
    e |                    | tracker, sine/cosine table,  |   | a
    s | ADC capture and    | pair summer, integrator,     |   | s
    t | FIFO at the pads   | MBIST, display port (east)   |   | t
      |                    | I0 (R0)           I1 (R0)    |   |
      | ring, ring_cdc     | integration channel          |   |
      |                    | I2 (MX)           I3 (MX)    |   |
      +-------------------------------------------------------+
                 south: ring, trigger, scan, supply pairs

Each macro group has two rows of two macros, which face a 110 um channel with
their pins. The upper row is placed R0, with its pins on its lower edge, and
the lower row MX. The
history group touches the north core edge and the integration group the south
core edge. The eastern macros end 30 um from the east core edge and the
western ones sit 30 um west of them. The channel holds the group's read
registers, input registers, hold buffers and BIST comparators, about
23,000 um\ :sup:`2` of cells. Each macro keeps a halo of 10 um on its pin side
and 30 um elsewhere. Soft blockages cover the gaps between macros and the
strip along the east core edge, which carries the routes to the east pads, so
only timing repair may place buffers there. Signals cross the macros on
Metal5 only.

=================================================  =================================
Units                                              Placement region
=================================================  =================================
``adc_capture``, write side of ``adc_fifo``        within 50 um of the west edge
``correlator``, ``dc_remove``, ``sweep_ctrl``      west of the groups, correlator
                                                   in the north
``ctrl_ring``, ``ring_cdc``                        south-west corner
``history_bank``, bank logic of ``integrator``     their group's channel
``doppler_tracker``, ``sincos_table``,             middle band between the groups
``pair_summer``, ``integrator``, ``mbist``
``display_port``                                   east end of the middle band
=================================================  =================================

Power grid
----------

The core is fed only from the six VDD and six VSS core pads. The grid has:

- a core ring on TopMetal1 (vertical) and TopMetal2 (horizontal), VDD and VSS
  lines 10 um wide, 5 um apart and 5 um from the core and the pads, with VDD
  outside
- vertical TopMetal1 straps 2.2 um wide, a VDD and a VSS strap every 37.8 um,
  and horizontal TopMetal2 straps 2.2 um wide, a VDD and a VSS strap every
  75.6 um, all ending on the ring
- Metal1 rails along the cell rows, joined to the TopMetal1 straps by via
  stacks
- over each macro only, horizontal Metal5 straps 2 um wide every 20 um,
  joining the macro's Metal4 supply pins (VDD, VDDARRAY, VSS) to the
  TopMetal1 straps above
- a strap from each supply pad's own pin into its ring line, 55 um wide over
  the pad

A VDD pad's strap runs on TopMetal2 over the pad's own three TopMetal2
strips, which join its bond pad to its core-side bus in the cell layout, from
9 um inside the pad into the VDD ring. It keeps to the pad's slits and stays
clear of the band where the pad's metal leaves the bond pad, so the pad's own
outline is unchanged. A VSS pad's strap runs from the pad's TopMetal1 bus
into the VSS ring, under the TopMetal2 VDD ring on TopMetal1 on the north
and south edges and over the TopMetal1 VDD ring on TopMetal2 on the east and
west. Each strap is three strips of at most 29 um, because a top metal wider
than 30 um needs slits, and each strip reaches the ring in fingers between
the core straps, with TopVia2 arrays where the layers change. pdngen's own
pad connections are not used, because on the north and south edges they run
on the ring's layer and stop 2 um short of it. The pdn stage lists every
strap in ``reports/pad_straps.txt``.

A Metal1 rail carries the current of the cells between two via stacks, so
the TopMetal1 pitch sets the rail current. At 75.6 um the rails broke the
current-density target below, and 37.8 um was chosen from three candidates
(run record grid-01). The Metal5 straps end at the macro outline, so Metal5
beside the correlator stays free for signals. A TopMetal2 line wider than
5 um keeps 5 um from any TopMetal2 line that runs beside it for more than
50 um (the kit's TM2.bR), which holds between the ring lines, between the
ring and the strap next to it, and at the pad straps. Signals use Metal1 to
Metal5.

Clock trunk
-----------

``core_clk`` enters next to the north-west corner, while the integration
macros sit at the opposite corner of the core. A buffered trunk on Metal4 and
Metal5, with double width and spacing, runs from the pad at about
(0.36, 2.03) mm in die coordinates to the core centre at (1.175, 1.175) mm,
0.815 + 0.855 = 1.67 mm, and its buffers are placed by script. A balanced
tree spreads from the centre over up to 2 x 0.82 = 1.64 mm to the core
corners, with the SRAM clock pins on the same tree as their read registers.
The ``adc_clk`` and ``ring_clk`` trees stay short and local to their pads.

Each unit gate takes a tap buffer (``sg13g2_buf_16``) beside the trunk
buffer nearest to it, driven from that trunk buffer's input, so that no gate
hangs on the root net as a sink of the balanced tree. The display port's free
registers, which sit beside the display pads at the east edge, take a branch
buffer fed from a tap in the same way. The tree builder then builds one tree
below each gate and branch and one for the ungated registers. Because it
balances each tree on its own, the clock tree script routes the chip
globally, compares the mean late arrival of each gate's registers with that
of the ungated registers at the slow corner on those routes, puts
``sg13g2_buf_4`` cells ahead of an early gate, and delays the ungated tree at
its root where a gate comes late, until every gate is within about one
buffer delay. This runs ahead of hold repair. Placement parasitics are not
used for it, because they put long branches up to 0.75 ns off their routed
arrival (run record clocks-03). The FIFO word gates take two taps at the ADC
clock multiplexer, and the ungated ADC registers a root buffer of their own,
with the capture inverter ahead of it, balanced in the same way.

==========================================  ===============
Stage at the slow corner                    Insertion delay
==========================================  ===============
input pad                                   0.3 ns
trunk                                       1.0 ns
tree with three levels of leaves            1.4 ns
clock gate ``sg13g2_slgcp_1``               0.44 ns
total, against the limit of 3.5 ns          3.14 ns
==========================================  ===============

Skew at the registers must stay within 0.6 ns. The budget holds one gate in
any clock path, which is why no gate stands behind another.

Clock skew
~~~~~~~~~~

Insertion delay and skew of ``core_clk`` are measured in func mode at the
slow, typical and fast corners, on the extracted layout and with the 5%
early and late derates of the functional constraints. The sinks are all
clock pins that ``core_clk`` reaches in this mode: the ungated registers, the
registers behind every ``sg13g2_slgcp_1`` clock gate and the ``A_CLK`` pins
of the eight SRAMs. A falling-edge sink is measured from the falling edge.
Registers that ``clock_mux`` moves onto ``core_clk`` in shift mode belong to
``adc_clk`` and ``ring_clk`` here, and are not sinks, and neither are the
scan lockup latches, which sit in the ADC and ring domains in this mode.

Sign-off reports a figure of its own, ``clock_skew_ns``, which it does not
judge. It is the widest spread of sink arrivals of any clock in any mode and
corner, and it counts every clock pin, lockup latches included. On
release 1.1 it was 0.756 ns in shift mode at the slow corner, between an ADC
FIFO word (``u_adc_fifo.storage[1][8]``, clocked by ``core_clk`` through the
ADC clock multiplexer in that mode, at 2.219 ns) and the gate pin of the lockup
latch ``scan_lockup_2_0`` (2.976 ns). Neither is a functional ``core_clk``
sink. Release 1.0 had no lockup latches, and its 0.569 ns came from an ADC
capture register in the same mode. On release 1.2 it is 1.573 ns, in shift
mode at the slow corner, from the display port's ``read_pointer[1]`` to the
gate pin of the ADC domain's lockup latch ``scan_lockup_0_0``, which sits
behind the root buffers that balance the ungated ADC registers against the
FIFO word gates. On release 1.3 it is 1.362 ns, between the same latch
(3.514 ns) and the correlator's ``gen_tap[9].partial_i[5]`` (2.152 ns).

The spare flops are sinks of the own check too. Their gates' enables are
tied low, and the timer carries a tie cell's constant through a gate, so the
check takes the enables off their ties in its own session. Sign-off's
arrivals have no spare flop. On release 1.3 the own check reads a skew of
0.362, 0.296 and 0.258 ns at the slow, typical and fast corners, and sign-off's arrivals over the functional ``core_clk``
sinks spread by 0.345, 0.282 and 0.246 ns.

The insertion delay is the latest late arrival, counted from the
``core_clk`` port so that the pad is included. The skew is the latest
arrival less the earliest one under the same derate, taken for the late and
for the early arrivals, whichever spread is wider. A late arrival less an
early one is not used, because it would count the derates as skew, and the
setup and hold checks already carry them with the common path pessimism
removed. Both figures are held to the limits above at every corner.

Spare cells
-----------

Spare cells let a logic change after tapeout be made in the metal and via
layers alone. The flow places them before global placement, as fixed
instances, in 48 clusters on a 210 um grid over the standard-cell area. The
two macro groups with their channels and halos, the soft blockage along the
east core edge and a 12 um margin inside the core edge are kept clear, so 48
of the 64 grid points hold a cluster. Every row point outside the macro
groups lies within about 150 um of a cluster centre.

===============  ======  ======================================
Cell             Count   Master
===============  ======  ======================================
flop with reset  2       ``sg13g2_dfrbp_1``
clock gate       1       ``sg13g2_slgcp_1``
NAND2            2       ``sg13g2_nand2_1``
NOR2             2       ``sg13g2_nor2_1``
inverter         2       ``sg13g2_inv_1``
AND2, OR2        1 each  ``sg13g2_and2_1``, ``sg13g2_or2_1``
XOR2, MUX2       1 each  ``sg13g2_xor2_1``, ``sg13g2_mux2_1``
AOI21, OAI21     1 each  ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
strong buffer    1       ``sg13g2_buf_8``
delay cell       1       ``sg13g2_dlygate4sd3_1``
antenna diode    2       ``sg13g2_antennanp``
tie cell         5       ``sg13g2_tielo``
===============  ======  ======================================

A cluster's cells are named ``spare_C_R_CELL`` after its grid column and row
(``spare_3_5_nand2_0``). Every input is tied low by a tie cell of the same
cluster, at most 8 pins to a tie cell, on nets named ``spare_C_R_low_N``, so
the flops are held in reset. Every output is open. The gate's output drives
the clock pins of both flops (``spare_C_R_gclk``). Spares are not in the scan
chains. A cluster takes 332 um\ :sup:`2`, and the 48 take
15,938 um\ :sup:`2`, about 1.8% of the standard-cell area.

The cluster gates are clocked from the trunk like the unit gates, because a
metal-only change cannot add a clock buffer, and a gate fed from a leaf net
would put its flops a gate delay behind the mean. All 48 share one trunk tap
(``core_clk_trunk_tap_spare``) beside the fourth trunk buffer, one more gate
(``spare_clock_gate``) and a tree of their own, whose root is
``core_clk_spare_root``. The clock tree script balances the tap like a unit
gate, against the mean of the 96 spare flops. The enable and test enable of
every spare gate are tied low, so neither the spare tree nor the flops
toggle. The timer carries a tie cell's constant through a gate, so in
sign-off's timing the spare flops have no clock. The clock tree script and
the own skew check take the spare gates' enables off their ties in their own
sessions, to measure the arrival that the flops get once a change uses them.

Metal-only change (release 1.4)
-------------------------------

Release 1.4 adds the configuration field ``adc_format`` in frame bit 41, so
that the chip can take an ADC that delivers offset binary. The change is made
in the metal and via layers alone, on release 1.3's final database as make
rebuilds it, with the spare cells of section Spare cells. Every cell, filler and
diode stays where it is, and no cell is added, moved or resized. What the
field does at the pins is given in the Baguio-PC interface, section ADC
format, and where it acts in the data path in section Samples.

Logic
~~~~~

The RTL change is a patch (``eco/rtl.patch``) that make applies to a copy of
the frozen RTL, with the model's patch (``eco/model.patch``) beside it.
``config_t`` gains ``adc_format`` as its most significant member, so every
older field keeps its bit indices and its register names in the netlist.
``ctrl_ring`` loads frame bit 41 into the holding register at an accepted
write and reloads the frame bit from the register's next value, as it does
for the other fields. ``baguio_core`` feeds ``dc_remove`` with bit 13 of
``sample_i`` and ``sample_q`` XOR ``config_active.adc_format``. The sample
registers are unchanged.

In the layout the field takes three flops with a load multiplexer each, a
multiplexer in the frame's reload path, and an XOR and an inverter for each of
I and Q.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 24 20

   * - Bit
     - Spare cells
     - Loaded
     - Clock
     - Reset
   * - holding
     - ``spare_2_1_ff_0``, ``spare_2_1_mux2``
     - at an accepted write, from frame bit 41
     - ``ring_clk`` leaf ``clknet_leaf_45_u_core.ring_clk_int``
     - none, ``RESET_B`` held high by ``spare_2_1_inv_0`` off its tie
   * - pending
     - ``spare_2_2_ff_0``, ``spare_2_2_mux2``
     - when the core sees the toggle, from the holding bit
     - ungated leaf ``clknet_leaf_35_core_clk_pad_regs``
     - ``net14470`` of the ``u_core.core_rst_sync_n`` reset tree
   * - active
     - ``spare_1_2_ff_0``, ``spare_1_2_mux2``
     - at a bearing start, from the pending bit
     - ungated leaf ``clknet_leaf_15_core_clk_pad_regs``
     - ``net14108`` of the same tree

The flops' output nets carry the names of the patched RTL's registers:
``u_core.holding_config[165]``, ``u_core.config_pending[165]`` and
``u_core.config_active[165]``. Bit 165 of ``config_t`` is ``adc_format``. With
these names the equivalence check pairs each flop with its register in the
synthesis of the patched RTL.

Each multiplexer is selected by the signal that loads the register of release
1.3 beside it. Every one of these signals is a buffer tree, and the
multiplexer's select taps the net of the tree that lies nearest to it and has
fewer than 8 loads.

The multiplexer inputs follow the polarity of each select in the frozen
logic. ``eco/eco_connect.py`` finds it by evaluating the D input of a
configuration register of release 1.3 from the kit's Liberty functions, for
both values of the select. The copy strobe is active low (the pending
registers hold while it is 1), and the other three selects are active high.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 12 18 18

   * - Multiplexer
     - Select
     - Net tapped
     - S to load
     - A0
     - A1
   * - ``spare_2_1_mux2``
     - accept
     - ``net11555``
     - 1
     - holding bit (hold)
     - frame bit 41
   * - ``spare_3_1_mux2``
     - ``ring_load``
     - ``net15050``
     - 1
     - frame bit 42 (shift)
     - holding multiplexer output
   * - ``spare_2_2_mux2``
     - copy strobe
     - ``net14744``
     - 0
     - holding bit
     - pending bit (hold)
   * - ``spare_1_2_mux2``
     - bearing start
     - ``net14952``
     - 1
     - active bit (hold)
     - pending bit

An earlier version of the script took every select as active high, which
swapped the inputs of the pending multiplexer. On that development build the
locked testbench's workload failed in sign-off's netlist simulation and the
equivalence check failed (run record adc-format-01).

Frame bit 41 was driven by a ``sg13g2_nor2b_1`` (``_50235_``) that shifts bit
42 in and loads 0 at ``ring_load``. ``spare_3_1_mux2`` now drives
``frame[41]/D``. At ``ring_load`` it reloads the holding multiplexer's output,
which is the holding bit after the load and so the value that a read returns.
The nor2b stays in place with its output open, and the frame flop keeps its
place in its scan chain.

The synthesized DC removal reads bit 13 of each sample both directly and
through an inverter that the sample register's own hold path shares.
``spare_0_2_xor2`` (I) and ``spare_1_2_xor2`` (Q) take bit 13 and the active
bit. Each XOR output takes the direct loads in DC removal, and the spare
inverter after it (``spare_0_2_inv_1``, ``spare_1_2_inv_1``) takes the
inverted ones. The hold path, through the shared inverter, and the scan
connection to the next flop's ``SCD`` pin stay on the register output. The
sample register therefore still loads only when a pop is due, and no chain
passes through an XOR whose other input comes from an unscanned flop
(Baguio-PC design review, U1).

Cells and places
~~~~~~~~~~~~~~~~

The change uses 12 spare cells in five clusters. Places are the cells'
placement origins in die coordinates. ``eco/cells.tsv`` lists every signal pin
of these cells with its net, and the build stops when the cells and nets that
``eco/eco_connect.py`` finds by query differ from that table.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 38

   * - Cell
     - Master
     - Place (um)
     - Use
   * - ``spare_2_1_ff_0``
     - ``sg13g2_dfrbp_1``
     - 859.20, 665.28
     - holding bit
   * - ``spare_2_1_mux2``
     - ``sg13g2_mux2_1``
     - 885.12, 665.28
     - holding bit load, select accept
   * - ``spare_2_1_inv_0``
     - ``sg13g2_inv_1``
     - 880.80, 669.06
     - holds the holding bit's ``RESET_B`` high
   * - ``spare_3_1_mux2``
     - ``sg13g2_mux2_1``
     - 1094.88, 665.28
     - frame bit 41 reload, select ``ring_load``
   * - ``spare_2_2_ff_0``
     - ``sg13g2_dfrbp_1``
     - 859.20, 876.96
     - pending bit
   * - ``spare_2_2_mux2``
     - ``sg13g2_mux2_1``
     - 885.12, 876.96
     - pending bit load, select copy strobe
   * - ``spare_1_2_ff_0``
     - ``sg13g2_dfrbp_1``
     - 648.96, 876.96
     - active bit
   * - ``spare_1_2_mux2``
     - ``sg13g2_mux2_1``
     - 674.88, 876.96
     - active bit load, select bearing start
   * - ``spare_0_2_xor2``
     - ``sg13g2_xor2_1``
     - 464.64, 880.74
     - I bit 13 to DC removal (``adc_format_sample_i``)
   * - ``spare_0_2_inv_1``
     - ``sg13g2_inv_1``
     - 461.28, 876.96
     - I bit 13 inverted to DC removal (``adc_format_sample_i_n``)
   * - ``spare_1_2_xor2``
     - ``sg13g2_xor2_1``
     - 674.40, 880.74
     - Q bit 13 to DC removal (``adc_format_sample_q``)
   * - ``spare_1_2_inv_1``
     - ``sg13g2_inv_1``
     - 671.04, 876.96
     - Q bit 13 inverted to DC removal (``adc_format_sample_q_n``)

Nets
~~~~

The change creates 12 nets, the three flop outputs named above and nine nets
named ``adc_format_*``. The nets in the table below only gain a pin. They keep
their wires, and the change adds one branch to each. Each had fewer than 8
loads before the change, so the new pin keeps it within the fanout limit of
8.

.. list-table::
   :header-rows: 1
   :widths: 36 18 10 36

   * - Net
     - Signal
     - Loads
     - New pin
   * - ``clknet_leaf_45_u_core.ring_clk_int``
     - ``ring_clk`` leaf
     - 5
     - ``spare_2_1_ff_0/CLK``
   * - ``clknet_leaf_35_core_clk_pad_regs``
     - ``core_clk`` leaf
     - 4
     - ``spare_2_2_ff_0/CLK``
   * - ``clknet_leaf_15_core_clk_pad_regs``
     - ``core_clk`` leaf
     - 4
     - ``spare_1_2_ff_0/CLK``
   * - ``net11555``
     - accept
     - 6
     - ``spare_2_1_mux2/S``
   * - ``net15050``
     - ``ring_load``
     - 7
     - ``spare_3_1_mux2/S``
   * - ``net14744``
     - copy strobe
     - 7
     - ``spare_2_2_mux2/S``
   * - ``net14952``
     - bearing start
     - 6
     - ``spare_1_2_mux2/S``
   * - ``net14470``
     - core reset
     - 7
     - ``spare_2_2_ff_0/RESET_B``
   * - ``net14108``
     - core reset
     - 7
     - ``spare_1_2_ff_0/RESET_B``
   * - ``u_core.u_ring.frame[41]$_DFF_PN0_.Q``
     - frame bit 41
     - 2
     - ``spare_2_1_mux2/A1``
   * - ``u_core.u_ring.frame[42]$_DFF_PN0_.Q``
     - frame bit 42
     - 2
     - ``spare_3_1_mux2/A0``

The direct and the inverted bit 13 net of each channel lose their loads in
DC removal to a new net. How the old wire is parted depends on the layers
that it uses.

.. list-table::
   :header-rows: 1
   :widths: 22 30 12 36

   * - Net
     - Loads moved to
     - Top layer
     - Change to the wire
   * - ``u_core.sample_i[13]``
     - ``adc_format_sample_i``, 4 loads
     - Metal3
     - old and new net rerouted whole
   * - ``_20409_``
     - ``adc_format_sample_i_n``, 2 loads
     - Metal3
     - old and new net rerouted whole
   * - ``u_core.sample_q[13]``
     - ``adc_format_sample_q``, 3 loads
     - Metal5
     - Metal3 segment removed at y 897.96, x 540.48 to 543.84
   * - ``_20533_``
     - ``adc_format_sample_q_n``, 3 loads
     - Metal4
     - Metal3 segment removed at y 898.80, x 535.20 to 544.32

The I channel's old wires have nothing above Metal3, so the old and the new
nets are both rerouted whole on Metal1 to Metal3. The Q channel's wires reach
Metal4 and Metal5, so each is cut on a single Metal3 segment that parts the
moving loads from those that stay. Each side of the cut keeps a stub of 0.55
um of that segment, enough for Metal3's minimum area of 0.144 um\ :sup:`2`.
The wire on the side of the driver stays with the old net, and the piece cut
off goes to the new net, so the moved loads keep their old wires, Metal4 and
Metal5 included. The rule that tapped nets keep their wires therefore holds
for every net that only gains a pin. The I channel's sample nets are the
exception, rerouted whole within Metal1 to Metal3.

The old D net of frame bit 41 (``_33281_``) loses its wire. The tie nets and
gated clock nets of the used clusters lose the pins of the used cells and are
routed again. This is allowed only because their wires lie on Metal1 to
Metal3, and ``eco/eco_branches.py`` stops on a net that loses pins and has
wires above Metal3.

``eco/eco_branches.py`` routes the branches in a scratch copy of the
connected database, in which each changed net keeps only the pins to be
joined. Its old wires within 1.5 um of those pins become fixed special wires
of the net itself, which the branch may join, and the rest become fixed
special wires of a shadow net. Every branch therefore keeps clear of the old
wires. Every net is guided on Metal1 to Metal3, guides above Metal3 are
dropped, and the detailed router routes only the nets without wires. Where
the router moves a neighbour to make room, the change takes that neighbour
over whole if it moved only on Metal1 to Metal3, and stops otherwise.
``eco/eco_splice.py`` adds the branches to the connected database. Where a
branch meets the old wire of its net, the old segment is split at the meeting
point and a branch shape that an old one already covers is left out, so that
branch and old wire share a point. Without this, sign-off's extraction left a
branch that landed between two points of the old wire apart from its net
(run records adc-format-01 and adc-format-02). The union of the shapes, and every layer
above Metal3, stay as they were. The splice checks that no new wire comes
closer than the layer's spacing to a wire of any other net, and that each
changed net joins all its pins in one piece.

The new wires lie on Metal1 to Metal3 with Via1 and Via2. Via3 and every layer
above it are held, so the change costs five masks: Metal1, Via1, Metal2, Via2
and Metal3. The scripts stop on any new wire above Metal3, and no net needed
more.

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

The pending and active bits take leaves of the ungated ``core_clk`` tree
rather than their cluster gates. Opening ``spare_clock_gate`` would start the
whole spare tree, which draws about 0.8 mW (run record clocks-03) for two
flops. Each leaf had fewer than 8 loads, so it stays within the fanout limit,
and its arrival lies within the spread of the ungated sinks. The holding bit
takes a ``ring_clk`` leaf in the same way. Each of the three flops leaves its
cluster's gated clock net (``spare_C_R_gclk``).

The holding bit has no reset, like the rest of the holding register. The
pending and active bits are reset from the buffer tree of
``u_core.core_rst_sync_n``, which resets the configuration registers. Each
takes the net of that tree nearest to it with fewer than 8 loads. The holding
bit crosses into the pending bit under the toggle, like the holding register,
so the qualified crossing of the holding register names ``spare_2_1_ff_0`` as
well (Baguio-PC design review, U2), and the 8 ns bound applies to it.

The three new flops are not in the scan chains. In shift mode the holding bit
runs on ``core_clk`` through the ring's ``clock_mux`` but is not written by
the flush, so its value stays unknown. No scan path passes through the
cells of the change.

Build
~~~~~

The change is built from the rebuilt release 1.3 database
(``build/baguio/final.odb``) into ``build/baguio_eco``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - Action
   * - ``make eco-sources``
     - Copies ``rtl/`` and ``model/`` to ``build/eco/src`` and applies both
       patches. A hunk that needs an offset or fuzz stops it
       (``eco-sources-bad``).
   * - ``make eco-cases-check``
     - Writes every committed case set again from the patched model. With
       ``adc_format`` at 0 the locked cases and the clock gate cases must
       come out byte for byte (``eco-cases-check-bad``).
   * - ``make eco-bench``
     - Runs the five cases of ``adc_format_tb`` on the patched RTL.
       ``eco-bench-bad`` must see every case fail on the frozen RTL, on
       ``adc_format`` alone.
   * - ``make eco-verify``
     - Runs sign-off's lock, design and bench checks of ``baguio_eco``.
   * - ``make eco-start-check``
     - Compares the start database with ``eco/release-1.3.fingerprint``
       (``eco-start-check-bad``).
   * - ``make eco-synth``
     - Synthesizes the patched RTL, the equivalence reference of
       ``baguio_eco``.
   * - ``make eco-chip``
     - Runs the start check, ``eco/eco_connect.py``,
       ``eco/eco_branches.py``, ``eco/eco_splice.py`` and the final stage,
       writes the GDS with the kit's seal ring and ``eco/eco_fill.py``'s
       fill, and synthesizes the patched RTL.
   * - ``make eco-bench-netlist``
     - Runs the five cases of ``adc_format_tb`` with Icarus on the changed
       chip's final netlist (``build/baguio_eco/final.v``), at zero delay on
       the kit's cell models. ``eco-bench-netlist-bad`` must see every case
       fail on the netlist of release 1.3, on ``adc_format`` alone.
   * - ``make signoff-eco``
     - Signs off ``baguio_eco`` with its BIST and idle power runs, its own
       checks, the scan flush, the four-state simulation and the views
       (``build/views_eco``).

``eco_connect.py`` writes the changes that it made to
``reports/eco_plan.json``, which ``eco_branches.py`` reads, and
``eco_splice.py`` lists the changed nets in ``reports/eco_nets.tsv``.
``eco_fill.py`` copies release 1.3's fill and leaves out, on Metal1 to
Metal3, every fill shape within 0.42 um of a new wire. Fill on the held
layers is unchanged.

Sign-off
~~~~~~~~

The change is judged by its own sign-off level, ``baguio_eco``, which includes
the same locked limits as ``baguio``. Its design description
(``eco/design.json``) lists the patched copy of the RTL and model, and its
equivalence reference is the synthesis of that copy, so ``equiv`` and
``rtl`` compare the changed netlist with the patched RTL. Its ``[frozen]``
table starts from ``build/baguio/final.odb``, keeps the ports, pins, pin
order, outline, placement, base layers and clock tree, and holds Via3,
Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2. Of the used
cells only the three flops are listed under ``except``, with their reason,
because the clock tree comparison lists them as new sinks. No kept item lists
the other nine, and sign-off fails on an ``except`` name that matches no
change, so they are left out.

The locked testbench runs on the patched RTL (``bench``) and, every case
included, on the changed chip's final netlist (``gatesim``). BIST on that
netlist is shown by the gatesim item ``final/test=bist`` of ``baguio_eco``.
The clock gate testbench and ``adc_format_tb`` are extra benches of the
level, which count for coverage and mutants.

Two own checks changed with the release. The spare audit reads
``eco/cells.tsv`` (``SPARE_USED``) and judges the used cells by the nets
listed there and every other spare by the rules of release 1.3
(``spare-audit-used-bad``). ``gate-slack`` refuses a SPEF whose names do not
match the database (``gate-slack-spef-bad``). ``read_spef`` only warns about
a name that it cannot find, so the changed netlist could otherwise be timed on
release 1.3's parasitics without a failure.

``make signoff`` rebuilds and signs off ``baguio`` (release 1.3) and then
``baguio_eco`` (release 1.4), on which release 1.5 is built (section Reset
crossing change). ``make signoff-release`` applies the release bars at every
level.

Verification
~~~~~~~~~~~~

The locked testbench packs every frame from its named fields, so its writes
carry 0 in bit 41, and it must pass unchanged on the patched RTL and the
changed netlist. The ADC format testbench (``eco/tests/adc_format_tb.sv``)
drives the pins like the locked one and compares every display word and
every ring read with the patched model. Its cases come from
``eco/tests/gen_adc_format_cases.py``. ``make eco-bench`` runs them on the
patched RTL and ``make eco-bench-netlist`` on the changed chip's final
netlist.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it shows
   * - offset_binary
     - A bearing of samples in two's complement with ``adc_format`` at 0, and
       the same samples in offset binary with ``adc_format`` at 1, give the
       same display words. One pair of bearings carries clutter and a
       target, the other full-scale samples with both ends of the range.
   * - mid_bearing
     - A write of 1 in the middle of pulse B0, and of 0 in the middle of
       pulse A1, leaves the running bearing in its format. The next bearing
       takes the new one.
   * - readback
     - The field reads back 1 after a write of 1 and 0 after a write of 0.
       A write refused during a core reset leaves the holding bit as it was,
       in both directions, and the next accepted write sets the core's copy.
   * - resets_core
     - A core reset alone in the last B pulse, while a read shifts out,
       returns the core to two's complement while the ring still holds 1.
       A write of 1 in the first accepted ring cycle after a core reset takes
       effect.
   * - resets_ring
     - A ring reset alone in pulse B0 and during a transfer leaves the core
       at 1. A write from the first accepted ring edge after a ring reset
       takes effect.

Targets and results
~~~~~~~~~~~~~~~~~~~

Every check of sign-off must pass at both levels, and every figure that
release 1.3 meets must still be met. Both levels passed sign-off in run
release-1.4, from a fresh clone of commit 0df4613. The table gives the
targets that the change adds, with release 1.3's figures from the same run's
rebuild of release 1.3. Skew is the own clock check's figure over the
functional ``core_clk`` sinks at the slow corner, every spare flop included
(sign-off's arrivals give 0.345 ns for both).

===================================  =================  ===========  ==========================
Figure                               Target             Release 1.3  Release 1.4
===================================  =================  ===========  ==========================
Power, last B pulse                  82.74 to 83.14 mW  82.94 mW     82.96 mW
Power, BIST interval                 41.88 to 42.28 mW  42.08 mW     42.10 mW
Power, idle                          18.46 to 18.86 mW  18.66 mW     18.68 mW
Skew, functional ``core_clk`` sinks  at most 0.45 ns    0.362 ns     0.362 ns
Setup slack, func, slow corner       not negative       +0.180 ns    +0.180 ns
Hold slack, every mode and corner    not negative       +0.053 ns    +0.053 ns
Cells added by the change            none                            0
Nets whose wiring changed                                            56
===================================  =================  ===========  ==========================

Reset crossing change (release 1.5)
-----------------------------------

Release 1.5 mends the reset crossings between the ring and the core, so that
no reset can make the core copy a configuration that no write asked for, or
a mix of two writes (section Resets). The change is made in the metal and
via layers alone, on release 1.4's final database as make rebuilds it, with
the spare cells of section Spare cells. Every cell, filler and diode stays
where it is, and no cell is added, moved or resized.

Logic
~~~~~

The RTL change is a patch (``eco2/rtl.patch``) that make applies after
release 1.4's patches. ``sync_cell`` and ``reset_sync`` gain a parameter
that leaves the second stage without a clear, so that the output asserts at
the first clock edge after the pin falls and releases as before.
``u_ring_rst_sync`` takes it, and a new ``u_ring_rst_status_sync`` with the
usual clear feeds ``ring_xrst_n`` instead. The toggle pair in ``ring_cdc``
and ``config_toggle`` in ``ctrl_ring`` are cleared by the core reset alone
(``core_rst_sync_n`` and ``core_rst_ring_n``). ``core_in_reset`` comes from
a register that follows ``core_rst_ring_n`` by one ``ring_clk`` edge, behind
a bypass multiplexer for scan test like those of ``reset_sync``.
``ring_sdo`` takes frame bit 0 through an AND with the output of
``u_ring_rst_status_sync`` before its bypass (a new ``released_n`` port of
``reset_sync``), so that the pad reads 0 from the assertion of
``ring_rst_n`` although the frame clears only at the next ``ring_clk`` edge.
Taken before the bypass, the gate adds no path from the reset pin through
logic to ``ring_sdo`` in scan test. The model
is unchanged: its cases allow both outcomes of a ring reset that meets a
configuration copy, and the chip now always gives the one in which the copy
lands.

Cells and nets
~~~~~~~~~~~~~~

The change uses eight spare cells in three clusters, listed with every signal
pin and its net in ``eco2/cells.tsv``. The inverters' inputs are tied low,
so their outputs give the constant high that the new clears and first stage
need.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 38

   * - Cell
     - Master
     - Place (um)
     - Use
   * - ``spare_2_0_ff_0``
     - ``sg13g2_dfrbp_1``
     - 859.20, 457.38
     - first stage of the status crossing's ring reset synchronizer
   * - ``spare_2_0_ff_1``
     - ``sg13g2_dfrbp_1``
     - 859.20, 461.16
     - second stage
   * - ``spare_2_0_mux2``
     - ``sg13g2_mux2_1``
     - 885.12, 457.38
     - scan bypass, drives ``reset_crossing_ring_rst_status_n``
   * - ``spare_2_0_inv_0``
     - ``sg13g2_inv_1``
     - 880.80, 461.16
     - high for the first stage's D
   * - ``spare_1_1_ff_0``
     - ``sg13g2_dfrbp_1``
     - 648.96, 665.28
     - ``core_rst_ring_n`` one ring edge later, for the accept logic
   * - ``spare_1_1_mux2``
     - ``sg13g2_mux2_1``
     - 674.88, 665.28
     - scan bypass, drives ``reset_crossing_core_rst_accept_n``
   * - ``spare_1_1_inv_0``
     - ``sg13g2_inv_1``
     - 670.56, 669.06
     - holds the register's ``RESET_B`` high
   * - ``spare_0_0_and2``
     - ``sg13g2_and2_1``
     - 462.24, 461.16
     - ``ring_sdo`` gate, frame bit 0 and
       ``reset_crossing_status_released_n``

Pins that move to other nets:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Pin
     - From
     - To
   * - ``u_config_sync`` (both stages) and ``toggle_last``, ``RESET_B``
     - ``u_core.core_xrst_n``
     - ``net14020``, a copy of ``core_rst_sync_n``
   * - ``u_core.u_ring.config_toggle/RESET_B``
     - ``u_core.ring_xrst_n``
     - ``u_core.core_rst_ring_n``
   * - ``u_ring_rst_sync.u_sync.later_stages/RESET_B``
     - ``ring_rst_n_pad``
     - ``net1637``, the tie-high cell of its first stage
   * - ``_49025_/B``, the ``ring_xrst_n`` gate
     - ``u_core.ring_rst_sync_n``
     - ``reset_crossing_ring_rst_status_n``
   * - ``_49642_/B_N``, the accept gate
     - ``u_core.core_rst_ring_n``
     - ``reset_crossing_core_rst_accept_n``
   * - ``u_pad_ring_sdo/c2p``
     - ``ring_sdo_core`` (frame bit 0)
     - ``reset_crossing_ring_sdo``, the gate's output

Where no Metal1 to Metal3 segment of the old net can be cut to free a pin
(``config_toggle``'s clear lands on a Metal3 trunk that passes over it), the
wire elements that reach only that pin are removed. Every net that gains a
pin keeps its wire and gets one branch, and each stays within the fanout
limit of 8.

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

The three flops take ``ring_clk`` leaves with room
(``clknet_leaf_63_u_core.ring_clk_int`` and
``clknet_leaf_72_u_core.ring_clk_int``) and leave their clusters' gated
clock nets. Cluster ``spare_2_0`` loses both its flops, so its closed gate
keeps no sink. The status synchronizer's stages are cleared by
``ring_rst_n_pad`` directly, like the other reset synchronizers' first
stages, and the register behind the accept logic has no clear. The new flops
are not in the scan chains, and in scan test both multiplexers pass the
reset pins straight through.

Build
~~~~~

The change is built from the rebuilt release 1.4 database
(``build/baguio_eco/final.odb``) into ``build/baguio_eco2``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - Action
   * - ``make eco2-sources``
     - Copies ``rtl/`` and ``model/`` to ``build/eco2/src`` and applies
       release 1.4's patches and ``eco2/rtl.patch``.
   * - ``make eco2-bench``
     - Runs the five cases of ``reset_tb`` on skewed copies of the patched
       crossing. ``eco2-bench-bad`` must see the four crossing cases fail on
       release 1.4's RTL for their own faults, ``eco2-sdo-bad`` must see
       ``ring_sdo_reset`` fail on the patched RTL with the ``ring_sdo`` gate
       taken out, and ``eco2-skew-bad`` must see the skew script refuse a
       source whose pattern is missing.
   * - ``make eco2-verify``
     - Runs sign-off's lock, design and bench checks of ``baguio_eco2``.
   * - ``make eco2-chip``
     - Compares the start with ``eco2/release-1.4.fingerprint``, runs
       ``eco2/eco_connect.py``, ``eco2/eco_dangling.py`` (the router's copy
       without release 1.4's dangling net), ``eco/eco_branches.py``,
       ``eco/eco_splice.py``, ``eco2/eco_notch.py`` and the final stage,
       writes the GDS with release 1.4's fill, and synthesizes the patched
       RTL.
   * - ``make signoff-eco2``
     - Signs off ``baguio_eco2`` with its BIST and idle power runs, its own
       checks (the spare audit with the cells of both changes), the scan
       flush, the four-state simulation, the ADC format testbench on its
       netlist and the views (``build/views_eco2``).

``eco_notch.py`` widens a new Metal1 to Metal3 segment to the pad of an old
via that it meets, over the layer's spacing beyond the pad. A new wire that
turns right after such a pad otherwise leaves a notch under the layer's
spacing, which the router accepts in the scratch copy, where the old via is
a fixed shape (run record reset-crossing-01).

Sign-off
~~~~~~~~

The level ``baguio_eco2`` includes the same locked limits. Its design
description (``eco2/design.json``) lists the patched copy, and its
equivalence reference is the synthesis of that copy. Its ``[frozen]`` table
starts from ``build/baguio_eco/final.odb`` and keeps and holds what
``baguio_eco`` does. The three new flops and ``spare_2_0_gate`` are listed
under ``except``, because the clock tree comparison lists them.

Verification
~~~~~~~~~~~~

Zero-delay simulation clears every flop of a reset at the same instant, so
the reset testbench (``eco2/tests/reset_tb.sv``) runs the whole chip on
copies of ``ring_cdc`` and ``ctrl_ring`` that ``eco2/tests/skew_crossing.py``
writes with assumed arrival differences. The clear reaches ``toggle_last``
40 ps after the toggle's synchronizer, ``copy`` reaches the command strobes,
``config_loaded`` and half of ``config_pending`` 20 ps late, and ``accept``
reaches half of the holding register and ``config_toggle`` 100 ps late.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it shows
   * - ring_reset_repeat
     - After a write with ``restart``, a ring reset at each 5 ps step of a
       core period gives no command strobe and leaves the core's copy as it
       was.
   * - ring_reset_copy
     - A ring reset at each 5 ps step of the core period in which a copy is
       due lets the core copy the whole new configuration.
   * - ring_reset_load
     - A ring reset at each 50 ps step of the ring period before a load edge
       leaves the holding register whole, old or new, and the core copies
       only a whole new write.
   * - core_reset_load
     - A core reset at each 50 ps step of the ring period before a load edge
       leaves the holding register whole, ``refused`` at 1 only with the old
       value, and the core on its defaults with no command strobe.
   * - ring_sdo_reset
     - With the frame full of ones, a ring reset at each 1 ns step of a ring
       period gives ``ring_sdo`` at 0 from 100 ps after the assertion to the
       release.

The locked testbench, the clock gate testbench and ``adc_format_tb`` run on
the patched RTL unchanged, and the locked testbench runs on the changed
netlist (``gatesim``), BIST on all eight macros included. Sign-off of
``baguio_eco2`` also runs ``ring_sdo_reset``, which needs no skewed copy, as
an extra testbench for coverage and mutants.

Targets and results
~~~~~~~~~~~~~~~~~~~

Every check of sign-off must pass at all three levels, and every figure that
release 1.4 meets must still be met. Run release-1.5b signed off every level
with these figures.

===================================  =================  ===========  ===========
Figure                               Target             Release 1.4  Release 1.5
===================================  =================  ===========  ===========
Power, last B pulse                  82.76 to 83.16 mW  82.96 mW     82.96 mW
Power, BIST interval                 41.90 to 42.30 mW  42.10 mW     42.10 mW
Power, idle                          18.48 to 18.88 mW  18.68 mW     18.68 mW
Skew, functional ``core_clk`` sinks  at most 0.45 ns    0.362 ns     0.362 ns
Setup slack, func, slow corner       not negative       +0.180 ns    +0.180 ns
Hold slack, every mode and corner    not negative       +0.053 ns    +0.053 ns
Cells added by the change            none                            0
Nets whose wiring changed                                            48
reset_tb on the patched RTL          5 of 5 pass                     5 of 5
reset_tb on release 1.4's RTL        4 of 4 fail                     4 of 4
``ring_sdo_reset`` without the gate  fails                           fails
Four-state simulation, netlist       no unknown output  pass         pass
===================================  =================  ===========  ===========

Refused writes and status reads (release 1.6)
---------------------------------------------

Release 1.6 makes a core reset refuse every ring write from the moment
``core_rst_n`` falls, and keeps a status read that meets the reset whole
(section Resets). Like release 1.5, the change is made in the metal and via
layers alone, on release 1.5's final database as make rebuilds it, with the
spare cells of section Spare cells.

Logic
~~~~~

The RTL change is a patch (``eco3/rtl.patch``) that make applies after
release 1.5's patches.

- ``ctrl_ring`` gains ``core_reset_now``, taken from ``!core_rst_ring_n``,
  which follows ``core_rst_n`` at once. ``refuse`` becomes
  ``write_request & (core_in_reset | core_reset_now)``, while ``accept``
  keeps ``core_in_reset`` from the register that follows the synchronizer by
  one edge. At the first ``ring_clk`` edge after the fall a write is
  therefore both accepted into the holding register and refused. The toggle
  is held in reset, so the core never copies it.
- ``ring_cdc`` clears ``status_copy`` through a new input
  ``ring_copy_rst_n``, which is ``ring_rst_status_n & core_rst_accept_n``.
  The core reset reaches the copy at the first ``ring_clk`` edge after the
  fall, after the frame has loaded it. The handshake (``u_request_sync`` and
  ``acknowledge``) stays on ``ring_xrst_n``, which clears at once, so that a
  core end that restarts while ``ring_clk`` is stopped never sees a stale
  acknowledge.

The ring reset is unchanged: it still clears the status copy at once. The
frame that loads at that instant clears at the same edge, and ``ring_sdo`` is
held low from the assertion, so no torn word is shifted out.

Two flops sample ``core_reset_now`` at a load edge: ``refused`` and frame bit
177, the ``refused`` bit of the reloaded frame. If the fall meets that edge,
each can take 0 or 1 and the two can differ. Neither can tear a field, and
the core never copies such a write.

Cells and nets
~~~~~~~~~~~~~~

The change uses two spare cells, listed with every signal pin and its net in
``eco3/cells.tsv``. No flop and no clock net is added.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Cell
     - Master
     - Use
   * - ``spare_2_1_and2``
     - ``sg13g2_and2_1``
     - ``accept & core_rst_ring_n`` into B1 of ``refused_next``'s a21oi
       (``_49643_``), which then sets ``refused`` on a write from the moment
       the core reset falls
   * - ``spare_2_0_and2``
     - ``sg13g2_and2_1``
     - ``core_rst_ring_n & ring_rst_status_n``, the clear of the status
       handshake's ring end

Pins that move to other nets:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Pin
     - From
     - To
   * - ``_49643_/B1``, the ``refused_next`` gate
     - ``net11554``, a copy of ``accept``
     - ``reset_crossing_accept_kept``
   * - ``u_request_sync`` (both stages) and ``acknowledge``, ``RESET_B``
     - ``net11514``, a copy of ``ring_xrst_n``
     - ``reset_crossing_handshake_rst_n``
   * - ``_49025_/A``, the ``ring_xrst_n`` gate, now the status copy's clear
     - ``u_core.core_rst_ring_n``
     - ``reset_crossing_core_rst_accept_n``

Build
~~~~~

The change is built from the rebuilt release 1.5 database
(``build/baguio_eco2/final.odb``) into ``build/baguio_eco3`` with release
1.5's scripts: ``eco2/eco_dangling.py``, ``eco/eco_branches.py``,
``eco/eco_splice.py`` and ``eco2/eco_notch.py``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - Action
   * - ``make eco3-sources``
     - Copies ``rtl/`` and ``model/`` to ``build/eco3/src`` and applies the
       patches of releases 1.4 and 1.5 and ``eco3/rtl.patch``.
   * - ``make eco3-bench``
     - Runs all eight cases of ``reset_tb`` on skewed copies of the patched
       crossing. ``eco3-bench-bad`` must see the three new cases fail on
       release 1.5's RTL, each for its own fault.
   * - ``make eco3-verify``
     - Runs sign-off's lock, design and bench checks of ``baguio_eco3``.
   * - ``make eco3-chip``
     - Compares the start with ``eco3/release-1.5.fingerprint``, runs
       ``eco3/eco_connect.py`` and release 1.5's routing, splice and notch
       scripts and the final stage, writes the GDS with release 1.5's fill,
       and synthesizes the patched RTL.
   * - ``make signoff-eco3``
     - Signs off ``baguio_eco3`` with its BIST and idle power runs, its own
       checks (the spare audit with the cells of all three changes), the scan
       flush, the four-state simulation, the ADC format testbench on its
       netlist and the views (``build/views_eco3``).

Sign-off
~~~~~~~~

The level ``baguio_eco3`` includes the same locked limits. Its design
description (``eco3/design.json``) lists the patched copy, and its
equivalence reference is the synthesis of that copy. Its ``[frozen]`` table
starts from ``build/baguio_eco2/final.odb`` and keeps and holds what
``baguio_eco2`` does, with nothing under ``except``, since the change adds no
clock sink. ``make signoff`` signs off ``baguio`` first and then
``baguio_eco``, ``baguio_eco2`` and ``baguio_eco3`` side by side, and
``baguio_eco3`` is the chip that is handed off.

Verification
~~~~~~~~~~~~

``eco2/tests/skew_crossing.py`` also makes the clear reach
``status_copy[63:32]`` 40 ps after ``status_copy[31:0]``. ``eco3-bench``
builds ``reset_tb`` with ``RESET_TB_REFUSE_AT_FALL``, under which
``core_reset_load`` expects ``refused`` at 1 and the new write whole in the
holding register at every point.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run
     - What it shows
   * - core_reset_first_write
     - With ``ring_clk`` running, ``core_rst_n`` falls at 18 points from 95
       ns to 10 ns before the load edge of a write, which is the first edge
       after the fall. The reloaded frame and a later read show ``refused``
       1, the new write in the configuration fields and ``loaded`` 0, and the
       core stays on its defaults. A last point drops both resets together.
       The ring reset then clears the frame and ``refused`` just after the
       edge, and only ``loaded`` 0 shows that the write was lost.
   * - core_reset_stopped_write
     - With ``ring_clk`` stopped before the load edge, ``core_rst_n`` pulses
       low for 400 ns. Writes at the first, second and third edges after the
       restart are refused and never copied, only the first enters the
       holding register, and a write at the fourth edge is accepted.
   * - core_reset_status_read
     - With the status copy holding bits in both halves, ``core_rst_n``
       falls at 180 points across a ring period around the load edge of a
       read, 5 ps apart within 200 ps of the edge and 1 ns apart elsewhere.
       Every read shows the old word or 0 outside ``refused``.

Sign-off of ``baguio_eco3`` runs ``core_reset_first_write`` and
``core_reset_stopped_write``, which read the pins alone, with
``ring_sdo_reset`` as extra testbenches for coverage and mutants.

Targets and results
~~~~~~~~~~~~~~~~~~~

Every check of sign-off must pass at all four levels, and every figure that
release 1.5 meets must still be met. Run release-1.6 signed off every level
with these figures.

===================================  =================  ===========  ===========
Figure                               Target             Release 1.5  Release 1.6
===================================  =================  ===========  ===========
Power, last B pulse                  82.76 to 83.16 mW  82.96 mW     82.96 mW
Power, BIST interval                 41.90 to 42.30 mW  42.10 mW     42.10 mW
Power, idle                          18.48 to 18.88 mW  18.68 mW     18.68 mW
Skew, functional ``core_clk`` sinks  at most 0.45 ns    0.362 ns     0.362 ns
Setup slack, func, slow corner       not negative       +0.180 ns    +0.180 ns
Hold slack, every mode and corner    not negative       +0.053 ns    +0.053 ns
Cells added by the change            none                            0
Nets whose wiring changed                                            17
reset_tb on the patched RTL          8 of 8 pass                     8 of 8
New cases on release 1.5's RTL       3 of 3 fail                     3 of 3
Four-state simulation, netlist       no unknown output  pass         pass
===================================  =================  ===========  ===========

Timing budgets
--------------

=======================  ===================================================
Path                     Budget at the slow corner
=======================  ===================================================
SRAM read to register    8.333 - 0.25 = 8.08 ns, of which the access with
                         5% derate is 6.52 x 1.05 = 6.84 ns
ADC data, each edge      1.0 to 5.0 ns after the edge at pad ``adc_clk``,
                         captured on the opposite edge 12.5 ns later
Display data             7.5 ns output delay against ``dsp_clk`` at its pad,
                         0 ns hold, multicycle of 2 for setup and 1 for hold
Ring                     40 ns input and output delay in 100 ns
Scan                     10 ns input and output delay in 40 ns
Crossings, trig, resets  8 ns maximum delay, no hold check
=======================  ===================================================

The SRAM read leaves 1.24 ns for the ``A_DOUT`` wire, setup and the clock
offset between macro and register. A long wire moves the access towards
7.02 ns at the 64 fF limit of ``A_DOUT``, so the read register must sit at the
pins.

The ADC pad's fall delay (0.73 to 0.77 ns) is much longer than its rise
(0.13 ns), and the falling-edge capture clock also passes the test clock
multiplexer and an inverter. The capture registers therefore sit beside their
pads, and each falling-edge one gets about 0.5 ns of data delay for hold.

The display registers change only at core edges at which ``dsp_clk`` rises
and hold each word for two core cycles, which is the reason for the
multicycle. Clock and data then leave on the same core edge, and the 30 mA
pads into 10 pF differ by more between rise and fall, with the 5% derates,
than hold allows (-0.98 ns at the slow corner without a delay). Each data and
valid output therefore passes five ``sg13g2_dlygate4sd3_1`` and then an
``sg13g2_buf_4`` like the one that drives ``dsp_clk``, so that clock and data
leave through the same structure and the data trails by the delay cells.
The chain is sized at the slow corner, where five cells give about 2.7 ns,
and still leaves hold margin at the fast one, where they give about 1.1 ns.
On the released chip (run release-1.3) hold at the display pins is +1.61,
+0.81 and +0.41 ns at the slow, typical and fast corners, and setup +5.06,
+6.53 and +7.31 ns. In 6 core cycles two bins arrive and ``dsp_clk`` rises
three times, so ``dsp_valid`` is high in two of every three periods,
60 MHz x 2/3 = 40 MS/s.

Ports are driven by ``sg13g2_buf_4`` and outputs load 10 pF, which is above
the Liberty max_capacitance of all kit output pads (2.1 to 2.6 pF at the slow
corner) but inside their tables. Each output pad's outside pin is therefore
listed under ``[[timing.macro_pin]]`` in the sign-off configuration with that
reason.

Power
-----

Peak load is the B pulse under full-scale sea clutter, with the correlator,
the tracker and all eight macros active. The first estimate was 40 mW. Over
the last B pulse of the workload run (the window between the testbench's
``power_from_ns`` and ``power_to_ns``) the released chip (run release-1.3)
draws 82.9 mW at the typical corner, of which 28.7 mW is in the output pads
on the 3.3 V I/O supply and 54.3 mW is on VDD, 45.2 mA per rail at 1.2 V and
56.5 mA at 1.25 times. The margins below are derived from these figures.
The Baguio-PC power report gives every figure with its run.

Between bearings the clocks of the data path units stop (section Clock
gates). Release 1.1 drew 28.3 mW of core power there (VDD without pads and
macros, run record power-02), almost all of it in the clock network and the
registers' clock pins, and release 1.2 must draw at most half of that,
14.2 mW, with B-pulse and BIST power no higher than release 1.1's. The
released chip draws 9.1 mW of core power and 18.7 mW in all when idle. The
radar's pulse repetition interval is several times the 53 us of a sweep, so
the average power lies close to the idle figure: with one sweep in every
interval it is 32.3 mW at 250 us and 22.1 mW at 1 ms, against 48.0 and
40.6 mW for release 1.1. Release 1.3 may draw at most 0.5 mW more than
release 1.2 in each window and in idle core power.

The static drop limit is 2% per rail at 1.25 times peak power, which is 1.6%
(19.2 mV) at the peak workload's power. Over the last B pulse the drop is
0.435% on VDD and 0.469% on VSS, so 0.544% and 0.587% at 1.25 times.

Current density in every power wire and via must stay under 70% of the DC
limit at 125 C at 1.25 times the currents. The technology LEF's
DCCURRENTDENSITY is the table of the SG13G2 Process Specification, section
2.15 (Maximum Current Densities), for example 15 mA/um on TopMetal1 and
0.4 mA per Via4 cut. Note A.v of that document gives the table for 0.01%
failures in 11 years at 105 C and has no figure for SG13G2 at 125 C (its
125 C figure is for another process, SG13RH). The table is therefore
restated at 125 C by Black's equation for the electromigration lifetime,
t = A J\ :sup:`-n` exp(E\ :sub:`a` / kT). For the same lifetime the
current density scales as

   J(125 C) / J(105 C) = exp(-(E\ :sub:`a` / nk)(1/378.15 K - 1/398.15 K))

With n = 2 and E\ :sub:`a` = 0.9 eV, the conservative end of the values
usually given for aluminium interconnect (n from 1 to 2, E\ :sub:`a` from
0.5 to 0.9 eV), the factor is 0.500. The target is then 35.0% of the 105 C
table. The restatement assumes the failure criterion and lifetime of the
table, a wire temperature equal to the 125 C junction limit with no
self-heating on top, and the same exponent for every layer and via. At
1.25 times the peak currents the worst place is a VSS Metal1 rail at
(1604.83, 567) in the integration block, at 45.9% of the 125 C limit
(22.9% of the table). It was 86.3% (43.1%) on release-1.0, whose TopMetal1
straps were twice as far apart (run record grid-01).

The current reaches the core through six pads per rail, each strapped from
its own pin into its ring. Over the last B pulse, counting both rails, the
west pair carries 15.8 mA, the three north pairs 33.5 mA together, the south
pair 27.5 mA and the east pair 12.5 mA of the 89.4 mA (the power report
gives each pad at 1.25 times). The
kit's I/O library gives no current rating for ``sg13g2_IOPadVdd`` or
``sg13g2_IOPadVss``.

During BIST the datapath is stopped and its gates closed, except those of
the memories, their read registers, the tracker and the BIST engine, so the
chip draws less than in a B pulse, 41.7 mW over the first BIST interval of
the bist run. The macros take 10.3 mW of it, about 1.29 mW each with the
kit's typical SRAM Liberty model, so that figure is an estimate. The
current-density check of the macro supply connections also uses the
currents of this interval, whose worst place, a VDD Metal1 rail beside the
history macros, is at 53.5% of the 125 C limit. At 1.29 mW x 1.25 / 1.2 V =
1.34 mA per net, a macro needs at least 10 Via4 cuts on each net at 125 C
(5 at 105 C). The current-density check judges every Via4 array of the macro
straps.

Sizes and margins
-----------------

Cell area
   The first placement (run record place-01) measured 757,530 um\ :sup:`2`
   of placed standard cells after timing repair, against the 0.65
   mm\ :sup:`2` first estimated from about 6,000 scan flops of
   69 um\ :sup:`2` and 27,000 other cells. The clock tree and hold repair
   still add to it, so the outline is fixed at RTL freeze.

Core and die
   One macro is 416.64 x 191.34 um = 79,720 um\ :sup:`2`, and the eight take
   0.638 mm\ :sup:`2`. At RTL freeze the routed chip (run record route-01)
   held 836,945 um\ :sup:`2` of standard cells, clock tree and repair
   included. At 52% the core is (0.638 + 0.837) / 0.52 = 2.834
   mm\ :sup:`2`, whose square root is 1.6835 mm. The pad ring is
   180 + 70 + 70 = 320 um deep (pad, bond pad, seal ring and gap) and the
   core ring 5 + 10 + 5 + 10 + 5 = 35 um, so the die is
   1.6835 + 2 x (0.320 + 0.035) = 2.3935 mm square, 5.729 mm\ :sup:`2`.
   This outline is frozen. The core edges snap inward to the 0.48 um site
   and 3.78 um row grid, which leaves a core of 1,682.88 x 1,682.10 um.

I/O rows
   The row between two corner cells is 2.3935 - 2 x 0.32 = 1.7535 mm. The
   east and south edges carry 20 pads of 80 um, 1.60 mm, or 1.621 mm with a
   1 um filler in each of the 21 gaps. A die below 2.261 mm, a core below
   1.551 mm, would be set by the pads, and such a core holds 1.251
   mm\ :sup:`2` at 52%. The outline is therefore set by the pads below about
   0.61 mm\ :sup:`2` of placed cells and by utilization above it. With
   0.837 mm\ :sup:`2` placed, utilization sets it.

Macro groups
   A group is 2 x 416.64 + 30 = 863 um wide and 2 x 191.34 + 110 = 493 um
   tall. The middle band is 1,682 - 2 x 493 = 696 um tall, and
   1,683 - 30 - 863 - 30 = 760 um remain west of the groups. A channel has
   90 um between its halos, 90 x 863 = 77,700 um\ :sup:`2`, which its bank
   logic fills to 30%.

FIFO depth and prefill
   The longest sweep reads 2,048 + 80 - 1 = 2,127 samples, over which the
   clocks drift by 2.13 words at 1,000 ppm, counted as 3. The sweep starts
   when the read side sees 8 words. The read side sees the write pointer up
   to one word late, so the real occupancy is then 8 or 9, and it stays
   between 8 - 3 = 5 and 9 + 3 = 12 through the sweep. The read side then
   sees at least 4 words, so it never runs empty. The write side sees the
   read pointer up to three ``adc_clk`` cycles late, so it sees at most
   12 + 3 = 15 words before a write and never finds the 16-word FIFO full.
   This sizing rests on the trigger spacing that the Baguio-PC interface,
   section Trigger handling, requires. Sweep control drops the untagged
   samples between two sweeps, which sheds the words that a fast ``adc_clk``
   added during the sweep before, so every sweep starts at 8 or 9 words.
   The testbench runs adc_fast and adc_slow check this over a full bearing.

Verification
------------

A bit-exact Python model is written from this document and the Baguio-PC
interface before the RTL. The self-checking SystemVerilog testbench drives
only the chip pins and compares every display word and tracker phase with
the model. Its workload run is a full four-pair bearing under full-scale sea
clutter, whose last B pulse is the power window. It prints
``FIGURE throughput_msps``, the ADC's 40 MS/s times the fraction of the
bearing's bins that reached the display with the model's value, and fails if
the last word is later than the model's cadence allows. The other runs are
named, with the cases that they cover, in the Baguio-PC design review.
