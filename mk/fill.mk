# Density fill of the sealed GDS

$(STAMPS)/fill.sha: FORCE
	@$(STAMP) $@ "" $(FLOW_DIR)/fill.py

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final_sealed.gds $(STAMPS)/fill.sha
	$(KIT_KLAYOUT_RUN) -r $(FLOW_DIR)/fill.py -rd input=$< -rd output=$@ -rd threads=$(NUM_THREADS)
