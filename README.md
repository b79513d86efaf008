# Baguio-PC

Baguio-PC is a Golay pulse-pair compressor with Doppler phase correction for a
solid-state marine radar, built as a full chip on IHP SG13G2. It takes 14-bit
I/Q samples at 40 MS/s from the receiver ADC, correlates each pulse with the A
or B code of a 64-chip complementary Golay pair, rotates the stored A result
by a tracked Doppler phase, adds it to the B result, integrates the magnitudes
of up to four pairs per bearing in SRAM, and streams one 16-bit word per range
bin to the display processor. The core runs at 120 MHz with eight 512x32 SRAMs
and 71 pads on a 2.3935 mm square die.

![Routed chip](doc/figures/baguio_routed.png)

The picture shows the routed chip of run release-1.2 before fill: the pad
ring with the supply pads strapped to the core ring, the range history
macros (north-east) and integration macros (south-east) around their 110 um
channels, the correlator in the west, and the TopMetal power grid.

## Status

The chip is **signed off** as release 1.2: the whole `signoff run` ends in
`SIGNOFF PASS` (29 checks passed, the lock included; the record was
written by that run), and every own check, the scan flush and the four-state
simulation of the final netlist pass. It was built from a fresh clone of
commit 67c9299 with an empty build folder, by `make signoff
SIGNOFF_FLAGS=--record` in one command (1 h 33 min at 8 threads, GDS in
47 minutes), and
`runs/signoff.csv` holds its recorded figures. The release bars
(`make signoff-release`, a run of their own on the same build, from the
checkout that holds the record, commit 87d9e0a) also end in `SIGNOFF PASS`,
with 30 checks passed, the lock and the record included. A plain `make signoff` from a
fresh clone of 87d9e0a then passed as well: `SIGNOFF PASS` with 30 checks,
the record compared (21 of 21), and every own check passed. The testbench (`tb/baguio_tb.sv`
and `tests/cases/`) is locked and passes unchanged on the RTL and on the
final netlist.

Release 1.2 gates the clock of every data path unit between sweeps, and of
each ADC FIFO word, under the RTL freeze, for idle power: 26 clock gates,
each fed from a clock trunk tap and balanced against the ungated registers
(specification, sections Clock gates and Clock trunk; run records power-02
and clocks-02). The function is cycle-exact. All figures below come from run
release-1.2 (commit 67c9299); the commits after it change no part of the
chip.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Idle core power (VDD, without pads and macros) | 14.2 mW, half of release 1.1's 28.3 mW | 9.03 mW (release 1.1: 28.31 mW) | power report |
| Chip power, last B pulse / BIST / idle | no higher than release 1.1 (84.20 / 48.62 mW) | 82.28 / 41.74 / 18.61 mW | signoff power |
| Average chip power, one sweep per pulse repetition interval of 250 us / 1 ms | - | 32.15 / 21.99 mW (release 1.1: 47.98 / 40.64 mW) | power report |
| Throughput over a full bearing | 40.0 MS/s | 40.0 MS/s | signoff bench |
| Testbench runs on RTL and on the final netlist | all pass | 11 of 11, 4 starts each on the netlist, BIST on all 8 macros included | signoff bench, gatesim |
| Mutants caught, all / control (locked testbench alone) | 85% / 70% | 90.0% (27 of 30) / 95.0% (19 of 20) | signoff mutants |
| RTL line and branch coverage | 90% | 99.76% and 99.69% | signoff coverage |
| Die area | 5.722 to 5.736 mm2 | 5.729 mm2 (2,393.5 um square) | signoff goals |
| Core utilization | 52% at freeze | 52.4% (frozen outline held) | utilization |
| Setup slack, func, slow / typ / fast | 0 ns | +0.470 / +3.571 / +5.210 ns | signoff slack |
| Setup slack, shift, slow | 0 ns | +3.511 ns | signoff slack |
| Hold slack, func and shift, worst corner (fast) | 0 ns | +0.045 ns | signoff slack |
| Display output hold, slow / typ / fast | 0 ns | +1.690 / +0.848 / +0.429 ns | signoff slack |
| Display output setup, slow / typ / fast | 0 ns | +5.011 / +6.500 / +7.289 ns | signoff slack |
| Core clock insertion delay from the pad | 3.5 ns | 2.72 ns slow, 1.80 typ, 1.26 fast | clock-latency |
| Core clock skew, every functional sink, gated or not | 0.6 ns | 0.55 ns slow, 0.39 typ, 0.29 fast (own check); 0.526, 0.375, 0.276 ns by sign-off's arrivals in mode func | clock-latency, signoff timing |
| ADC capture registers off the mean arrival | 0.75 ns | 0.304 ns slow, 0.185 typ, 0.111 fast | signoff clocks |
| Clock pin slew at typical | 150 ps | 58 ps | signoff clocks |
| Electrical (slew, capacitance, fanout) | kit and SDC limits | no pin over, both modes, every corner | signoff electrical |
| Static IR drop at 1.25 x peak, VDD / VSS | 2% | 0.541% / 0.595% | ir-restate |
| Supply current density at 1.25 x, every power wire and via, B pulse and BIST | 70% of the DC limit at 125 C | 53.5% of the 125 C limit worst (VDD Metal1, BIST), 45.9% in the B pulse | em-check |
| TopMetal2 spacing beside wide lines | 5 um | 5.00 um closest | tm2-spacing |
| Routing, LVS, antennas, DRC with density | clean | clean; no signal on TopMetal1 or TopMetal2 | signoff routing, lvs, antenna, drc |
| Clock crossings | every path between clocks bounded | 5, 64, 53, 172 and 1 endpoints, each under set_max_delay; none from ring_clk to adc_clk | clock-pairs, signoff crossings |
| Scan chains | 4, flushed on the final netlist | 1,482 flops each, with 2, 1, 1 and 0 lockup latches, all pass | scan-sim |
| Unknown outputs after reset, every gate closed | none | none on RTL and final netlist | xcheck |
| Registers behind a closed gate | no change | none in the 11 locked runs | gate-audit |
| Clock gate enables, setup / hold, worst corner | 0 ns | +4.62 ns (slow) / +0.49 ns (fast) | flow timing with sign-off's parasitics |

Two skew figures are reported. The own check (`scripts/clock_latency.tcl`)
measures every clock pin that `core_clk` reaches in mode `func`: the
ungated registers, the registers behind every clock gate and the eight
SRAM clock pins. The ADC and ring registers, which reach `core_clk` only in
shift mode, and the scan lockup latches are not its sinks. Sign-off's
`clock_skew_ns`, which no limit judges, is the widest spread of any clock in
any mode and corner over every clock pin. On release 1.1 it was 0.756 ns, in
shift mode at the slow corner, between an ADC FIFO word and the gate pin of
the lockup latch `scan_lockup_2_0`, neither of them a functional `core_clk`
sink. On release 1.2 it is 1.573 ns, again in shift mode at the slow
corner, between the display port's `read_pointer[1]` (a functional sink, the
earliest) and the gate pin of `scan_lockup_0_0`, the ADC domain's lockup
latch, which now sits behind the root buffers that balance the ungated ADC
registers against the FIFO word gates (run record release-1.2).

The current-density target is judged against the kit's 105 C table restated
at 125 C by Black's equation (n = 2, Ea = 0.9 eV), a factor of 0.500, as the
specification's section Power derives. Sign-off itself does not judge
current density; `scripts/em_check.py` does, and it fails on the release-1.0
currents (86.3% of the 125 C limit).

Closed: the specification, interface and review table; the bit-exact model;
the RTL (frozen, with the clock gating of release 1.2); the locked testbench,
a second testbench for the clock gates and the gate audit; the constraints of
both modes, with every path between clocks bounded; the flow from RTL to a
filled, sealed GDS on the frozen 2,393.5 um outline, with a gated clock tree
fed from trunk taps, supply pad straps, lockup latches, a scripted routed
ECO and per-corner timing that matches sign-off; the whole sign-off; the
power report with the breakdown before and after gating, pinout,
integration notes and hand-off views.

Open: these are written down and not closed.

- The own skew check reads 0.552 ns at the slow corner against 0.6 ns. The
  clock tree script balances the gated branches with placement parasitics,
  and on the routed chip the display port's branch comes 0.25 ns ahead of
  the core clock's mean (run records clocks-02 and release-1.2).
- Sign-off's unjudged `clock_skew_ns` is 1.573 ns, set by a lockup latch in
  shift mode; it is not within 0.6 ns, and no functional sink sets it.
- The 125 C current limit is the project's restatement of the kit's 105 C
  table, since the kit gives none for SG13G2 at 125 C. Its assumptions are in
  the specification's section Power.
- Scan capture is not timed, and no test patterns are delivered, because no
  test pattern generator is installed on the build machine.
- Four mutants of sign-off's draw survive the locked testbench (ADC `wr_en`,
  the display gap counter, the history `read_pending` reset, and the clock
  of FIFO word 15's gate); the review table gives each argument.
- The kit's I/O documentation gives no current rating for the supply pads,
  so the pad currents in the power report are compared with none.
- The clock gate testbench's window checks use the ring-to-core lag measured
  on the RTL (271 ns), and its failure on a short drain was shown once by
  hand, with no make target.

## Tools

The project needs, on the PATH: Yosys (with `read_slang`), OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, and the machine's sign-off
command `signoff`, which judges the design from `signoff/baguio.toml` and the
locked limits in `signoff/baguio.limits.toml`. The IHP SG13G2 kit is read from
`$PDK_ROOT/ihp-sg13g2` and the platform files from
`$FLOW_HOME/platforms/ihp-sg13g2`. Only `SIGNOFF PASS` from `signoff` counts as
signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: sources sign-off (lock, design, bench, coverage, mutants), the flow through placement, the placement and pinout check and its failing case, `signoff --early`, the floorplan check and its failing case, the scan flush and the four-state simulation, the gate audit and the clock pair check on the placed chip, each with its failing case |
| `make` | The flow to the routed GDS with seal ring and fill |
| `make synth`, `floorplan`, `scan`, `pdn`, `global_place`, `stitch`, `place`, `cts`, `global_route`, `route`, `eco`, `final`, `gds` | One stage and the stages before it |
| `make signoff` | From a clean checkout: the chip to GDS, the whole `signoff run`, the BIST and idle power runs, the own checks, the scan flush and four-state simulation of the final netlist, and the views. It fails unless sign-off passes and every step passes. `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`. The tool takes `--record` and `--release` only in separate runs |
| `make signoff-release` | The release bars, a sign-off run of its own on the build that `make signoff` left, from the checkout that holds the committed `runs/signoff.csv` |
| `make views` | Hand-off views in `build/views/`: GDS with seal ring and fill, LEF abstract, Liberty and SPEF for each corner, final netlist with and without supply pins, SDC of both modes |
| `make own-checks` | Insertion delay and skew, the frozen outline and utilization, TopMetal2 spacing, current density and IR drop per rail at 1.25 times, and the paths between clocks (`clock-pairs`), on the final database and the sign-off runs |
| `make gate-audit` | The locked testbench's runs on the RTL with every unit and FIFO word gate replaced by a wire, failing if any register behind a gate changes at an edge at which the gate was closed |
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
| `mk/` | Make fragments of the fill, views, pinout, power report and per-corner timing |
| `signoff/` | Sign-off configuration (`baguio.toml` with the B-pulse window, `baguio_bist.toml` and `baguio_idle.toml` for the other windows, `baguio_chip.toml` shared), locked limits and open items |
| `scripts/` | Scan flush, four-state simulation, own checks, reports, content stamps, layout pictures |
| `runs/` | Table of runs, a record of each run that decided something, and `signoff.csv` |
