# Timing one corner at a time

CORNER_ODB ?= $(BUILD_DIR)/final.odb
CORNER_PARASITICS ?= $(BUILD_DIR)/parasitics
CORNER_MODES := func shift
CORNER_SPEFS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

.PHONY: corner-timing corner-timing-bad

# Time each mode at each corner in a session of its own
corner-timing: $(CORNER_ODB) | $(OWN_DIR)/.dir
	@for mode in $(CORNER_MODES); do \
	  sdc=$(SDC_FUNC); [ $$mode = shift ] && sdc=$(SDC_SHIFT); \
	  for pair in $(CORNER_SPEFS); do \
	    corner=$${pair%%:*}; \
	    CORNER=$$corner MODE=$$mode ODB=$(CORNER_ODB) SPEF=$(CORNER_PARASITICS)/$${pair#*:}.spef SDC=$$sdc \
	      REPORT=$(OWN_DIR)/corner_timing_$${mode}_$$corner.rpt \
	      $(OPENROAD) -log $(OWN_DIR)/corner_timing_$${mode}_$$corner.log $(FLOW_DIR)/corner_timing.tcl || exit 1; \
	  done; \
	done
	@grep -h "^corner_timing: .* dsp_setup" $(OWN_DIR)/corner_timing_*.log

# The report must refuse a SPEF that keeps only its first 1,000 nets
corner-timing-bad: $(CORNER_ODB) | $(OWN_DIR)/.dir
	awk '/^\*D_NET/ { nets++ } nets <= 1000' $(CORNER_PARASITICS)/typ_1p20V_25C.spef > $(OWN_DIR)/bad_typ.spef
	@if CORNER=typ MODE=func ODB=$(CORNER_ODB) SPEF=$(OWN_DIR)/bad_typ.spef SDC=$(SDC_FUNC) \
	  REPORT=$(OWN_DIR)/corner_timing_bad.rpt \
	  $(OPENROAD) -log $(OWN_DIR)/corner_timing_bad.log $(FLOW_DIR)/corner_timing.tcl; then \
	  echo "corner-timing-bad: the report accepted a SPEF with 1,000 nets"; exit 1; \
	elif ! grep -q "FAIL Parasitic annotation" $(OWN_DIR)/corner_timing_bad.log; then \
	  echo "corner-timing-bad: the report failed for another reason than the annotation"; exit 1; \
	else \
	  echo "corner-timing-bad: the report refused the SPEF with 1,000 nets, as it must"; \
	fi

# Paths between the clocks
.PHONY: clock-pairs clock-pairs-bad

clock-pairs: $(OWN_ODB) | $(OWN_DIR)/.dir
	PAIRS_ODB=$(OWN_ODB) $(OPENROAD) -log $(OWN_DIR)/clock_pairs.log scripts/clock_pairs.tcl

# The check must reject a copy in which a ring register feeds an ADC register
clock-pairs-bad: $(OWN_ODB) | $(OWN_DIR)/.dir
	DAMAGE=pairs DAMAGE_ODB=$(OWN_ODB) DAMAGE_OUT=$(OWN_DIR)/bad_pairs.odb \
	  $(OPENROAD) -log $(OWN_DIR)/damage_pairs.log scripts/damage_copy.tcl
	@if PAIRS_ODB=$(OWN_DIR)/bad_pairs.odb $(OPENROAD) -log $(OWN_DIR)/clock_pairs_bad.log scripts/clock_pairs.tcl; then \
	  echo "clock-pairs-bad: the check passed a ring register feeding an ADC register"; exit 1; \
	elif ! grep -q "FAIL ring_clk to adc_clk" $(OWN_DIR)/clock_pairs_bad.log; then \
	  echo "clock-pairs-bad: the check failed for another reason than the ring_clk to adc_clk path"; exit 1; \
	else \
	  echo "clock-pairs-bad: the check rejected the ring to ADC path, as it must"; \
	fi
