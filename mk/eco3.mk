# Release 1.6: refused writes and status reads at a core reset, mended in the metal of release 1.5
# The change starts from release 1.5's final database as this Makefile
# rebuilds it, and only after that database matches the committed fingerprint.

ECO3_DIR ?= build/baguio_eco3
ECO3_STAMPS := $(ECO3_DIR)/stamps
ECO3_SRC_DIR ?= build/eco3/src
ECO3_RTL = $(patsubst rtl/%,$(ECO3_SRC_DIR)/rtl/%,$(RTL_FILES))
ECO3_SIGNOFF_RUN ?= build/signoff/eco3
ECO3_BIST_RUN ?= build/signoff/eco3_bist
ECO3_OWN_DIR ?= $(ECO3_DIR)/own_checks
ECO3_SCRIPTS := eco/eco_wires.py eco/eco_split.py
ECO3_EARLIER_CELLS := eco/cells.tsv eco2/cells.tsv

.PHONY: eco3-sources eco3-chip eco3-synth eco3-cells signoff-eco3 eco3-slack eco3-picture

# Patched sources: release 1.5's patches, then this change's patch
eco3-sources:
	@$(MAKE) --no-print-directory eco-sources ECO_SRC_DIR=$(ECO3_SRC_DIR) ECO_SRC_NEW=build/eco3/src.new \
	  ECO_SRC_PATCHES="eco/rtl.patch eco/model.patch eco2/rtl.patch eco3/rtl.patch"

eco3-chip: $(ECO3_DIR)/final.gds $(ECO3_DIR)/synth.v

$(ECO3_DIR)/.dir:
	mkdir -p $(ECO3_DIR)/reports $(ECO3_DIR)/logs $(ECO3_STAMPS)
	touch $@

$(ECO3_STAMPS)/eco_connect.sha: FORCE | $(ECO3_DIR)/.dir
	@$(STAMP) $@ "$(NUM_THREADS)" eco3/eco_connect.py $(ECO3_EARLIER_CELLS) $(ECO3_SCRIPTS)

$(ECO3_STAMPS)/%.sha: FORCE | $(ECO3_DIR)/.dir
	@$(STAMP) $@ "$(NUM_THREADS)" eco/$*.py $(ECO3_SCRIPTS)

# Compare the start with release 1.5 first
$(ECO3_DIR)/start.ok: $(ECO2_DIR)/final.odb eco3/release-1.5.fingerprint scripts/db_fingerprint.tcl | $(ECO3_DIR)/.dir
	$(MAKE) --no-print-directory eco-start-check ECO_START_ODB=$(ECO2_DIR)/final.odb \
	  ECO_START_REFERENCE=eco3/release-1.5.fingerprint ECO_START_DIR=$(ECO3_DIR)/eco_start
	touch $@

# Wire the spare cells and move the reset and refused pins
$(ECO3_DIR)/eco_connect.odb: $(ECO3_DIR)/start.ok $(ECO3_STAMPS)/eco_connect.sha
	ECO_START=$(ECO2_DIR)/final.odb ECO_OUT=$@ ECO_PLAN=$(ECO3_DIR)/reports/eco_plan.json \
	  ECO_CELLS=$(ECO3_DIR)/reports/eco_cells.tsv ECO_EARLIER_CELLS="$(ECO3_EARLIER_CELLS)" \
	  $(ECO_PYTHON) eco3/eco_connect.py > $(ECO3_DIR)/logs/eco_connect.log 2>&1 || { tail -20 $(ECO3_DIR)/logs/eco_connect.log; exit 1; }
	grep "^eco:" $(ECO3_DIR)/logs/eco_connect.log
	@if ! diff -u eco3/cells.tsv $(ECO3_DIR)/reports/eco_cells.tsv; then \
	  echo "eco: FAIL the spare cells found by query differ from eco3/cells.tsv, which sign-off and the spare audit name"; \
	  rm -f $@; exit 1; \
	fi

# Route the new branches in a scratch copy without the dangling nets
$(ECO3_DIR)/routes.json: $(ECO3_DIR)/eco_connect.odb $(ECO3_STAMPS)/eco_branches.sha eco2/eco_dangling.py
	ECO_CONNECTED=$< ECO_ROUTER_INPUT=$(ECO3_DIR)/router_input.odb \
	  $(ECO_PYTHON) eco2/eco_dangling.py > $(ECO3_DIR)/logs/eco_dangling.log 2>&1 || { tail -20 $(ECO3_DIR)/logs/eco_dangling.log; exit 1; }
	grep "^eco:" $(ECO3_DIR)/logs/eco_dangling.log
	ECO_CONNECTED=$(ECO3_DIR)/router_input.odb ECO_PLAN=$(ECO3_DIR)/reports/eco_plan.json ECO_ROUTES=$@ NUM_THREADS=$(NUM_THREADS) \
	  $(ECO_PYTHON) eco/eco_branches.py > $(ECO3_DIR)/logs/eco_branches.log 2>&1 || { tail -20 $(ECO3_DIR)/logs/eco_branches.log; exit 1; }
	grep -E "^eco:|Number of violations|DRT-0198" $(ECO3_DIR)/logs/eco_branches.log

# Add the branches to the changed nets
$(ECO3_DIR)/9_splice.odb: $(ECO3_DIR)/routes.json $(ECO3_STAMPS)/eco_splice.sha
	ECO_CONNECTED=$(ECO3_DIR)/eco_connect.odb ECO_ROUTES=$< ECO_OUT=$@ ECO_REPORT=$(ECO3_DIR)/reports/eco_nets.tsv \
	  $(ECO_PYTHON) eco/eco_splice.py > $(ECO3_DIR)/logs/eco_splice.log 2>&1 || { tail -20 $(ECO3_DIR)/logs/eco_splice.log; exit 1; }
	grep "^eco:" $(ECO3_DIR)/logs/eco_splice.log

# Fill the notches that new wires leave beside old via pads
$(ECO3_DIR)/9_eco.odb: $(ECO3_DIR)/9_splice.odb eco2/eco_notch.py
	ECO_SPLICED=$< ECO_ROUTES=$(ECO3_DIR)/routes.json ECO_OUT=$@ \
	  $(ECO_PYTHON) eco2/eco_notch.py > $(ECO3_DIR)/logs/eco_notch.log 2>&1 || { tail -20 $(ECO3_DIR)/logs/eco_notch.log; exit 1; }
	grep "^eco:" $(ECO3_DIR)/logs/eco_notch.log

# Final database, DEF, netlist and parasitics, as for release 1.3
$(ECO3_DIR)/final.odb: $(ECO3_DIR)/9_eco.odb $(FLOW_DIR)/final.tcl
	BUILD_DIR=$(ECO3_DIR) $(OPENROAD) -log $(ECO3_DIR)/logs/final.log $(FLOW_DIR)/final.tcl

# Synthesis of the patched RTL, the reference of the level's equivalence check
eco3-synth: $(ECO3_DIR)/synth.v
$(ECO3_DIR)/synth.v: $(ECO3_DIR)/.dir FORCE
	@$(MAKE) --no-print-directory eco3-sources
	@$(STAMP) $(ECO3_STAMPS)/synth.sha "$(ABC_DELAY_PS) $(DONT_USE)" $(ECO3_RTL) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/abc.script
	@if [ ! -f $@ ] || [ $(ECO3_STAMPS)/synth.sha -nt $@ ]; then \
	  echo "eco3: synthesis of the patched RTL"; \
	  BUILD_DIR=$(ECO3_DIR) RTL_FILES="$(ECO3_RTL)" $(YOSYS) -l $(ECO3_DIR)/logs/synth.log -c $(FLOW_DIR)/synth.tcl; \
	fi

# GDS with the kit's cells and seal ring, then release 1.5's fill
$(ECO3_DIR)/final_sealed.gds: $(ECO3_DIR)/final.odb $(STAMPS)/gds.sha
	klayout -zz -r $(FLOW_DIR)/stream_gds.py -rd def_file=$(ECO3_DIR)/final.def -rd top=$(DESIGN) \
	  -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" -rd output=$(ECO3_DIR)/final_cells.gds
	$(KIT_KLAYOUT_RUN) -r $(KIT_KLAYOUT)/tech/scripts/sealring.py -rd input=$(ECO3_DIR)/final_cells.gds \
	  -rd width=$(DIE_SIDE) -rd height=$(DIE_SIDE) -rd output=$@

$(ECO3_DIR)/final.gds: $(ECO3_DIR)/final_sealed.gds $(ECO2_DIR)/final.gds eco/eco_fill.py
	klayout -zz -r eco/eco_fill.py -rd base=$(ECO2_DIR)/final.gds -rd input=$< -rd output=$@ \
	  -rd report=$(ECO3_DIR)/reports/eco_fill.tsv

eco3-cells: $(ECO3_DIR)/eco_connect.odb

# Spare cells that any of the three changes uses, one table for the spare audit
$(ECO3_DIR)/reports/used_all.tsv: eco/cells.tsv eco2/cells.tsv eco3/cells.tsv | $(ECO3_DIR)/.dir
	{ echo "# Generated by make from eco/cells.tsv, eco2/cells.tsv and eco3/cells.tsv"; printf 'instance\tpin\tnet\n'; \
	  awk -F '\t' '!/^#/ && $$1 != "instance"' eco/cells.tsv eco2/cells.tsv eco3/cells.tsv; } > $@

# Sign-off of the changed chip
# Every step runs even where an earlier one failed, as for release 1.3.
signoff-eco3: eco3-chip $(ECO3_DIR)/reports/used_all.tsv
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=""; \
	echo "signoff-eco3: whole run into $(ECO3_SIGNOFF_RUN)"; \
	signoff run signoff/baguio_eco3.toml --out $(ECO3_SIGNOFF_RUN) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/eco3.log 2>&1; \
	tail -n 40 $(SIGNOFF_LOGS)/eco3.log; \
	tail -n 1 $(SIGNOFF_LOGS)/eco3.log | grep -q "^SIGNOFF PASS" || failed="$$failed sign-off"; \
	for window in bist idle; do \
	  echo "signoff-eco3: $$window power run into build/signoff/eco3_$$window"; \
	  signoff run signoff/baguio_eco3_$$window.toml --only power,ir --out build/signoff/eco3_$$window -j $(SIGNOFF_JOBS) \
	    > $(SIGNOFF_LOGS)/eco3_$$window.log 2>&1 || failed="$$failed $$window-power"; \
	  tail -n 8 $(SIGNOFF_LOGS)/eco3_$$window.log; \
	done; \
	$(MAKE) --no-print-directory own-checks OWN_ODB=$(ECO3_DIR)/final.odb OWN_GDS=$(ECO3_DIR)/final.gds OWN_DIR=$(ECO3_OWN_DIR) \
	  SIGNOFF_RUN=$(ECO3_SIGNOFF_RUN) BIST_RUN=$(ECO3_BIST_RUN) SPARE_USED=$(ECO3_DIR)/reports/used_all.tsv \
	  SPARE_PLAN=$(BUILD_DIR)/reports/spare_cells.tsv SPARE_CHAINS=$(BUILD_DIR)/reports/scan_chains.txt || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory scan-sim SCAN_ODB=$(ECO3_DIR)/final.odb SCAN_CHAINS=$(BUILD_DIR)/reports/scan_chains.txt || failed="$$failed scan-sim"; \
	$(MAKE) --no-print-directory xcheck BUILD_DIR=$(ECO3_DIR) XCHECK_NETLIST=$(ECO3_DIR)/final.v SCAN_ODB=$(ECO3_DIR)/final.odb || failed="$$failed xcheck"; \
	$(MAKE) --no-print-directory eco-bench-netlist ECO_SRC_NETLIST=$(ECO3_DIR)/final.v ECO_SRC_NETLIST_DIR=build/eco3/bench_netlist \
	  || failed="$$failed eco-bench-netlist"; \
	$(MAKE) --no-print-directory views VIEWS_SOURCE=$(ECO3_DIR) VIEWS_DIR=build/views_eco3 || failed="$$failed views"; \
	if [ -n "$$failed" ]; then echo "signoff-eco3: failed:$$failed"; exit 1; fi; \
	echo "signoff-eco3: SIGNOFF PASS, and every own check passed"

# Worst slack of release 1.5 and release 1.6 at each mode and corner
eco3-slack:
	python3 scripts/slack_compare.py $(ECO2_SIGNOFF_RUN)/report.json $(ECO3_SIGNOFF_RUN)/report.json --labels release-1.5 release-1.6

# Picture of the changed chip before fill, with the clusters of the used spare cells marked
eco3-picture: $(ECO3_DIR)/final_sealed.gds
	awk -F '\t' 'NR == FNR { if ($$0 !~ /^#/ && $$1 != "instance") used[$$1] = 1; next } FNR == 1 || ($$1 in used)' \
	  eco3/cells.tsv $(BUILD_DIR)/reports/spare_cells.tsv > $(ECO3_DIR)/reports/used_cells.tsv
	klayout -zz -r $(FLOW_DIR)/picture.py -rd gds=$(ECO3_DIR)/final_sealed.gds \
	  -rd layers=$(KIT_KLAYOUT)/tech/sg13g2.lyp -rd marks=$(ECO3_DIR)/reports/used_cells.tsv \
	  -rd output=doc/figures/$(DESIGN)_eco3_routed.png

# Sources of release 1.6's level: lock, design and both testbenches on the patched RTL
.PHONY: eco3-verify
eco3-verify: eco3-sources
	signoff run signoff/baguio_eco3.toml --only lock,design,bench --out build/signoff/eco3_bench
