# Start of the metal-only change

ECO_START_ODB ?= $(BUILD_DIR)/final.odb
ECO_START_REFERENCE ?= eco/release-1.3.fingerprint
ECO_START_DIR ?= $(BUILD_DIR)/eco_start
ECO_START_DETAIL ?=
ECO_START_RUN := $(OPENROAD)

.PHONY: eco-start-check eco-start-check-bad

$(ECO_START_DIR)/.dir:
	mkdir -p $(ECO_START_DIR)
	touch $@

# Compare the start database with the fingerprint of release 1.3
# Give ECO_START_DETAIL a folder to keep the sorted lines of every item, so
# that a difference can be found by diff against the lines of another run.
eco-start-check: $(ECO_START_ODB) scripts/db_fingerprint.tcl | $(ECO_START_DIR)/.dir
	FINGERPRINT_ODB=$(ECO_START_ODB) FINGERPRINT_OUT=$(ECO_START_DIR)/start.fingerprint \
	  FINGERPRINT_REFERENCE=$(ECO_START_REFERENCE) FINGERPRINT_DETAIL=$(ECO_START_DETAIL) \
	  $(ECO_START_RUN) -log $(ECO_START_DIR)/start.log scripts/db_fingerprint.tcl

# The check must reject a copy with one standard cell moved by one site and
# one wire segment shifted by one track. The undamaged database must match
# the fingerprint first, and the lines kept of both runs must name the cell
# and the net.
eco-start-check-bad: $(ECO_START_ODB) scripts/db_fingerprint.tcl | $(ECO_START_DIR)/.dir
	@rm -rf $(ECO_START_DIR)/good_detail $(ECO_START_DIR)/bad_detail
	@echo "eco-start-check-bad: fingerprint of $(ECO_START_ODB)"
	@FINGERPRINT_ODB=$(ECO_START_ODB) FINGERPRINT_OUT=$(ECO_START_DIR)/good.fingerprint \
	  FINGERPRINT_REFERENCE=$(ECO_START_REFERENCE) FINGERPRINT_DETAIL=$(ECO_START_DIR)/good_detail \
	  $(ECO_START_RUN) -log $(ECO_START_DIR)/good.log scripts/db_fingerprint.tcl > /dev/null || \
	  { grep "^db_fingerprint: \(differs\|FAIL\)" $(ECO_START_DIR)/good.log; \
	    echo "eco-start-check-bad: the undamaged database already differs from $(ECO_START_REFERENCE), so the damage cannot be judged"; exit 1; }
	FINGERPRINT_ODB=$(ECO_START_ODB) FINGERPRINT_DAMAGE_OUT=$(ECO_START_DIR)/bad_start.odb \
	  $(ECO_START_RUN) -log $(ECO_START_DIR)/damage_start.log scripts/db_fingerprint.tcl
	@cell=$$(sed -n 's/^db_fingerprint: damage: moved \([^ ]*\) .*/\1/p' $(ECO_START_DIR)/damage_start.log); \
	layer=$$(sed -n 's/^db_fingerprint: damage: shifted the \([^ ]*\) segment .* of net \([^ ]*\) by .*/\1/p' $(ECO_START_DIR)/damage_start.log); \
	net=$$(sed -n 's/^db_fingerprint: damage: shifted the \([^ ]*\) segment .* of net \([^ ]*\) by .*/\2/p' $(ECO_START_DIR)/damage_start.log); \
	if [ -z "$$cell" ] || [ -z "$$layer" ] || [ -z "$$net" ]; then \
	  echo "eco-start-check-bad: the damage log names no moved cell or shifted segment"; exit 1; \
	fi; \
	if FINGERPRINT_ODB=$(ECO_START_DIR)/bad_start.odb FINGERPRINT_OUT=$(ECO_START_DIR)/bad.fingerprint \
	  FINGERPRINT_REFERENCE=$(ECO_START_REFERENCE) FINGERPRINT_DETAIL=$(ECO_START_DIR)/bad_detail \
	  $(ECO_START_RUN) -log $(ECO_START_DIR)/bad.log scripts/db_fingerprint.tcl > /dev/null; then \
	  echo "eco-start-check-bad: the check passed a moved cell and a shifted segment"; exit 1; \
	fi; \
	grep "^db_fingerprint: \(differs\|FAIL\)" $(ECO_START_DIR)/bad.log; \
	if ! grep -q "^db_fingerprint: FAIL 2 of [0-9]* items differ from $(ECO_START_REFERENCE): instances, $$layer$$" $(ECO_START_DIR)/bad.log; then \
	  echo "eco-start-check-bad: the check failed for another reason than the instances and $$layer"; exit 1; \
	fi; \
	changes=$$(diff $(ECO_START_DIR)/good_detail/instances.txt $(ECO_START_DIR)/bad_detail/instances.txt; \
	  diff $(ECO_START_DIR)/good_detail/$$layer.txt $(ECO_START_DIR)/bad_detail/$$layer.txt); \
	echo "$$changes" | grep "^[<>]"; \
	if ! echo "$$changes" | grep -q "^> $$cell " || ! echo "$$changes" | grep -q "^> $$net wire "; then \
	  echo "eco-start-check-bad: the kept lines do not name $$cell and $$net"; exit 1; \
	fi; \
	rm -rf $(ECO_START_DIR)/good_detail $(ECO_START_DIR)/bad_detail; \
	echo "eco-start-check-bad: the check rejected $$cell moved by one site and a $$layer segment of $$net shifted by one track, as it must"
