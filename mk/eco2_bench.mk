# Reset crossing testbench

ECO2_BENCH_DIR ?= build/eco2/reset_bench
ECO2_BENCH_TESTS := ring_reset_repeat ring_reset_copy ring_reset_load core_reset_load ring_sdo_reset
# Release 1.4 clears the frame at once, so ring_sdo_reset has no fault to find there
ECO2_BENCH_BAD_TESTS := ring_reset_repeat ring_reset_copy ring_reset_load core_reset_load
ECO2_BENCH_JOBS ?= 4
ECO2_BENCH_TIMEOUT ?= 300

# Build reset_tb on the RTL files of the design description $(1), with
# ring_cdc.sv and ctrl_ring.sv taken from the skewed copies that
# eco2/tests/skew_crossing.py writes into $(2), and run every case in $(2),
# at most $(ECO2_BENCH_JOBS) at once, or only the cases $(3) where given. $(4)
# adds options to the build, such as defines. Each case leaves its log and exit
# status in $(2), and its progress lines are shown as it runs.
define eco2_bench_run
@rm -rf $(2) && mkdir -p $(2)
@$(MAKE) --no-print-directory -s $(GATING_BENCH_DIR)/cells.sv
@files=$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)) \
	  && [ -n "$$files" ] || { echo "$@: FAIL no file list from $(1)"; exit 1; }; \
	for file in $$files; do test -f $$file || { echo "$@: FAIL $$file is missing"; exit 1; }; done; \
	source=$$(printf '%s\n' $$files | grep '/ring_cdc\.sv$$' | xargs -r dirname); \
	[ -n "$$source" ] || { echo "$@: FAIL no ring_cdc.sv in $(1)"; exit 1; }; \
	python3 eco2/tests/skew_crossing.py $$source $(2)/skewed || { echo "$@: FAIL no skewed copies"; exit 1; }; \
	skewed=""; replaced=0; for file in $$files; do \
	  case $$file in \
	    */ring_cdc.sv|*/ctrl_ring.sv) skewed="$$skewed $(2)/skewed/$${file##*/}"; replaced=$$((replaced + 1));; \
	    *) skewed="$$skewed $$file";; \
	  esac; \
	done; \
	[ $$replaced = 2 ] || { echo "$@: FAIL $$replaced files of $(1) replaced by skewed copies, expected 2"; exit 1; }; \
	echo "$@: building reset_tb on the files of $(1) with the skewed copies in $(2)/skewed$(if $(4), and $(4))"; \
	start=$$(date +%s); \
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DRESET_TB_SKEWED $(4) --x-initial unique --x-assign unique -j $(ECO2_BENCH_JOBS) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir $(2)/obj -o reset_tb --top-module reset_tb \
	  $(GATING_BENCH_DIR)/cells.sv $(GATING_BENCH_SRAM) $$skewed eco2/tests/reset_tb.sv > $(2)/build.log 2>&1 \
	  || { tail -n 20 $(2)/build.log; echo "$@: FAIL the build stopped, see $(2)/build.log"; exit 1; }; \
	echo "$@: built in $$(( $$(date +%s) - start )) s"
@echo "$@: running $(or $(3),$(ECO2_BENCH_TESTS)), $(ECO2_BENCH_JOBS) at a time"
@printf '%s\n' $(or $(3),$(ECO2_BENCH_TESTS)) | xargs -P $(ECO2_BENCH_JOBS) -n 1 sh -c '\
	  test=$$1; start=$$(date +%s%N); \
	  { timeout $(ECO2_BENCH_TIMEOUT) stdbuf -oL $(2)/obj/reset_tb +verilator+seed+1 +test=$$test 2>&1; \
	    echo $$? > $(2)/$$test.status; } | tee $(2)/$$test.log \
	    | grep --line-buffered -E "points, [0-9]+ failing$$" | sed -u "s/^/$@: /"; \
	  centiseconds=$$(( ($$(date +%s%N) - start) / 10000000 )); \
	  verdict=$$(grep "^reset_tb: \(PASS\|FAIL\) " $(2)/$$test.log | tail -n 1); \
	  printf "$@: %s, exit %s, %d.%02d s\n" "$${verdict:-reset_tb: no verdict for $$test}" \
	    $$(cat $(2)/$$test.status) $$((centiseconds / 100)) $$((centiseconds % 100))' run
endef

.PHONY: eco2-bench eco2-bench-bad eco2-skew-bad eco2-sdo-bad

# Pass when every case exited 0 and ended on BENCH PASS
eco2-bench: eco2-sources
	$(call eco2_bench_run,eco2/design.json,$(ECO2_BENCH_DIR)/patched)
	@failed=""; for test in $(ECO2_BENCH_TESTS); do \
	  if [ "$$(cat $(ECO2_BENCH_DIR)/patched/$$test.status 2> /dev/null)" != 0 ] \
	    || [ "$$(grep '^BENCH ' $(ECO2_BENCH_DIR)/patched/$$test.log | tail -n 1)" != "BENCH PASS" ]; then \
	    grep -m 3 " $$test: ERROR " $(ECO2_BENCH_DIR)/patched/$$test.log; \
	    failed="$$failed $$test"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "$@: FAIL$$failed"; exit 1; fi; \
	echo "$@: every case passed on the RTL of release 1.5 with skewed crossings"

# The testbench must fail every case on release 1.4's RTL, and only on the
# crossing faults that each case looks for. Each case names the error kinds
# that it may report, and the one that it must report with its message.
ECO2_BENCH_KINDS_ring_reset_repeat := strobes
ECO2_BENCH_KINDS_ring_reset_copy := torn lost
ECO2_BENCH_KINDS_ring_reset_load := holding
ECO2_BENCH_KINDS_core_reset_load := holding refused
ECO2_BENCH_KINDS_ring_sdo_reset := sdo
ECO2_BENCH_NEEDED_ring_reset_repeat := strobes
ECO2_BENCH_NEEDED_ring_reset_copy := torn
ECO2_BENCH_NEEDED_ring_reset_load := holding
ECO2_BENCH_NEEDED_core_reset_load := holding
ECO2_BENCH_NEEDED_ring_sdo_reset := sdo
ECO2_BENCH_MESSAGE_strobes := restart and [0-9]+ BIST strobes
ECO2_BENCH_MESSAGE_torn := config_pending torn
ECO2_BENCH_MESSAGE_holding := holding register neither old nor new
ECO2_BENCH_MESSAGE_sdo := ring_sdo [01xz] [0-9]+ ps after the assertion
ECO2_BENCH_CROSSING_LINES := (ring|core) reset [0-9]+ ps before (a core edge|the copy edge|the load edge): \
	([0-9]+ restart and [0-9]+ BIST strobes|config_pending torn|config_pending kept the old configuration|holding register neither old nor new|refused 1 with)
ECO2_BENCH_SDO_LINES := ring reset [0-9]+ ps after a ring edge: ring_sdo [01xz] [0-9]+ ps after the assertion
ECO2_BENCH_BAD_LINES := ERROR ($(ECO2_BENCH_CROSSING_LINES)|$(ECO2_BENCH_SDO_LINES))

# Judge case $(2) in the folder $(1), and note a wrong outcome in $(1)/bad.failed
# The kinds, messages and error lines come from the variables that begin with
# $(3), or with ECO2_BENCH where it is not given.
define eco2_bench_failed
@log=$(1)/$(2).log; \
	kinds=$$(sed -n 's/.* $(2): [0-9]* errors of kind \([a-z]*\)$$/\1/p' $$log | tr '\n' ' ' | sed 's/ $$//'); \
	if [ "$$(cat $(1)/$(2).status 2> /dev/null)" != 0 ] || ! grep -q "^BENCH FAIL [0-9]* errors in $(2)$$" $$log; then \
	  echo "$@: $(2) did not fail on its own comparisons"; echo $(2) >> $(1)/bad.failed; \
	elif [ -n "$$(echo " $$kinds" | tr ' ' '\n' | grep . | grep -vxF "$$(printf '%s\n' $($(or $(3),ECO2_BENCH)_KINDS_$(2)))")" ] \
	  || grep " $(2): ERROR " $$log | grep -Evq "$($(or $(3),ECO2_BENCH)_BAD_LINES)"; then \
	  grep " $(2): ERROR " $$log | grep -Ev "$($(or $(3),ECO2_BENCH)_BAD_LINES)" | head -n 3; \
	  echo "$@: $(2) failed for another reason than its crossing fault, errors of kind $$kinds"; \
	  echo $(2) >> $(1)/bad.failed; \
	elif ! echo " $$kinds " | grep -q " $($(or $(3),ECO2_BENCH)_NEEDED_$(2)) "; then \
	  echo "$@: $(2) failed without an error of kind $($(or $(3),ECO2_BENCH)_NEEDED_$(2))"; echo $(2) >> $(1)/bad.failed; \
	else \
	  grep -E " $(2): ERROR .*$($(or $(3),ECO2_BENCH)_MESSAGE_$($(or $(3),ECO2_BENCH)_NEEDED_$(2)))" $$log | head -n 2; \
	  echo "$@: $(2) failed as it must, $$(grep -h '^reset_tb: FAIL' $$log | sed 's/^reset_tb: FAIL [a-z_]*, //'), errors of kind $$kinds"; \
	fi
endef

eco2-bench-bad: eco-sources eco2-skew-bad eco2-sdo-bad
	$(call eco2_bench_run,eco/design.json,$(ECO2_BENCH_DIR)/release-1.4,$(ECO2_BENCH_BAD_TESTS))
	@rm -f $(ECO2_BENCH_DIR)/release-1.4/bad.failed
	$(call eco2_bench_failed,$(ECO2_BENCH_DIR)/release-1.4,ring_reset_repeat)
	$(call eco2_bench_failed,$(ECO2_BENCH_DIR)/release-1.4,ring_reset_copy)
	$(call eco2_bench_failed,$(ECO2_BENCH_DIR)/release-1.4,ring_reset_load)
	$(call eco2_bench_failed,$(ECO2_BENCH_DIR)/release-1.4,core_reset_load)
	@if [ -f $(ECO2_BENCH_DIR)/release-1.4/bad.failed ]; then \
	  echo "$@: FAIL on release 1.4's RTL:" $$(cat $(ECO2_BENCH_DIR)/release-1.4/bad.failed); exit 1; \
	fi; \
	echo "$@: every case failed on release 1.4's RTL for its own crossing fault, as it must"

# skew_crossing.py must refuse a source in which a pattern is missing, and
# write no copy. Each damage rewrites one pattern of release 1.4's sources.
ECO2_SKEW_BAD_DIR ?= build/eco2/skew_bad

eco2-skew-bad: eco-sources
	@rm -rf $(ECO2_SKEW_BAD_DIR) && mkdir -p $(ECO2_SKEW_BAD_DIR)
	@failed=0; for damage in copy toggle status; do \
	  rm -rf $(ECO2_SKEW_BAD_DIR)/$$damage && mkdir -p $(ECO2_SKEW_BAD_DIR)/$$damage/src; \
	  cp $(ECO_SRC_DIR)/rtl/ring_cdc.sv $(ECO_SRC_DIR)/rtl/ctrl_ring.sv $(ECO2_SKEW_BAD_DIR)/$$damage/src/; \
	  case $$damage in \
	    copy) file=ring_cdc.sv; from='toggle_seen ^ toggle_last;'; to='toggle_seen != toggle_last;'; \
	      expected='assignment of copy not found';; \
	    toggle) file=ctrl_ring.sv; from='config_toggle <= ~config_toggle;'; to='config_toggle <= !config_toggle;'; \
	      expected='config_toggle flipped on accept not found';; \
	    status) file=ring_cdc.sv; from='status_copy <= status_held;'; to='status_copy <= {status_held};'; \
	      expected='status_copy loaded on a new request not found';; \
	  esac; \
	  sed -i "s/$$from/$$to/" $(ECO2_SKEW_BAD_DIR)/$$damage/src/$$file; \
	  if ! grep -qF "$$to" $(ECO2_SKEW_BAD_DIR)/$$damage/src/$$file; then \
	    echo "$@: no pattern to damage in $$file"; failed=1; continue; \
	  fi; \
	  if python3 eco2/tests/skew_crossing.py $(ECO2_SKEW_BAD_DIR)/$$damage/src $(ECO2_SKEW_BAD_DIR)/$$damage/out \
	      > $(ECO2_SKEW_BAD_DIR)/$$damage/run.log 2>&1; then \
	    cat $(ECO2_SKEW_BAD_DIR)/$$damage/run.log; \
	    echo "$@: skew_crossing.py passed a $$file without its pattern"; failed=1; \
	  elif ! grep -q "^skew_crossing: FAIL .*$$file: $$expected" $(ECO2_SKEW_BAD_DIR)/$$damage/run.log \
	      || [ -e $(ECO2_SKEW_BAD_DIR)/$$damage/out ]; then \
	    cat $(ECO2_SKEW_BAD_DIR)/$$damage/run.log; \
	    echo "$@: skew_crossing.py failed for another reason, or wrote copies"; failed=1; \
	  else \
	    grep "^skew_crossing: FAIL" $(ECO2_SKEW_BAD_DIR)/$$damage/run.log; \
	  fi; \
	done; \
	if [ $$failed != 0 ]; then exit 1; fi; \
	echo "$@: skew_crossing.py refused every damaged source and wrote no copy, as it must"

# ring_sdo_reset must fail on the RTL of release 1.5's first chip: the patched
# sources with ring_sdo taken straight from frame bit 0, without the gate
ECO2_SDO_BAD_DIR ?= build/eco2/sdo_bad
ECO2_SDO_GATE := assign ring_sdo = ring_sdo_frame & ring_rst_status_released_n;
ECO2_SDO_NO_GATE := assign ring_sdo = ring_sdo_frame;

eco2-sdo-bad: eco2-sources
	@rm -rf $(ECO2_SDO_BAD_DIR) && mkdir -p $(ECO2_SDO_BAD_DIR)/src
	@cp -r $(ECO2_SRC_DIR)/rtl $(ECO2_SDO_BAD_DIR)/src/
	@grep -qxF '  $(ECO2_SDO_GATE)' $(ECO2_SDO_BAD_DIR)/src/rtl/baguio_core.sv \
	  || { echo "$@: FAIL no ring_sdo gate to take out in baguio_core.sv"; exit 1; }
	@sed -i 's/^  $(ECO2_SDO_GATE)$$/  $(ECO2_SDO_NO_GATE)/' $(ECO2_SDO_BAD_DIR)/src/rtl/baguio_core.sv
	@grep -qxF '  $(ECO2_SDO_NO_GATE)' $(ECO2_SDO_BAD_DIR)/src/rtl/baguio_core.sv \
	  || { echo "$@: FAIL the gate was not taken out"; exit 1; }
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["files"] = [f.replace(sys.argv[2] + "/", sys.argv[3] + "/", 1) for f in d["files"]]; \
	  json.dump(d, open(sys.argv[4], "w"), indent=1)' eco2/design.json $(ECO2_SRC_DIR) $(ECO2_SDO_BAD_DIR)/src \
	  $(ECO2_SDO_BAD_DIR)/design.json
	$(call eco2_bench_run,$(ECO2_SDO_BAD_DIR)/design.json,$(ECO2_SDO_BAD_DIR)/run,ring_sdo_reset)
	@rm -f $(ECO2_SDO_BAD_DIR)/run/bad.failed
	$(call eco2_bench_failed,$(ECO2_SDO_BAD_DIR)/run,ring_sdo_reset)
	@if [ -f $(ECO2_SDO_BAD_DIR)/run/bad.failed ]; then echo "$@: FAIL"; exit 1; fi; \
	echo "$@: ring_sdo_reset failed without the ring_sdo gate, as it must"
