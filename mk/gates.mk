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
