OPENROAD ?= openroad
CI_DIR = $(BUILD)/ci
CASES_DIR = $(CI_DIR)/cases
STAGES = $(SYNTH_DIR)/stages

CI_STEPS := signoff place placed_flow equivalence early floorplan_scan check_cases

# CI builds the block's current release, release 1.5's layout up to placement
CI_RUN = respin

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

# every step runs even after a failure, so that one miss hides no other
ci:
	@mkdir -p $(CI_DIR)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory ci-$$step RUN=$(CI_RUN) > $(CI_DIR)/$$step.log 2>&1; then \
	        passed=$$((passed + 1)); result=PASS; \
	    else \
	        failed=$$((failed + 1)); result=FAIL; \
	        tail -n 25 $(CI_DIR)/$$step.log; \
	    fi; \
	    echo "$$result $$step, $$(( $$(date +%s) - start )) s, log $(CI_DIR)/$$step.log"; \
	done; \
	echo "$$passed passed, $$failed failed" | tee $(CI_DIR)/summary.txt; \
	test $$failed -eq 0

# sign-off of the sources of the block's release
CI_SIGNOFF_CONFIG = signoff/jambolan_tlb_1ghz_respin.toml
ci-signoff:
	$(MAKE) --no-print-directory respin_sources
	cd $(PROJECT_DIR) && signoff run $(CI_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff

# flow through detailed placement
# global placement alone leaves the cells off their rows, so the placement
# checks below read the legalized DEF of the same run
ci-place:
	$(MAKE) --no-print-directory place

ci-placed_flow:
	cd $(PROJECT_DIR) && DEF=$(PLACE_DEF) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILES="$(SDC_FILE) $(SHIFT_SDC_FILE)" \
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
	cd $(PROJECT_DIR) && ! DEF=tests/cases/spare_bad.def PLATFORM_DIR=$(PLATFORM_DIR) FLOW_CONFIG=flow/config.mk SPARE_ISLANDS=2 SPARES_USED=1 \
	    $(OPENROAD) -no_splash -exit checks/floorplan_scan.tcl > $(CASES_DIR)/floorplan_spare.log 2>&1
	grep '^PASS spare/islands: 2 islands (2), 5 spares, 1 of them unused flip-flops' $(CASES_DIR)/floorplan_spare.log
	grep '^FAIL spare/spacing: .* farthest u_far' $(CASES_DIR)/floorplan_spare.log
	grep '^FAIL spare/tied_inputs: 2 spare inputs .* spare_0_nand_0/B spare_1_nor_0/B' $(CASES_DIR)/floorplan_spare.log
	grep '^FAIL spare/used: 0 spares wired by a revision (1)' $(CASES_DIR)/floorplan_spare.log
	grep '^FAIL spare/open_outputs: 1 spare outputs with loads spare_0_inverter_0/Y' $(CASES_DIR)/floorplan_spare.log
	grep '^FAIL spare/fixed: 1 spares not fixed spare_1_buffer_0' $(CASES_DIR)/floorplan_spare.log
	grep '^FAIL scan/chains: .* 1 scan flip-flops on no chain, 1 unused spare flip-flops left out' $(CASES_DIR)/floorplan_spare.log
	cd $(PROJECT_DIR) && ! DEF=tests/cases/spare_bad.def PLATFORM_DIR=$(PLATFORM_DIR) FLOW_CONFIG=flow/config.mk \
	    $(OPENROAD) -no_splash -exit checks/floorplan_scan.tcl > $(CASES_DIR)/floorplan_no_spares.log 2>&1
	grep '^FAIL spare/none: 2 spare islands' $(CASES_DIR)/floorplan_no_spares.log
	cd $(PROJECT_DIR) && ! DEF=tests/cases/floorplan_bad.def PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILES=tests/cases/placed_flow_bad.sdc \
	    $(OPENROAD) -no_splash -exit checks/placed_flow.tcl > $(CASES_DIR)/placed_flow.log 2>&1
	grep "^FAIL sdc/placed_flow_bad: .*port 'in_misspelled' not found" $(CASES_DIR)/placed_flow.log
	grep '^FAIL endpoints/placed_flow_bad: [0-9]* endpoints untimed out_b ' $(CASES_DIR)/placed_flow.log
	grep '^FAIL macros: .* overlaps ' $(CASES_DIR)/placed_flow.log
	grep '^FAIL supply/pins: ' $(CASES_DIR)/placed_flow.log
	grep '^placed_flow: [0-9]* passed, [1-9][0-9]* failed$$' $(CASES_DIR)/placed_flow.log
	sed 's/^set_case_analysis 1 \[get_pins .*/set_case_analysis 1 [get_ports scan_en]/' $(SHIFT_SDC_FILE) > $(CASES_DIR)/shift_port_held.sdc
	! cmp -s $(SHIFT_SDC_FILE) $(CASES_DIR)/shift_port_held.sdc
	cd $(PROJECT_DIR) && ! DEF=$(PLACE_DEF) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILES="$(SDC_FILE) $(CASES_DIR)/shift_port_held.sdc" \
	    $(OPENROAD) -no_splash -exit checks/placed_flow.tcl > $(CASES_DIR)/placed_flow_shift.log 2>&1
	grep '^PASS endpoints/func: 0 endpoints untimed' $(CASES_DIR)/placed_flow_shift.log
	grep '^FAIL endpoints/shift_port_held: [1-9][0-9]* endpoints untimed ' $(CASES_DIR)/placed_flow_shift.log
	grep '^placed_flow: [0-9]* passed, 1 failed$$' $(CASES_DIR)/placed_flow_shift.log
	cd $(PROJECT_DIR) && ! DEF=tests/cases/no_such.def PLATFORM_DIR=$(PLATFORM_DIR) FLOW_CONFIG=flow/config.mk \
	    $(OPENROAD) -no_splash -exit checks/floorplan_scan.tcl > $(CASES_DIR)/missing_def.log 2>&1
	sed '0,/ AND2x2_ASAP7_75t_L /s// OR2x2_ASAP7_75t_L /' $(CI_DIR)/equivalence/in/placed.v > $(CASES_DIR)/swapped_gate.v
	! cmp -s $(CI_DIR)/equivalence/in/placed.v $(CASES_DIR)/swapped_gate.v
	$(EQUIV_CMD) $(CASES_DIR)/swapped_gate.v $(STAGES) $(CASES_DIR)/equivalence; test $$? -eq 1
	cd $(PROJECT_DIR) && ! python3 checks/lef_stack.py tests/cases/lef_stack_m8.lef > $(CASES_DIR)/lef_stack.log 2>&1
	grep '^FAIL stack: 1 shapes on M8$$' $(CASES_DIR)/lef_stack.log
	grep '^FAIL access: pin data_in on M4 lies under 1 blockages$$' $(CASES_DIR)/lef_stack.log
	grep '^lef_stack 1 shapes above M7, 1 pin shapes blocked FAIL$$' $(CASES_DIR)/lef_stack.log
	cd $(PROJECT_DIR) && python3 checks/strap_share.py tests/cases/strap_share_signals.def > $(CASES_DIR)/strap_share_signals_control.log 2>&1
	grep '^M6 *4 *2\.6% *3\.2% *17\.3%' $(CASES_DIR)/strap_share_signals_control.log
	cd $(PROJECT_DIR) && sed '/^NETS/,/^END NETS/d' tests/cases/strap_share_signals.def > $(CASES_DIR)/strap_share_no_nets.def
	cd $(PROJECT_DIR) && ! python3 checks/strap_share.py $(CASES_DIR)/strap_share_no_nets.def > $(CASES_DIR)/strap_share_signals.log 2>&1
	grep '^strap_share 14\.1% (M6 14\.1%, M7 7\.1%, limit 30%) FAIL (signal wires not measured)$$' $(CASES_DIR)/strap_share_signals.log
	cd $(PROJECT_DIR) && grep -v '^TRACKS' tests/cases/strap_share_35pct.def > $(CASES_DIR)/strap_share_no_tracks.def
	cd $(PROJECT_DIR) && ! python3 checks/strap_share.py $(CASES_DIR)/strap_share_no_tracks.def > $(CASES_DIR)/strap_share_no_tracks.log 2>&1
	grep '^strap_share: the DEF has no TRACKS Y line for M6$$' $(CASES_DIR)/strap_share_no_tracks.log
	cd $(PROJECT_DIR) && python3 tests/cases/strap_share_grid.py $(CASES_DIR)/strap_share_grid.def
	cmp $(PROJECT_DIR)/tests/cases/strap_share_grid.def $(CASES_DIR)/strap_share_grid.def
	cd $(PROJECT_DIR) && ! python3 checks/strap_share.py tests/cases/strap_share_grid.def > $(CASES_DIR)/strap_share_grid.log 2>&1
	grep '^strap_share 32\.6% (M6 32\.6%, M7 32\.4%, limit 30%) FAIL$$' $(CASES_DIR)/strap_share_grid.log
	cd $(PROJECT_DIR) && sed -e 's/"760,860"/"660,760"/' -e 's/"780,880"/"680,780"/' tests/cases/model_budget_over.lib > $(CASES_DIR)/model_budget_within.lib
	cd $(PROJECT_DIR) && python3 checks/model_budget.py $(CASES_DIR)/model_budget_within.lib > $(CASES_DIR)/model_budget_control.log 2>&1
	cd $(PROJECT_DIR) && ! python3 checks/model_budget.py tests/cases/model_budget_over.lib > $(CASES_DIR)/model_budget.log 2>&1
	grep '^model_budget_case l2_ .* -44\.5 ps FAIL$$' $(CASES_DIR)/model_budget.log
	grep '^model_budget 1 models: 1 groups over their share, 0 groups missing, 0 arcs outside the budgets FAIL$$' $(CASES_DIR)/model_budget.log
