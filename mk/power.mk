# Power report

# The layout run and the commit that the sign-off runs were made from
POWER_LAYOUT ?=
POWER_COMMIT ?=
IDLE_RUN ?= build/signoff/idle
POWER_OUTPUT ?= doc/power.rst
POWER_BEFORE ?= runs/power-02-breakdown.tsv

.PHONY: power-report power-report-bad power-breakdown-before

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

# The breakdown of the runs comes from power-breakdown, and that of release 1.1 from POWER_BEFORE
power-report: $(OWN_DIR)/pads.tsv $(OWN_DIR)/tm2_spacing.log $(OWN_DIR)/em_check.tsv $(OWN_DIR)/ir_restate.tsv \
  grid-hotspots power-breakdown
	@if [ -z "$(POWER_LAYOUT)" ] || [ -z "$(POWER_COMMIT)" ]; then \
	  echo "power-report: set POWER_LAYOUT and POWER_COMMIT to the layout run and commit of the sign-off runs"; exit 1; \
	fi
	python3 scripts/power_report.py --signoff $(SIGNOFF_RUN) --bist $(BIST_RUN) --idle $(IDLE_RUN) --own $(OWN_DIR) \
	  --breakdown $(BREAKDOWN_DIR) --before $(POWER_BEFORE) \
	  --layout $(POWER_LAYOUT) --commit $(POWER_COMMIT) --output $(POWER_OUTPUT)

# The report must refuse a release-1.1 table whose first core power cannot be read
power-report-bad:
	@rm -rf $(BREAKDOWN_DIR)/bad_before && mkdir -p $(BREAKDOWN_DIR)/bad_before
	awk -F'\t' -v OFS='\t' '$$2 == "group" && $$3 == "Core" && !done { $$9 = "51.1.3"; done = 1 } { print }' \
	  $(POWER_BEFORE) > $(BREAKDOWN_DIR)/bad_before/before.tsv
	@python3 scripts/power_report.py --signoff $(SIGNOFF_RUN) --bist $(BIST_RUN) --idle $(IDLE_RUN) --own $(OWN_DIR) \
	  --breakdown $(BREAKDOWN_DIR) --before $(BREAKDOWN_DIR)/bad_before/before.tsv \
	  --layout damaged --commit damaged --output $(BREAKDOWN_DIR)/bad_before/power.rst \
	  > $(BREAKDOWN_DIR)/bad_before/run.log; status=$$?; \
	cat $(BREAKDOWN_DIR)/bad_before/run.log; \
	if [ $$status = 0 ]; then \
	  echo "power-report-bad: the report passed a release-1.1 core power of 51.1.3"; exit 1; \
	elif ! grep -q "FAIL .*before.tsv line [0-9]* cannot be read" $(BREAKDOWN_DIR)/bad_before/run.log; then \
	  echo "power-report-bad: the report failed for another reason than the unreadable power"; exit 1; \
	elif [ -e $(BREAKDOWN_DIR)/bad_before/power.rst ]; then \
	  echo "power-report-bad: the report was written with an unreadable power"; exit 1; \
	else \
	  echo "power-report-bad: the report refused the unreadable release-1.1 power, as it must"; \
	fi

# Grid hot spots

.PHONY: grid-hotspots grid-hotspots-bad

# The BIST run can come from another layout than OWN_ODB, so its shapes are read from the run's own copy
BIST_ODB ?= $(BIST_RUN)/layout/final.odb

$(OWN_DIR)/grid_instances.tsv: $(OWN_ODB) scripts/grid_instances.tcl | $(OWN_DIR)/.dir
	INSTANCES_ODB=$(OWN_ODB) INSTANCES_FILE=$@ $(OPENROAD) -log $(OWN_DIR)/grid_instances.log scripts/grid_instances.tcl

$(OWN_DIR)/bist_supply_shapes.tsv: $(BIST_ODB) scripts/supply_shapes.tcl | $(OWN_DIR)/.dir
	SHAPES_ODB=$(BIST_ODB) SHAPES_FILE=$@ $(OPENROAD) -log $(OWN_DIR)/bist_supply_shapes.log scripts/supply_shapes.tcl

$(OWN_DIR)/bist_grid_instances.tsv: $(BIST_ODB) scripts/grid_instances.tcl | $(OWN_DIR)/.dir
	INSTANCES_ODB=$(BIST_ODB) INSTANCES_FILE=$@ $(OPENROAD) -log $(OWN_DIR)/bist_grid_instances.log scripts/grid_instances.tcl

grid-hotspots: $(OWN_DIR)/supply_shapes.tsv $(OWN_DIR)/grid_instances.tsv \
  $(OWN_DIR)/bist_supply_shapes.tsv $(OWN_DIR)/bist_grid_instances.tsv
	python3 scripts/grid_hotspots.py --ir $(SIGNOFF_RUN)/ir --workload b_pulse --lef $(TECH_LEF) \
	  --shapes $(OWN_DIR)/supply_shapes.tsv --instances $(OWN_DIR)/grid_instances.tsv --prefix $(OWN_DIR)/grid_b_pulse
	python3 scripts/grid_hotspots.py --ir $(BIST_RUN)/ir --workload bist --lef $(TECH_LEF) \
	  --shapes $(OWN_DIR)/bist_supply_shapes.tsv --instances $(OWN_DIR)/bist_grid_instances.tsv --prefix $(OWN_DIR)/grid_bist

# The script must reject a copy of the B-pulse currents with one unreadable current
grid-hotspots-bad: $(OWN_DIR)/supply_shapes.tsv $(OWN_DIR)/grid_instances.tsv
	@rm -rf $(OWN_DIR)/bad_grid && mkdir -p $(OWN_DIR)/bad_grid
	cp $(SIGNOFF_RUN)/ir/*.current.csv $(SIGNOFF_RUN)/ir/*.tcl $(OWN_DIR)/bad_grid/
	sed '1000s/,[^,]*$$/,1.2.3e-05/' $(SIGNOFF_RUN)/ir/VDD.current.csv > $(OWN_DIR)/bad_grid/VDD.current.csv
	@python3 scripts/grid_hotspots.py --ir $(OWN_DIR)/bad_grid --workload damaged --lef $(TECH_LEF) \
	  --shapes $(OWN_DIR)/supply_shapes.tsv --instances $(OWN_DIR)/grid_instances.tsv \
	  > $(OWN_DIR)/grid_hotspots_bad.log; status=$$?; \
	cat $(OWN_DIR)/grid_hotspots_bad.log; \
	if [ $$status = 0 ]; then \
	  echo "grid-hotspots-bad: the script passed a current of 1.2.3e-05"; exit 1; \
	elif ! grep -q "FAIL .*VDD.current.csv line 1000 cannot be read" $(OWN_DIR)/grid_hotspots_bad.log; then \
	  echo "grid-hotspots-bad: the script failed for another reason than the unreadable line"; exit 1; \
	else \
	  echo "grid-hotspots-bad: the script rejected the unreadable line, as it must"; \
	fi

# Grid estimate ahead of detailed routing
# The solver runs on a database before detailed routing, with the instance
# powers of a sign-off power run, and em_check judges its currents.
GRID_ODB ?= $(BUILD_DIR)/8_grt.odb
GRID_POWER ?= $(SIGNOFF_RUN)/power/instances.tsv
GRID_DIR ?= $(BUILD_DIR)/grid_estimate

.PHONY: grid-estimate
grid-estimate: $(GRID_ODB)
	@mkdir -p $(GRID_DIR)
	GRID_ODB=$(GRID_ODB) GRID_POWER=$(GRID_POWER) GRID_OUT=$(GRID_DIR) \
	  $(OPENROAD) -log $(GRID_DIR)/grid_estimate.log scripts/grid_estimate.tcl
	SHAPES_ODB=$(GRID_ODB) SHAPES_FILE=$(GRID_DIR)/supply_shapes.tsv \
	  $(OPENROAD) -log $(GRID_DIR)/supply_shapes.log scripts/supply_shapes.tcl
	python3 scripts/em_check.py --shapes $(GRID_DIR)/supply_shapes.tsv --lef $(TECH_LEF) \
	  --workload estimate=$(GRID_DIR) --table $(GRID_DIR)/em_check.tsv

# Power breakdown by unit and group

.PHONY: power-breakdown power-breakdown-bad

POWER_RUNS ?= $(SIGNOFF_RUN) $(IDLE_RUN) $(BIST_RUN)
POWER_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(SRAM_DIR)/lib/$(MACROS)_typ_1p20V_25C.lib
BREAKDOWN_DIR ?= $(OWN_DIR)/power_breakdown

power-breakdown:
	python3 scripts/power_breakdown.py $(POWER_RUNS) $(addprefix --liberty ,$(POWER_LIBERTY)) --output $(BREAKDOWN_DIR)

# The script must reject a copy of the first run whose dsp_clk pad draws nothing
BAD_POWER_RUN := $(firstword $(POWER_RUNS))
power-breakdown-bad:
	@rm -rf $(BREAKDOWN_DIR)/bad && mkdir -p $(BREAKDOWN_DIR)/bad/damaged/layout $(BREAKDOWN_DIR)/bad/damaged/power
	ln -s $(abspath $(BAD_POWER_RUN))/layout/final.v $(BREAKDOWN_DIR)/bad/damaged/layout/final.v
	cp $(BAD_POWER_RUN)/report.json $(BREAKDOWN_DIR)/bad/damaged/report.json
	awk -F'\t' -v OFS='\t' '$$1 == "u_pad_dsp_clk" { $$3 = $$4 = $$5 = $$6 = 0 } { print }' \
	  $(BAD_POWER_RUN)/power/instances.tsv > $(BREAKDOWN_DIR)/bad/damaged/power/instances.tsv
	@python3 scripts/power_breakdown.py $(BREAKDOWN_DIR)/bad/damaged $(addprefix --liberty ,$(POWER_LIBERTY)) \
	  --output $(BREAKDOWN_DIR)/bad > $(BREAKDOWN_DIR)/bad/run.log; status=$$?; \
	grep '^power_breakdown' $(BREAKDOWN_DIR)/bad/run.log; \
	if [ $$status = 0 ]; then \
	  echo "power-breakdown-bad: the script passed a power table without the dsp_clk pad"; exit 1; \
	elif ! grep -q "FAIL the instances add up to" $(BREAKDOWN_DIR)/bad/run.log; then \
	  echo "power-breakdown-bad: the script failed for another reason than the missing power"; exit 1; \
	else \
	  echo "power-breakdown-bad: the script rejected the power table without the dsp_clk pad, as it must"; \
	fi

# Breakdown of release 1.1 for the power report
# make does not rebuild the release-1.1 runs, so their breakdown is kept in
# runs/. Give BEFORE_RUNS as the B-pulse, idle and BIST power runs of a clean
# clone of BEFORE_COMMIT, in that order.
BEFORE_RUNS ?=
BEFORE_RELEASE ?= release-1.1
BEFORE_COMMIT ?= 1bb3e8c

power-breakdown-before:
	@if [ $(words $(BEFORE_RUNS)) != 3 ]; then \
	  echo "power-breakdown-before: set BEFORE_RUNS to the B-pulse, idle and BIST runs of $(BEFORE_RELEASE)"; exit 1; \
	fi
	@rm -rf $(BREAKDOWN_DIR)/before
	python3 scripts/power_breakdown.py $(BEFORE_RUNS) $(addprefix --liberty ,$(POWER_LIBERTY)) --output $(BREAKDOWN_DIR)/before
	python3 scripts/power_report.py --collect $(POWER_BEFORE) --breakdown $(BREAKDOWN_DIR)/before \
	  --signoff $(word 1,$(BEFORE_RUNS)) --idle $(word 2,$(BEFORE_RUNS)) --bist $(word 3,$(BEFORE_RUNS)) \
	  --layout $(BEFORE_RELEASE) --commit $(BEFORE_COMMIT)
