OPENROAD ?= openroad
CI_DIR = $(BUILD)/ci
CASES_DIR = $(CI_DIR)/cases
SIGNOFF_CONFIG := signoff/jambolan_tlb.toml
MODE_SDCS := constraints/func.sdc constraints/shift.sdc
STAGES = $(SYNTH_DIR)/stages

CI_STEPS := signoff place placed_flow equivalence early floorplan_scan check_cases

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

# every step runs even after a failure, so that one miss hides no other
ci:
	@mkdir -p $(CI_DIR)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory ci-$$step > $(CI_DIR)/$$step.log 2>&1; then \
	        passed=$$((passed + 1)); result=PASS; \
	    else \
	        failed=$$((failed + 1)); result=FAIL; \
	        tail -n 25 $(CI_DIR)/$$step.log; \
	    fi; \
	    echo "$$result $$step, $$(( $$(date +%s) - start )) s, log $(CI_DIR)/$$step.log"; \
	done; \
	echo "$$passed passed, $$failed failed" | tee $(CI_DIR)/summary.txt; \
	test $$failed -eq 0

# sign-off of the sources
ci-signoff:
	cd $(PROJECT_DIR) && signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff

# flow through detailed placement
# global placement alone leaves the cells off their rows, so the placement
# checks below read the legalized DEF of the same run
ci-place:
	$(MAKE) --no-print-directory place

ci-placed_flow:
	cd $(PROJECT_DIR) && DEF=$(PLACE_DEF) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILES="$(MODE_SDCS)" \
	    $(OPENROAD) -no_splash -exit checks/placed_flow.tcl

ci-equivalence:
	$(EQUIV_CMD) $(PLACE_DEF) $(STAGES) $(CI_DIR)/equivalence

ci-early:
	cd $(PROJECT_DIR) && signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF) --out $(CI_DIR)/signoff_early

ci-floorplan_scan:
	cd $(PROJECT_DIR) && DEF=$(PLACE_DEF) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_CONFIG=flow/config.mk \
	    $(OPENROAD) -no_splash -exit checks/floorplan_scan.tcl

# the project's checks on bad inputs
# each must fail, and on the fault that its input carries
ci-check_cases:
	@mkdir -p $(CASES_DIR)
	cd $(PROJECT_DIR) && ! DEF=tests/cases/floorplan_bad.def PLATFORM_DIR=$(PLATFORM_DIR) FLOW_CONFIG=flow/config.mk \
	    $(OPENROAD) -no_splash -exit checks/floorplan_scan.tcl > $(CASES_DIR)/floorplan_scan.log 2>&1
	grep '^FAIL scan/chains: .*ends on the synchronizer stage u_core_reset_sync.stage1' $(CASES_DIR)/floorplan_scan.log
	grep '^FAIL scan/all_flops: 1 flip-flops without scan u_plain' $(CASES_DIR)/floorplan_scan.log
	grep '^FAIL outline/aspect' $(CASES_DIR)/floorplan_scan.log
	grep '^FAIL pins/sides: 1 ports off their side {clk (north)}' $(CASES_DIR)/floorplan_scan.log
	grep '^floorplan_scan: [0-9]* passed, [1-9][0-9]* failed$$' $(CASES_DIR)/floorplan_scan.log
	cd $(PROJECT_DIR) && ! DEF=tests/cases/floorplan_bad.def PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILES=tests/cases/placed_flow_bad.sdc \
	    $(OPENROAD) -no_splash -exit checks/placed_flow.tcl > $(CASES_DIR)/placed_flow.log 2>&1
	grep "^FAIL sdc/placed_flow_bad: .*port 'in_misspelled' not found" $(CASES_DIR)/placed_flow.log
	grep '^FAIL constrained/endpoints: .* out_b' $(CASES_DIR)/placed_flow.log
	grep '^FAIL macros: .* overlaps ' $(CASES_DIR)/placed_flow.log
	grep '^FAIL supply/pins: ' $(CASES_DIR)/placed_flow.log
	grep '^placed_flow: [0-9]* passed, [1-9][0-9]* failed$$' $(CASES_DIR)/placed_flow.log
	cd $(PROJECT_DIR) && ! DEF=tests/cases/no_such.def PLATFORM_DIR=$(PLATFORM_DIR) FLOW_CONFIG=flow/config.mk \
	    $(OPENROAD) -no_splash -exit checks/floorplan_scan.tcl > $(CASES_DIR)/missing_def.log 2>&1
	sed '0,/ AND2x2_ASAP7_75t_L /s// OR2x2_ASAP7_75t_L /' $(CI_DIR)/equivalence/in/placed.v > $(CASES_DIR)/swapped_gate.v
	! cmp -s $(CI_DIR)/equivalence/in/placed.v $(CASES_DIR)/swapped_gate.v
	$(EQUIV_CMD) $(CASES_DIR)/swapped_gate.v $(STAGES) $(CASES_DIR)/equivalence; test $$? -eq 1
