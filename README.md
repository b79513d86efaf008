# Baguio-PC

Baguio-PC is a Golay pulse-pair compressor with Doppler phase correction for a
solid-state marine radar, built as a full chip on IHP SG13G2. It takes 14-bit
I/Q samples at 40 MS/s from the receiver ADC, correlates each pulse with the A
or B code of a 64-chip complementary Golay pair, rotates the stored A result
by a tracked Doppler phase, adds it to the B result, integrates the magnitudes
of up to four pairs per bearing in SRAM, and streams one 16-bit word per range
bin to the display processor. The core runs at 120 MHz with eight 512x32 SRAMs
and 71 pads on a 2.3935 mm square die.

## Status

Release 1.5 mends the reset crossings
between the register ring and the core as a metal-only change on release
1.4's final database: a ring reset alone could repeat the last command
(`restart` or `bist_start`) or tear the core's copy of the configuration,
and either reset just before a ring load edge could leave the holding
register with part of a write. The configuration toggle pair is now cleared
by the core reset alone, and the ring's frame, control and accept logic take
either reset at the first `ring_clk` edge after the pin falls (specification,
sections Resets and Reset crossing change; interface, section Resets).
`ring_sdo` passes a gate with the status crossing's ring reset synchronizer,
taken ahead of its scan bypass, so that the pad reads 0 from a ring reset's
assertion although the frame clears only at that edge. Eight spare cells are
rewired and eight pins move between nets, with new wires on Metal1 to Metal3
and Via1 and Via2 only. The change is a script on the rebuilt release 1.4
database (`eco2/`, `mk/eco2.mk`), judged by its own sign-off level,
`baguio_eco2` (`signoff/baguio_eco2.toml`, the same locked limits, with a
`[frozen]` table that holds Via3 and every layer above). Release 1.4's
patches and scripts build the database that the change starts from, so they
stay in the build and in CI.

Release 1.5 is signed off and is the chip that is handed off: `signoff`
ends in SIGNOFF PASS at all three levels, with the release bars, and every
own check, the scan flush, the four-state simulation and the ADC format
testbench pass on its netlist. The interface, specification and integration
notes describe it; the integration notes, section Limitations and open
items, say how release 1.4 differs at its reset pins. The first chip of
release 1.5 (run release-1.5) was not handed off: the four-state simulation
found `ring_sdo` unknown from the resets' assertion until the first
`ring_clk` edge, and a first gate, through the synchronizer's scan bypass,
failed shift-mode output timing (-8.623 ns, `ring_rst_n` to `ring_sdo`);
run record reset-crossing-02 gives the gate that replaced it.

Run release-1.5b (`runs/release-1.5b.rst`) built every level from a fresh
clone of commit 283786f with an empty build folder, at 8 threads, moved to
commit a856c05 (the level's extra testbench; no build input changed) before
any release 1.5 step ran: `make signoff SIGNOFF_FLAGS=--record` rebuilt
release 1.3 (`SIGNOFF PASS baguio: 29 passed`), matched both start
fingerprints (release 1.3 and release 1.4, 18 of 18 items each), and signed
off release 1.4 (`SIGNOFF PASS baguio_eco: 30 passed`), each with every own check, the scan
flush, the four-state simulation and the views passing. `make signoff-eco2
SIGNOFF_FLAGS=--record` ran from the same clone beside it: `SIGNOFF PASS
baguio_eco2: 30 passed; not applicable: rebuilt, levels, faults, record`,
and its BIST and idle power runs, all 9 own checks, the scan flush, the
four-state simulation (`ring_sdo` known from 20 ns), the ADC format
testbench on the changed netlist (5 of 5) and the views passed. `make
signoff` was stopped when it reached the level a second time, so the run is
two commands from one clone. The release bars (`signoff run ... --release`
at each level, from the checkout that holds the record, commit 8e42855) end in `SIGNOFF PASS baguio: 30 passed`, `SIGNOFF PASS
baguio_eco: 31 passed` and `SIGNOFF PASS baguio_eco2: 31 passed`, the lock
and the record included.

![Release 1.5](doc/figures/baguio_eco2_routed.png)

The picture shows release 1.5's changed chip of run release-1.5b before fill,
with the three clusters whose cells the change uses marked in red:
`spare_2_0` (status synchronizer), `spare_1_1` (accept register) and
`spare_0_0` (`ring_sdo` gate), all in the south-west quarter of the core.

| Release 1.5 target (run release-1.5b, commit a856c05) | Limit | Measured | Check |
|---|---|---|---|
| Chip power, last B pulse / BIST / idle | release 1.4 (82.96 / 42.10 / 18.68 mW) within 0.2 mW | 82.960 / 42.103 / 18.681 mW | signoff power |
| Setup / hold slack, each mode and corner | 0 ns | func slow +0.180 ns, hold +0.053 ns (fast), as in release 1.4; shift slow +3.943 ns (release 1.4 +3.973, the new ring leaf loads) | signoff slack |
| Core clock skew over functional sinks, slow / typ / fast; insertion | 0.45 ns; 3.5 ns | 0.362 / 0.296 / 0.258 ns; 2.649 ns, as in release 1.4 | clock-latency |
| Own checks on the changed chip | pass | all 9 pass (spare audit with the cells of both changes, 20 cells in 6 clusters); current density 62.3% of the 125 C limit, IR 0.544 / 0.587% at 1.25 times | own-checks |
| Scan flush (chains unchanged) / four-state simulation of the changed netlist | pass | 4 chains shift their length / no control output unknown (`ring_sdo` known from 20 ns) | scan-sim, xcheck |
| Masks that change | Metal1 to Metal3, Via1, Via2 | 0 changes on Via3 to TopMetal2; cells added, removed, resized, moved 0; 48 nets changed by the change (28 for the function, 20 neighbours taken over by the branch router) | signoff frozen; the change's net report `reports/eco_nets.tsv` |
| Equivalence with the patched RTL's synthesis, RTL, crossings | pass | pass, the new synchronizers under the reset scheme | signoff equiv, rtl, crossings |
| DRC with density, LVS, routing, antennas, parasitics | clean, complete | clean | signoff drc, lvs, routing, antenna, parasitics |
| Reset testbench on the patched RTL / on release 1.4's RTL / without the `ring_sdo` gate | all pass / all fail / fails | 5 of 5 pass / 4 of 4 crossing cases fail, each for its own fault / `ring_sdo_reset` fails, 100 of 100 points | eco2-bench, eco2-bench-bad, eco2-sdo-bad |
| Locked testbench on the patched RTL and the changed netlist; ADC format testbench on the changed netlist | all pass | 11 of 11, BIST on all 8 macros included; 5 of 5 | signoff bench, gatesim, eco-bench-netlist |
| Mutants / coverage on the patched RTL | 85% / 70%, 90% | 90.0% / 90.0% by the locked testbench alone (95.0% control with the extra testbenches; the new survivor, the gate input stuck at 1, is caught by `ring_sdo_reset`); 99.767% / 99.694% | signoff mutants, coverage |

Release 1.4 adds `adc_format` (frame
bit 41: 0 two's complement, the reset value; 1 offset binary, for which the
core inverts bit 13 of each I and Q sample ahead of DC removal) as a
metal-only change on release 1.3's final database: 12 spare cells rewired,
new wires on Metal1 to Metal3 with Via1 and Via2 only, every cell, filler and
wire above Metal3 where it was. The change is a script on the rebuilt
release 1.3 database (`eco/`, `mk/eco.mk`), judged by a sign-off level of
its own, `baguio_eco` (`signoff/baguio_eco.toml`, the same locked limits,
with a `[frozen]` table that holds Via3 and every layer above).

From a fresh clone of commit 0df4613 with an empty build folder, `make
signoff SIGNOFF_FLAGS=--record` (run release-1.4, 2 h 38 min at 8 threads)
rebuilt release 1.3, signed it off (`SIGNOFF PASS baguio: 29 passed`),
compared its final database with the committed fingerprint of release 1.3
(all 18 items match), made the change, and signed off the changed chip:
`SIGNOFF PASS baguio_eco: 30 passed`, with `[frozen]` finding 0 changes to
ports, pins, pin order, outline, placement, base layers, clock tree (the
three new flops excepted) and every layer from Via3 up. Every own check, the
scan flush and the four-state simulation passed on both chips, and the ADC
format testbench passed all five cases on the changed netlist.
The release bars (`make signoff-release`, runs of their own on the same
build, from the checkout that holds the record, commit a02c07c) end in
`SIGNOFF PASS baguio: 30 passed` and `SIGNOFF PASS baguio_eco: 31 passed`,
the lock and the record included.
A plain `make signoff` from a second fresh clone of 0df4613, run at the same
time, compared the record and passed at both levels (`SIGNOFF PASS baguio:
30 passed`, `SIGNOFF PASS baguio_eco: 31 passed`, every own check passed).
`runs/signoff.csv` holds the figures of both levels from run release-1.4,
and `runs/release-1.4.rst` is its record.

![Changed chip](doc/figures/baguio_eco_routed.png)

The picture shows the changed chip of run release-1.4 before fill, with the
five clusters whose cells the change uses marked in red.

| Release 1.4 target (run release-1.4, commit 0df4613) | Limit | Measured | Check |
|---|---|---|---|
| Chip power, last B pulse / BIST / idle | release 1.3 (82.94 / 42.08 / 18.66 mW) within 0.2 mW | 82.96 / 42.10 / 18.68 mW | signoff power, power report |
| Setup / hold slack, each mode and corner | 0 ns; a loss over 50 ps explained | unchanged within 1 ps at every mode and corner (func slow +0.180, hold +0.053 ns) | signoff slack, `make eco-slack` |
| Core clock skew over functional sinks, slow / typ / fast; insertion | 0.45 ns; 3.5 ns | 0.362 / 0.296 / 0.258 ns (own check, every spare flop included), 0.345 / 0.282 / 0.246 ns by sign-off's arrivals; insertion 2.65 / 1.76 / 1.24 ns | clock-latency, signoff timing |
| Own checks on the changed chip | pass | all 9 pass (spare audit with the used-cell table, gate-slack with the SPEF name check, 173 ring to core endpoints bounded); current density 62.3% of the 125 C limit, IR 0.544 / 0.587% at 1.25 times | own-checks |
| Scan flush (chains unchanged) / four-state simulation of the changed netlist | pass | 4 chains shift their length / no control output unknown | scan-sim, xcheck |
| ADC capture / display port registers | 0.75 / 0.5 ns | 0.297 / 0.034 ns slow | signoff clocks |
| Masks that change | Metal1 to Metal3, Via1, Via2 | 0 changes on Via3 to TopMetal2; cells added, removed, resized, moved 0; 56 nets rerouted | signoff frozen |
| Equivalence with the patched RTL's synthesis, RTL, crossings | pass | pass (the holding flop in the holding register's qualified crossing) | signoff equiv, rtl, crossings |
| DRC with density, LVS, routing, antennas, parasitics | clean, complete | clean; every loaded net extracted | signoff drc, lvs, routing, antenna, parasitics |
| ADC format testbench on the patched RTL / changed netlist | all pass, failing on release 1.3 | 5 of 5 / 5 of 5; every case fails on the frozen RTL and on release 1.3's netlist | eco-bench, eco-bench-netlist |
| Locked testbench on the patched RTL and the changed netlist | all pass | 11 of 11, 4 starts each on the netlist, BIST on all 8 macros included | signoff bench, gatesim |
| Mutants / coverage on the patched RTL | release 1.3's 90% / 95%, 99.76% / 99.69% | 90.0% / 95.0%, 99.765% / 99.692% | signoff mutants, coverage |
| Idle core power; average chip power at a 250 us / 1 ms interval | - | 9.11 mW; 32.35 / 22.10 mW (release 1.3: 9.09; 32.33 / 22.08) | power report |

The power report (`doc/power.rst`) and the pinout (`doc/pinout.rst`) are
those of run release-1.4's changed chip; its pads are release 1.3's. They
were not regenerated for release 1.5, whose pads are the same and whose
window powers are release 1.4's within 5 uW. The
rest of this section describes release 1.3, the database that the change
starts from; run release-1.4 rebuilt it with the same figures.

![Routed chip](doc/figures/baguio_routed.png)

The picture shows the routed chip of run release-1.3 before fill: the pad
ring with the supply pads strapped to the core ring, the range history
macros (north-east) and integration macros (south-east) around their 110 um
channels, the correlator in the west, the TopMetal power grid, and the 48
spare clusters, marked in red.

Release 1.3 was signed off on its own before the change:
the whole `signoff run` ends in
`SIGNOFF PASS` (29 checks passed, the lock included; the
record was written by that run), and every own check, the scan flush and the
four-state simulation of the final netlist pass. It was built from a fresh
clone of commit e6c2007 with an empty build folder, by `make signoff
SIGNOFF_FLAGS=--record` in one command (1 h 42 min at 8 threads), and
`runs/signoff.csv` holds its recorded figures. The release bars (`make signoff-release`, a run of
their own on the same build, from the checkout that holds the record, commit
111604e) also end in `SIGNOFF PASS`, with 30 checks passed, the lock and the
record included. A plain `make signoff` from a fresh clone of 111604e then
passed as well: `SIGNOFF PASS` with 30 checks, the record compared (21 of
21), and every own check passed (1 h 42 min). The testbench
(`tb/baguio_tb.sv` and `tests/cases/`) is locked and passes unchanged on the
RTL and on the final netlist.

Release 1.3 prepares the chip for a metal-only change: 48 clusters of spare
cells, fixed before placement, tied, and clocked through closed gates from a
trunk tap of their own (specification, section Spare cells; integration
notes, section Metal-only changes). The clock tree is now balanced on
global-route parasitics, which brought the core clock skew back from 0.552 ns
to 0.362 ns at the slow corner (run record clocks-03). All figures
below come from run release-1.3 (commit e6c2007); the commits after it
leave release 1.3's database as it was (run release-1.4 rebuilt it with the
same figures), and change the chip only by the metal-only change above.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Chip power, last B pulse / BIST / idle | release 1.2 (82.28 / 41.74 / 18.61 mW) plus 0.5 mW | 82.94 / 42.08 / 18.66 mW; the B pulse is 0.16 mW over its limit (see Open) | signoff power |
| Idle core power (VDD, without pads and macros) | 9.53 mW (release 1.2: 9.03 mW, plus 0.5) | 9.09 mW | power report |
| Average chip power, one sweep per pulse repetition interval of 250 us / 1 ms | - | 32.33 / 22.08 mW (release 1.2: 32.15 / 21.99 mW) | power report |
| Throughput over a full bearing | 40.0 MS/s | 40.0 MS/s | signoff bench |
| Testbench runs on RTL and on the final netlist | all pass | 11 of 11, 4 starts each on the netlist, BIST on all 8 macros included | signoff bench, gatesim |
| Mutants caught, all / control (locked testbench alone) | 85% / 70% | 90.0% (27 of 30) / 95.0% (19 of 20) | signoff mutants |
| RTL line and branch coverage | 90% | 99.76% and 99.69% | signoff coverage |
| Die area | 5.722 to 5.736 mm2 | 5.729 mm2 (2,393.5 um square) | signoff goals |
| Core utilization | 52% at freeze | 53.0% (release 1.2: 52.4%), frozen outline held | utilization |
| Setup slack, func, slow / typ / fast | 0 ns | +0.180 / +3.421 / +5.145 ns | signoff slack |
| Setup slack, shift, slow | 0 ns | +3.974 ns | signoff slack |
| Hold slack, func and shift, worst corner (fast) | 0 ns | +0.053 ns | signoff slack |
| Display output hold, slow / typ / fast | 0 ns | +1.607 / +0.806 / +0.410 ns | signoff slack |
| Display output setup, slow / typ / fast | 0 ns | +5.065 / +6.532 / +7.307 ns | signoff slack |
| Core clock insertion delay from the pad | 3.5 ns | 2.65 ns slow, 1.76 typ, 1.24 fast | clock-latency |
| Core clock skew, every functional sink, gated, ungated and spare | 0.45 ns (release goal), 0.6 ns (limit) | 0.36 ns slow, 0.30 typ, 0.26 fast (own check, spare flops included); 0.345, 0.282, 0.246 ns by sign-off's arrivals in mode func, without the spare flops | clock-latency, signoff timing |
| ADC capture registers off the mean arrival | 0.75 ns | 0.297 ns slow, 0.177 typ, 0.108 fast | signoff clocks |
| Display port registers off the core clock mean | 0.5 ns | 0.034 ns slow, 0.030 typ, 0.033 fast | signoff clocks |
| Clock pin slew at typical | 150 ps | 51 ps | signoff clocks |
| Electrical (slew, capacitance, fanout) | kit and SDC limits | no pin over, both modes, every corner | signoff electrical |
| Static IR drop at 1.25 x peak, VDD / VSS | 2% | 0.544% / 0.587% | ir-restate |
| Supply current density at 1.25 x, every power wire and via, B pulse and BIST | 70% of the DC limit at 125 C | 62.3% of the 125 C limit worst (VSS Metal1, B pulse; 45.9% in release 1.2), 50.7% in BIST | em-check |
| TopMetal2 spacing beside wide lines | 5 um | 5.00 um closest | tm2-spacing |
| Routing, LVS, antennas, DRC with density | clean | clean; no signal on TopMetal1 or TopMetal2 | signoff routing, lvs, antenna, drc |
| Clock crossings | every path between clocks bounded | 5, 64, 53, 172 and 1 endpoints, each under set_max_delay; none from ring_clk to adc_clk | clock-pairs, signoff crossings |
| Scan chains | 4, flushed on the final netlist | 1,482 flops each, with 2, 1, 1 and 0 lockup latches, all pass | scan-sim |
| Scan capture at 25 MHz, shift mode, worst path into a D pin across the joined roots | 0 ns | +35.184 ns setup (ADC to core, slow), +0.124 ns hold (core to ring, fast) | capture-paths |
| Unknown outputs after reset, every gate closed | none | none on RTL and final netlist | xcheck |
| Registers behind a closed gate | no change | none in the 11 locked runs | gate-audit |
| Clock gate enables, setup / hold, worst corner | 0 ns | +4.357 ns (slow) / +0.422 ns (fast), 26 enables, one session per corner | gate-slack |
| Spare clusters | placed, fixed, tied, outputs open, clocked from the trunk tap, out of the chains | 48 clusters pass; 15,938 um2, 1.79% of the standard-cell area; every row point outside the macro groups within 151.4 um | spare-audit |

The power report judges the targets of release 1.2 against release 1.1. The
release 1.3 limits in the table, release 1.2's figures plus 0.5 mW, are
compared here and in run record release-1.3, not by a script.

Two skew figures are reported. The own check (`scripts/clock_latency.tcl`)
measures every clock pin that `core_clk` reaches in mode `func`: the
ungated registers, the registers behind every clock gate, the 96 spare flops
and the eight SRAM clock pins. The spare gates' enables are tied low, and the
timer carries a tie cell's constant through a gate, so the check takes them
off their ties in its own session; sign-off's arrivals have no spare flop.
The ADC and ring registers, which reach `core_clk` only in shift mode, and
the scan lockup latches are not sinks of either. Sign-off's
`clock_skew_ns`, which no limit judges, is the widest spread of any clock in
any mode and corner over every clock pin. On release 1.3 it is 1.362 ns, in
shift mode at the slow corner, between the correlator's
`gen_tap[9].partial_i[5]` (2.152 ns, a functional sink, the earliest) and the
gate pin of `scan_lockup_0_0` (3.514 ns), the ADC domain's lockup latch,
which sits behind the root buffers of the ungated ADC registers (1.573 ns on
release 1.2, between the same latch and the display port's
`read_pointer[1]`).

Scan capture is timed by the shift mode. The kit's scan flop conditions only
the setup check at D on its scan enable, which OpenSTA ignores under case
analysis, the hold check at D has no condition, and `scan_en` reaches only
the scan flops' `SCE` pins. With `test_mode` at 1 every domain runs on
`core_clk` at 40 ns with every gate open, so the shift mode times every
functional path of the capture cycle, and stuck-at capture at 25 MHz is
covered. `make capture-paths` shows the paths:

```
capture_paths: slow_1p08V_125C scan_en reaches 5928 scan flop SCE pins and no other pin
capture_paths: slow_1p08V_125C setup adc to core slack 35.184 ns, u_core.u_adc_fifo.gen_word[7].data[28]/Q -> u_core.u_adc_fifo.rd_binary[1]/D
capture_paths: slow_1p08V_125C setup ring to core slack 38.238 ns, u_core.u_ring.holding_config[8]/Q -> u_core.u_ring_cdc.config_pending[8]/D
capture_paths: fast_1p32V_m40C hold adc to core slack 0.365 ns, u_core.u_adc_fifo.wr_gray[0]/Q -> u_core.u_adc_fifo.gen_pointer_sync[0].u_wr_gray_sync.sync_stage0/D
capture_paths: fast_1p32V_m40C hold core to ring slack 0.124 ns, u_core.u_ring_cdc.status_held[58]/Q -> u_core.u_ring_cdc.status_copy[58]/D
```

At-speed capture is not planned, and no test patterns are generated, because
no pattern generator is installed on the build machine.

The current-density target is judged against the kit's 105 C table restated
at 125 C by Black's equation (n = 2, Ea = 0.9 eV), a factor of 0.500, as the
specification's section Power derives. Sign-off itself does not judge
current density; `scripts/em_check.py` does, and it fails on the release-1.0
currents (86.3% of the 125 C limit).

Closed: the specification, interface and review table; the bit-exact model;
the RTL (frozen, with the clock gating of release 1.2); the locked testbench,
a second testbench for the clock gates with its failing case, and the gate
audit; the constraints of both modes, with every path between clocks bounded
and scan capture timed by the shift mode; the flow from RTL to a filled,
sealed GDS on the frozen 2,393.5 um outline, with spare clusters, a gated
clock tree fed from trunk taps and balanced on global routes, supply pad
straps, lockup latches, a scripted routed ECO and per-corner timing that
matches sign-off; the whole sign-off; the power report, pinout, integration
notes with the metal-only change procedure, and hand-off views; release
1.4's metal-only change, with its patches, testbench, start fingerprint,
change scripts, sign-off level and views; release 1.5's reset crossing
change, with its patch, testbench and its failing cases on release 1.4 and
without the `ring_sdo` gate, start fingerprint, change scripts, sign-off
level and views.

Open: these are written down and not closed.

- A status read whose load edge falls within a few hundred picoseconds of
  the assertion of `core_rst_n` can show a mix of the status before the
  reset and zeros. The frame takes its status field from the ring's status
  copy, which the core reset clears at once, so that the status crossing's
  ring end still clears with `ring_clk` stopped. Release 1.5 does not mend
  this, and no test covers it.
- The core's held status word has no reset and can be loaded torn when a
  reset's assertion meets a send. Every reset holds the request toggle and
  sets the resend flag, so the word is loaded again, whole, at the edge that
  sends it; this rests on that argument and is not tested. The ADC FIFO
  words and the SRAM contents, which no reset clears either, were read
  against the rule of release 1.5 (run record reset-crossing-02): a word
  written while a reset asserts is written again before it is read. That is
  an argument; no test covers it.
- A write at the first `ring_clk` edge after `core_rst_n` falls, or at the
  first edge after `ring_clk` restarts when it was stopped through a whole
  core reset, enters the holding register but never reaches the core, and
  `refused` stays 0 (`loaded` reads 0). Refusing it would need an
  asynchronous path at that edge, which is what release 1.5 removes. With
  `ring_clk` stopped, a ring reset clears the frame only at the first edge
  after the clock restarts; `ring_sdo` is held low by a gate meanwhile. Both
  are stated in the interface. How soon `ring_sdo` falls after `ring_rst_n`
  is not timed (the timer does not follow a clear to its flop's output); the
  reset testbench and the four-state simulation show it without delays.
- The reset testbench models the arrival differences with assumed delays
  (40, 20 and 100 ps), not with delays extracted from the layout. The clears
  that now follow a `ring_clk` edge, and the second stage of the ring's reset
  synchronizer and the accept register, which sample a reset that falls at
  any time, are not timing paths that sign-off checks; they have a ring
  period of at least 100 ns to settle, which was not measured.
- The branch router of the scratch copy moves neighbours where it meets seam
  faults of the fixed old wires. In release 1.4, 12 neighbours were taken
  over on Metal1 to Metal3 (56 nets rerouted against the 34 that the change
  needs, `net14851` kept as it was above Metal3); in release 1.5, 20 neighbours
  were taken over (48 nets changed against the 28 that the change needs).
- `[frozen]` names only the new flops, and in release 1.5 the emptied spare
  clock gate, under `except`: the tool fails on a name that matches no
  change, and no kept item lists the other used cells.
- CI runs each change level's lock, design and bench and the testbenches of
  both changes, but not the levels' coverage and mutants (about 6 minutes
  each), which only `make signoff` runs.

- Chip power in the last B pulse is 82.94 mW in release 1.3, 82.96 mW in
  release 1.4 and 82.96 mW in release 1.5, over release 1.2's
  82.28 mW plus 0.5 mW; a change in the metal cannot move it. The spare cells and their closed feed draw 0.03 mW;
  the rest is the gated clock trees of the data path, which drew 0.59 mW more
  than in release 1.2 in the development build's breakdown (36 more tree
  buffers below the gates, mostly in the correlator and history trees),
  because the 48 fixed clusters moved the placement. The BIST and idle
  windows and the idle core power are within their limits.
- The spare clusters stay clear of the macro channels, so the history and
  integration channels are up to 357.5 um (Euclidean) from the nearest
  cluster; elsewhere every row point is within 151.4 um. The spare area is
  1.79% of the standard-cell area against about 1.5% planned.
- The routed ECO repairs hold only in mode `func`. Shift-mode hold is
  repaired once, on placement parasitics after the balancing on global
  routes, and the ECO does not trim the clock tree; sign-off times both
  modes at every corner (+0.053 ns worst, fast).
- Sign-off's unjudged `clock_skew_ns` is 1.362 ns, set by a lockup latch in
  shift mode; it is not within 0.6 ns, and no functional sink sets it.
- In sign-off's timing the spare flops have no clock, because their gates'
  enables are tied low; their arrival is measured only by the own check.
- The 125 C current limit is the project's restatement of the kit's 105 C
  table, since the kit gives none for SG13G2 at 125 C. Its assumptions are in
  the specification's section Power.
- No test patterns are delivered, and capture is timed only at the 25 MHz
  shift rate, because no pattern generator is installed on the build machine.
- Four mutants of sign-off's draw survive the locked testbench (ADC `wr_en`,
  the display gap counter, the history `read_pending` reset, and the clock
  of FIFO word 15's gate); the review table gives each argument. At release
  1.5's level the locked testbench also misses the `ring_sdo` gate's input
  stuck at 1, which no locked case can see; the level's extra testbench
  `ring_sdo_reset` catches it, but only the locked testbench binds at a
  release (90.0% of the control draw, limit 70%).
- The kit's I/O documentation gives no current rating for the supply pads,
  so the pad currents in the power report are compared with none.
- The clock gate testbench's window checks use the ring-to-core lag measured
  on the RTL (271 ns).

## Tools

The project needs, on the PATH: Yosys (with `read_slang`), OpenROAD (with its
Python), Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, rsync, and
the machine's sign-off command `signoff`, which judges the design from
`signoff/baguio.toml`, `signoff/baguio_eco.toml` and `signoff/baguio_eco2.toml` and the locked limits in
`signoff/baguio.limits.toml`. The IHP SG13G2 kit is read from
`$PDK_ROOT/ihp-sg13g2` and the platform files from
`$FLOW_HOME/platforms/ihp-sg13g2`. Only `SIGNOFF PASS` from `signoff` counts as
signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: sources sign-off (lock, design, bench, coverage, mutants), the flow through placement, the placement and pinout check and its failing case, `signoff --early`, the floorplan check and its failing case, the scan flush and the four-state simulation, the gate audit, the clock gate testbench and the clock pair check on the placed chip, each with its failing case; for release 1.4 the patched sources and their failing case, the model's cases regenerated byte for byte, the ADC format testbench on the patched RTL and its failing case on the frozen RTL, and `baguio_eco`'s lock, design and bench; for release 1.5 the patched sources, the reset testbench on skewed copies of the patched crossing and its failing case on release 1.4's RTL (with the skew script's own failing case), and `baguio_eco2`'s lock, design and bench |
| `make` | The flow to the routed GDS with seal ring and fill |
| `make synth`, `floorplan`, `scan`, `pdn`, `global_place`, `stitch`, `place`, `cts`, `global_route`, `route`, `eco`, `final`, `gds` | One stage and the stages before it |
| `make signoff` | From a clean checkout: release 1.3 to GDS, its whole `signoff run`, the BIST and idle power runs, the own checks, the scan flush and four-state simulation of the final netlist, and the views; meanwhile the release 1.4 and 1.5 chips are built (`make eco-chip`, `make eco2-chip`), and then `make signoff-eco` and `make signoff-eco2` run. It fails unless every level passes and every step passes. `SIGNOFF_FLAGS=--record` writes the figures of every level to `runs/signoff.csv`. The tool takes `--record` and `--release` only in separate runs |
| `make signoff-release` | The release bars of every level, sign-off runs of their own on the build that `make signoff` left, from the checkout that holds the committed `runs/signoff.csv` |
| `make eco-chip` | Release 1.4 on the rebuilt release 1.3 database in `build/baguio_eco/`: the start compared with `eco/release-1.3.fingerprint` (`eco-start-check`), the spare cells wired (`eco/eco_connect.py`, which must find the cells of `eco/cells.tsv`), the branches routed in a scratch copy (`eco/eco_branches.py`) and added (`eco/eco_splice.py`), the final stage, the GDS with release 1.3's fill (`eco/eco_fill.py`), and the synthesis of the patched RTL |
| `make signoff-eco` | `signoff run signoff/baguio_eco.toml`, its BIST and idle power runs, the own checks on the changed chip (the spare audit with `eco/cells.tsv`), the scan flush and four-state simulation of its netlist, the ADC format testbench on its netlist (`eco-bench-netlist`), and its views in `build/views_eco/` |
| `make eco-sources`, `eco-bench`, `eco-bench-netlist`, `eco-verify`, `eco-slack` | The patched RTL and model in `build/eco/src/`; the ADC format testbench on the patched RTL and on the changed netlist (each with a failing case on release 1.3); `baguio_eco`'s lock, design and bench; the worst slack of both levels at each mode and corner |
| `make eco2-chip` | Release 1.5 on the rebuilt release 1.4 database in `build/baguio_eco2/`: the start compared with `eco2/release-1.4.fingerprint`, the spare cells wired and the reset pins moved (`eco2/eco_connect.py`, which must find the cells of `eco2/cells.tsv`), the branches routed on a copy without dangling nets (`eco2/eco_dangling.py`, `eco/eco_branches.py`) and added (`eco/eco_splice.py`), the notches beside old via pads filled (`eco2/eco_notch.py`), the final stage, the GDS with release 1.4's fill, and the synthesis of the patched RTL |
| `make signoff-eco2` | `signoff run signoff/baguio_eco2.toml`, its BIST and idle power runs, the own checks on the changed chip (the spare audit with the cells of both changes), the scan flush and four-state simulation of its netlist, the ADC format testbench on its netlist, and its views in `build/views_eco2/` |
| `make eco2-sources`, `eco2-bench`, `eco2-bench-bad`, `eco2-sdo-bad`, `eco2-verify`, `eco2-slack`, `eco2-picture` | The patched RTL in `build/eco2/src/`; the five cases of the reset testbench on skewed copies of the patched crossing, the four crossing cases failing on release 1.4's RTL, and `ring_sdo_reset` failing on the patched RTL without the `ring_sdo` gate; `baguio_eco2`'s lock, design and bench; the worst slack of release 1.4 and 1.5 at each mode and corner; the picture of the changed chip |
| `make views` | Hand-off views in `build/views/`: GDS with seal ring and fill, LEF abstract, Liberty and SPEF for each corner, final netlist with and without supply pins, SDC of both modes |
| `make own-checks` | Insertion delay and skew, the frozen outline and utilization, TopMetal2 spacing, current density and IR drop per rail at 1.25 times, the paths between clocks (`clock-pairs`), the spare clusters (`spare-audit`), the clock gate enables' slack (`gate-slack`) and the shift-mode capture paths (`capture-paths`), on the final database and the sign-off runs |
| `make spare-audit` | Every spare cluster's cells, places, ties, open outputs and clock feed from the trunk tap, no spare in a scan chain, the spare area and the largest distance from a row point to a cluster |
| `make gate-slack` | Setup and hold slack at every unit and FIFO word gate's enable pin, one session per corner, with sign-off's parasitics |
| `make capture-paths` | The worst shift-mode setup (slow) and hold (fast) path into a D pin between the core and the ADC and ring roots that test mode joins, with sign-off's parasitics, and the loads of `scan_en` |
| `make gate-audit` | The locked testbench's runs on the RTL with every unit and FIFO word gate replaced by a wire, failing if any register behind a gate changes at an edge at which the gate was closed |
| `make gating-bench` | The clock gate testbench's three runs on the RTL; `gating-bench-bad` runs them on a copy whose data path gates close 2 cycles after a sweep, and passes only if they fail |
| `make power-breakdown`, `make power-breakdown-before BEFORE_RUNS=...` | Power of each sign-off window by unit, by group and by clock tree level; the second regenerates the committed release-1.1 table |
| `make grid-estimate` | The flow's grid analysis of a database before detailed routing (default `8_grt.odb`) with a sign-off run's instance powers, judged by the current-density check |
| `make grid-hotspots` | The worst Metal1 segments, the current of each supply pad and the pad-ring bus density of the sign-off grid analyses |
| `make corner-timing` | The flow's timing of each mode at each corner in a session of its own, display port and ADC capture clocks included |
| `make pinout PINOUT_RUN=...`, `make power-report POWER_LAYOUT=... POWER_COMMIT=...` | Regenerate `doc/pinout.rst` and `doc/power.rst` from the final database and the sign-off runs |
| `make cases`, `make gating-cases` | Regenerate `tests/cases/` and the clock gate testbench's `tests/gating/` from the reference model |
| `make picture`, `make routed-picture` | Redraw the placed and the routed pictures in `doc/figures/` |

Each stage writes a checkpoint under `build/baguio/` and reruns only when the
content of its inputs changes. `NUM_THREADS` (default 8) is pinned in every
OpenROAD run and is part of each stage's stamp, so a run repeats exactly at
the same count, and a different count rebuilds from the floorplan.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification (`plan.rst`), interface (`interface.rst`), design review table (`design_review.rst`), power report (`power.rst`), pinout (`pinout.rst`), integration notes (`integration.rst`) |
| `rtl/` | SystemVerilog, one module per file; `baguio` is the pad ring, `baguio_core` the core |
| `model/` | Bit-exact reference model and the case generator |
| `tb/`, `tests/` | Top-level testbench (locked), generated cases, the clock gate testbench, scan and four-state testbenches |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Yosys, OpenROAD and KLayout scripts, one per stage, the floorplan and placement checks, and the per-corner timing |
| `mk/` | Make fragments of the fill, views, pinout, power report, per-corner timing, clock gate checks and spare audit |
| `signoff/` | Sign-off configuration (`baguio.toml` with the B-pulse window, `baguio_bist.toml` and `baguio_idle.toml` for the other windows, `baguio_chip.toml` shared), the same for the levels `baguio_eco` of release 1.4 and `baguio_eco2` of release 1.5, locked limits and open items |
| `eco/` | Release 1.4: the RTL and model patches, the level's design description, the change scripts, the used spare cells, the fingerprint of release 1.3's final database, and the ADC format testbench with its generated cases |
| `eco2/` | Release 1.5: the reset crossing patch, the level's design description, the change scripts, the used spare cells, the fingerprint of release 1.4's final database, and the reset testbench with its skew script |
| `scripts/` | Scan flush, four-state simulation, own checks, reports, content stamps, layout pictures |
| `runs/` | Table of runs, a record of each run that decided something, and `signoff.csv` |
