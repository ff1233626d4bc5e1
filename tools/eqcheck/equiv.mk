EQUIV_CMD = $(PROJECT_DIR)/tools/eqcheck/run.sh
EQUIV_VERDICT = python3 $(PROJECT_DIR)/tools/eqcheck/verdict.py

# final routed netlist against the RTL
# The final DEF is the database that the GDS and the sign-off command read.
# The register named below is followed to its compare points, because the
# RTL check of the sign-off command leaves it to random cycles.
EQUIV_FINAL_INPUT = $(RESULTS)/6_final.def
EQUIV_FINAL_DIR = $(BUILD)/equiv_final
EQUIV_FINAL_FOLLOW = u_walker.tag_parity
EQUIV_FINAL_TIMEOUT = 1800

.PHONY: equiv_final

equiv_final:
	@mkdir -p $(EQUIV_FINAL_DIR)
	@status=0; \
	timeout --kill-after=60 $(EQUIV_FINAL_TIMEOUT) $(EQUIV_CMD) $(EQUIV_FINAL_INPUT) $(SYNTH_DIR)/stages $(EQUIV_FINAL_DIR) \
	    > $(EQUIV_FINAL_DIR)/run.log 2>&1 || status=$$?; \
	tail -n 3 $(EQUIV_FINAL_DIR)/run.log; \
	$(EQUIV_VERDICT) $(EQUIV_FINAL_DIR) --status $$status --label equiv_final \
	    $(addprefix --follow ,$(EQUIV_FINAL_FOLLOW)) | tee $(EQUIV_FINAL_DIR)/verdict.txt
