# Clock gate audit

GATE_AUDIT_DIR ?= build/gate_audit

# The correlator's chain and code gates are the only load strobe of their
# registers, so the bins change when they pass every edge. The audit keeps
# them as gates and passes the clock straight through every other gate.
GATE_AUDIT_SLOT_GATES := u_core.u_correlator.u_cg_correlator u_core.u_correlator.u_cg_code
GATE_AUDIT := scripts/gate_audit $(GATE_AUDIT_SLOT_GATES:%=--slot-gate %)

.PHONY: gate-audit gate-audit-bad

gate-audit:
	$(GATE_AUDIT) --work $(GATE_AUDIT_DIR)/rtl

# The audit must fail on a copy of the RTL whose data path gates close 2 cycles after a sweep
gate-audit-bad:
	@rm -rf $(GATE_AUDIT_DIR)/bad && mkdir -p $(GATE_AUDIT_DIR)/bad
	cp -r rtl $(GATE_AUDIT_DIR)/bad/rtl
	sed -i -E 's/(parameter int DATAPATH_DRAIN += *)[0-9]+;/\12;/' $(GATE_AUDIT_DIR)/bad/rtl/baguio_pkg.sv
	@grep -Eq "parameter int DATAPATH_DRAIN += 2;" $(GATE_AUDIT_DIR)/bad/rtl/baguio_pkg.sv || \
	  { echo "gate-audit-bad: no DATAPATH_DRAIN parameter to change in rtl/baguio_pkg.sv"; exit 1; }
	@{ $(GATE_AUDIT) --rtl $(GATE_AUDIT_DIR)/bad/rtl --work $(GATE_AUDIT_DIR)/bad/work; \
	  echo $$? > $(GATE_AUDIT_DIR)/bad/status; } | tee $(GATE_AUDIT_DIR)/bad/run.log
	@if [ "$$(cat $(GATE_AUDIT_DIR)/bad/status)" = 0 ]; then \
	  echo "gate-audit-bad: the audit passed an RTL copy with DATAPATH_DRAIN at 2"; exit 1; \
	elif ! grep -q "^gate_audit: FAIL .* register changes behind a closed gate" $(GATE_AUDIT_DIR)/bad/run.log; then \
	  echo "gate-audit-bad: the audit failed for another reason than registers behind a closed gate"; exit 1; \
	else \
	  echo "gate-audit-bad: the audit found registers changing behind the closed data path gates, as it must"; \
	fi

# Clock gate enable slack
# Each corner is timed in an openroad session of its own, on sign-off's
# extracted parasitics. The database is no prerequisite, because a database
# rebuilt here would no longer match the parasitics of the sign-off run.
GATE_SLACK_DAMAGED ?= u_core.u_correlator.u_cg_correlator.u_icg
GATE_SLACK_DELAYS ?= 16

.PHONY: gate-slack gate-slack-bad

gate-slack: | $(OWN_DIR)/.dir
	@rm -f $(OWN_DIR)/gate_slack*.tsv
	@failed=0; for corner in $(CLOCK_CORNERS); do \
	  GATE_ODB=$(OWN_ODB) GATE_CORNER=$$corner GATE_PARASITICS=$(CLOCK_PARASITICS) \
	    GATE_TABLE=$(OWN_DIR)/gate_slack_$$corner.tsv \
	    $(OPENROAD) -log $(OWN_DIR)/gate_slack_$$corner.log scripts/gate_slack.tcl || failed=1; \
	done; \
	grep -h -E "^gate_slack: [^ ]+ (setup|hold|PASS|FAIL) " $(CLOCK_CORNERS:%=$(OWN_DIR)/gate_slack_%.log); \
	if [ $$failed = 0 ]; then \
	  awk 'FNR > 1 || NR == 1' $(CLOCK_CORNERS:%=$(OWN_DIR)/gate_slack_%.tsv) > $(OWN_DIR)/gate_slack.tsv; \
	  echo "gate-slack: every enable pin met setup and hold at every corner, table in $(OWN_DIR)/gate_slack.tsv"; \
	else \
	  echo "gate-slack: FAIL at one corner or more"; exit 1; \
	fi

# The check must reject a copy whose correlator gate enable runs through a
# chain of delay cells, which costs about 10 ns at the slow corner. The
# delay nets have no parasitics, so they are named as added after extraction.
gate-slack-bad: | $(OWN_DIR)/.dir
	printf '%s\n' 'read_liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib' 'read_db $(OWN_ODB)' \
	  'set pin [get_pins $(GATE_SLACK_DAMAGED)/GATE]' \
	  'for {set stage 1} {$$stage <= $(GATE_SLACK_DELAYS)} {incr stage} {' \
	  '  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $$pin] -buffer_name gate_delay_$$stage -net_name gate_delay_$$stage' \
	  '}' 'puts "damage: $(GATE_SLACK_DAMAGED)/GATE behind $(GATE_SLACK_DELAYS) delay cells"' \
	  'write_db $(OWN_DIR)/bad_gate.odb' > $(OWN_DIR)/damage_gate.tcl
	$(OPENROAD) -log $(OWN_DIR)/damage_gate.log $(OWN_DIR)/damage_gate.tcl
	@if GATE_ODB=$(OWN_DIR)/bad_gate.odb GATE_CORNER=slow_1p08V_125C GATE_PARASITICS=$(CLOCK_PARASITICS) \
	  GATE_TABLE=$(OWN_DIR)/gate_slack_bad.tsv GATE_SPEF_ADDED='gate_delay_*' \
	  $(OPENROAD) -log $(OWN_DIR)/gate_slack_bad.log scripts/gate_slack.tcl; then \
	  echo "gate-slack-bad: the check passed an enable behind $(GATE_SLACK_DELAYS) delay cells"; exit 1; \
	elif ! grep -q "^gate_slack: slow_1p08V_125C FAIL setup $(GATE_SLACK_DAMAGED)/GATE slack -" $(OWN_DIR)/gate_slack_bad.log; then \
	  echo "gate-slack-bad: the check failed for another reason than the setup slack of the delayed enable"; exit 1; \
	else \
	  echo "gate-slack-bad: the check rejected the delayed enable, as it must"; \
	fi

# The check must refuse a SPEF whose name map renames the net of its first
# *D_NET, or the instance of its first *I pin
GATE_SLACK_SPEF_CORNER := slow_1p08V_125C
GATE_SLACK_RENAME = NR == FNR { if (target == "" && damage == "net" && $$1 == "*D_NET") target = $$2; \
  if (target == "" && damage == "instance" && $$1 == "*I") { target = $$2; sub(/:[^:]*$$/, "", target) } next } \
  !done && NF == 2 && $$1 == target { $$2 = $$2 "_spef"; print $$2 > name_file; done = 1 } { print } END { exit !done }

.PHONY: gate-slack-spef-bad

gate-slack-spef-bad: | $(OWN_DIR)/.dir
	@failed=0; \
	for damage in net instance; do \
	  rm -rf $(OWN_DIR)/bad_spef_$$damage && mkdir -p $(OWN_DIR)/bad_spef_$$damage; \
	  echo "gate-slack-spef-bad: renaming the $$damage in a copy of $(GATE_SLACK_SPEF_CORNER).spef"; \
	  awk -v damage=$$damage -v name_file=$(OWN_DIR)/bad_spef_$$damage/renamed '$(GATE_SLACK_RENAME)' \
	    $(CLOCK_PARASITICS)/$(GATE_SLACK_SPEF_CORNER).spef $(CLOCK_PARASITICS)/$(GATE_SLACK_SPEF_CORNER).spef \
	    > $(OWN_DIR)/bad_spef_$$damage/$(GATE_SLACK_SPEF_CORNER).spef \
	    || { echo "gate-slack-spef-bad: found no name map entry for the $$damage"; exit 1; }; \
	  name=$$(sed 's/\\//g' $(OWN_DIR)/bad_spef_$$damage/renamed); \
	  case $$damage in \
	    net) expected="*D_NET $$name not in the database";; \
	    instance) expected="no instance $$name in the database";; \
	  esac; \
	  if GATE_ODB=$(OWN_ODB) GATE_CORNER=$(GATE_SLACK_SPEF_CORNER) GATE_PARASITICS=$(OWN_DIR)/bad_spef_$$damage \
	    GATE_TABLE=$(OWN_DIR)/gate_slack_spef_bad_$$damage.tsv \
	    $(OPENROAD) -log $(OWN_DIR)/gate_slack_spef_bad_$$damage.log scripts/gate_slack.tcl > /dev/null; then \
	    echo "gate-slack-spef-bad: the check passed a SPEF with the $$damage renamed to $$name"; failed=1; \
	  elif ! grep "^gate_slack: $(GATE_SLACK_SPEF_CORNER) FAIL SPEF .* does not match the database, [0-9]* mismatches" \
	    $(OWN_DIR)/gate_slack_spef_bad_$$damage.log | grep -qF "$$expected"; then \
	    echo "gate-slack-spef-bad: the check failed for another reason than the $$damage renamed to $$name"; failed=1; \
	  else \
	    grep "^gate_slack: $(GATE_SLACK_SPEF_CORNER) FAIL SPEF" $(OWN_DIR)/gate_slack_spef_bad_$$damage.log; \
	    echo "gate-slack-spef-bad: the check refused the SPEF with the $$damage renamed to $$name, as it must"; \
	  fi; \
	  rm -f $(OWN_DIR)/bad_spef_$$damage/$(GATE_SLACK_SPEF_CORNER).spef; \
	done; exit $$failed

# Clock gate testbench
# The cases are those that sign-off runs with tests/gating_tb.sv.
GATING_BENCH_DIR ?= build/gating_bench
GATING_BENCH_TESTS := gates_restart gates_bist_drain gates_config
GATING_BENCH_JOBS ?= 4
GATING_BENCH_TIMEOUT ?= 600
GATING_BENCH_SRAM := $(SRAM_DIR)/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Verilator reads neither the kit's cell models, which are built from UDPs,
# nor its pads, which are inout. The cells that the RTL instantiates get
# plain models here instead, with the clock gate's latch open while CLK is low.
define GATING_BENCH_CELLS
// Cell models for the clock gate testbench

`timescale 1ns / 1ps

module sg13g2_IOPadIn(output wire p2c, input wire pad);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut30mA(output wire pad, input wire c2p);
  assign pad = c2p;
endmodule

module sg13g2_IOPadVdd();
endmodule

module sg13g2_IOPadVss();
endmodule

module sg13g2_IOPadIOVdd();
endmodule

module sg13g2_IOPadIOVss();
endmodule

module sg13g2_buf_4(output wire X, input wire A);
  assign X = A;
endmodule

module sg13g2_dlygate4sd3_1(output wire X, input wire A);
  assign X = A;
endmodule

module sg13g2_inv_2(output wire Y, input wire A);
  assign Y = ~A;
endmodule

module sg13g2_mux2_2(output wire X, input wire A0, input wire A1, input wire S);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_slgcp_1(output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic enabled;
  always_latch if (!CLK) enabled = GATE | SCE;
  assign GCLK = CLK & enabled;
endmodule
endef

# Make the folder in the same expansion, because $(file) writes while make
# expands the recipe, before any of its lines runs.
$(GATING_BENCH_DIR)/cells.sv: mk/gates.mk
	$(shell mkdir -p $(@D))$(file >$@,$(GATING_BENCH_CELLS))
	@echo "gating-bench: wrote $@"

# Build gating_tb on the RTL folder $(1) and run every case in $(2)
# Each case leaves its log and exit status in $(2). The testbench ends with
# BENCH PASS or BENCH FAIL and exits 0 either way.
define gating_bench_run
@rm -rf $(2) && mkdir -p $(2)
@echo "$@: building gating_tb on $(1) with Verilator"
@files=$$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + name[3:] if name.startswith("rtl/") else name for name in json.load(open("design.json"))["files"]))' $(1)) \
	  && [ -n "$$files" ] || { echo "$@: FAIL no file list from design.json"; exit 1; }; \
	start=$$(date +%s); \
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique -j $(GATING_BENCH_JOBS) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir $(2)/obj -o gating_tb --top-module gating_tb \
	  $(GATING_BENCH_DIR)/cells.sv $(GATING_BENCH_SRAM) $$files tests/gating_tb.sv > $(2)/build.log 2>&1 \
	  || { echo "$@: FAIL the build stopped, see $(2)/build.log"; exit 1; }; \
	echo "$@: built in $$(( $$(date +%s) - start )) s"
@for test in $(GATING_BENCH_TESTS); do \
	  start=$$(date +%s%N); \
	  timeout $(GATING_BENCH_TIMEOUT) $(2)/obj/gating_tb +verilator+seed+1 +test=$$test > $(2)/$$test.log 2>&1; \
	  echo $$? > $(2)/$$test.status; \
	  centiseconds=$$(( ($$(date +%s%N) - start) / 10000000 )); \
	  verdict=$$(grep "^BENCH " $(2)/$$test.log | tail -n 1); \
	  printf '$@: %s %s, exit %s, %d.%02d s\n' $$test "$${verdict:-no verdict}" $$(cat $(2)/$$test.status) \
	    $$((centiseconds / 100)) $$((centiseconds % 100)); \
	done
endef

.PHONY: gating-bench gating-bench-bad

gating-bench: $(GATING_BENCH_DIR)/cells.sv
	$(call gating_bench_run,rtl,$(GATING_BENCH_DIR)/rtl)
	@failed=""; for test in $(GATING_BENCH_TESTS); do \
	  if [ "$$(cat $(GATING_BENCH_DIR)/rtl/$$test.status)" != 0 ] \
	    || [ "$$(grep '^BENCH ' $(GATING_BENCH_DIR)/rtl/$$test.log | tail -n 1)" != "BENCH PASS" ]; then \
	    failed="$$failed $$test"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "gating-bench: FAIL$$failed"; exit 1; fi; \
	echo "gating-bench: every case passed on the unchanged RTL"

# The testbench must fail on a copy of the RTL whose data path gates close 2 cycles after a sweep
gating-bench-bad: $(GATING_BENCH_DIR)/cells.sv
	@rm -rf $(GATING_BENCH_DIR)/bad && mkdir -p $(GATING_BENCH_DIR)/bad
	cp -r rtl $(GATING_BENCH_DIR)/bad/rtl
	sed -i -E 's/(parameter int DATAPATH_DRAIN += *)[0-9]+;/\12;/' $(GATING_BENCH_DIR)/bad/rtl/baguio_pkg.sv
	@grep -Eq "parameter int DATAPATH_DRAIN += 2;" $(GATING_BENCH_DIR)/bad/rtl/baguio_pkg.sv || \
	  { echo "gating-bench-bad: no DATAPATH_DRAIN parameter to change in rtl/baguio_pkg.sv"; exit 1; }
	$(call gating_bench_run,$(GATING_BENCH_DIR)/bad/rtl,$(GATING_BENCH_DIR)/bad/work)
	@failing=""; for test in $(GATING_BENCH_TESTS); do \
	  if grep -Eq "^BENCH FAIL [0-9]+ errors in $$test$$" $(GATING_BENCH_DIR)/bad/work/$$test.log; then \
	    failing="$$failing $$test"; \
	    grep -m 3 " $$test: ERROR " $(GATING_BENCH_DIR)/bad/work/$$test.log; \
	  fi; \
	done; \
	if [ -z "$$failing" ]; then \
	  echo "gating-bench-bad: no case failed on its own comparisons with DATAPATH_DRAIN at 2"; exit 1; \
	fi; \
	echo "gating-bench-bad: the testbench failed on the RTL copy with DATAPATH_DRAIN at 2, as it must:$$failing"
