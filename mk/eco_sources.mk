# Patched sources of the ECO level

ECO_SRC_FROM ?= .
ECO_SRC_DIR ?= build/eco/src
ECO_SRC_NEW ?= build/eco/src.new
ECO_SRC_PATCHES := eco/rtl.patch eco/model.patch

.PHONY: eco-sources

# Copy and patch into a fresh folder on every call, then move only the files
# whose content changed, so that unchanged copies keep their dates.
# A patch that needs an offset or fuzz stops the target, because either means
# that it was written against other sources.
eco-sources:
	@command -v rsync > /dev/null || { echo "eco-sources: FAIL rsync is not installed"; exit 1; }
	@rm -rf $(ECO_SRC_NEW) && mkdir -p $(ECO_SRC_NEW)/rtl $(ECO_SRC_NEW)/model
	@cp $(ECO_SRC_FROM)/rtl/*.sv $(ECO_SRC_NEW)/rtl/
	@cp $(ECO_SRC_FROM)/model/*.py $(ECO_SRC_NEW)/model/
	@for patch in $(ECO_SRC_PATCHES); do \
	  test -f $$patch || { echo "eco-sources: FAIL $$patch is missing"; exit 1; }; \
	  if ! patch -p1 -d $(ECO_SRC_NEW) --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	      < $$patch > $(ECO_SRC_NEW)/patch.log 2>&1 \
	    || grep -Eq "offset|fuzz|FAILED|ignored|Reversed" $(ECO_SRC_NEW)/patch.log; then \
	    sed 's/^/  /' $(ECO_SRC_NEW)/patch.log; \
	    echo "eco-sources: FAIL $$patch does not apply cleanly to rtl/ and model/"; exit 1; \
	  fi; \
	  echo "eco-sources: applied $$patch to $$(grep -c '^patching file' $(ECO_SRC_NEW)/patch.log) files"; \
	done
	@rm -f $(ECO_SRC_NEW)/patch.log
	@mkdir -p $(ECO_SRC_DIR)
	@changed=$$(rsync -rc --delete --exclude __pycache__ --out-format='%n' $(ECO_SRC_NEW)/rtl $(ECO_SRC_NEW)/model \
	  $(ECO_SRC_DIR)/ | grep -v '/$$' | wc -l); \
	echo "eco-sources: $(ECO_SRC_DIR) holds the patched rtl/ and model/, $$changed files written"
	@rm -rf $(ECO_SRC_NEW)

# The target must stop on a model whose lines have moved, so that no hunk lands by offset
.PHONY: eco-sources-bad

eco-sources-bad:
	@rm -rf build/eco/bad_sources && mkdir -p build/eco/bad_sources/from/rtl
	@cp -r model build/eco/bad_sources/from/
	@cp rtl/*.sv build/eco/bad_sources/from/rtl/
	@sed -i '2i # Moved by one line' build/eco/bad_sources/from/model/baguio_model.py
	@if $(MAKE) --no-print-directory eco-sources ECO_SRC_FROM=build/eco/bad_sources/from \
	    ECO_SRC_DIR=build/eco/bad_sources/src ECO_SRC_NEW=build/eco/bad_sources/new \
	    > build/eco/bad_sources/run.log 2>&1; then \
	  cat build/eco/bad_sources/run.log; \
	  echo "eco-sources-bad: the patches were applied to a model with moved lines"; exit 1; \
	elif ! grep -q "^eco-sources: FAIL eco/model.patch does not apply cleanly" build/eco/bad_sources/run.log; then \
	  cat build/eco/bad_sources/run.log; \
	  echo "eco-sources-bad: the target failed for another reason than the moved model"; exit 1; \
	else \
	  grep "offset" build/eco/bad_sources/run.log | head -n 2; \
	  echo "eco-sources-bad: the target refused the patch with offsets, as it must"; \
	fi

# ADC format cases, from the patched model
.PHONY: eco-cases eco-cases-check eco-cases-check-bad

eco-cases: eco-sources
	python3 eco/tests/gen_adc_format_cases.py

# Write every committed case again from the patched model and compare
# With adc_format 0 the patched model must give the locked cases and the clock
# gate cases byte for byte, and the ADC format cases must match their generator.
ECO_SRC_CASES_DIR ?= build/eco/cases

# Write the three case sets from the model folder $(1) into $(2)
define eco_src_cases_run
@rm -rf $(2) && mkdir -p $(2)
@python3 $(1)/gen_cases.py --out $(2)/tests/cases > $(2)/gen_cases.log 2>&1 \
	  || { cat $(2)/gen_cases.log; echo "$@: FAIL gen_cases.py stopped"; exit 1; }
@python3 $(1)/gen_gating_cases.py --out $(2)/tests/gating > $(2)/gen_gating_cases.log 2>&1 \
	  || { cat $(2)/gen_gating_cases.log; echo "$@: FAIL gen_gating_cases.py stopped"; exit 1; }
@python3 eco/tests/gen_adc_format_cases.py --out $(2)/eco/tests/cases > $(2)/gen_adc_format_cases.log 2>&1 \
	  || { cat $(2)/gen_adc_format_cases.log; echo "$@: FAIL gen_adc_format_cases.py stopped"; exit 1; }
endef

eco-cases-check: eco-sources
	$(call eco_src_cases_run,$(ECO_SRC_DIR)/model,$(ECO_SRC_CASES_DIR)/patched)
	@failed=0; for folder in tests/cases tests/gating eco/tests/cases; do \
	  if diff -rq $$folder $(ECO_SRC_CASES_DIR)/patched/$$folder > $(ECO_SRC_CASES_DIR)/patched/diff.log; then \
	    echo "eco-cases-check: $$folder written again byte for byte, $$(ls $$folder | wc -l) files"; \
	  else \
	    head -n 5 $(ECO_SRC_CASES_DIR)/patched/diff.log; \
	    echo "eco-cases-check: FAIL $$folder differs from what the patched model writes"; failed=1; \
	  fi; \
	done; exit $$failed

# The check must fail on a copy of the patched model whose configuration
# defaults to offset binary
eco-cases-check-bad: eco-sources
	@rm -rf $(ECO_SRC_CASES_DIR)/bad_model && cp -r $(ECO_SRC_DIR)/model $(ECO_SRC_CASES_DIR)/bad_model
	@sed -i 's/^    adc_format: int = 0$$/    adc_format: int = 1/' $(ECO_SRC_CASES_DIR)/bad_model/baguio_model.py
	@grep -q "^    adc_format: int = 1$$" $(ECO_SRC_CASES_DIR)/bad_model/baguio_model.py \
	  || { echo "eco-cases-check-bad: no adc_format default to change in the patched model"; exit 1; }
	$(call eco_src_cases_run,$(ECO_SRC_CASES_DIR)/bad_model,$(ECO_SRC_CASES_DIR)/bad)
	@if diff -rq tests/cases $(ECO_SRC_CASES_DIR)/bad/tests/cases > $(ECO_SRC_CASES_DIR)/bad/diff.log; then \
	  echo "eco-cases-check-bad: a model that defaults to offset binary wrote the locked cases again"; exit 1; \
	fi; \
	echo "eco-cases-check-bad: $$(grep -c . $(ECO_SRC_CASES_DIR)/bad/diff.log) locked case files differ when the model defaults to offset binary, as they must"

# ADC format testbench
ECO_SRC_BENCH_DIR ?= build/eco/bench
ECO_SRC_BENCH_TESTS := offset_binary mid_bearing readback resets_core resets_ring
ECO_SRC_BENCH_JOBS ?= 4
ECO_SRC_BENCH_TIMEOUT ?= 600

# Build adc_format_tb on the RTL files of the design description $(1) and run
# every case in $(2). Each case leaves its log and exit status in $(2).
# The cell models come from mk/gates.mk, which make reads after this file, so
# they are made from the recipe.
define eco_src_bench_run
@rm -rf $(2) && mkdir -p $(2)
@$(MAKE) --no-print-directory -s $(GATING_BENCH_DIR)/cells.sv
@echo "$@: building adc_format_tb on the files of $(1) with Verilator"
@files=$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)) \
	  && [ -n "$$files" ] || { echo "$@: FAIL no file list from $(1)"; exit 1; }; \
	for file in $$files; do test -f $$file || { echo "$@: FAIL $$file is missing"; exit 1; }; done; \
	start=$$(date +%s); \
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique -j $(ECO_SRC_BENCH_JOBS) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir $(2)/obj -o adc_format_tb --top-module adc_format_tb \
	  $(GATING_BENCH_DIR)/cells.sv $(GATING_BENCH_SRAM) $$files eco/tests/adc_format_tb.sv > $(2)/build.log 2>&1 \
	  || { echo "$@: FAIL the build stopped, see $(2)/build.log"; exit 1; }; \
	echo "$@: built in $$(( $$(date +%s) - start )) s"
@for test in $(ECO_SRC_BENCH_TESTS); do \
	  start=$$(date +%s%N); \
	  timeout $(ECO_SRC_BENCH_TIMEOUT) $(2)/obj/adc_format_tb +verilator+seed+1 +test=$$test > $(2)/$$test.log 2>&1; \
	  echo $$? > $(2)/$$test.status; \
	  centiseconds=$$(( ($$(date +%s%N) - start) / 10000000 )); \
	  verdict=$$(grep "^adc_format_tb: \(PASS\|FAIL\) " $(2)/$$test.log | tail -n 1); \
	  printf '$@: %s, exit %s, %d.%02d s\n' "$${verdict:-adc_format_tb: no verdict for $$test}" \
	    $$(cat $(2)/$$test.status) $$((centiseconds / 100)) $$((centiseconds % 100)); \
	done
endef

.PHONY: eco-bench eco-bench-bad

# Pass when every case in $(1) exited 0 and ended on BENCH PASS
define eco_src_bench_passed
@failed=""; for test in $(ECO_SRC_BENCH_TESTS); do \
	  if [ "$$(cat $(1)/$$test.status 2> /dev/null)" != 0 ] \
	    || [ "$$(grep '^BENCH ' $(1)/$$test.log | tail -n 1)" != "BENCH PASS" ]; then \
	    failed="$$failed $$test"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "$@: FAIL$$failed"; exit 1; fi; \
	echo "$@: every case passed $(2)"
endef

eco-bench: eco-sources
	$(call eco_src_bench_run,eco/design.json,$(ECO_SRC_BENCH_DIR)/patched)
	$(call eco_src_bench_passed,$(ECO_SRC_BENCH_DIR)/patched,on the patched RTL)

# The testbench must fail every case on the frozen RTL, and only on adc_format:
# frame bit 41 reading 0 where 1 was written, or display words of offset-binary
# samples taken as two's complement
ECO_SRC_BAD_REASONS := ERROR ring read [0-9]+: adc_format \(frame bit 41\) expected 1 got 0|ERROR bearing [0-9]+ bin [0-9]+: expected|ERROR bearing [0-9]+: [0-9]+ of [0-9]+ words differ

# Pass when every case in $(1) failed, and only for the reasons above
define eco_src_bench_failed
@failed=0; for test in $(ECO_SRC_BENCH_TESTS); do \
	  log=$(1)/$$test.log; \
	  if [ "$$(cat $(1)/$$test.status 2> /dev/null)" = 0 ] || ! grep -q "^BENCH FAIL [0-9]* errors in $$test$$" $$log; then \
	    echo "$@: $$test did not fail on its own comparisons $(2)"; failed=1; \
	  elif grep " $$test: ERROR " $$log | grep -Evq "$(ECO_SRC_BAD_REASONS)"; then \
	    grep " $$test: ERROR " $$log | grep -Ev "$(ECO_SRC_BAD_REASONS)" | head -n 3; \
	    echo "$@: $$test failed for another reason than adc_format"; failed=1; \
	  else \
	    grep -m 2 " $$test: ERROR " $$log; \
	  fi; \
	done; \
	if [ $$failed != 0 ]; then exit 1; fi; \
	echo "$@: every case failed $(2) for adc_format alone, as it must"
endef

eco-bench-bad:
	$(call eco_src_bench_run,design.json,$(ECO_SRC_BENCH_DIR)/frozen)
	$(call eco_src_bench_failed,$(ECO_SRC_BENCH_DIR)/frozen,on the frozen RTL)

# ADC format testbench on a netlist
# Icarus runs the kit's cell models and the flop wrappers of
# scripts/netlist_sim.py, as the scan flush and the four-state run do.
# The testbench holds scan_en, test_mode and scan_in at 0.
# The locked testbench is not run here, because vvp of Icarus 13 crashes
# at start on the queue in its place_adc_edges task. Sign-off's gatesim
# runs every one of its cases, bist included, on the final netlist.
ECO_SRC_NETLIST ?= $(ECO_DIR)/final.v
ECO_SRC_NETLIST_FROZEN ?= $(BUILD_DIR)/final.v
ECO_SRC_NETLIST_DIR ?= build/eco/bench_netlist
ECO_SRC_NETLIST_JOBS ?= 4
ECO_SRC_NETLIST_TIMEOUT ?= 3600

# Compile adc_format_tb on the netlist $(1) and run every case in $(2), at
# most $(ECO_SRC_NETLIST_JOBS) at once. Each case leaves its log and exit
# status in $(2).
define eco_src_netlist_run
@rm -rf $(2) && mkdir -p $(2)
@echo "$@: preparing $(1) for Icarus"
@python3 -c 'import pathlib, sys; sys.path.insert(0, "scripts"); import netlist_sim; \
	  source, work = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2]); \
	  models = netlist_sim.CELL_MODELS + netlist_sim.SRAM_MODELS; \
	  netlist_sim.check_inputs("netlist_sim.py", [source] + models); \
	  netlist_sim.prepare_netlist("netlist_sim.py", source.read_text(), work / "netlist.v", work / "flop_delay.v"); \
	  (work / "models.txt").write_text("\n".join(map(str, models)) + "\n")' $(1) $(2) \
	  || { echo "$@: FAIL $(1) could not be prepared"; exit 1; }
@echo "$@: compiling adc_format_tb on $(1) with Icarus"
@start=$$(date +%s); \
	iverilog -g2012 -DFUNCTIONAL -o $(2)/adc_format_tb.vvp -s adc_format_tb eco/tests/adc_format_tb.sv \
	  $(2)/flop_delay.v $(2)/netlist.v $$(cat $(2)/models.txt) > $(2)/compile.log 2>&1 \
	  || { grep -v "sorry: ifnone" $(2)/compile.log | head -n 20; echo "$@: FAIL Icarus stopped, see $(2)/compile.log"; exit 1; }; \
	echo "$@: compiled in $$(( $$(date +%s) - start )) s"
@echo "$@: running $(ECO_SRC_BENCH_TESTS), $(ECO_SRC_NETLIST_JOBS) at a time"
@printf '%s\n' $(ECO_SRC_BENCH_TESTS) | xargs -P $(ECO_SRC_NETLIST_JOBS) -n 1 sh -c '\
	  test=$$1; start=$$(date +%s%N); \
	  timeout $(ECO_SRC_NETLIST_TIMEOUT) vvp -n $(2)/adc_format_tb.vvp +test=$$test > $(2)/$$test.log 2>&1; \
	  echo $$? > $(2)/$$test.status; \
	  centiseconds=$$(( ($$(date +%s%N) - start) / 10000000 )); \
	  verdict=$$(grep "^adc_format_tb: \(PASS\|FAIL\) " $(2)/$$test.log | tail -n 1); \
	  printf "$@: %s, exit %s, %d.%02d s\n" "$${verdict:-adc_format_tb: no verdict for $$test}" \
	    $$(cat $(2)/$$test.status) $$((centiseconds / 100)) $$((centiseconds % 100))' run
endef

.PHONY: eco-bench-netlist eco-bench-netlist-bad

eco-bench-netlist:
	$(call eco_src_netlist_run,$(ECO_SRC_NETLIST),$(ECO_SRC_NETLIST_DIR)/eco)
	$(call eco_src_bench_passed,$(ECO_SRC_NETLIST_DIR)/eco,on $(ECO_SRC_NETLIST))

# The testbench must fail every case on the netlist of release 1.3 as it
# does on the frozen RTL, and only on adc_format
eco-bench-netlist-bad:
	$(call eco_src_netlist_run,$(ECO_SRC_NETLIST_FROZEN),$(ECO_SRC_NETLIST_DIR)/frozen)
	$(call eco_src_bench_failed,$(ECO_SRC_NETLIST_DIR)/frozen,on $(ECO_SRC_NETLIST_FROZEN))
