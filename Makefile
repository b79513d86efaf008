# Baguio-PC build

DESIGN := baguio
NUM_THREADS ?= 8
BUILD_DIR ?= build/$(DESIGN)
FLOW_DIR := flow

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist

# Sources and constraints
ifeq ($(origin RTL_FILES), undefined)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
endif
SDC_FUNC ?= constraints/func.sdc
SDC_SHIFT ?= constraints/shift.sdc

# Synthesis
ABC_DELAY_PS ?= 7000
DONT_USE ?= sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*

# Floorplan
DIE_SIDE ?= 2393.5

export DESIGN NUM_THREADS BUILD_DIR FLOW_DIR PLATFORM_DIR SRAM_DIR MACROS
export RTL_FILES SDC_FUNC SDC_SHIFT ABC_DELAY_PS DONT_USE DIE_SIDE

OPENROAD := openroad -no_init -no_splash -exit
YOSYS := TMPDIR=/tmp yosys -q

COMMON := $(FLOW_DIR)/common.tcl $(FLOW_DIR)/settings.tcl

.PHONY: all synth floorplan scan pdn global_place stitch place \
	cts global_route route eco final gds check-place check-floorplan check-floorplan-bad clean \
	cases bench verify early ci picture FORCE
.DELETE_ON_ERROR:

all: gds

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/1_floorplan.odb
scan: $(BUILD_DIR)/2_scan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
global_place: $(BUILD_DIR)/4_global_place.odb
stitch: $(BUILD_DIR)/5_stitch.odb
place: $(BUILD_DIR)/6_place.odb
cts: $(BUILD_DIR)/7_cts.odb
global_route: $(BUILD_DIR)/8_grt.odb
route: $(BUILD_DIR)/9_route.odb
eco: $(BUILD_DIR)/9_eco.odb
final: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds

$(BUILD_DIR)/reports/.dir:
	mkdir -p $(BUILD_DIR)/reports $(BUILD_DIR)/logs
	touch $@

# Content stamps: a stage reruns when the content of its inputs changes
STAMP := scripts/stamp
STAMPS := $(BUILD_DIR)/stamps
FLOW_SETTINGS := $(NUM_THREADS) $(ABC_DELAY_PS) $(DIE_SIDE) $(DONT_USE)

$(STAMPS)/synth.sha: FORCE
	@$(STAMP) $@ "$(RTL_FILES) $(ABC_DELAY_PS) $(DONT_USE)" $(RTL_FILES) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/abc.script

$(STAMPS)/%.sha: FORCE
	@$(STAMP) $@ "$(FLOW_SETTINGS)" $(FLOW_DIR)/$*.tcl $(COMMON) $(SDC_FUNC)

$(STAMPS)/pdn.sha: FORCE
	@$(STAMP) $@ "$(FLOW_SETTINGS)" $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/pad_straps.tcl $(COMMON) $(SDC_FUNC)

$(STAMPS)/global_place.sha: FORCE
	@$(STAMP) $@ "$(FLOW_SETTINGS)" $(FLOW_DIR)/global_place.tcl $(FLOW_DIR)/spares.tcl $(COMMON) $(SDC_FUNC)

$(BUILD_DIR)/synth.v: $(STAMPS)/synth.sha | $(BUILD_DIR)/reports/.dir
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files, give design.json or RTL_FILES"; exit 1; }
	$(YOSYS) -l $(BUILD_DIR)/logs/synth.log -c $(FLOW_DIR)/synth.tcl

$(BUILD_DIR)/1_floorplan.odb: $(BUILD_DIR)/synth.v $(STAMPS)/floorplan.sha
	$(OPENROAD) -log $(BUILD_DIR)/logs/floorplan.log $(FLOW_DIR)/floorplan.tcl

$(BUILD_DIR)/2_scan.odb: $(BUILD_DIR)/1_floorplan.odb $(STAMPS)/scan_replace.sha
	$(OPENROAD) -log $(BUILD_DIR)/logs/scan_replace.log $(FLOW_DIR)/scan_replace.tcl

$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/2_scan.odb $(STAMPS)/pdn.sha
	$(OPENROAD) -log $(BUILD_DIR)/logs/pdn.log $(FLOW_DIR)/pdn.tcl

$(BUILD_DIR)/4_global_place.odb: $(BUILD_DIR)/3_pdn.odb $(STAMPS)/global_place.sha
	$(OPENROAD) -log $(BUILD_DIR)/logs/global_place.log $(FLOW_DIR)/global_place.tcl

$(BUILD_DIR)/5_stitch.odb: $(BUILD_DIR)/4_global_place.odb $(STAMPS)/scan_stitch.sha
	$(OPENROAD) -log $(BUILD_DIR)/logs/scan_stitch.log $(FLOW_DIR)/scan_stitch.tcl

$(BUILD_DIR)/6_place.odb: $(BUILD_DIR)/5_stitch.odb $(STAMPS)/detail_place.sha
	$(OPENROAD) -log $(BUILD_DIR)/logs/detail_place.log $(FLOW_DIR)/detail_place.tcl

# Stages after the clock tree share their report procedures
ROUTE_STAGES := cts scan_hold global_route detail_route eco_extract eco final
$(ROUTE_STAGES:%=$(STAMPS)/%.sha): $(STAMPS)/%.sha: FORCE
	@$(STAMP) $@ "$(FLOW_SETTINGS)" $(FLOW_DIR)/$*.tcl $(COMMON) $(FLOW_DIR)/route_reports.tcl $(SDC_FUNC) $(SDC_SHIFT)

$(BUILD_DIR)/7_cts.odb: $(BUILD_DIR)/6_place.odb $(STAMPS)/cts.sha
	$(OPENROAD) -log $(BUILD_DIR)/logs/cts.log $(FLOW_DIR)/cts.tcl

$(BUILD_DIR)/7_scan_hold.odb: $(BUILD_DIR)/7_cts.odb $(STAMPS)/scan_hold.sha
	$(OPENROAD) -log $(BUILD_DIR)/logs/scan_hold.log $(FLOW_DIR)/scan_hold.tcl

$(BUILD_DIR)/8_grt.odb: $(BUILD_DIR)/7_scan_hold.odb $(STAMPS)/global_route.sha
	$(OPENROAD) -log $(BUILD_DIR)/logs/global_route.log $(FLOW_DIR)/global_route.tcl

$(BUILD_DIR)/9_route.odb: $(BUILD_DIR)/8_grt.odb $(STAMPS)/detail_route.sha
	$(OPENROAD) -log $(BUILD_DIR)/logs/detail_route.log $(FLOW_DIR)/detail_route.tcl

# Repair what the routed wires show, and reroute only the changed nets
# A new cell can leave an old pin without an access point along the old
# wires (DRT-1231). The stage then runs again, up to three times, with the
# nets around each such cell rerouted too.
$(BUILD_DIR)/9_eco.odb: $(BUILD_DIR)/9_route.odb $(STAMPS)/eco.sha $(STAMPS)/eco_extract.sha
	$(OPENROAD) -log $(BUILD_DIR)/logs/eco_extract.log $(FLOW_DIR)/eco_extract.tcl
	@rm -f $(BUILD_DIR)/reports/eco_access_cells.txt; \
	for attempt in 1 2 3; do \
	  echo "eco: attempt $$attempt"; \
	  $(OPENROAD) -log $(BUILD_DIR)/logs/eco.log $(FLOW_DIR)/eco.tcl && exit 0; \
	  sed -n 's/.*DRT-1231\] Pin \(.*\)\/[^/]* does not have access point.*/\1/p' $(BUILD_DIR)/logs/eco.log \
	    >> $(BUILD_DIR)/reports/eco_access_cells.txt; \
	  sort -u -o $(BUILD_DIR)/reports/eco_access_cells.txt $(BUILD_DIR)/reports/eco_access_cells.txt; \
	  if ! grep -q . $(BUILD_DIR)/reports/eco_access_cells.txt; then exit 1; fi; \
	  echo "eco: pins without access on $$(wc -l < $(BUILD_DIR)/reports/eco_access_cells.txt) cells, routing again"; \
	done; exit 1

# The final stage also writes final.def, final.v and final.spef
$(BUILD_DIR)/final.odb: $(BUILD_DIR)/9_eco.odb $(STAMPS)/final.sha
	$(OPENROAD) -log $(BUILD_DIR)/logs/final.log $(FLOW_DIR)/final.tcl

# GDS with the kit's cell layouts and seal ring
# The fill step that makes final.gds from it is in mk/fill.mk.
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef $(SRAM_DIR)/lef/$(MACROS).lef
GDS_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds \
	$(PLATFORM_DIR)/gds/bondpad_70x70.gds $(SRAM_DIR)/gds/$(MACROS).gds
KIT_KLAYOUT_RUN := PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz

$(STAMPS)/gds.sha: FORCE
	@$(STAMP) $@ "$(DIE_SIDE) $(GDS_CELLS)" $(FLOW_DIR)/stream_gds.py

$(BUILD_DIR)/final_sealed.gds: $(BUILD_DIR)/final.odb $(STAMPS)/gds.sha
	klayout -zz -r $(FLOW_DIR)/stream_gds.py -rd def_file=$(BUILD_DIR)/final.def -rd top=$(DESIGN) \
	  -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" -rd output=$(BUILD_DIR)/final_cells.gds
	$(KIT_KLAYOUT_RUN) -r $(KIT_KLAYOUT)/tech/scripts/sealring.py -rd input=$(BUILD_DIR)/final_cells.gds \
	  -rd width=$(DIE_SIDE) -rd height=$(DIE_SIDE) -rd output=$@

# Picture of the routed chip, without fill, with the spare clusters marked
.PHONY: routed-picture
routed-picture: $(BUILD_DIR)/final_sealed.gds
	klayout -zz -r $(FLOW_DIR)/picture.py -rd gds=$(BUILD_DIR)/final_sealed.gds \
	  -rd layers=$(KIT_KLAYOUT)/tech/sg13g2.lyp -rd marks=$(BUILD_DIR)/reports/spare_cells.tsv \
	  -rd output=doc/figures/$(DESIGN)_routed.png

check-place: $(BUILD_DIR)/4_global_place.odb $(FLOW_DIR)/check_place.tcl $(COMMON)
	$(OPENROAD) -log $(BUILD_DIR)/logs/check_place.log $(FLOW_DIR)/check_place.tcl

check-floorplan: $(BUILD_DIR)/6_place.odb $(FLOW_DIR)/check_floorplan.tcl $(COMMON)
	CHECK_ODB=$(BUILD_DIR)/6_place.odb $(OPENROAD) -log $(BUILD_DIR)/logs/check_floorplan.log $(FLOW_DIR)/check_floorplan.tcl

# The checker must reject a copy with one history macro turned to R180
check-floorplan-bad: $(BUILD_DIR)/6_place.odb $(FLOW_DIR)/check_floorplan.tcl $(FLOW_DIR)/damage_floorplan.tcl $(COMMON)
	$(OPENROAD) -log $(BUILD_DIR)/logs/damage_floorplan.log $(FLOW_DIR)/damage_floorplan.tcl
	@if CHECK_ODB=$(BUILD_DIR)/bad_floorplan.odb $(OPENROAD) -log $(BUILD_DIR)/logs/check_floorplan_bad.log $(FLOW_DIR)/check_floorplan.tcl; then \
	  echo "check-floorplan-bad: the checker passed a damaged floorplan"; exit 1; \
	else \
	  echo "check-floorplan-bad: the checker rejected the damaged floorplan, as it must"; \
	fi

FORCE:

# Picture of the placed chip
picture: $(BUILD_DIR)/6_place.odb
	ODB=$< RECTS=$(BUILD_DIR)/reports/placement_rects.txt $(OPENROAD) scripts/placement_rects.tcl
	RECTS=$(BUILD_DIR)/reports/placement_rects.txt PNG=doc/figures/baguio_placed.png SIZE=900 \
	  klayout -zz -r scripts/placement_picture.py

# Test cases from the reference model
cases:
	python3 model/gen_cases.py

# Clock gate cases of tests/gating_tb.sv
.PHONY: gating-cases
gating-cases:
	python3 model/gen_gating_cases.py

# Sign-off of the sources: lock, design, testbench and mutants
SIGNOFF := signoff run signoff/$(DESIGN).toml
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

verify:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/verify

# Constraints and placement before routing
early: $(BUILD_DIR)/6_place.odb
	$(SIGNOFF) --early $(BUILD_DIR)/6_place.odb --out build/signoff/early

# Whole sign-off of the chip, release 1.3, then releases 1.4, 1.5 and 1.6
# The changed chips of releases 1.4 to 1.6 are built while release 1.3 is
# signed off, and their three levels are then signed off side by side. Every
# step runs even where an earlier one failed. The target fails unless sign-off
# ends in SIGNOFF PASS at every level and the BIST power run, the own checks,
# the scan flush and the four-state simulation of each final netlist all pass.
# It also writes the hand-off views.
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS := build/signoff/logs
# Checks that one sign-off run of a changed level runs at once; the three
# levels share the cores when make signoff runs them side by side
SIGNOFF_JOBS ?= $(NUM_THREADS)
SIGNOFF_LEVEL_JOBS := 5
.PHONY: signoff
signoff: gds
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=""; \
	echo "signoff: building the changed chips of releases 1.4 to 1.6 beside the sign-off of release 1.3, log in $(SIGNOFF_LOGS)/eco_chip.log"; \
	{ $(MAKE) --no-print-directory eco-chip && $(MAKE) --no-print-directory eco2-chip && $(MAKE) --no-print-directory eco3-chip; } \
	  > $(SIGNOFF_LOGS)/eco_chip.log 2>&1 & eco_build=$$!; \
	echo "signoff: whole run into $(SIGNOFF_RUN)"; \
	$(SIGNOFF) --out $(SIGNOFF_RUN) -j $(NUM_THREADS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/full.log 2>&1; \
	tail -n 40 $(SIGNOFF_LOGS)/full.log; \
	tail -n 1 $(SIGNOFF_LOGS)/full.log | grep -q "^SIGNOFF PASS" || failed="$$failed sign-off"; \
	for window in bist idle; do \
	  echo "signoff: $$window power run into build/signoff/$$window"; \
	  signoff run signoff/$(DESIGN)_$$window.toml --only power,ir --out build/signoff/$$window -j $(NUM_THREADS) \
	    > $(SIGNOFF_LOGS)/$$window.log 2>&1 || failed="$$failed $$window-power"; \
	  tail -n 8 $(SIGNOFF_LOGS)/$$window.log; \
	done; \
	$(MAKE) --no-print-directory own-checks SIGNOFF_RUN=$(SIGNOFF_RUN) BIST_RUN=$(BIST_RUN) || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory scan-sim SCAN_ODB=$(BUILD_DIR)/final.odb || failed="$$failed scan-sim"; \
	$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(BUILD_DIR)/final.v SCAN_ODB=$(BUILD_DIR)/final.odb || failed="$$failed xcheck"; \
	$(MAKE) --no-print-directory views || failed="$$failed views"; \
	echo "signoff: releases 1.4, 1.5 and 1.6, the metal-only changes on this database, side by side"; \
	if wait $$eco_build; then \
	  grep -E "^(eco|eco_fill|db_fingerprint): " $(SIGNOFF_LOGS)/eco_chip.log; \
	  for level in eco eco2 eco3; do \
	    { $(MAKE) --no-print-directory signoff-$$level SIGNOFF_JOBS=$(SIGNOFF_LEVEL_JOBS) > $(SIGNOFF_LOGS)/signoff-$$level.log 2>&1; \
	      echo $$? > $(SIGNOFF_LOGS)/signoff-$$level.status; } & \
	  done; \
	  wait; \
	  for level in eco eco2 eco3; do \
	    echo "signoff: make signoff-$$level, log in $(SIGNOFF_LOGS)/signoff-$$level.log"; \
	    cat $(SIGNOFF_LOGS)/signoff-$$level.log; \
	    [ "$$(cat $(SIGNOFF_LOGS)/signoff-$$level.status)" = 0 ] || failed="$$failed signoff-$$level"; \
	  done; \
	else \
	  tail -n 30 $(SIGNOFF_LOGS)/eco_chip.log; failed="$$failed eco-chip"; \
	fi; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: SIGNOFF PASS at every level, and every own check passed"

# Release bars on the signed-off chip
# Sign-off writes its record and applies the release bars only in runs of
# their own: record with make signoff SIGNOFF_FLAGS=--record, commit
# runs/signoff.csv, then run this target.
.PHONY: signoff-release
signoff-release:
	@mkdir -p $(SIGNOFF_LOGS)
	$(SIGNOFF) --release --out build/signoff/release -j $(NUM_THREADS) > $(SIGNOFF_LOGS)/release.log 2>&1; \
	status=$$?; tail -n 40 $(SIGNOFF_LOGS)/release.log; \
	signoff run signoff/baguio_eco.toml --release --out build/signoff/eco_release -j $(NUM_THREADS) \
	  > $(SIGNOFF_LOGS)/eco_release.log 2>&1 || status=1; \
	tail -n 40 $(SIGNOFF_LOGS)/eco_release.log; \
	signoff run signoff/baguio_eco2.toml --release --out build/signoff/eco2_release -j $(NUM_THREADS) \
	  > $(SIGNOFF_LOGS)/eco2_release.log 2>&1 || status=1; \
	tail -n 40 $(SIGNOFF_LOGS)/eco2_release.log; \
	signoff run signoff/baguio_eco3.toml --release --out build/signoff/eco3_release -j $(NUM_THREADS) \
	  > $(SIGNOFF_LOGS)/eco3_release.log 2>&1 || status=1; \
	tail -n 40 $(SIGNOFF_LOGS)/eco3_release.log; exit $$status

# Continuous integration
ci: verify place check-place check-place-bad check-floorplan check-floorplan-bad early scan-sim scan-sim-bad xcheck xcheck-bad \
  gate-audit gate-audit-bad gating-bench gating-bench-bad \
  eco-sources eco-sources-bad eco-cases-check eco-cases-check-bad eco-bench eco-bench-bad eco-verify \
  eco2-sources eco2-bench eco2-bench-bad eco2-verify eco3-sources eco3-bench eco3-bench-bad eco3-verify
	$(MAKE) --no-print-directory clock-pairs clock-pairs-bad OWN_ODB=$(BUILD_DIR)/6_place.odb
	@echo "ci: 32 passed, 0 failed"

# Sources of the ECO level: lock, design and both testbenches on the patched RTL
.PHONY: eco-verify
eco-verify: eco-sources
	signoff run signoff/baguio_eco.toml --only lock,design,bench --out build/signoff/eco_bench

clean:
	rm -rf $(BUILD_DIR)

# Scan flush and unknown-output simulations
SCAN_ODB ?= $(BUILD_DIR)/6_place.odb
SCAN_CHAINS ?= $(dir $(SCAN_ODB))reports/scan_chains.txt
XCHECK_NETLIST ?=
xcheck_input_synth := $(BUILD_DIR)/synth.v
xcheck_input_place := $(SCAN_ODB)

.PHONY: scan-sim scan-sim-bad xcheck xcheck-bad

# Each database gets its own work folder, so that the levels can be flushed side by side
scan-sim: $(SCAN_ODB)
	scripts/scan_shift_sim --odb $(SCAN_ODB) --chains $(SCAN_CHAINS) --work $(dir $(SCAN_ODB))sim/scan_shift

# The flush must reject a copy of the netlist with two scan connections of chain 2 swapped
scan-sim-bad: $(SCAN_ODB)
	@mkdir -p $(BUILD_DIR)/sim/scan_shift_bad
	@{ scripts/scan_shift_sim --odb $(SCAN_ODB) --chains $(SCAN_CHAINS) --work $(BUILD_DIR)/sim/scan_shift_bad --damage swap; \
	  echo $$? > $(BUILD_DIR)/sim/scan_shift_bad/status; } | tee $(BUILD_DIR)/sim/scan_shift_bad/run.log
	@if [ "$$(cat $(BUILD_DIR)/sim/scan_shift_bad/status)" = 0 ]; then \
	  echo "scan-sim-bad: the flush passed a netlist with two scan connections swapped"; exit 1; \
	elif ! grep -q "chains do not shift their reported length" $(BUILD_DIR)/sim/scan_shift_bad/run.log; then \
	  echo "scan-sim-bad: the run failed before the flush could judge the chains"; exit 1; \
	else \
	  echo "scan-sim-bad: the flush rejected the swapped scan connections, as it must"; \
	fi

# Give XCHECK_NETLIST=synth, place or a netlist file to simulate gates instead of the RTL
xcheck: $(xcheck_input_$(XCHECK_NETLIST))
	scripts/xcheck_sim --work $(BUILD_DIR)/sim/xcheck_$(if $(XCHECK_NETLIST),$(notdir $(basename $(XCHECK_NETLIST))),rtl) $(if $(XCHECK_NETLIST),--netlist $(XCHECK_NETLIST) --synth $(BUILD_DIR)/synth.v --odb $(SCAN_ODB))

# The run must fail on a display port whose reset no longer clears valid_out,
# the register behind the dsp_valid pin
xcheck-bad:
	@mkdir -p $(BUILD_DIR)/sim/xcheck_bad
	@{ scripts/xcheck_sim --work $(BUILD_DIR)/sim/xcheck_bad --drop-reset rtl/display_port.sv:valid_out; \
	  echo $$? > $(BUILD_DIR)/sim/xcheck_bad/status; } | tee $(BUILD_DIR)/sim/xcheck_bad/run.log
	@if [ "$$(cat $(BUILD_DIR)/sim/xcheck_bad/status)" = 0 ]; then \
	  echo "xcheck-bad: the run passed an RTL copy without the dsp_valid reset"; exit 1; \
	elif ! grep -q "^xcheck_tb: dsp_valid unknown at" $(BUILD_DIR)/sim/xcheck_bad/run.log; then \
	  echo "xcheck-bad: the run failed for another reason than an unknown dsp_valid"; exit 1; \
	else \
	  echo "xcheck-bad: the run found dsp_valid unknown in the RTL copy without its reset, as it must"; \
	fi

# Own checks of the targets that sign-off does not measure
# They read the final database and GDS and the sign-off run of the chip. The
# BIST run is a second sign-off run whose power window is the first BIST
# interval of the bist test.
SIGNOFF_RUN ?= build/signoff/full
BIST_RUN ?= build/signoff/bist
OWN_DIR ?= $(BUILD_DIR)/own_checks
OWN_ODB ?= $(BUILD_DIR)/final.odb
OWN_GDS ?= $(BUILD_DIR)/final.gds
CLOCK_PARASITICS ?= $(SIGNOFF_RUN)/parasitics
CLOCK_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef

.PHONY: own-checks clock-latency clock-latency-bad utilization utilization-bad tm2-spacing tm2-spacing-bad \
	em-check em-check-bad ir-restate ir-restate-bad

own-checks: clock-latency utilization tm2-spacing em-check ir-restate clock-pairs spare-audit gate-slack capture-paths
	@echo "own-checks: 9 passed"

$(OWN_DIR)/.dir:
	mkdir -p $(OWN_DIR)
	touch $@

clock-latency: $(OWN_ODB) | $(OWN_DIR)/.dir
	@failed=0; for corner in $(CLOCK_CORNERS); do \
	  CLOCK_ODB=$(OWN_ODB) CLOCK_CORNER=$$corner CLOCK_PARASITICS=$(CLOCK_PARASITICS) \
	    $(OPENROAD) -log $(OWN_DIR)/clock_latency_$$corner.log scripts/clock_latency.tcl || failed=1; \
	done; exit $$failed

# The check must reject a copy whose first trunk buffer is a delay cell
clock-latency-bad: $(OWN_ODB) | $(OWN_DIR)/.dir
	DAMAGE=clock DAMAGE_ODB=$(OWN_ODB) DAMAGE_OUT=$(OWN_DIR)/bad_clock.odb \
	  $(OPENROAD) -log $(OWN_DIR)/damage_clock.log scripts/damage_copy.tcl
	@if CLOCK_ODB=$(OWN_DIR)/bad_clock.odb CLOCK_CORNER=slow_1p08V_125C CLOCK_PARASITICS=$(CLOCK_PARASITICS) \
	  $(OPENROAD) -log $(OWN_DIR)/clock_latency_bad.log scripts/clock_latency.tcl; then \
	  echo "clock-latency-bad: the check passed a trunk with a delay cell"; exit 1; \
	elif ! grep -q "FAIL insertion delay" $(OWN_DIR)/clock_latency_bad.log; then \
	  echo "clock-latency-bad: the check failed for another reason than the insertion delay"; exit 1; \
	else \
	  echo "clock-latency-bad: the check rejected the trunk with a delay cell, as it must"; \
	fi

utilization: $(OWN_ODB) | $(OWN_DIR)/.dir
	UTILIZATION_ODB=$(OWN_ODB) $(OPENROAD) -log $(OWN_DIR)/utilization.log scripts/utilization.tcl

# The check must reject a copy whose die is cut back to the 2350 um of place-01
utilization-bad: $(OWN_ODB) | $(OWN_DIR)/.dir
	printf '%s\n' 'read_db $(OWN_ODB)' 'set block [ord::get_db_block]' \
	  'set dbu [$$block getDbUnitsPerMicron]' \
	  '$$block setDieArea [odb::new_Rect 0 0 [expr {2350 * $$dbu}] [expr {2350 * $$dbu}]]' \
	  'write_db $(OWN_DIR)/bad_outline.odb' > $(OWN_DIR)/damage_outline.tcl
	$(OPENROAD) -log $(OWN_DIR)/damage_outline.log $(OWN_DIR)/damage_outline.tcl
	@if UTILIZATION_ODB=$(OWN_DIR)/bad_outline.odb $(OPENROAD) -log $(OWN_DIR)/utilization_bad.log scripts/utilization.tcl; then \
	  echo "utilization-bad: the check passed a 2350 um die"; exit 1; \
	elif ! grep -q "FAIL die 2350.000 x 2350.000 um" $(OWN_DIR)/utilization_bad.log; then \
	  echo "utilization-bad: the check failed for another reason than the die size"; exit 1; \
	else \
	  echo "utilization-bad: the check rejected the 2350 um die, as it must"; \
	fi

tm2-spacing: $(OWN_GDS)
	python3 scripts/tm2_spacing.py $(OWN_GDS)

# The check must reject a copy with the lowest TopMetal2 strap 3 um from the ring
tm2-spacing-bad: $(OWN_GDS) | $(OWN_DIR)/.dir
	python3 scripts/tm2_damage.py $(OWN_GDS) $(OWN_DIR)/bad_tm2.gds
	@python3 scripts/tm2_spacing.py $(OWN_DIR)/bad_tm2.gds > $(OWN_DIR)/tm2_spacing_bad.log; status=$$?; \
	cat $(OWN_DIR)/tm2_spacing_bad.log; \
	if [ $$status = 0 ]; then \
	  echo "tm2-spacing-bad: the check passed a strap 3 um from the ring"; exit 1; \
	elif ! grep -q "FAIL TM2.bR" $(OWN_DIR)/tm2_spacing_bad.log; then \
	  echo "tm2-spacing-bad: the check failed for another reason than TM2.bR"; exit 1; \
	else \
	  echo "tm2-spacing-bad: the check rejected the strap beside the ring, as it must"; \
	fi

$(OWN_DIR)/supply_shapes.tsv: $(OWN_ODB) scripts/supply_shapes.tcl | $(OWN_DIR)/.dir
	SHAPES_ODB=$(OWN_ODB) SHAPES_FILE=$@ $(OPENROAD) -log $(OWN_DIR)/supply_shapes.log scripts/supply_shapes.tcl

em-check: $(OWN_DIR)/supply_shapes.tsv
	python3 scripts/em_check.py --shapes $< --lef $(TECH_LEF) --table $(OWN_DIR)/em_check.tsv \
	  --workload b_pulse=$(SIGNOFF_RUN)/ir --workload bist=$(BIST_RUN)/ir

# The check must reject a copy of the B-pulse currents with 50 mA through one TopVia1 array
em-check-bad: $(OWN_DIR)/supply_shapes.tsv
	@rm -rf $(OWN_DIR)/bad_ir && mkdir -p $(OWN_DIR)/bad_ir
	cp $(SIGNOFF_RUN)/ir/*.current.csv $(OWN_DIR)/bad_ir/
	awk -F, -v OFS=, 'NR > 1 && !done && $$1 == "Metal5" && $$4 == "TopMetal1" { $$7 = "5.0e-02"; done = 1 } 1' \
	  $(SIGNOFF_RUN)/ir/VDD.current.csv > $(OWN_DIR)/bad_ir/VDD.current.csv
	@python3 scripts/em_check.py --shapes $< --lef $(TECH_LEF) --workload damaged=$(OWN_DIR)/bad_ir \
	  > $(OWN_DIR)/em_check_bad.log; status=$$?; \
	cat $(OWN_DIR)/em_check_bad.log; \
	if [ $$status = 0 ]; then \
	  echo "em-check-bad: the check passed 50 mA through one TopVia1 array"; exit 1; \
	elif ! grep -q "damaged VDD via TopVia1 FAIL" $(OWN_DIR)/em_check_bad.log; then \
	  echo "em-check-bad: the check failed for another reason than the TopVia1 current"; exit 1; \
	else \
	  echo "em-check-bad: the check rejected the TopVia1 array, as it must"; \
	fi

ir-restate: | $(OWN_DIR)/.dir
	python3 scripts/ir_restate.py $(SIGNOFF_RUN)/report.json --table $(OWN_DIR)/ir_restate.tsv

# The check must reject a copy of the report with 1.7% drop at peak power on every rail
ir-restate-bad: | $(OWN_DIR)/.dir
	sed -E 's/"text": "[0-9.eE+-]+ % \(at most/"text": "1.7 % (at most/' $(SIGNOFF_RUN)/report.json > $(OWN_DIR)/bad_report.json
	@python3 scripts/ir_restate.py $(OWN_DIR)/bad_report.json > $(OWN_DIR)/ir_restate_bad.log; status=$$?; \
	cat $(OWN_DIR)/ir_restate_bad.log; \
	if [ $$status = 0 ]; then \
	  echo "ir-restate-bad: the check passed 2.1% at 1.25 times peak power"; exit 1; \
	elif ! grep -q "VDD FAIL 1.700% at peak power" $(OWN_DIR)/ir_restate_bad.log; then \
	  echo "ir-restate-bad: the check failed for another reason than the restated drop"; exit 1; \
	else \
	  echo "ir-restate-bad: the check rejected the restated drop, as it must"; \
	fi

# Make fragments of the later stages and reports
include $(wildcard mk/*.mk)
