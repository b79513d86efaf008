# Spare cell audit

SPARE_PLAN ?= $(BUILD_DIR)/reports/spare_cells.tsv
SPARE_CHAINS ?= $(BUILD_DIR)/reports/scan_chains.txt
SPARE_USED ?=
SPARE_AUDIT := NUM_THREADS=$(NUM_THREADS) SPARE_PLAN=$(SPARE_PLAN) SPARE_CHAINS=$(SPARE_CHAINS) SPARE_USED=$(SPARE_USED) $(OPENROAD)

.PHONY: spare-audit spare-audit-bad spare-audit-used-bad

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

# With the used table of a changed chip, the audit must reject a copy with
# the first listed pin moved to the output net of the nearest functional
# register, and tables with one more row that names a cell that does not
# exist or a pin that the first cell does not have
spare-audit-used-bad: $(OWN_ODB) scripts/spare_audit.tcl $(COMMON) | $(OWN_DIR)/.dir
	@test -n "$(SPARE_USED)" || { echo "spare-audit-used-bad: no SPARE_USED table given"; exit 1; }
	@test -f "$(SPARE_USED)" || { echo "spare-audit-used-bad: no file $(SPARE_USED)"; exit 1; }
	SPARE_ODB=$(OWN_ODB) SPARE_DAMAGE=used SPARE_DAMAGE_OUT=$(OWN_DIR)/bad_spare_used.odb \
	  $(SPARE_AUDIT) -log $(OWN_DIR)/damage_spare_used.log scripts/spare_audit.tcl
	@moved=$$(sed -n 's/^spare_audit: damage: \([^ ]*\) moved from .*/\1/p' $(OWN_DIR)/damage_spare_used.log); \
	[ -n "$$moved" ] || { echo "spare-audit-used-bad: the damage log names no moved pin"; exit 1; }; \
	first=$$(awk -F '\t' '!/^#/ && ++rows == 2 { print $$1; exit }' $(SPARE_USED)); \
	awk -F '\t' -v OFS='\t' '{ print } !/^#/ && ++rows == 2 { $$1 = $$1 "_missing"; print }' $(SPARE_USED) > $(OWN_DIR)/spare_used_bad_cell.tsv; \
	awk -F '\t' -v OFS='\t' '{ print } !/^#/ && ++rows == 2 { $$2 = "NOPIN"; print }' $(SPARE_USED) > $(OWN_DIR)/spare_used_bad_pin.tsv; \
	failed=0; \
	for damage in net cell pin; do \
	  odb=$(OWN_ODB); table=$(OWN_DIR)/spare_used_bad_$$damage.tsv; \
	  case $$damage in \
	    net) odb=$(OWN_DIR)/bad_spare_used.odb; table=$(SPARE_USED); \
	      expected="FAIL spare_[0-9]*_[0-9]* used, 1 of [0-9]* listed pins off their table nets: $$moved on "; \
	      reason="$$moved moved off its table net";; \
	    cell) expected="FAIL used table, 1 of [0-9]* rows name no signal pin of a cluster cell: $${first}_missing not in the database"; \
	      reason="a table row naming $${first}_missing";; \
	    pin) expected="FAIL used table, 1 of [0-9]* rows name no signal pin of a cluster cell: $$first has no pin NOPIN "; \
	      reason="a table row naming pin NOPIN of $$first";; \
	  esac; \
	  if SPARE_ODB=$$odb SPARE_USED=$$table SPARE_TABLE=$(OWN_DIR)/spare_audit_used_bad_$$damage.tsv \
	    NUM_THREADS=$(NUM_THREADS) SPARE_PLAN=$(SPARE_PLAN) SPARE_CHAINS=$(SPARE_CHAINS) \
	    $(OPENROAD) -log $(OWN_DIR)/spare_audit_used_bad_$$damage.log scripts/spare_audit.tcl > /dev/null; then \
	    echo "spare-audit-used-bad: the audit passed $$reason"; failed=1; \
	  elif ! grep -q "^spare_audit: $$expected" $(OWN_DIR)/spare_audit_used_bad_$$damage.log \
	    || [ "$$(grep -c '^spare_audit: FAIL' $(OWN_DIR)/spare_audit_used_bad_$$damage.log)" != 2 ]; then \
	    grep "^spare_audit: FAIL" $(OWN_DIR)/spare_audit_used_bad_$$damage.log | head -n 5; \
	    echo "spare-audit-used-bad: the audit failed for another reason than $$reason"; failed=1; \
	  else \
	    grep "^spare_audit: $$expected" $(OWN_DIR)/spare_audit_used_bad_$$damage.log; \
	    echo "spare-audit-used-bad: the audit rejected $$reason, as it must"; \
	  fi; \
	done; exit $$failed
