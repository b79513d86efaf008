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
