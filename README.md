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

The chip that is handed off is release 1.6, signed off in run release-1.6
(`runs/release-1.6.rst`) from commit cb88351 (record rows 9f06a4f). It is the layout of release
1.3 with three metal-only changes, each a script on the database that make
rebuilds, with new wires on Metal1 to Metal3 and Via1 and Via2 only:
`adc_format` (release 1.4), the reset crossings between the register ring and
the core (release 1.5), and writes refused and status reads kept whole at a
core reset (release 1.6). At the pins it differs from release 1.4 only around
a reset. A ring reset no longer disturbs the configuration that the core holds
or is copying, and the frame takes it at the first `ring_clk` edge while
`ring_sdo` reads 0 from the assertion. A ring write is refused from the
moment `core_rst_n` falls, as in release 1.4, and accepted from the fourth
`ring_clk` edge after it rises instead of the third. A status read that meets a core reset shows the word from
before the reset or 0 (interface, sections Register ring and Resets).

Run release-1.6 built every level from a fresh clone of cb88351 with an empty
build folder, at 8 threads, in one `make signoff SIGNOFF_FLAGS=--record`
(4 h 26 min): `signoff` ends in SIGNOFF PASS at all four levels, `baguio`
(release 1.3, 29 checks), `baguio_eco`, `baguio_eco2` and `baguio_eco3`
(release 1.6, 30 checks each), and every own check, the scan flush, the
four-state simulation and the ADC format testbench pass on each changed
netlist. The release bars (`signoff run ... --release` at each level, from the record commit 9f06a4f, side by side) end in `SIGNOFF PASS baguio: 30 passed`, `SIGNOFF PASS baguio_eco: 31 passed`, `SIGNOFF PASS baguio_eco2: 31 passed` and `SIGNOFF PASS baguio_eco3: 31 passed`, the lock and the record (21 of 21) included. The patches and scripts of releases 1.4 and 1.5 build the
database that release 1.6 starts from, so they stay in the build and in CI.

![Release 1.6](doc/figures/baguio_eco3_routed.png)

The picture shows release 1.6 before fill, with the two clusters whose
cells the change uses marked in red, `spare_2_0` and `spare_2_1`, in the
south-west quarter of the core.

Each figure names the run that measured it. Run release-1.6 signed off every
level, and its figures are those of `baguio_eco3`.

| Target | Limit | Measured | Check | Run |
|---|---|---|---|---|
| Chip power, last B pulse / BIST / idle | release 1.2 (82.28 / 41.74 / 18.61 mW) plus 0.5 mW | 82.960 / 42.104 / 18.681 mW; the B pulse is over its limit (see Open) | signoff power | release-1.6 |
| Idle core power (VDD, without pads and macros) | 9.53 mW (release 1.2 plus 0.5) | 9.11 mW | power report | release-1.4 |
| Average chip power, one sweep per pulse repetition interval of 250 us / 1 ms | - | 32.35 / 22.10 mW | power report | release-1.4 |
| Throughput over a full bearing | 40.0 MS/s | 40.0 MS/s | signoff bench | release-1.6 |
| Locked testbench on the RTL and the final netlist | all pass | 11 of 11, BIST on all 8 macros included | signoff bench, gatesim | release-1.6 |
| Reset testbench on release 1.6's RTL / new cases on release 1.5's RTL | all pass / all fail | 8 of 8 / 3 of 3, each for its own fault | eco3-bench, eco3-bench-bad | CI of cb88351 |
| ADC format testbench on the final netlist | all pass | 5 of 5 | eco-bench-netlist | release-1.6 |
| Mutants caught, all / control, by the locked testbench alone | 85% / 70% | 90.0% / 90.0% | signoff mutants | release-1.6 |
| RTL line and branch coverage | 90% | 99.8% and 99.7% | signoff coverage | release-1.6 |
| Die area | 5.722 to 5.736 mm2 | 5.729 mm2 (2,393.5 um square) | signoff goals | release-1.6 |
| Core utilization | 52% at freeze | 53.0%, frozen outline held | utilization | release-1.6 |
| Setup slack, func, slow / typ / fast | 0 ns | +0.180 / +3.421 / +5.145 ns | signoff slack | release-1.6 |
| Setup slack, shift, slow | 0 ns | +4.511 ns | signoff slack | release-1.6 |
| Hold slack, func and shift, worst corner | 0 ns | +0.053 ns (fast) | signoff slack | release-1.6 |
| Core clock insertion delay from the pad | 3.5 ns | 2.649 ns slow, 1.762 typ, 1.238 fast | clock-latency | release-1.6 |
| Core clock skew, every functional sink, spare flops included | 0.45 ns (release goal), 0.6 ns (limit) | 0.362 ns slow, 0.296 typ, 0.258 fast | clock-latency | release-1.6 |
| ADC capture registers off the mean arrival / display port registers off the core clock mean | 0.75 / 0.5 ns | 0.297 / 0.034 ns slow | signoff clocks | release-1.6 |
| Electrical (slew, capacitance, fanout) | kit and SDC limits | no pin over, both modes, every corner | signoff electrical | release-1.6 |
| Static IR drop at 1.25 x peak, VDD / VSS | 2% | 0.544% / 0.587% | ir-restate | release-1.6 |
| Supply current density at 1.25 x, every power wire and via, B pulse / BIST | 70% of the DC limit at 125 C | 62.3% (VSS Metal1) / 50.7% | em-check | release-1.6 |
| TopMetal2 spacing beside wide lines | 5 um | 5.00 um closest | tm2-spacing | release-1.6 |
| Routing, LVS, antennas, DRC with density, parasitics | clean, complete | clean | signoff routing, lvs, antenna, drc, parasitics | release-1.6 |
| Masks that the metal-only changes alter | Metal1 to Metal3, Via1, Via2 | 0 changes on Via3 to TopMetal2 and 0 cells added, removed, resized or moved at each change; release 1.6 changes 17 nets (10 for the function, 7 neighbours) | signoff frozen | release-1.6 |
| Equivalence with the patched RTL's synthesis and with the RTL, crossings | pass | pass | signoff equiv, rtl, crossings | release-1.6 |
| Clock crossings | every path between clocks bounded | 5, 64, 53, 173 and 1 endpoints, each under set_max_delay | clock-pairs | release-1.6 |
| Scan chains | 4, flushed on the final netlist | 1,482 flops each, all shift their length | scan-sim | release-1.6 |
| Scan capture at 25 MHz, shift mode, worst path into a D pin across the joined roots | 0 ns | +35.184 ns setup (ADC to core, slow), +0.124 ns hold (core to ring, fast) | capture-paths | release-1.6 |
| Unknown outputs after reset, every gate closed | none | none on the final netlist | xcheck | release-1.6 |
| Clock gate enables, setup / hold, worst corner | 0 ns | 26 enables met at every corner | gate-slack | release-1.6 |
| Spare clusters | placed, fixed, tied, clocked from the trunk tap, out of the chains; used cells as listed | 48 clusters pass; 22 used cells of the three changes; 1.79% of the standard-cell area | spare-audit | release-1.6 |

The skew own check (`scripts/clock_latency.tcl`) measures every clock pin
that `core_clk` reaches in mode `func`, the 96 spare flops and the SRAM clock
pins included. Scan capture is timed by the shift mode, in which every
domain runs on `core_clk` at 40 ns with every gate open. The current-density
limit is the kit's 105 C table restated at 125 C by Black's equation
(specification, section Power), and `scripts/em_check.py` judges it. The
power report (`doc/power.rst`) and the pinout (`doc/pinout.rst`) come from run
release-1.4's changed chip, whose pads and window powers release 1.6 keeps.

Closed: the specification, interface and review table; the bit-exact model;
the RTL (frozen, with the clock gating of release 1.2); the locked testbench,
a second testbench for the clock gates with its failing case, and the gate
audit; the constraints of both modes, with every path between clocks bounded
and scan capture timed by the shift mode; the flow from RTL to a filled,
sealed GDS on the frozen 2,393.5 um outline, with spare clusters, a gated
clock tree fed from trunk taps and balanced on global routes, supply pad
straps, lockup latches, a scripted routed ECO and per-corner timing that
matches sign-off; the whole sign-off; the power report, pinout, integration
notes with the metal-only change procedure, and hand-off views; the three
metal-only changes, each with its patch, testbench and failing cases, start
fingerprint, change script, sign-off level and views.

Open: these are written down and not closed.

- When `core_rst_n` falls less than 2.7 ns before a load edge (a timing
  probe at the slow corner, not a sign-off check), `refused` and its bit in
  the reloaded frame can each read 0 or 1, and the two can differ. The core
  never copies such a write.
- After a core reset through which `ring_clk` was stopped, the ring's status
  copy clears only at the first edge after the restart, so a read loaded at
  that edge returns the whole word from before the reset.
- A write refused at the first `ring_clk` edge after `core_rst_n` falls still
  enters the holding register, so later reads show its configuration with
  `refused` 1 until the next accepted write (interface, section Resets).
- The core's held status word has no reset and can be loaded torn when a
  reset's assertion meets a send. Every reset holds the request toggle and
  sets the resend flag, so the word is loaded again, whole, at the edge that
  sends it; this rests on that argument and is not tested. The ADC FIFO words
  and the SRAM contents, which no reset clears either, were read against the
  same rule (run record reset-crossing-02): a word written while a reset
  asserts is written again before it is read. That is an argument; no test
  covers it.
- With `ring_clk` stopped, a ring reset clears the frame only at the first
  edge after the clock restarts; `ring_sdo` is held low by a gate meanwhile.
  How soon `ring_sdo` falls after `ring_rst_n` is not timed (the timer does
  not follow a clear to its flop's output); the reset testbench and the
  four-state simulation show it without delays.
- The reset testbench models the arrival differences with assumed delays
  (40, 20, 100 and 40 ps), not with delays extracted from the layout. The
  clears that follow a `ring_clk` edge, and the flops that sample a reset
  that falls at any time (the second stage of the ring's reset synchronizer,
  the accept register, `refused` and its frame bit), are not timing paths
  that sign-off checks; they have a ring period of at least 100 ns to settle,
  which was not measured.
- The branch router of the scratch copy moves neighbours where it meets seam
  faults of the fixed old wires, and takes them over whole on Metal1 to
  Metal3: 12 in release 1.4, 20 in release 1.5 and 7 in release
  1.6 (in release 1.6 every one a net that release 1.5 wired).
- `[frozen]` names only the new flops, and in release 1.5 the emptied spare
  clock gate, under `except`: the tool fails on a name that matches no
  change, and no kept item lists the other used cells.
- CI runs each change level's lock, design and bench and the testbenches of
  the changes, but not the levels' coverage and mutants (about 6 minutes
  each), which only `make signoff` runs.
- Chip power in the last B pulse is 82.96 mW, over release 1.2's 82.28 mW
  plus 0.5 mW (release 1.3: 82.94 mW); a change in the metal cannot move it.
  The spare cells and their closed feed draw 0.03 mW; the rest is the gated
  clock trees of the data path, which drew 0.59 mW more than in release 1.2
  (36 more tree buffers below the gates), because the 48 fixed clusters moved
  the placement. The BIST and idle windows and the idle core power are within
  their limits.
- The spare clusters stay clear of the macro channels, so the history and
  integration channels are up to 357.5 um (Euclidean) from the nearest
  cluster; elsewhere every row point is within 151.4 um. The spare area is
  1.79% of the standard-cell area against about 1.5% planned.
- The routed ECO repairs hold only in mode `func`. Shift-mode hold is
  repaired once, on placement parasitics, and sign-off times both modes at
  every corner.
- Sign-off's unjudged `clock_skew_ns` is 1.362 ns, set by a lockup latch in
  shift mode; it is not within 0.6 ns, and no functional sink sets it.
- In sign-off's timing the spare flops have no clock, because their gates'
  enables are tied low; their arrival is measured only by the own check.
- The 125 C current limit is the project's restatement of the kit's 105 C
  table, since the kit gives none for SG13G2 at 125 C.
- No test patterns are delivered, and capture is timed only at the 25 MHz
  shift rate, because no pattern generator is installed on the build machine.
- Four mutants of sign-off's draw survive the locked testbench (ADC `wr_en`,
  the display gap counter, the history `read_pending` reset, and the clock
  of FIFO word 15's gate); the review table gives each argument. The locked
  testbench also misses the `ring_sdo` gate's input stuck at 1, which no
  locked case can see; the extra testbench `ring_sdo_reset` catches it, but
  only the locked testbench binds at a release (90.0% of the control draw,
  limit 70%).
- The kit's I/O documentation gives no current rating for the supply pads,
  so the pad currents in the power report are compared with none.
- The clock gate testbench's window checks use the ring-to-core lag measured
  on the RTL (271 ns).

## Tools

The project needs, on the PATH: Yosys (with `read_slang`), OpenROAD (with its
Python), Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, rsync, and
the machine's sign-off command `signoff`, which judges the design from
`signoff/baguio.toml`, `signoff/baguio_eco.toml`, `signoff/baguio_eco2.toml` and
`signoff/baguio_eco3.toml` and the locked limits in
`signoff/baguio.limits.toml`. The IHP SG13G2 kit is read from
`$PDK_ROOT/ihp-sg13g2` and the platform files from
`$FLOW_HOME/platforms/ihp-sg13g2`. Only `SIGNOFF PASS` from `signoff` counts as
signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: sources sign-off (lock, design, bench, coverage, mutants), the flow through placement, the placement and pinout check and its failing case, `signoff --early`, the floorplan check and its failing case, the scan flush and the four-state simulation, the gate audit, the clock gate testbench and the clock pair check on the placed chip, each with its failing case; for release 1.4 the patched sources and their failing case, the model's cases regenerated byte for byte, the ADC format testbench on the patched RTL and its failing case on the frozen RTL, and `baguio_eco`'s lock, design and bench; for release 1.5 the patched sources, the reset testbench on skewed copies of the patched crossing and its failing case on release 1.4's RTL (with the skew script's own failing case), and `baguio_eco2`'s lock, design and bench; for release 1.6 the patched sources, all eight reset testbench cases on skewed copies of the patched crossing, the three new cases failing on release 1.5's RTL, and `baguio_eco3`'s lock, design and bench |
| `make` | The flow to the routed GDS with seal ring and fill |
| `make synth`, `floorplan`, `scan`, `pdn`, `global_place`, `stitch`, `place`, `cts`, `global_route`, `route`, `eco`, `final`, `gds` | One stage and the stages before it |
| `make signoff` | From a clean checkout: release 1.3 to GDS, its whole `signoff run`, the BIST and idle power runs, the own checks, the scan flush and four-state simulation of the final netlist, and the views; meanwhile the release 1.4, 1.5 and 1.6 chips are built (`make eco-chip`, `make eco2-chip`, `make eco3-chip`), and then `make signoff-eco`, `make signoff-eco2` and `make signoff-eco3` run side by side, each with 5 sign-off jobs. It fails unless every level passes and every step passes. `SIGNOFF_FLAGS=--record` writes the figures of every level to `runs/signoff.csv`. The tool takes `--record` and `--release` only in separate runs |
| `make signoff-release` | The release bars of all four levels, sign-off runs of their own on the build that `make signoff` left, from the checkout that holds the committed `runs/signoff.csv` |
| `make eco-chip` | Release 1.4 on the rebuilt release 1.3 database in `build/baguio_eco/`: the start compared with `eco/release-1.3.fingerprint` (`eco-start-check`), the spare cells wired (`eco/eco_connect.py`, which must find the cells of `eco/cells.tsv`), the branches routed in a scratch copy (`eco/eco_branches.py`) and added (`eco/eco_splice.py`), the final stage, the GDS with release 1.3's fill (`eco/eco_fill.py`), and the synthesis of the patched RTL |
| `make signoff-eco` | `signoff run signoff/baguio_eco.toml`, its BIST and idle power runs, the own checks on the changed chip (the spare audit with `eco/cells.tsv`), the scan flush and four-state simulation of its netlist, the ADC format testbench on its netlist (`eco-bench-netlist`), and its views in `build/views_eco/` |
| `make eco-sources`, `eco-bench`, `eco-bench-netlist`, `eco-verify`, `eco-slack` | The patched RTL and model in `build/eco/src/`; the ADC format testbench on the patched RTL and on the changed netlist (each with a failing case on release 1.3); `baguio_eco`'s lock, design and bench; the worst slack of both levels at each mode and corner |
| `make eco2-chip` | Release 1.5 on the rebuilt release 1.4 database in `build/baguio_eco2/`: the start compared with `eco2/release-1.4.fingerprint`, the spare cells wired and the reset pins moved (`eco2/eco_connect.py`, which must find the cells of `eco2/cells.tsv`), the branches routed on a copy without dangling nets (`eco2/eco_dangling.py`, `eco/eco_branches.py`) and added (`eco/eco_splice.py`), the notches beside old via pads filled (`eco2/eco_notch.py`), the final stage, the GDS with release 1.4's fill, and the synthesis of the patched RTL |
| `make signoff-eco2` | `signoff run signoff/baguio_eco2.toml`, its BIST and idle power runs, the own checks on the changed chip (the spare audit with the cells of both changes), the scan flush and four-state simulation of its netlist, the ADC format testbench on its netlist, and its views in `build/views_eco2/` |
| `make eco2-sources`, `eco2-bench`, `eco2-bench-bad`, `eco2-sdo-bad`, `eco2-verify`, `eco2-slack`, `eco2-picture` | The patched RTL in `build/eco2/src/`; the five cases of the reset testbench on skewed copies of the patched crossing, the four crossing cases failing on release 1.4's RTL, and `ring_sdo_reset` failing on the patched RTL without the `ring_sdo` gate; `baguio_eco2`'s lock, design and bench; the worst slack of release 1.4 and 1.5 at each mode and corner; the picture of the changed chip |
| `make eco3-chip` | Release 1.6 on the rebuilt release 1.5 database in `build/baguio_eco3/`: the start compared with `eco3/release-1.5.fingerprint`, the spare cells wired and the pins moved (`eco3/eco_connect.py`, which must find the cells of `eco3/cells.tsv`), then release 1.5's routing, splice and notch scripts, the final stage, the GDS with release 1.5's fill, and the synthesis of the patched RTL |
| `make signoff-eco3` | `signoff run signoff/baguio_eco3.toml`, its BIST and idle power runs, the own checks on the changed chip (the spare audit with the cells of all three changes), the scan flush and four-state simulation of its netlist, the ADC format testbench on its netlist, and its views in `build/views_eco3/` |
| `make eco3-sources`, `eco3-bench`, `eco3-bench-bad`, `eco3-verify`, `eco3-slack`, `eco3-picture` | The patched RTL in `build/eco3/src/`; all eight cases of the reset testbench on skewed copies of the patched crossing, and the three new cases failing on release 1.5's RTL; `baguio_eco3`'s lock, design and bench; the worst slack of release 1.5 and 1.6 at each mode and corner; the picture of the changed chip |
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
| `signoff/` | Sign-off configuration (`baguio.toml` with the B-pulse window, `baguio_bist.toml` and `baguio_idle.toml` for the other windows, `baguio_chip.toml` shared), the same for the levels `baguio_eco` of release 1.4, `baguio_eco2` of release 1.5 and `baguio_eco3` of release 1.6, locked limits and open items |
| `eco/` | Release 1.4: the RTL and model patches, the level's design description, the change scripts, the used spare cells, the fingerprint of release 1.3's final database, and the ADC format testbench with its generated cases |
| `eco2/` | Release 1.5: the reset crossing patch, the level's design description, the change scripts, the used spare cells, the fingerprint of release 1.4's final database, and the reset testbench with its skew script |
| `eco3/` | Release 1.6: the patch for refused writes and status reads at a core reset, the level's design description, the change script, the used spare cells and the fingerprint of release 1.5's final database; its testbench cases are in `eco2/tests/reset_tb.sv` |
| `scripts/` | Scan flush, four-state simulation, own checks, reports, content stamps, layout pictures |
| `runs/` | Table of runs, a record of each run that decided something, and `signoff.csv` |
