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

# Capture paths in shift mode
# Test mode joins the ADC and ring roots to core_clk, and the shift mode times
# the functional paths between them into D pins: setup at the slow corner,
# hold at the fast one.
CAPTURE_CORNERS := slow_1p08V_125C fast_1p32V_m40C
.PHONY: capture-paths capture-paths-bad

capture-paths: $(OWN_ODB) | $(OWN_DIR)/.dir
	@failed=0; for corner in $(CAPTURE_CORNERS); do \
	  CAPTURE_ODB=$(OWN_ODB) CAPTURE_CORNER=$$corner CAPTURE_PARASITICS=$(CLOCK_PARASITICS) CAPTURE_SDC=$(SDC_SHIFT) \
	    $(OPENROAD) -log $(OWN_DIR)/capture_paths_$$corner.log scripts/capture_paths.tcl > /dev/null || failed=1; \
	  grep -h "^capture_paths: " $(OWN_DIR)/capture_paths_$$corner.log; \
	done; exit $$failed

# The report must fail on shift constraints with a 0.5 ns clock
capture-paths-bad: $(OWN_ODB) | $(OWN_DIR)/.dir
	sed -E 's/^create_clock -name core_clk -period [0-9.]+/create_clock -name core_clk -period 0.5/' $(SDC_SHIFT) > $(OWN_DIR)/bad_shift.sdc
	@grep -q "period 0.5 " $(OWN_DIR)/bad_shift.sdc || { echo "capture-paths-bad: no core_clk period to change"; exit 1; }
	@if CAPTURE_ODB=$(OWN_ODB) CAPTURE_CORNER=slow_1p08V_125C CAPTURE_PARASITICS=$(CLOCK_PARASITICS) CAPTURE_SDC=$(OWN_DIR)/bad_shift.sdc \
	  $(OPENROAD) -log $(OWN_DIR)/capture_paths_bad.log scripts/capture_paths.tcl > /dev/null; then \
	  echo "capture-paths-bad: the report passed a 0.5 ns shift clock"; exit 1; \
	elif ! grep -q "FAIL negative slack from adc to core" $(OWN_DIR)/capture_paths_bad.log; then \
	  echo "capture-paths-bad: the report failed for another reason than the ADC to core setup"; exit 1; \
	else \
	  echo "capture-paths-bad: the report failed on the 0.5 ns shift clock, as it must"; \
	fi
