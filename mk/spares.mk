# Spare cell audit

SPARE_PLAN ?= $(BUILD_DIR)/reports/spare_cells.tsv
SPARE_CHAINS ?= $(BUILD_DIR)/reports/scan_chains.txt
SPARE_AUDIT := NUM_THREADS=$(NUM_THREADS) SPARE_PLAN=$(SPARE_PLAN) SPARE_CHAINS=$(SPARE_CHAINS) $(OPENROAD)

.PHONY: spare-audit spare-audit-bad

spare-audit: $(OWN_ODB) scripts/spare_audit.tcl $(COMMON) | $(OWN_DIR)/.dir
	SPARE_ODB=$(OWN_ODB) SPARE_TABLE=$(OWN_DIR)/spare_audit.tsv \
	  $(SPARE_AUDIT) -log $(OWN_DIR)/spare_audit.log scripts/spare_audit.tcl

# The audit must reject a copy with a spare input on a functional net, one
# with a spare clock gate on a register's clock leaf and one with the enable
# of the gate ahead of the spare tree on a functional net
spare-audit-bad: $(OWN_ODB) scripts/spare_audit.tcl $(COMMON) | $(OWN_DIR)/.dir
	@failed=0; \
	for damage in input leaf gate; do \
	  case $$damage in \
	    input) expected='FAIL spare_[0-9]*_[0-9]* inputs, 1 of [0-9]* off the cluster ties and gate: spare_[0-9_]*_nand2_0/A on a net driven by '; \
	      reason="a spare input on a functional net";; \
	    leaf) expected='FAIL spare_[0-9]*_[0-9]* clock, spare_[0-9]*_[0-9]*_gate/CLK on [^ ]*, which also drives [1-9][0-9]* register clock pins and [0-9]* other pins, not a spare clock net: '; \
	      reason="a spare clock gate on a register clock net";; \
	    gate) expected='FAIL clock gate, [0-9]* findings: spare_clock_gate/GATE on [^ ]*, driven by [^ ]*/Q (sg13g2_[^ ]*), not spare_clock_low'; \
	      reason="the spare tree gate enabled from a functional net";; \
	  esac; \
	  SPARE_ODB=$(OWN_ODB) SPARE_DAMAGE=$$damage SPARE_DAMAGE_OUT=$(OWN_DIR)/bad_spare_$$damage.odb \
	    $(SPARE_AUDIT) -log $(OWN_DIR)/damage_spare_$$damage.log scripts/spare_audit.tcl || exit 1; \
	  if SPARE_ODB=$(OWN_DIR)/bad_spare_$$damage.odb SPARE_TABLE=$(OWN_DIR)/spare_audit_bad_$$damage.tsv \
	    $(SPARE_AUDIT) -log $(OWN_DIR)/spare_audit_bad_$$damage.log scripts/spare_audit.tcl > /dev/null; then \
	    echo "spare-audit-bad: the audit passed $$reason"; failed=1; \
	  elif ! grep -q "^spare_audit: $$expected" $(OWN_DIR)/spare_audit_bad_$$damage.log; then \
	    echo "spare-audit-bad: the audit failed for another reason than $$reason"; failed=1; \
	  else \
	    grep "^spare_audit: $$expected" $(OWN_DIR)/spare_audit_bad_$$damage.log; \
	    echo "spare-audit-bad: the audit rejected $$reason, as it must"; \
	  fi; \
	done; exit $$failed
