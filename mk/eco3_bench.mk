# Reset crossing testbench of release 1.6

ECO3_BENCH_DIR ?= build/eco3/reset_bench
ECO3_BENCH_NEW_TESTS := core_reset_first_write core_reset_stopped_write core_reset_status_read
ECO3_BENCH_TESTS = $(ECO2_BENCH_TESTS) $(ECO3_BENCH_NEW_TESTS)

# Release 1.6 refuses a write at the first ring_clk edge after core_rst_n
# falls, where release 1.5 took it, so core_reset_load expects refused at 1
# at every point of its sweep with this define
ECO3_BENCH_DEFINES := -DRESET_TB_REFUSE_AT_FALL

.PHONY: eco3-bench eco3-bench-bad

# Pass when every case exited 0 and ended on BENCH PASS
eco3-bench: eco3-sources
	$(call eco2_bench_run,eco3/design.json,$(ECO3_BENCH_DIR)/patched,$(ECO3_BENCH_TESTS),$(ECO3_BENCH_DEFINES))
	@failed=""; for test in $(ECO3_BENCH_TESTS); do \
	  if [ "$$(cat $(ECO3_BENCH_DIR)/patched/$$test.status 2> /dev/null)" != 0 ] \
	    || [ "$$(grep '^BENCH ' $(ECO3_BENCH_DIR)/patched/$$test.log | tail -n 1)" != "BENCH PASS" ]; then \
	    grep -m 3 " $$test: ERROR " $(ECO3_BENCH_DIR)/patched/$$test.log; \
	    failed="$$failed $$test"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "$@: FAIL$$failed"; exit 1; fi; \
	echo "$@: every case passed on the RTL of release 1.6 with skewed crossings"

# The new cases must fail on release 1.5's RTL, each on the fault that it
# looks for
ECO3_BENCH_KINDS_core_reset_first_write := refused
ECO3_BENCH_KINDS_core_reset_stopped_write := refused
ECO3_BENCH_KINDS_core_reset_status_read := status
ECO3_BENCH_NEEDED_core_reset_first_write := refused
ECO3_BENCH_NEEDED_core_reset_stopped_write := refused
ECO3_BENCH_NEEDED_core_reset_status_read := status
ECO3_BENCH_MESSAGE_refused := refused 0 in (the frame reloaded at the load|a later read)
ECO3_BENCH_MESSAGE_status := status field neither the old word nor 0
ECO3_BENCH_WRITE_LINES := (core reset [0-9]+ ps before the load edge|load at restart edge [0-9]+ after a core reset with ring_clk stopped): \
	refused 0 in (the frame reloaded at the load|a later read)
ECO3_BENCH_STATUS_LINES := core reset [0-9]+ ps (before|after) the load edge: \
	status field neither the old word nor 0, [0-9]+ of [0-9]+ set bits cleared
ECO3_BENCH_BAD_LINES := ERROR ($(ECO3_BENCH_WRITE_LINES)|$(ECO3_BENCH_STATUS_LINES))

eco3-bench-bad: eco2-sources
	$(call eco2_bench_run,eco2/design.json,$(ECO3_BENCH_DIR)/release-1.5,$(ECO3_BENCH_NEW_TESTS),$(ECO3_BENCH_DEFINES))
	@rm -f $(ECO3_BENCH_DIR)/release-1.5/bad.failed
	$(call eco2_bench_failed,$(ECO3_BENCH_DIR)/release-1.5,core_reset_first_write,ECO3_BENCH)
	$(call eco2_bench_failed,$(ECO3_BENCH_DIR)/release-1.5,core_reset_stopped_write,ECO3_BENCH)
	$(call eco2_bench_failed,$(ECO3_BENCH_DIR)/release-1.5,core_reset_status_read,ECO3_BENCH)
	@if [ -f $(ECO3_BENCH_DIR)/release-1.5/bad.failed ]; then \
	  echo "$@: FAIL on release 1.5's RTL:" $$(cat $(ECO3_BENCH_DIR)/release-1.5/bad.failed); exit 1; \
	fi; \
	echo "$@: every new case failed on release 1.5's RTL for its own fault, as it must"
