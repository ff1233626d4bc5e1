# sign-off configuration of each flow variant
CONFIG_SUFFIX = $(if $(filter eco,$(RUN)),_eco,$(if $(filter spare metal,$(RUN)),_1ghz_$(RUN),$(if $(filter respin respin_spare,$(RUN)),_1ghz_respin,$(if $(GRADE),_1ghz))))
SIGNOFF_CONFIG = signoff/jambolan_tlb$(CONFIG_SUFFIX).toml
SIGNOFF_OUT = $(BUILD)/signoff/$(DESIGN)$(CONFIG_SUFFIX)
SIGNOFF_ARGS ?=
OWN_OUT = $(BUILD)/own_checks$(CONFIG_SUFFIX)
FEED_FILE = signoff/power_sources$(if $(GRADE),_1ghz).toml
FINAL_NETLIST = $(RESULTS)/6_final.v
OWN_CHECKS = floorplan_scan slvt_share strap_share gds_stack lef_stack clock_tree scan_shift xprop_rtl xprop_netlist \
    equiv_final model_budget model_arcs view_sdc

.PHONY: signoff signoff_release_1_4 signoff_release_1_3 signoff_release_1_2 signoff_release_1_1 signoff_release_1_0 signoff_run own_checks drop_map $(addprefix own-,$(OWN_CHECKS))

# The block's sign-off is release 1.5's: the fixed RTL is laid out in
# release 1.4's footprint, the spares are placed on it, and its configuration
# is signed off with the own checks.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
signoff:
	$(MAKE) --no-print-directory gds RUN=respin
	$(MAKE) --no-print-directory signoff_run RUN=respin_spare

# The earlier releases as they were signed off. Release 1.5 needs none of
# their ECO, spare and metal stages.
signoff_release_1_4:
	$(MAKE) --no-print-directory gds views
	$(MAKE) --no-print-directory gds views RUN=eco
	$(MAKE) --no-print-directory gds views RUN=1ghz
	$(MAKE) --no-print-directory gds views RUN=spare
	$(MAKE) --no-print-directory signoff_run RUN=metal

signoff_release_1_3:
	$(MAKE) --no-print-directory gds views
	$(MAKE) --no-print-directory gds views RUN=eco
	$(MAKE) --no-print-directory gds views RUN=1ghz
	$(MAKE) --no-print-directory signoff_run RUN=spare

signoff_release_1_2:
	$(MAKE) --no-print-directory gds views
	$(MAKE) --no-print-directory gds views RUN=eco
	$(MAKE) --no-print-directory signoff_run RUN=1ghz

signoff_release_1_1:
	$(MAKE) --no-print-directory gds views
	$(MAKE) --no-print-directory signoff_run RUN=eco

signoff_release_1_0:
	$(MAKE) --no-print-directory signoff_run RUN=base

signoff_run: gds views
	@mkdir -p $(dir $(SIGNOFF_OUT))
	cd $(PROJECT_DIR) && signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) | tee $(SIGNOFF_OUT).log; \
	status=$$?; \
	$(MAKE) --no-print-directory own_checks || status=1; \
	$(MAKE) --no-print-directory drop_map || status=1; \
	exit $$status

# static drop of both rails with the feed points, from the sign-off run's solution
drop_map:
	cd $(PROJECT_DIR) && python3 checks/drop_map.py $(SIGNOFF_OUT)/ir $(FEED_FILE) $(BUILD)/drop_map$(CONFIG_SUFFIX).png

own_checks: gds views
	@mkdir -p $(OWN_OUT)
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory own-$$check > $(OWN_OUT)/$$check.log 2>&1; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	    fi; \
	    echo "$$(tail -n 1 $(OWN_OUT)/$$check.log)"; \
	done; \
	echo "own checks: $$passed passed, $$failed failed" | tee $(OWN_OUT)/summary.txt; \
	test $$failed -eq 0

# The ECO and the spare and metal variants have no placement stage of their
# own, so their final layout is read.
# The grade's settings file changes neither outline, layers nor scan, so the
# shared settings are read for every variant.
own-floorplan_scan:
	cd $(PROJECT_DIR) && DEF=$(if $(filter eco spare metal respin_spare,$(RUN)),$(FINAL_DEF),$(PLACE_DEF)) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_CONFIG=flow/config.mk \
	    SPARE_ISLANDS=$(SPARE_ISLANDS) SPARES_USED=$(SPARES_USED) \
	    $(OPENROAD) -no_splash -exit checks/floorplan_scan.tcl

own-slvt_share:
	cd $(PROJECT_DIR) && python3 checks/slvt_share.py $(FINAL_NETLIST)

own-strap_share:
	cd $(PROJECT_DIR) && python3 checks/strap_share.py $(FINAL_DEF) --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

own-gds_stack:
	cd $(PROJECT_DIR) && python3 checks/gds_stack.py $(FINAL_GDS)

own-clock_tree:
	cd $(PROJECT_DIR) && checks/clock_tree.sh $(FINAL_DEF) $(SDC_FILE) $(FINAL_SPEF) $(FINAL_SPEF)

own-scan_shift:
	cd $(PROJECT_DIR) && python3 checks/scan_shift.py $(FINAL_NETLIST)

own-xprop_rtl:
	cd $(PROJECT_DIR) && DESIGN_JSON=$(DESIGN_JSON) WORK=$(OWN_OUT)/xprop_rtl checks/xprop.sh 1

own-equiv_final:
	$(MAKE) --no-print-directory equiv_final

own-xprop_netlist:
	cd $(PROJECT_DIR) && NETLIST_FILES=$(FINAL_NETLIST) WORK=$(OWN_OUT)/xprop_netlist checks/xprop.sh 1
