# Release 1.4: adc_format made in the metal of release 1.3
# The change starts from release 1.3's final database as this Makefile
# rebuilds it, and only after that database matches the committed fingerprint.

ECO_DIR ?= build/baguio_eco
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_PYTHON := openroad -python -no_init -no_splash
ECO_SCRIPTS := eco/eco_wires.py eco/eco_split.py
ECO_RTL = $(patsubst rtl/%,build/eco/src/rtl/%,$(RTL_FILES))
ECO_SIGNOFF_RUN ?= build/signoff/eco
ECO_BIST_RUN ?= build/signoff/eco_bist
ECO_IDLE_RUN ?= build/signoff/eco_idle
ECO_OWN_DIR ?= $(ECO_DIR)/own_checks

.PHONY: eco-chip eco-synth eco-cells signoff-eco

eco-chip: $(ECO_DIR)/final.gds $(ECO_DIR)/synth.v

$(ECO_DIR)/.dir:
	mkdir -p $(ECO_DIR)/reports $(ECO_DIR)/logs $(ECO_STAMPS)
	touch $@

$(ECO_STAMPS)/%.sha: FORCE | $(ECO_DIR)/.dir
	@$(STAMP) $@ "$(NUM_THREADS)" eco/$*.py $(ECO_SCRIPTS)

# Compare the start with release 1.3 first
$(ECO_DIR)/start.ok: $(BUILD_DIR)/final.odb eco/release-1.3.fingerprint scripts/db_fingerprint.tcl | $(ECO_DIR)/.dir
	$(MAKE) --no-print-directory eco-start-check ECO_START_ODB=$(BUILD_DIR)/final.odb ECO_START_DIR=$(ECO_DIR)/eco_start
	touch $@

# Wire the spare cells and split the nets whose loads move
$(ECO_DIR)/eco_connect.odb: $(ECO_DIR)/start.ok $(ECO_STAMPS)/eco_connect.sha
	ECO_START=$(BUILD_DIR)/final.odb ECO_OUT=$@ ECO_PLAN=$(ECO_DIR)/reports/eco_plan.json \
	  ECO_CELLS=$(ECO_DIR)/reports/eco_cells.tsv \
	  $(ECO_PYTHON) eco/eco_connect.py > $(ECO_DIR)/logs/eco_connect.log 2>&1 || { tail -20 $(ECO_DIR)/logs/eco_connect.log; exit 1; }
	grep "^eco:" $(ECO_DIR)/logs/eco_connect.log
	@if ! diff -u eco/cells.tsv $(ECO_DIR)/reports/eco_cells.tsv; then \
	  echo "eco: FAIL the spare cells found by query differ from eco/cells.tsv, which sign-off and the spare audit name"; \
	  rm -f $@; exit 1; \
	fi

# Route the new branches in a scratch copy
$(ECO_DIR)/routes.json: $(ECO_DIR)/eco_connect.odb $(ECO_STAMPS)/eco_branches.sha
	ECO_CONNECTED=$< ECO_PLAN=$(ECO_DIR)/reports/eco_plan.json ECO_ROUTES=$@ NUM_THREADS=$(NUM_THREADS) \
	  $(ECO_PYTHON) eco/eco_branches.py > $(ECO_DIR)/logs/eco_branches.log 2>&1 || { tail -20 $(ECO_DIR)/logs/eco_branches.log; exit 1; }
	grep -E "^eco:|Number of violations|DRT-0198" $(ECO_DIR)/logs/eco_branches.log

# Add the branches to the changed nets
$(ECO_DIR)/9_eco.odb: $(ECO_DIR)/routes.json $(ECO_STAMPS)/eco_splice.sha
	ECO_CONNECTED=$(ECO_DIR)/eco_connect.odb ECO_ROUTES=$< ECO_OUT=$@ ECO_REPORT=$(ECO_DIR)/reports/eco_nets.tsv \
	  $(ECO_PYTHON) eco/eco_splice.py > $(ECO_DIR)/logs/eco_splice.log 2>&1 || { tail -20 $(ECO_DIR)/logs/eco_splice.log; exit 1; }
	grep "^eco:" $(ECO_DIR)/logs/eco_splice.log

# Final database, DEF, netlist and parasitics, as for release 1.3
$(ECO_DIR)/final.odb: $(ECO_DIR)/9_eco.odb $(FLOW_DIR)/final.tcl
	BUILD_DIR=$(ECO_DIR) $(OPENROAD) -log $(ECO_DIR)/logs/final.log $(FLOW_DIR)/final.tcl

# Synthesis of the patched RTL, the reference of the level's equivalence check
eco-synth: $(ECO_DIR)/synth.v
$(ECO_DIR)/synth.v: $(ECO_DIR)/.dir FORCE
	@$(MAKE) --no-print-directory eco-sources
	@$(STAMP) $(ECO_STAMPS)/synth.sha "$(ABC_DELAY_PS) $(DONT_USE)" $(ECO_RTL) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/abc.script
	@if [ ! -f $@ ] || [ $(ECO_STAMPS)/synth.sha -nt $@ ]; then \
	  echo "eco: synthesis of the patched RTL"; \
	  BUILD_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL)" $(YOSYS) -l $(ECO_DIR)/logs/synth.log -c $(FLOW_DIR)/synth.tcl; \
	fi

# GDS with the kit's cells and seal ring, then release 1.3's fill
$(ECO_DIR)/final_sealed.gds: $(ECO_DIR)/final.odb $(STAMPS)/gds.sha
	klayout -zz -r $(FLOW_DIR)/stream_gds.py -rd def_file=$(ECO_DIR)/final.def -rd top=$(DESIGN) \
	  -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" -rd output=$(ECO_DIR)/final_cells.gds
	$(KIT_KLAYOUT_RUN) -r $(KIT_KLAYOUT)/tech/scripts/sealring.py -rd input=$(ECO_DIR)/final_cells.gds \
	  -rd width=$(DIE_SIDE) -rd height=$(DIE_SIDE) -rd output=$@

$(ECO_DIR)/final.gds: $(ECO_DIR)/final_sealed.gds $(BUILD_DIR)/final.gds eco/eco_fill.py
	klayout -zz -r eco/eco_fill.py -rd base=$(BUILD_DIR)/final.gds -rd input=$< -rd output=$@ \
	  -rd report=$(ECO_DIR)/reports/eco_fill.tsv

# Sign-off of the changed chip
# Every step runs even where an earlier one failed, as for release 1.3.
signoff-eco: eco-chip
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=""; \
	echo "signoff-eco: whole run into $(ECO_SIGNOFF_RUN)"; \
	signoff run signoff/baguio_eco.toml --out $(ECO_SIGNOFF_RUN) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/eco.log 2>&1; \
	tail -n 40 $(SIGNOFF_LOGS)/eco.log; \
	tail -n 1 $(SIGNOFF_LOGS)/eco.log | grep -q "^SIGNOFF PASS" || failed="$$failed sign-off"; \
	for window in bist idle; do \
	  echo "signoff-eco: $$window power run into build/signoff/eco_$$window"; \
	  signoff run signoff/baguio_eco_$$window.toml --only power,ir --out build/signoff/eco_$$window -j $(SIGNOFF_JOBS) \
	    > $(SIGNOFF_LOGS)/eco_$$window.log 2>&1 || failed="$$failed $$window-power"; \
	  tail -n 8 $(SIGNOFF_LOGS)/eco_$$window.log; \
	done; \
	$(MAKE) --no-print-directory own-checks OWN_ODB=$(ECO_DIR)/final.odb OWN_GDS=$(ECO_DIR)/final.gds OWN_DIR=$(ECO_OWN_DIR) \
	  SIGNOFF_RUN=$(ECO_SIGNOFF_RUN) BIST_RUN=$(ECO_BIST_RUN) SPARE_USED=eco/cells.tsv \
	  SPARE_PLAN=$(BUILD_DIR)/reports/spare_cells.tsv SPARE_CHAINS=$(BUILD_DIR)/reports/scan_chains.txt || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory scan-sim SCAN_ODB=$(ECO_DIR)/final.odb SCAN_CHAINS=$(BUILD_DIR)/reports/scan_chains.txt || failed="$$failed scan-sim"; \
	$(MAKE) --no-print-directory xcheck BUILD_DIR=$(ECO_DIR) XCHECK_NETLIST=$(ECO_DIR)/final.v SCAN_ODB=$(ECO_DIR)/final.odb || failed="$$failed xcheck"; \
	$(MAKE) --no-print-directory eco-bench-netlist || failed="$$failed eco-bench-netlist"; \
	$(MAKE) --no-print-directory views VIEWS_SOURCE=$(ECO_DIR) VIEWS_DIR=build/views_eco || failed="$$failed views"; \
	if [ -n "$$failed" ]; then echo "signoff-eco: failed:$$failed"; exit 1; fi; \
	echo "signoff-eco: SIGNOFF PASS, and every own check passed"

eco-cells: $(ECO_DIR)/eco_connect.odb

# Worst slack of release 1.3 and release 1.4 at each mode and corner
.PHONY: eco-slack
eco-slack:
	python3 scripts/slack_compare.py $(SIGNOFF_RUN)/report.json $(ECO_SIGNOFF_RUN)/report.json --labels release-1.3 release-1.4

# Picture of the changed chip before fill, with the clusters of the used spare cells marked
.PHONY: eco-picture
eco-picture: $(ECO_DIR)/final_sealed.gds
	awk -F '\t' 'NR == FNR { if ($$0 !~ /^#/ && $$1 != "instance") used[$$1] = 1; next } FNR == 1 || ($$1 in used)' \
	  eco/cells.tsv $(BUILD_DIR)/reports/spare_cells.tsv > $(ECO_DIR)/reports/used_cells.tsv
	klayout -zz -r $(FLOW_DIR)/picture.py -rd gds=$(ECO_DIR)/final_sealed.gds \
	  -rd layers=$(KIT_KLAYOUT)/tech/sg13g2.lyp -rd marks=$(ECO_DIR)/reports/used_cells.tsv \
	  -rd output=doc/figures/$(DESIGN)_eco_routed.png
