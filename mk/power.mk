# Power report

# The layout run and the commit that the sign-off runs were made from
POWER_LAYOUT ?=
POWER_COMMIT ?=
IDLE_RUN ?= build/signoff/idle

.PHONY: power-report

$(OWN_DIR)/pads.tsv: $(OWN_ODB) scripts/power_pads.tcl | $(OWN_DIR)/.dir
	PADS_ODB=$(OWN_ODB) PADS_FILE=$@ $(OPENROAD) -log $(OWN_DIR)/power_pads.log scripts/power_pads.tcl

# Keep the spacing verdict for the report; the report fails if there is none
$(OWN_DIR)/tm2_spacing.log: $(OWN_GDS) scripts/tm2_spacing.py | $(OWN_DIR)/.dir
	@rm -f $@
	-python3 scripts/tm2_spacing.py $(OWN_GDS) > $@

# Rerun the checks for their tables, which they write even when they fail
$(OWN_DIR)/em_check.tsv: $(OWN_DIR)/supply_shapes.tsv scripts/em_check.py FORCE
	@rm -f $@
	-python3 scripts/em_check.py --shapes $< --lef $(TECH_LEF) --table $@ \
	  --workload b_pulse=$(SIGNOFF_RUN)/ir --workload bist=$(BIST_RUN)/ir

$(OWN_DIR)/ir_restate.tsv: scripts/ir_restate.py FORCE | $(OWN_DIR)/.dir
	@rm -f $@
	-python3 scripts/ir_restate.py $(SIGNOFF_RUN)/report.json --table $@

power-report: $(OWN_DIR)/pads.tsv $(OWN_DIR)/tm2_spacing.log $(OWN_DIR)/em_check.tsv $(OWN_DIR)/ir_restate.tsv
	@if [ -z "$(POWER_LAYOUT)" ] || [ -z "$(POWER_COMMIT)" ]; then \
	  echo "power-report: set POWER_LAYOUT and POWER_COMMIT to the layout run and commit of the sign-off runs"; exit 1; \
	fi
	python3 scripts/power_report.py --signoff $(SIGNOFF_RUN) --bist $(BIST_RUN) \
	  $(if $(wildcard $(IDLE_RUN)/report.json),--idle $(IDLE_RUN)) --own $(OWN_DIR) \
	  --layout $(POWER_LAYOUT) --commit $(POWER_COMMIT) --output doc/power.rst
