Baguio-PC interface
===================

Baguio-PC sits between the receiver ADC and the display processor. It takes
double-data-rate I/Q samples with their own clock, a trigger from the
transmitter and a serial register ring from the host, and it sends one 16-bit
word per range bin to the display processor beside a forwarded clock. This
document gives everything that can be seen at the pins, so that you can
verify the chip from its pins alone. Numbers in this document are binding for
the reference model and the testbench.

``TAPS`` is the number of correlator taps, a build parameter of the chip
(64 or 80). It sets the longest code and the length of the ring frame.

Pins
----

Every signal pin is a 3.3 V pad on the kit's I/O ring. Inputs are
``sg13g2_IOPadIn``. Outputs drive a 10 pF board load.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Pin
     - Edge
     - Dir
     - Function
   * - ``core_clk``
     - north
     - in
     - Core clock, 120 MHz (8.333 ns). In scan shift it carries the 25 MHz shift clock.
   * - ``core_rst_n``
     - north
     - in
     - Core reset, active low, asynchronous. Also resets the ADC side of the chip.
   * - ``adc_clk``
     - west
     - in
     - ADC sample clock, 40 MHz (25 ns), asynchronous to ``core_clk``.
   * - ``adc_data[13:0]``
     - west
     - in
     - I after the rising edge of ``adc_clk``, Q after the falling edge, two's complement or offset binary (see ADC format).
   * - ``trig``
     - south
     - in
     - Transmitter trigger, asynchronous, active on its rising edge.
   * - ``dsp_clk``
     - east
     - out
     - Display clock, ``core_clk`` divided by two (60 MHz).
   * - ``dsp_data[15:0]``
     - east
     - out
     - Display word, unsigned, launched on the rising edge of ``dsp_clk``.
   * - ``dsp_valid``
     - east
     - out
     - High while ``dsp_data`` holds a range bin.
   * - ``ring_clk``
     - south
     - in
     - Register ring clock, at most 10 MHz, asynchronous to the other clocks. It may stop between accesses.
   * - ``ring_sdi``
     - south
     - in
     - Ring serial data in, sampled on the rising edge of ``ring_clk``.
   * - ``ring_sdo``
     - south
     - out
     - Ring serial data out, changes after the rising edge of ``ring_clk``, and falls to 0 when ``ring_rst_n`` falls.
   * - ``ring_load``
     - south
     - in
     - Ring load strobe, sampled on the rising edge of ``ring_clk``.
   * - ``ring_rst_n``
     - south
     - in
     - Ring reset, active low, asynchronous.
   * - ``test_mode``
     - south
     - in
     - Low in normal operation. High selects scan test.
   * - ``scan_en``
     - south
     - in
     - Scan shift enable, low in normal operation.
   * - ``scan_in[3:0]``
     - south
     - in
     - Scan chain inputs.
   * - ``scan_out[3:0]``
     - south
     - out
     - Scan chain outputs, held low while ``test_mode`` is low.

The pin timing at the pads is given in the specification, section Timing
budgets.

ADC input
---------

The ADC launches sample *k* as I(k) on ``adc_data`` after a rising edge of
``adc_clk`` and Q(k) after the following falling edge. Each half is captured
on the opposite edge beside its pad, and the pair is written into a 16-word
FIFO that crosses into the core clock domain. Samples are 14-bit words in
two's complement, or in offset binary when ``adc_format`` is 1 (see ADC
format).

Trigger
~~~~~~~

A rising edge of ``trig`` marks the start of a pulse. ``trig`` must stay high
for at least two ``adc_clk`` periods and low for at least two periods before
the next rising edge. The chip samples ``trig`` with ``adc_clk`` through a
two-stage synchronizer. Sample 0 of the pulse is the I/Q pair whose I is
launched at the first rising edge of ``adc_clk`` that samples ``trig`` high.
When ``trig`` rises within the setup window of an edge, sample 0 can be one
pair later. The testbench changes ``trig`` in the middle of an ``adc_clk``
period to avoid this.

A trigger that rises less than seven ``adc_clk`` periods after ``core_rst_n``
rises, or that is already high when the reset ends, is ignored. One that
rises eight or more periods after it is accepted, and one in between may be
either.

Sweeps and bearings
-------------------

A sweep processes one pulse. It reads S = N + ``TAPS`` - 1 samples from sample
0, where N is the bin count, and produces N range bins at one bin every three
core cycles (40 MS/s). The sweep ends when its last sample has been read from
the FIFO. Results still in the pipeline then complete normally, whatever
happens next, except a core reset, which clears them.

A bearing is P pairs of pulses, each an A pulse followed by a B pulse, where P
is the pair count. The display output of a bearing is sent during the B pulse
of its last pair.

Pulse identity
~~~~~~~~~~~~~~

The chip keeps a pulse flag that says whether the next trigger belongs to an
A or a B pulse. The flag is set to A by a core reset and by a bearing restart
command, and toggles at every accepted trigger, whatever the trigger causes.
A bearing only starts on a trigger whose flag is A. Within a bearing the flag
always agrees with the pulse that is expected.

Trigger handling
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - State when the trigger arrives
     - Outcome
   * - Idle, inside a bearing
     - Starts the sweep of the next pulse of the bearing. ``sweeps`` counts it.
   * - Idle, no bearing, flag A
     - Starts a bearing: the pending configuration becomes active, and the sweep of pair 0's A pulse starts. ``sweeps`` counts it.
   * - Idle, no bearing, flag B
     - Dropped. ``dropped`` counts it.
   * - Sweep running (sample 1 to S - 1)
     - Aborts the sweep and abandons the bearing. ``aborted`` counts it. The trigger itself starts nothing.
   * - BIST running
     - Dropped. ``dropped`` counts it.

Each trigger must leave at least three samples between the last sample of the
sweep before and the sample that it tags (sample S + 3 or later), so that the
FIFO can shed the words that a fast ``adc_clk`` adds.

A trigger that aborts a sweep is seen when its tagged sample is read, so a
trigger during the prefill of a sweep also aborts it. After an abort the next
bearing starts at the next trigger whose flag is A. If the aborted sweep was
the B pulse of the last pair, the display output stops short (see Display
port).

Configuration changes
~~~~~~~~~~~~~~~~~~~~~

A configuration written through the ring is copied into the core within
1 us and is held there as the pending configuration. It becomes active only
when a bearing starts, so every pulse of a bearing uses one configuration
and one sample format. A bearing restart or BIST start command in the same
write acts as soon as the core has the copy.

A bearing restart stops a running sweep at once, without counting it as
aborted, abandons the bearing and sets the pulse flag to A. It does not stop
BIST.

A sweep waits for its prefill of 8 samples, about 200 ns, before it reads
sample 0. A restart that reaches the core in that window stops the sweep
before any sample is read, and the waiting trigger is then taken as the first
trigger after the restart: it starts pair 0 of a new bearing, and
``sweeps`` counts it a second time. A ``bist_start`` and a trigger that reach
sweep control in the same core cycle are served in either order: either the
trigger is dropped and BIST starts, or the sweep runs first and BIST starts at
its end. A write that carries both ``restart`` and ``bist_start`` starts BIST
at once, and a trigger waiting in the prefill is then dropped like any trigger
during BIST.

Display port
------------

``dsp_clk`` runs at half the core clock whenever the core is out of reset. It
is low during a core reset and first rises at the third rising edge of
``core_clk`` after ``core_rst_n`` rises. ``dsp_data`` and ``dsp_valid`` change
only at the rising edge of ``dsp_clk``, and each word is held for one full
``dsp_clk`` period. The display processor captures the word on the next rising
edge of ``dsp_clk``. At the pins, with the board's 10 pF, a word changes at
least 0.42 ns after the ``dsp_clk`` edge that launches it and settles at least
7.5 ns before the next rising edge, at every corner (run release-1.1).

The words of a bearing are its bins 0 to N - 1, in order. Bins come every
three core cycles and words can leave every two, so ``dsp_valid`` is high in
two of every three ``dsp_clk`` periods while a bearing streams, and is never
low for more than one period in a row. The last word of a bearing leaves
within 1 us after the Q half of the last sample of the sweep was launched at
the ADC pins.

Between two bearings ``dsp_valid`` is low for at least eight ``dsp_clk``
periods, and the next valid word is bin 0. A bearing that is cut short by an
abort, a restart, a BIST start or a core reset ends with fewer than N words
and is still followed by at least eight low periods. The display processor
should discard a bearing with fewer than N words. Words that were sent before
the cut are correct bins.

The display word is selected by ``dsp_select``:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``dsp_select``
     - Word for bin n
   * - 0
     - Integrated magnitude, min(S(n) >> ``dsp_shift``, 65535)
   * - 1
     - Doppler tracker phase applied to bin n in the last B pulse, P(n)

S(n) and P(n) are defined in the specification, section Data path.

Register ring
-------------

The ring is a shift register of F = 112 + 2 x ``TAPS`` bits (240 bits for 64
taps). Several chips can share one host by chaining ``ring_sdo`` to the next
``ring_sdi``.

Protocol
~~~~~~~~

At each rising edge of ``ring_clk`` with ``ring_load`` low, the frame shifts by
one bit towards bit 0: bit F - 1 takes ``ring_sdi``, and bit 0 is shifted out.
``ring_sdo`` shows bit 0, and 0 during a ring reset (section Resets). You
therefore send a frame bit 0 first, and read the previous frame bit 0 first
during the same F clocks.

A rising edge of ``ring_clk`` with ``ring_load`` high is a load. The frame does
not shift on that edge. If the ``write`` bit of the frame is 1 and the core is
not in reset, the configuration and command fields are copied into the ring's
holding register, which sends them to the core. If ``write`` is 1 while the
core is in reset, the core copies nothing and the ``refused`` status bit is
set (section Resets gives the edges at which this applies). On
the same edge the frame is reloaded for reading: the command bits read 0, the
configuration fields read the holding register after the load, and the status
field reads the latest status word, with ``refused`` as this load leaves it. A
load with ``write`` 0 is a read.

Hold ``ring_load`` high for exactly one ``ring_clk`` cycle. A second edge with
``ring_load`` high is another load of the reloaded frame, whose ``write`` bit
is 0, so it is a read.

``ring_rst_n`` clears the frame, the ring's control and the ring's copy of
the status word. It does not clear the holding register, the configuration
toggle or the core's copy of the configuration, so a write that the ring has
accepted still reaches the core. The holding register has no reset, so the
configuration fields read back undefined values until the first write after
power-up.

The ring's copy of the status word clears as soon as ``ring_rst_n`` falls. The
frame and the ring's control clear at the first rising edge of ``ring_clk``
after it falls. That edge still shifts or loads the frame, and the ring
ignores every later edge while ``ring_rst_n`` is low. ``ring_sdo`` reads 0
from the moment ``ring_rst_n`` falls until the reset is released, also
before that edge and with ``ring_clk`` stopped. A transfer is accepted
from the third rising edge of ``ring_clk`` after ``ring_rst_n`` rises.

Frame
~~~~~

The bit positions below are for the frame; T stands for ``TAPS``.

.. list-table::
   :header-rows: 1
   :widths: 18 14 12 56

   * - Field
     - Bits
     - Default
     - Function
   * - ``write``
     - 0
     - 0
     - 1 copies the configuration and commands at the load
   * - ``restart``
     - 1
     - 0
     - Bearing restart command
   * - ``bist_start``
     - 2
     - 0
     - Memory BIST start command
   * - reserved
     - 3
     - 0
     - Write 0, reads 0
   * - ``code_length``
     - 10:4
     - 64
     - Code length L. 0 and values above T mean T.
   * - ``correlator_shift``
     - 13:11
     - 4
     - Right shift of the correlator sum before rounding to 16 bits
   * - ``dc_shift``
     - 17:14
     - 10
     - Time constant of the DC offset removal, 2^k samples. 0 turns removal off.
   * - ``loop_shift``
     - 22:18
     - 16
     - Right shift of the Doppler phase error (loop gain)
   * - ``bin_count``
     - 34:23
     - 2048
     - N, bins per sweep. Values below 16 mean 16, above 2048 mean 2048.
   * - ``pair_count``
     - 36:35
     - 3
     - P - 1, pairs per bearing
   * - ``dsp_shift``
     - 39:37
     - 4
     - Right shift of the integrated magnitude for the display
   * - ``dsp_select``
     - 40
     - 0
     - 0 for the integrated magnitude, 1 for the tracker phase
   * - ``adc_format``
     - 41
     - 0
     - Sample format at the ADC pins, 0 for two's complement and 1 for offset binary (see ADC format)
   * - reserved
     - 47:42
     - 0
     - Write 0, reads 0
   * - ``code_a``
     - 48 + T - 1 : 48
     - see below
     - Code A, bit j is chip j, 1 for +1 and 0 for -1
   * - ``code_b``
     - 48 + 2T - 1 : 48 + T
     - see below
     - Code B, as code A
   * - ``status``
     - 48 + 2T + 63 : 48 + 2T
     - see Status word
     - Read only, ignored on write

Chip 0 is the first chip transmitted. Chips at or above L are not used. The
default codes are a 64-chip Golay pair, code A ``0x474847b7b8b747b7`` and code
B ``0xb8b7b848b8b747b7`` in bits 63 to 0, with any bits above 63 zero. The
defaults are held by the core after a core reset until the next write.

ADC format
~~~~~~~~~~

``adc_format`` tells the chip how the ADC codes its samples. With 1 the core
inverts bit 13 of each I and each Q word before DC offset removal, which
turns offset binary into two's complement. Everything after that point is
the same for both formats, so a bearing of offset-binary samples with
``adc_format`` at 1 gives exactly the display words of the same samples in
two's complement with ``adc_format`` at 0.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - ``adc_format``
     - Format
     - Value of the 14-bit word w at ``adc_data``
   * - 0
     - two's complement
     - w read as a signed number, -8192 to 8191
   * - 1
     - offset binary
     - w - 8192, with w read as an unsigned number (0 reads as -8192, 8192 as 0)

The field travels like every other configuration field. An accepted write
loads it into the holding register, the core copies it into its pending
configuration within 1 us, and it becomes active at the next bearing start.
A bearing in progress keeps its format to its end, whenever the write
arrives. After a load, frame bit 41 reads the holding register, which is the
written value after an accepted write and the previous value after a read or
a refused write.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Copy
     - ``core_rst_n``
     - ``ring_rst_n``
   * - Frame bit 41
     - kept
     - cleared to 0, reads the holding register again after the next load
   * - Holding register
     - kept
     - kept
   * - Core's pending copy
     - cleared to 0
     - kept
   * - Core's active copy, used by the sweeps
     - cleared to 0
     - kept

The holding register has no reset, so the field reads back an undefined value
until the first write after power-up, like the other fields. After a core
reset a read can still return 1 while the core takes two's complement, because
a read shows the holding register and not the core's copy. ``loaded`` then
reads 0 until you write the configuration again.

Releases up to 1.3 hold bit 41 reserved. It reads 0, a write of 1 is ignored,
and the samples are always taken as two's complement. A host that must work
with both can write 1 and read the field back. A 1 that reads back as 0
after an accepted write marks a chip without the option.

Status word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Field
     - Bits
     - Meaning
   * - ``loaded``
     - 0
     - The core has taken a configuration since its last reset
   * - ``refused``
     - 1
     - A write was refused during a core reset. Cleared by the next accepted write and by a ring reset.
   * - ``bist_state``
     - 3:2
     - 0 not run, 1 running, 2 passed, 3 failed
   * - ``bist_fail``
     - 11:4
     - One bit for each macro that failed: bits 0 to 3 history H0 to H3, bits 4 to 7 integration I0 to I3
   * - ``fifo_error``
     - 12
     - The ADC FIFO overflowed or ran empty during a sweep since the last core reset
   * - ``in_bearing``
     - 13
     - A bearing is in progress, until its last sweep ends or it is abandoned
   * - ``pair``
     - 15:14
     - Pair index of the current or last sweep
   * - ``sweeps``
     - 31:16
     - Sweeps started since the last core reset, modulo 2^16
   * - ``aborted``
     - 47:32
     - Sweeps aborted by a trigger
   * - ``dropped``
     - 63:48
     - Triggers dropped

A core reset clears every field but ``refused``, which the ring keeps. The
reset value of the whole word is 0, which reads "not loaded" and "BIST not
run". The ring's copy of the word takes the core reset at the first rising
edge of ``ring_clk`` after ``core_rst_n`` falls, or after ``ring_clk``
restarts if it was stopped when the reset fell. A read loaded at that edge
returns the whole word from before the reset, and a read loaded at any later
edge returns the cleared word. The core sends its status word to the ring whenever it changes. While
``ring_clk`` runs, a change shows in every read whose load edge comes at
least seven ``ring_clk`` periods and 50 ns after it (750 ns at 10 MHz). After
either reset, once both sides are out of reset, the core sends its current
status word once, so that the ring shows the present state after its own reset.

Memory BIST
-----------

A ``bist_start`` command starts a March C- test (10N) of all eight SRAMs. It
acts at once when no sweep is running, or at the end of the running sweep.
Either way the bearing is abandoned. BIST tests one history and one
integration macro at a time, H0 with I0 first. Sweep control first drains the
data path, and the test itself takes 20,491 core cycles. When no sweep is
running, ``bist_state`` therefore changes to 2 or 3 in the core 20,527 core
cycles after the core copies the command, which comes two to three core
cycles after the load edge of the write. That is 20,529 to 20,530 core cycles
(171 us) from the load edge. A read shows the result once it has reached the
ring (see Status word). Triggers during BIST are dropped and counted, and still
toggle the pulse flag. A core reset aborts BIST and returns ``bist_state`` to
0. A ``bist_start`` while BIST runs is ignored.

BIST overwrites the range history and the integration memory, so the next
bearing after it starts at the next trigger whose flag is A.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Reset
     - Minimum low time
     - What it clears
   * - ``core_rst_n``
     - 400 ns
     - The core and the ADC side: FIFO, sweep, bearing, pulse flag, counters, BIST, display port, the core's configuration (to the defaults) and both ends of the crossings between the ring and the core
   * - ``ring_rst_n``
     - 400 ns
     - The ring: frame, control, status copy, and both ends of the status crossing between the ring and the core

Both resets are asserted asynchronously and released through a synchronizer
in each clock domain that they reach. The minimum low time covers four
``ring_clk`` periods, so that the synchronizers of the slowest domain see the
reset. While the core is in reset the ADC port drops every sample, the
display outputs are low and ring writes are refused. The core keeps its
configuration through a ring reset, and the ring keeps its holding register
through a core reset.

In the ring, the registers that a transfer loads take a reset only at a
rising edge of ``ring_clk``, so that no reset cuts a transfer at its load
edge. The frame and its control take a ring reset at the first edge after
``ring_rst_n`` falls and ignore ``ring_clk`` from then until the release,
and ``ring_sdo`` reads 0 from the reset's assertion. The ring's copy of the
status word takes a core reset at the first edge after ``core_rst_n`` falls
(section Status word).

A ring write is refused from the moment ``core_rst_n`` falls until the third
rising edge of ``ring_clk`` after it rises. It is accepted from the fourth,
one edge after the configuration toggle leaves reset, whether ``ring_clk``
runs through the reset or is stopped and restarts. The core never copies a
refused write, and ``refused`` reads 1 in the frame reloaded at its load and
in every later read until the next accepted write. A refused write leaves the
holding register as it was, except at the first rising edge of ``ring_clk``
after ``core_rst_n`` falls, or after ``ring_clk`` restarts when it was
stopped through the whole core reset. The holding register takes a write at
that edge whole, so the configuration fields of later reads show it, with
``refused`` 1 and ``loaded`` 0, until the next accepted write. When
``core_rst_n`` falls less than 2.7 ns before a load edge, the reloaded frame
and the later reads can each show ``refused`` 0 or 1 (Baguio-PC integration
notes, section Power-up and reset). The core never copies such a write, and
``loaded`` reads 0 after the reset. A write that the ring has accepted reaches the core whole however
``ring_rst_n`` moves, because a ring reset touches neither the holding
register nor the configuration toggle.

Scan test
---------

With ``test_mode`` high, the ADC and ring clock domains run on ``core_clk``,
the reset synchronizers pass the reset pins straight through, and every clock
gate is open. With ``scan_en`` also high, the four chains shift from
``scan_in[3:0]`` to ``scan_out[3:0]`` at up to 25 MHz. The SRAMs are not in
the chains. Their read registers are.

Because the reset synchronizers are bypassed in test mode, a ring transfer is
accepted from the first ``core_clk`` edge after ``ring_rst_n`` rises, and a
ring write is refused only while ``core_rst_n`` is low. ``ring_clk`` and
``adc_clk`` are ignored, and the ADC port samples ``adc_data`` on both edges
of ``core_clk``.
