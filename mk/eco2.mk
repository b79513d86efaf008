# Release 1.5: reset crossings mended in the metal of release 1.4
# The change starts from release 1.4's final database as this Makefile
# rebuilds it, and only after that database matches the committed fingerprint.

ECO2_DIR ?= build/baguio_eco2
ECO2_STAMPS := $(ECO2_DIR)/stamps
ECO2_SRC_DIR ?= build/eco2/src
ECO2_RTL = $(patsubst rtl/%,$(ECO2_SRC_DIR)/rtl/%,$(RTL_FILES))
ECO2_SIGNOFF_RUN ?= build/signoff/eco2
ECO2_BIST_RUN ?= build/signoff/eco2_bist
ECO2_OWN_DIR ?= $(ECO2_DIR)/own_checks
ECO2_SCRIPTS := eco/eco_wires.py eco/eco_split.py

.PHONY: eco2-sources eco2-chip eco2-synth eco2-cells signoff-eco2 eco2-slack eco2-picture

# Patched sources: release 1.4's patches, then the reset crossing patch
eco2-sources:
	@$(MAKE) --no-print-directory eco-sources ECO_SRC_DIR=$(ECO2_SRC_DIR) ECO_SRC_NEW=build/eco2/src.new \
	  ECO_SRC_PATCHES="eco/rtl.patch eco/model.patch eco2/rtl.patch"

eco2-chip: $(ECO2_DIR)/final.gds $(ECO2_DIR)/synth.v

$(ECO2_DIR)/.dir:
	mkdir -p $(ECO2_DIR)/reports $(ECO2_DIR)/logs $(ECO2_STAMPS)
	touch $@

$(ECO2_STAMPS)/eco_connect.sha: FORCE | $(ECO2_DIR)/.dir
	@$(STAMP) $@ "$(NUM_THREADS)" eco2/eco_connect.py eco/cells.tsv $(ECO2_SCRIPTS)

$(ECO2_STAMPS)/%.sha: FORCE | $(ECO2_DIR)/.dir
	@$(STAMP) $@ "$(NUM_THREADS)" eco/$*.py $(ECO2_SCRIPTS)

# Compare the start with release 1.4 first
$(ECO2_DIR)/start.ok: $(ECO_DIR)/final.odb eco2/release-1.4.fingerprint scripts/db_fingerprint.tcl | $(ECO2_DIR)/.dir
	$(MAKE) --no-print-directory eco-start-check ECO_START_ODB=$(ECO_DIR)/final.odb \
	  ECO_START_REFERENCE=eco2/release-1.4.fingerprint ECO_START_DIR=$(ECO2_DIR)/eco_start
	touch $@

# Wire the spare cells and move the reset pins
$(ECO2_DIR)/eco_connect.odb: $(ECO2_DIR)/start.ok $(ECO2_STAMPS)/eco_connect.sha
	ECO_START=$(ECO_DIR)/final.odb ECO_OUT=$@ ECO_PLAN=$(ECO2_DIR)/reports/eco_plan.json \
	  ECO_CELLS=$(ECO2_DIR)/reports/eco_cells.tsv ECO_EARLIER_CELLS=eco/cells.tsv \
	  $(ECO_PYTHON) eco2/eco_connect.py > $(ECO2_DIR)/logs/eco_connect.log 2>&1 || { tail -20 $(ECO2_DIR)/logs/eco_connect.log; exit 1; }
	grep "^eco:" $(ECO2_DIR)/logs/eco_connect.log
	@if ! diff -u eco2/cells.tsv $(ECO2_DIR)/reports/eco_cells.tsv; then \
	  echo "eco: FAIL the spare cells found by query differ from eco2/cells.tsv, which sign-off and the spare audit name"; \
	  rm -f $@; exit 1; \
	fi

# Route the new branches in a scratch copy without the dangling nets
$(ECO2_DIR)/routes.json: $(ECO2_DIR)/eco_connect.odb $(ECO2_STAMPS)/eco_branches.sha eco2/eco_dangling.py
	ECO_CONNECTED=$< ECO_ROUTER_INPUT=$(ECO2_DIR)/router_input.odb \
	  $(ECO_PYTHON) eco2/eco_dangling.py > $(ECO2_DIR)/logs/eco_dangling.log 2>&1 || { tail -20 $(ECO2_DIR)/logs/eco_dangling.log; exit 1; }
	grep "^eco:" $(ECO2_DIR)/logs/eco_dangling.log
	ECO_CONNECTED=$(ECO2_DIR)/router_input.odb ECO_PLAN=$(ECO2_DIR)/reports/eco_plan.json ECO_ROUTES=$@ NUM_THREADS=$(NUM_THREADS) \
	  $(ECO_PYTHON) eco/eco_branches.py > $(ECO2_DIR)/logs/eco_branches.log 2>&1 || { tail -20 $(ECO2_DIR)/logs/eco_branches.log; exit 1; }
	grep -E "^eco:|Number of violations|DRT-0198" $(ECO2_DIR)/logs/eco_branches.log

# Add the branches to the changed nets
$(ECO2_DIR)/9_splice.odb: $(ECO2_DIR)/routes.json $(ECO2_STAMPS)/eco_splice.sha
	ECO_CONNECTED=$(ECO2_DIR)/eco_connect.odb ECO_ROUTES=$< ECO_OUT=$@ ECO_REPORT=$(ECO2_DIR)/reports/eco_nets.tsv \
	  $(ECO_PYTHON) eco/eco_splice.py > $(ECO2_DIR)/logs/eco_splice.log 2>&1 || { tail -20 $(ECO2_DIR)/logs/eco_splice.log; exit 1; }
	grep "^eco:" $(ECO2_DIR)/logs/eco_splice.log

# Fill the notches that new wires leave beside old via pads
$(ECO2_DIR)/9_eco.odb: $(ECO2_DIR)/9_splice.odb eco2/eco_notch.py
	ECO_SPLICED=$< ECO_ROUTES=$(ECO2_DIR)/routes.json ECO_OUT=$@ \
	  $(ECO_PYTHON) eco2/eco_notch.py > $(ECO2_DIR)/logs/eco_notch.log 2>&1 || { tail -20 $(ECO2_DIR)/logs/eco_notch.log; exit 1; }
	grep "^eco:" $(ECO2_DIR)/logs/eco_notch.log

# Final database, DEF, netlist and parasitics, as for release 1.3
$(ECO2_DIR)/final.odb: $(ECO2_DIR)/9_eco.odb $(FLOW_DIR)/final.tcl
	BUILD_DIR=$(ECO2_DIR) $(OPENROAD) -log $(ECO2_DIR)/logs/final.log $(FLOW_DIR)/final.tcl

# Synthesis of the patched RTL, the reference of the level's equivalence check
eco2-synth: $(ECO2_DIR)/synth.v
$(ECO2_DIR)/synth.v: $(ECO2_DIR)/.dir FORCE
	@$(MAKE) --no-print-directory eco2-sources
	@$(STAMP) $(ECO2_STAMPS)/synth.sha "$(ABC_DELAY_PS) $(DONT_USE)" $(ECO2_RTL) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/abc.script
	@if [ ! -f $@ ] || [ $(ECO2_STAMPS)/synth.sha -nt $@ ]; then \
	  echo "eco2: synthesis of the patched RTL"; \
	  BUILD_DIR=$(ECO2_DIR) RTL_FILES="$(ECO2_RTL)" $(YOSYS) -l $(ECO2_DIR)/logs/synth.log -c $(FLOW_DIR)/synth.tcl; \
	fi

# GDS with the kit's cells and seal ring, then release 1.4's fill
$(ECO2_DIR)/final_sealed.gds: $(ECO2_DIR)/final.odb $(STAMPS)/gds.sha
	klayout -zz -r $(FLOW_DIR)/stream_gds.py -rd def_file=$(ECO2_DIR)/final.def -rd top=$(DESIGN) \
	  -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" -rd output=$(ECO2_DIR)/final_cells.gds
	$(KIT_KLAYOUT_RUN) -r $(KIT_KLAYOUT)/tech/scripts/sealring.py -rd input=$(ECO2_DIR)/final_cells.gds \
	  -rd width=$(DIE_SIDE) -rd height=$(DIE_SIDE) -rd output=$@

$(ECO2_DIR)/final.gds: $(ECO2_DIR)/final_sealed.gds $(ECO_DIR)/final.gds eco/eco_fill.py
	klayout -zz -r eco/eco_fill.py -rd base=$(ECO_DIR)/final.gds -rd input=$< -rd output=$@ \
	  -rd report=$(ECO2_DIR)/reports/eco_fill.tsv

eco2-cells: $(ECO2_DIR)/eco_connect.odb

# Spare cells that either change uses, one table for the spare audit
$(ECO2_DIR)/reports/used_both.tsv: eco/cells.tsv eco2/cells.tsv | $(ECO2_DIR)/.dir
	{ echo "# Generated by make from eco/cells.tsv and eco2/cells.tsv"; printf 'instance\tpin\tnet\n'; \
	  awk -F '\t' '!/^#/ && $$1 != "instance"' eco/cells.tsv eco2/cells.tsv; } > $@

# Sign-off of the changed chip
# Every step runs even where an earlier one failed, as for release 1.3.
signoff-eco2: eco2-chip $(ECO2_DIR)/reports/used_both.tsv
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=""; \
	echo "signoff-eco2: whole run into $(ECO2_SIGNOFF_RUN)"; \
	signoff run signoff/baguio_eco2.toml --out $(ECO2_SIGNOFF_RUN) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/eco2.log 2>&1; \
	tail -n 40 $(SIGNOFF_LOGS)/eco2.log; \
	tail -n 1 $(SIGNOFF_LOGS)/eco2.log | grep -q "^SIGNOFF PASS" || failed="$$failed sign-off"; \
	for window in bist idle; do \
	  echo "signoff-eco2: $$window power run into build/signoff/eco2_$$window"; \
	  signoff run signoff/baguio_eco2_$$window.toml --only power,ir --out build/signoff/eco2_$$window -j $(SIGNOFF_JOBS) \
	    > $(SIGNOFF_LOGS)/eco2_$$window.log 2>&1 || failed="$$failed $$window-power"; \
	  tail -n 8 $(SIGNOFF_LOGS)/eco2_$$window.log; \
	done; \
	$(MAKE) --no-print-directory own-checks OWN_ODB=$(ECO2_DIR)/final.odb OWN_GDS=$(ECO2_DIR)/final.gds OWN_DIR=$(ECO2_OWN_DIR) \
	  SIGNOFF_RUN=$(ECO2_SIGNOFF_RUN) BIST_RUN=$(ECO2_BIST_RUN) SPARE_USED=$(ECO2_DIR)/reports/used_both.tsv \
	  SPARE_PLAN=$(BUILD_DIR)/reports/spare_cells.tsv SPARE_CHAINS=$(BUILD_DIR)/reports/scan_chains.txt || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory scan-sim SCAN_ODB=$(ECO2_DIR)/final.odb SCAN_CHAINS=$(BUILD_DIR)/reports/scan_chains.txt || failed="$$failed scan-sim"; \
	$(MAKE) --no-print-directory xcheck BUILD_DIR=$(ECO2_DIR) XCHECK_NETLIST=$(ECO2_DIR)/final.v SCAN_ODB=$(ECO2_DIR)/final.odb || failed="$$failed xcheck"; \
	$(MAKE) --no-print-directory eco-bench-netlist ECO_SRC_NETLIST=$(ECO2_DIR)/final.v ECO_SRC_NETLIST_DIR=build/eco2/bench_netlist \
	  || failed="$$failed eco-bench-netlist"; \
	$(MAKE) --no-print-directory views VIEWS_SOURCE=$(ECO2_DIR) VIEWS_DIR=build/views_eco2 || failed="$$failed views"; \
	if [ -n "$$failed" ]; then echo "signoff-eco2: failed:$$failed"; exit 1; fi; \
	echo "signoff-eco2: SIGNOFF PASS, and every own check passed"

# Worst slack of release 1.4 and release 1.5 at each mode and corner
eco2-slack:
	python3 scripts/slack_compare.py $(ECO_SIGNOFF_RUN)/report.json $(ECO2_SIGNOFF_RUN)/report.json --labels release-1.4 release-1.5

# Picture of the changed chip before fill, with the clusters of the used spare cells marked
eco2-picture: $(ECO2_DIR)/final_sealed.gds
	awk -F '\t' 'NR == FNR { if ($$0 !~ /^#/ && $$1 != "instance") used[$$1] = 1; next } FNR == 1 || ($$1 in used)' \
	  eco2/cells.tsv $(BUILD_DIR)/reports/spare_cells.tsv > $(ECO2_DIR)/reports/used_cells.tsv
	klayout -zz -r $(FLOW_DIR)/picture.py -rd gds=$(ECO2_DIR)/final_sealed.gds \
	  -rd layers=$(KIT_KLAYOUT)/tech/sg13g2.lyp -rd marks=$(ECO2_DIR)/reports/used_cells.tsv \
	  -rd output=doc/figures/$(DESIGN)_eco2_routed.png

# Sources of release 1.5's level: lock, design and both testbenches on the patched RTL
.PHONY: eco2-verify
eco2-verify: eco2-sources
	signoff run signoff/baguio_eco2.toml --only lock,design,bench --out build/signoff/eco2_bench
