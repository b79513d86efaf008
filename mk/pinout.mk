# Pinout table and the pinout rules of the placement check

PINOUT_ODB ?= $(BUILD_DIR)/final.odb
PINOUT_RUN ?=

.PHONY: pinout check-place-bad

# Give the run that made the database, which the table names
pinout: $(PINOUT_ODB) scripts/pinout_report.tcl
	@test -n "$(PINOUT_RUN)" || { echo "pinout: give PINOUT_RUN, the run that made $(PINOUT_ODB)"; exit 1; }
	@mkdir -p $(BUILD_DIR)/logs
	PINOUT_ODB=$(PINOUT_ODB) PINOUT_RST=doc/pinout.rst PINOUT_RUN=$(PINOUT_RUN) \
	  $(OPENROAD) -log $(BUILD_DIR)/logs/pinout.log scripts/pinout_report.tcl

# The check must reject a copy with the dsp_valid pad moved to the south edge
check-place-bad: $(BUILD_DIR)/4_global_place.odb $(FLOW_DIR)/check_place.tcl $(FLOW_DIR)/damage_pads.tcl $(COMMON)
	DAMAGE_ODB=$(BUILD_DIR)/4_global_place.odb DAMAGE_OUT=$(BUILD_DIR)/bad_pads.odb \
	  $(OPENROAD) -log $(BUILD_DIR)/logs/damage_pads.log $(FLOW_DIR)/damage_pads.tcl
	@if CHECK_ODB=$(BUILD_DIR)/bad_pads.odb $(OPENROAD) -log $(BUILD_DIR)/logs/check_place_bad.log $(FLOW_DIR)/check_place.tcl; then \
	  echo "check-place-bad: the check passed a pad on the wrong edge"; exit 1; \
	elif ! grep -q "FAIL port dsp_valid is on the south edge, the specification puts it on the east edge" $(BUILD_DIR)/logs/check_place_bad.log; then \
	  echo "check-place-bad: the check failed for another reason than the dsp_valid pad"; exit 1; \
	else \
	  echo "check-place-bad: the check rejected the dsp_valid pad on the south edge, as it must"; \
	fi
