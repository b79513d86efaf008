Baguio-PC design review
=======================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it, recomputed
its budgets and reported only faults that they could show with a failing case.
Findings R1 to R16 come from that review, S1 to S4 from a second reading
of the plan, P1 to P5 from the reading of the release 1.1 plan against
the released chip's records and the kit's layer directions, and Q1 to Q4
from the reading of the release 1.2 plan (clock gating) against the released
RTL, the clock tree script and the records of release 1.1, and T1 to T5 from
the reading of the release 1.3 plan (spare cells and the skew margin)
against the records of release 1.2, its constraints and flow scripts and the
kit's scan flop, and U1 to U5 from the reading of the release 1.4 plan (an
offset-binary option in frame bit 41, made in the metal of release 1.3)
against the released RTL, the scan and spare scripts, the sign-off
configuration, the spare audit and sign-off's ``[frozen]`` check. All cases
held, and the plan was fixed without easing a requirement. The fixes are in the
Baguio-PC specification and the Baguio-PC interface, where you can look up
the rules that the tests check.

In the last column, workload, adc_fast, adc_slow, ring_loads, resets_core,
resets_ring, bist, triggers, config, test_mode and restarts are testbench runs, and each of them
also asserts that the display outputs change only at rising edges of
``dsp_clk``. Every testbench run was run on the RTL (sign-off bench) and on
the final netlist of the released layout (sign-off gatesim) in the run
release-1.3, which also made the layout checks named below. gates_restart,
gates_bist_drain and gates_config are runs of the clock gate testbench,
which sign-off counts for coverage and mutants, and the gate audit runs the
locked testbench's runs with every unit and word gate replaced by a wire.
In rows U1 to U5, ``equiv``, ``rtl``, ``crossings``, ``frozen`` and ``lock``
are checks of the sign-off level ``baguio_eco``. scan-sim and spare-audit are
make targets that signoff-eco runs on the changed chip, and eco-start-check
runs ahead of the change. A target whose name ends in ``-bad`` passes only
when its check fails on a damaged copy.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the ADC 1,000 ppm fast, a sweep of 2,111 samples gains 2.1 words.
       An 8-word FIFO with a prefill of 4, whose writer judges full from a
       read pointer two to three cycles old, reaches 8 to 9 words and drops a
       sample, which shifts all later bins.
     - serious
     - 16 words with 5-bit Gray pointers and a prefill of 8, derived so that
       1,000 ppm either way over the longest sweep neither overflows nor
       empties the FIFO.
     - adc_fast, adc_slow
   * - R2
     - Words left every 3 core cycles while ``dsp_clk`` rose every 2, so the
       data changed on both edges of ``dsp_clk``. Setup was +0.12 ns and hold
       -0.75 ns at the slow corner (-0.59 ns at fast), and no data delay could
       fix both.
     - serious
     - The display outputs change only at core edges at which ``dsp_clk``
       rises and hold each word for two core cycles. The output path has a
       multicycle of 2 for setup and 1 for hold, and about 1 ns of data delay.
     - the display assertion in every run; sign-off output hold and setup at
       the display pins at the slow, typical and fast corners, and
       ``flow/corner_timing.tcl`` at each corner (release-1.1)
   * - R3
     - A configuration applied at any pulse start split pairs and bearings.
       New codes loaded during A1 applied at B1, a bin count raised during A1
       made B1 read bins that A1 never wrote, and a pair count cut from 4 to 2
       during A2 skipped the last-pair test.
     - serious
     - A new configuration takes effect only at a bearing start.
     - ring_loads
   * - R4
     - A ring reset cleared the ring's toggle after an odd number of loads, and
       the core took the change as a load of reset values. A core reset
       re-copied the ring only after an odd number of loads, and a core reset
       during BIST flipped the status toggle, so the ring recorded a false
       result.
     - serious
     - Each reset clears both ends of both toggle crossings. After a core reset
       the core holds the defaults and reads "not loaded", a load during a
       core reset is refused and flagged, and the status word resets to "BIST
       not run".
     - resets_core, resets_ring
   * - R5
     - BIST started through the configuration path at the next pulse start.
       Without triggers it never started, so the final-netlist BIST run would
       hang. With triggers ``A_BIST_EN`` rose as a sweep began, bins 0, 4, 8
       and so on were lost, and the datasheet's idle cycle around an
       ``A_BIST_EN`` change was missed.
     - serious
     - A BIST start acts at once when no sweep runs, or at the end of the
       sweep. Triggers during BIST are dropped and counted, each macro is idle
       for a cycle around ``A_BIST_EN`` changes, and a core reset aborts BIST.
     - bist, and BIST on the final netlist (sign-off gatesim, release-1.1)
   * - R6
     - A skipped transmitter pulse, a glitch on ``trig`` or a core reset
       between an A and a B pulse swapped A and B for the rest of operation,
       and nothing showed it.
     - serious
     - A bearing restart command, an abort of the sweep and bearing on a
       trigger during a sweep, and counters of sweeps, aborted sweeps and
       dropped triggers.
     - triggers
   * - R7
     - A 70 um channel with two 30 um halos left 10 um, about 6,300 um\ :sup:`2`
       over 833 um. One group's 128 read registers alone need 8,100 to
       8,800 um\ :sup:`2` as scan flops, and its bank logic about
       23,000 um\ :sup:`2`.
     - serious
     - A 110 um channel, with a 10 um halo on the macros' pin side.
     - ``flow/check_floorplan.tcl`` (channel width and keep-outs) and
       sign-off setup on the SRAM read paths (release-1.1)
   * - R8
     - The 10 pF board load exceeds the max_capacitance of all output pads
       (``sg13g2_IOPadOut16mA`` 2.10 pF at slow and 6.50 pF at fast,
       ``sg13g2_IOPadOut30mA`` 2.63 and 9.69 pF), so all 23 outputs would fail
       the capacitance check.
     - serious
     - The 10 pF load stays. Outputs use a pad whose tables cover it, and each
       output pad's outside pin is listed under ``[[timing.macro_pin]]`` with
       that reason.
     - sign-off electrical check in both modes at every corner (release-1.1)
   * - R9
     - Binary Golay pairs exist only at lengths 2\ :sup:`a` 10\ :sup:`b`
       26\ :sup:`c`. Setting ``TAPS`` to 66 to reach 33,000 cells would add
       500 cells that no code can use.
     - serious
     - ``TAPS`` is 64 or 80, whichever gives a count nearer 33,000 cells, and
       the planned size is corrected to the measured count.
     - synth-01 and the cell count of release-1.1
   * - R10
     - The ADC input pad falls in 0.73 to 0.77 ns but rises in 0.13 ns, and the
       capture clock also passes the test clock multiplexer, an inverter and
       about 0.3 ns of spine. Hold of the falling-edge capture was -0.23 ns at
       the slow corner.
     - serious
     - About 0.5 ns of data delay ahead of each falling-edge capture register,
       and capture registers beside their pads.
     - sign-off hold on ``adc_data`` at every corner and the port-register
       check of ``adc_clk`` (release-1.1)
   * - R11
     - The plan understated the SRAM access. The Liberty gives 6.44 to 6.52 ns
       at slow, 6.84 ns with derate and 7.02 ns at the 64 fF limit of
       ``A_DOUT``. The read path closes only with the register at the pins.
     - minor
     - The figures are corrected, and each read register sits at the
       macro pins.
     - sign-off setup on all SRAM read paths (release-1.1)
   * - R12
     - A macro under BIST is accessed in each cycle and draws 3.5 to 4.2 mW,
       about six times its share in a B pulse.
     - minor
     - The datapath is stopped during BIST, and the electromigration check of
       the macro supply connections also uses the currents of a BIST run.
     - em-check (``scripts/em_check.py``) on the B-pulse and BIST windows
       (release-1.1)
   * - R13
     - The stage before the phase error had to finish both detector products
       from raw partial products, 6.2 to 6.7 ns against 7.4 ns before wire.
     - minor
     - The reduction is spread over edges 3 to 5 of the loop, using its spare
       cycle.
     - sign-off setup on the tracker paths (release-1.1)
   * - R14
     - ``sg13g2_slgcp_1`` takes 0.44 ns at the slow corner, not the 0.3 ns in
       the clock budget.
     - minor
     - The insertion budget is 3.14 ns against the limit of 3.5 ns.
     - clock-latency (``scripts/clock_latency.tcl``) at each corner
       (release-1.1)
   * - R15
     - When the code length L drops, the first bins of the next sweep carry
       partial sums from taps that are now off.
     - minor
     - Taps below T - L add zero, and bin 0 leaves the transposed chain only
       after sample T - 1 of the pulse, when every partial sum in it holds
       samples of that pulse alone. A clear at the pulse start is then not
       needed.
     - config
   * - R16
     - An edge detector that resets to 0 sees a rising edge when a reset ends
       with ``trig`` held high, and starts a sweep.
     - minor
     - The detector starts from the synchronized level of ``trig``.
     - resets_core
   * - S1
     - A BIST start during an A sweep runs BIST for about 170 us after that
       sweep, and it ends before the next trigger, which belongs to the
       transmitter's B pulse. The plan started a new bearing with an A pulse
       on that trigger, so all later pulses were swapped while the counters
       stayed at zero.
     - serious
     - A pulse flag toggles at every accepted trigger, including those dropped
       during BIST, and is set to A only by a core reset or a bearing restart.
       A bearing starts only on a trigger whose flag is A.
     - bist, triggers
   * - S2
     - A ring reset about 20 ns after a load cleared the ring's registers while
       the core was copying them two or three core edges later. The copy could
       take a mix of new, cleared and changing bits, and the core kept it
       through the ring reset.
     - serious
     - The core copies from a holding register that changes only at an
       accepted write and has no reset.
     - resets_ring (a ring reset in each cycle of the configuration copy)
   * - S3
     - An early trigger after 700 of 2,048 words of the last B pulse abandons
       the bearing. With no marked bearing boundary, a display processor that
       counts 2,048 valid words takes the first 1,348 words of the next
       bearing as the rest and stays 700 bins off. A core reset in mid-stream
       does the same.
     - serious
     - ``dsp_valid`` is low for at least eight ``dsp_clk`` periods between
       bearings, the next valid word is bin 0, and the display processor
       discards a bearing with fewer than N words.
     - triggers (an abort in the last B pulse), resets_core
   * - S4
     - BIST finishes while ``ring_rst_n`` is low and no triggers arrive. Both
       ends of the status crossing are in reset, so the result is lost, the
       ring reads "BIST not run" after the release, and a host that polls for
       the result waits for ever.
     - serious
     - After either reset, once both ends of the status crossing are out of
       reset, the core sends its current status word once.
     - bist (a ring reset while BIST finishes), resets_ring
   * - P1
     - TopMetal2 runs horizontal and carries a VDD and a VSS strap every
       75.6 um, so a vertical TopMetal2 strap from the north ring into the
       core would cross the other rail's straps.
     - serious
     - Current from the north ring reaches the core on the vertical
       TopMetal1 straps, now every 37.8 um per net. The north pads' straps
       end on the ring.
     - sign-off grid, routing and drc, em-check on the final database
       (release-1.1), candidates of grid-01
   * - P2
     - A north VDD pad carried 0.04 mA against 18.65 mA at the west pad,
       although the correlator and the worst rail lie under 200 um from the
       north pads, so light load cannot explain it.
     - serious
     - pdngen's pad connections on the north and south edges stopped 2 um
       short of the ring (grid-01). Each supply pad is now strapped from its
       own pin into its ring.
     - grid-01 trace; pad currents in the Baguio-PC power report
       (release-1.1)
   * - P3
     - A chain ordered by clock root alone would put a rising-edge flop ahead
       of a falling-edge one, which then shares its bit, and a latch at the
       change of edge would race or add a cycle.
     - serious
     - Falling-edge flops stay first, chains are ordered by root within each
       edge group, and low-transparent lockup latches clocked by the
       launching root sit only between rising-edge flops of different roots.
     - scan-sim on the final netlist, sign-off structure and shift-mode hold
       at every corner (release-1.1)
   * - P4
     - The record holds the main figures to 2%, and the new grid and latches
       move them further, so a plain ``make signoff`` would fail the record
       check.
     - minor
     - The release is built from a fresh clone with ``--record``, the record
       is committed, and the release bars run from the checkout that holds
       it.
     - release-1.1
   * - P5
     - A placed database lacks the clock buffers and about 10% of the cell
       area, the strongest local loads, so it understates the grid's load.
     - minor
     - Grid candidates are judged after the clock tree, at global route, and
       confirmed on the final database.
     - grid-01, release-1.1
   * - Q1
     - A slot gate that passes only the update edge leaves the bearing-start
       clears undone: the DC mean is cleared at a bearing's first sample and
       updated an edge later, the tracker phase is cleared at bin 0 of the
       pair-0 A pulse and updated eight edges after each B bin. Every bearing
       after the first would start from the last one's mean and phase.
     - serious
     - The enable of each gate is the OR of every condition that loads or
       clears its registers. The data path gates stay open for the whole
       sweep and its drain.
     - restarts, workload and ring_loads on RTL and final netlist
       (release-1.3), gates_restart of the clock gate testbench, gate audit
   * - Q2
     - A configuration copy gated on the load toggle never delivers the edge
       at which ``cmd_restart`` and ``cmd_bist_start`` fall, so sweep control
       stays idle after a restart and BIST starts again after every run.
     - serious
     - The configuration copy and its command strobes stay on the
       free-running clock.
     - restarts, bist and config on RTL and final netlist (release-1.3),
       gates_config and gates_bist_drain of the clock gate testbench
   * - Q3
     - Ring loads cannot wait for the gates to close: the restarts run
       writes a restart in mid-pulse, and the sweep stops one cycle after the
       copy. Delaying the load would change bins and counters against the
       model.
     - serious
     - A load, a restart and a BIST request act in the same cycle as before.
       Sweep control opens the gates that they affect and starts each unit's
       drain when the sweep ends.
     - ring_loads, restarts and bist on RTL and final netlist (release-1.3),
       gates_restart (two bearings after a restart with every gate closed)
       and gates_bist_drain (BIST requested 8 to 41 cycles after a sweep)
   * - Q4
     - A slot gate behind a unit gate costs a second gate delay (3.58 ns
       against the 3.5 ns insertion limit), and a gate on the root net
       clocks its registers a gate delay and a subtree after the ungated
       ones.
     - serious
     - One gate in every clock path, with the unit enable folded into each
       slot gate's enable. Every gate is fed from a trunk tap ahead of the
       balanced tree, and the clock tree script balances each gate's
       registers against the ungated ones.
     - clock-latency on the final layout and sign-off clocks (release-1.3),
       run record clocks-02
   * - T1
     - The plan added a capture mode (``test_mode`` 1, ``scan_en`` 0,
       40 ns) because the release notes called scan capture untimed. The
       kit's scan flop conditions only the setup check at D on its scan
       enable, OpenSTA ignores that condition under case analysis, and the
       hold check at D has none, so the shift mode already times every
       functional path with the domains joined.
     - minor
     - No capture mode. The specification's section Modes states that shift
       covers stuck-at capture at 25 MHz, and ``make capture-paths`` reports
       the worst shift-mode setup and hold path into a D pin between the core
       and each root that test mode joins, and checks that ``scan_en``
       reaches nothing but scan enables.
     - capture-paths on the final layout with sign-off's parasitics
       (release-1.3)
   * - T2
     - A capture mode could not have been given its period outside the
       locked limits, which time ``core_clk`` only in ``func`` and
       ``shift``.
     - minor
     - Moot after T1. A later mode that needs a period goes into the locked
       limits first.
     - none needed
   * - T3
     - A skew trim after the only shift-mode hold repair can break shift
       hold, which was repaired once on placement parasitics with +0.045 ns
       left, while one buffer step moves a branch by about 0.13 ns.
     - serious
     - The clock tree is balanced on global-route parasitics inside the
       clock tree stage, ahead of both hold repairs, and the routed ECO does
       not trim the tree. Sign-off times both modes at every corner.
     - run record clocks-03, sign-off slack (release-1.3)
   * - T4
     - A spare clock gate fed from a leaf net puts its flops about 0.5 ns
       behind the mean at the slow corner, and leaf nets already hold up to
       the fanout limit of 8.
     - serious
     - Every spare gate is fed from one trunk tap through a gate and tree of
       its own, balanced like a unit gate, with its enable tied low.
     - spare-audit and clock-latency on the final layout (release-1.3), run
       record clocks-03
   * - T5
     - A metal-only change that runs 150 um to a spare can break an antenna
       ratio or a hold margin, and a diode or delay cell placed to mend it
       would change the base layers.
     - serious
     - Each cluster holds two antenna diodes and a delay cell, and the
       integration notes say how a change mends antennas and hold with them
       or with a higher metal layer.
     - spare-audit (cluster contents) on the final layout (release-1.3)
   * - U1
     - ``sample_i`` loads only when a pop is due, so the Q net of its bit 13
       also feeds the register's own hold path and the ``SCD`` pin of the
       next flop in its chain. With every load on the XOR and ``adc_format``
       at 1, bit 13 toggles in each cycle without a pop, which ``equiv`` and
       ``rtl`` reject as a next-state difference. In shift mode the unwritten
       holding bit is X, so the chain bit after ``sample_i[13]`` turns X in
       the scan flush.
     - serious
     - Only the loads inside DC removal move to the XOR output, for I and for
       Q. DC removal also reads bit 13 through an inverter that the hold path
       shares, so a spare inverter after the XOR takes the inverted DC removal
       loads and the shared inverter stays on the register.
     - ``eco/eco_connect.py``, which sorts each load by the registers that it
       reaches, moves only those in DC removal and stops on any other shared
       load; ``equiv`` and ``rtl``; scan-sim on the changed netlist in
       signoff-eco (release-1.4: equiv 6 of 6, rtl 6 of 6, 4 chains flushed)
   * - U2
     - The qualified crossing names ``u_core.u_ring.holding_config``, and the
       new holding bit is a spare flop, so its path into the pending bit
       matches no ``[[crossing]]`` entry and the crossings check fails.
     - serious
     - The configuration of ``baguio_eco`` adds ``spare_2_1_ff_0`` to the
       holding register's qualified crossing, with the same reason.
     - the qualified crossing entry of ``baguio_eco`` and its ``crossings``
       check (release-1.4: 10 of 10)
   * - U3
     - The spare audit requires every spare input on a tie, every output
       open, each flop's clock on its cluster gate and no spare pin on a scan
       net, and it runs among the own checks of ``make signoff``, which must
       pass. Every cell that the change uses breaks one of these rules.
     - serious
     - On the changed chip the audit reads the used cells with the net of
       each pin (``eco/cells.tsv``, the table that the build checks against
       the query of ``eco/eco_connect.py``), judges those by their listed
       nets and every other spare by the rules of release 1.3.
     - spare-audit with ``SPARE_USED`` in the own checks of signoff-eco;
       spare-audit-used-bad (a listed pin moved to a register's output, a
       row naming a missing cell, a row naming a missing pin); release-1.4:
       48 clusters pass, 40 listed pins of 12 cells on their nets
   * - U4
     - ``[frozen]`` compares the shapes of every net on each held layer.
       Rerouting a net whose pins change destroys its whole wiring, so a
       tapped net with a Metal4 or Metal5 segment (a load select, a reset
       or a clock leaf) loses it, and a fallback onto Metal4 fails
       ``layer/Via3`` and ``layer/Metal4``.
     - serious
     - Every net that only gains a pin keeps its wires, and only the new
       branches are routed, on Metal1 to Metal3. A net that loses loads is
       rerouted whole only where its wire has nothing above Metal3 (the I
       channel's sample nets). Otherwise it is cut on one Metal3 segment and
       the moved loads keep their old wires, Metal4 and Metal5 included (the
       Q channel's). No net falls back to Metal4: the scripts stop on any new
       wire above Metal3.
     - ``frozen`` with Via3 to TopMetal2 held; ``eco/eco_branches.py``, which
       routes only the branch pins in a scratch copy with the old wires as
       fixed shapes and stops on a rerouted net with wires above Metal3;
       ``eco/eco_splice.py``, which joins the branches to the old wires at
       shared points and checks their spacing to every other net and that
       each changed net joins all its pins; release-1.4: ``frozen`` 16 of
       16, 0 changes from Via3 up, ``parasitics`` 3 of 3
   * - U5
     - make takes the RTL list from ``design.json``, and the Makefile sets
       the synthesis and outline settings, none of them locked. An edit for
       the ECO level would rebuild release 1.3 from the patched RTL, and
       ``[frozen]`` would still pass against that start.
     - serious
     - ``design.json`` is locked with ``rtl/``, ``constraints/`` and the
       flow's stage scripts, the ECO level has a design description of its
       own, and the rebuilt start is compared with a committed fingerprint
       of release 1.3's final database before the change begins.
     - ``lock`` with ``design.json`` locked; ``eco/design.json``;
       eco-start-check ahead of ``eco/eco_connect.py``; eco-start-check-bad
       (a cell moved by one site and a wire segment shifted by one track);
       release-1.4: the rebuilt start matched in all 18 items

Directed tests
--------------

The runs below were extended with directed cases. Each case is generated by
the model like the rest of its run, and its status reads compare every field.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Case
     - Run
     - Expected outcome
   * - A restart reaches the core 8 to 12 core cycles after the tag of an A
       pulse reaches the FIFO head, in the middle of the prefill, which lasts
       until about cycle 21.
     - restarts
     - The sweep stops before sample 0. The waiting trigger starts pair 0 of a
       new bearing, ``sweeps`` counts it twice, and the bearing that follows
       matches the model.
   * - ``adc_clk`` runs at 60 ns through a bearing of two pairs, so every sweep
       waits for samples. The tags are 87 samples apart, an odd number, so they
       meet every FIFO address modulo 4.
     - adc_slow
     - Every trigger starts its sweep, ``fifo_error`` is set, and the last B
       pulse sends exactly N words. Their values are not defined after a FIFO
       fault, and the stream may pause between them.
   * - ``adc_clk`` at 10 ns fills the FIFO in an A pulse and stops for 2 us
       while the sweep drains it. A trigger marks sample 2 after the stop,
       which the write side stores once it sees the drained read pointer.
       Four attempts stop one sample apart.
     - adc_fast
     - Each trigger aborts its sweep, and ``fifo_error`` is set.
   * - ``ring_load`` stays high for a second ``ring_clk`` edge right after both
       resets in scan test.
     - test_mode
     - The second edge is a read. It returns the written configuration and a
       status word of 0.
   * - The display monitor counts the ``dsp_clk`` periods with ``dsp_valid``
       low before bin 0 of each bearing.
     - every run
     - At least 8 periods. Each run prints the exact count.

The bist run also prints the times at which the first memory BIST of the run
starts and ends (``FIGURE bist_start_ns`` and ``FIGURE bist_end_ns``), so that
you can set the window of a BIST power run from them. The testbench counts
them in core cycles from the load edge of the ``bist_start`` write. The
macros are under test from the 40th core edge after it, because sweep control
first drains the datapath, and for the 20,491 cycles that the interface gives.

Mutants
-------

The mutant check of the sign-off run left six survivors of its draw. The table
gives the test that now catches each, or the reason why no input at the pins
can show it. The clock gating of release 1.2 changed the draw, and its
sign-off run left four survivors: ADC ``wr_en`` and the display gap counter
below, and the two last rows of the table.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Mutant
     - Effect
     - Test
   * - ``adc_fifo``, bit 0 of the next ``wr_gray`` stuck at 0
     - The read side sees the write pointer one word ahead after every fourth
       write. When it has caught up, it reads a word before the word is
       written, so a tag is seen 16 samples late. At 40 MS/s the write always
       lands first, so only an ADC slower than one sample per three core
       cycles shows it.
     - adc_slow (60 ns bearing), caught
   * - ``adc_fifo``, ``wr_en && !full`` stuck at 1 for ``wr_gray``
     - A write into a full FIFO is dropped, but the Gray pointer advances. A
       read side that has drained the FIFO reads a stale word and then misses
       the next word written.
     - adc_fast (stop after a full FIFO), caught
   * - ``sweep_ctrl``, ``fifo_pop`` stuck at 1 in ``sample_valid``
     - A slot whose FIFO is empty passes a sample that was not read, so the
       correlator makes extra bins.
     - adc_slow (60 ns bearing, 187 words instead of 16), caught
   * - ``adc_capture``, ``wr_en`` stuck at 1
     - The FIFO takes one more word, in the first ``adc_clk`` cycle after a
       core reset. The trigger is not armed for eight ``adc_clk`` periods, so
       that word carries no tag, and sweep control drains untagged words
       outside a sweep. It never reaches a sweep or a counter, and no input
       can show it.
     - resets_core (a trigger at the first accepted time after each core
       reset) tried it, survivor
   * - ``display_port``, bit 1 of the next ``gap_count`` inverted
     - The counter reaches 8 after 6 idle periods instead of 8. Bin 0 of a
       bearing comes only after the whole A sweep of at least 16 + ``TAPS`` - 1
       samples, read at one per three core cycles, which is over 100
       ``dsp_clk`` periods after the last word of the bearing before. The
       counter has then long reached 8, so no input can show the change.
     - the gap measurement in every run tried it (shortest gap 670 periods),
       survivor
   * - ``ring_cdc``, ``request_seen != acknowledge`` stuck at 1
     - The ring copies the held status word at every ``ring_clk`` edge, not
       only after the request has passed its synchronizer. The held word
       changes only when the core sends it, and follows the status word while
       the core end is in reset, so the ring never shows a word that the core
       did not send. It shows each word up to three ``ring_clk`` periods
       earlier, which the interface allows, because it bounds the time to the
       ring only from above. The qualified crossing that the change removes
       is judged by the crossing check of the sign-off run, and a zero-delay
       simulation cannot show a torn word.
     - test_mode (a status read one cycle after the resets) tried it,
       survivor
   * - ``history_bank``, ``read_pending`` never reset
     - After a core reset the three read-follow stages may hold ones. The
       history gate is closed from the reset to the first sweep, so they
       shift out in its first three open edges, about 190 core cycles before
       bin 0 reaches the history. The stray read flags pass the tracker and
       the integrator, but the tracker phase is cleared at bin 0 of the pair-0
       A pulse, the integrator numbers bins from ``read_first``, and nothing
       reaches the display outside the last pair, so no input can show it.
     - resets_core and restarts (a sweep right after each core reset) tried
       it, survivor
   * - ``adc_fifo``, the clock of word 15's gate inverted
     - The word is written at the falling edge of ``adc_clk`` inside the
       write cycle instead of at the next rising edge. ``wr_data`` changes
       only at rising edges, so the word takes the same value half a period
       earlier, and the read side reads it only after the Gray pointer has
       passed two synchronizer stages, so no input can show it.
     - adc_fast and adc_slow (the FIFO passes through word 15 in every
       bearing) tried it, survivor
