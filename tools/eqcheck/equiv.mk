EQUIV_CMD = $(PROJECT_DIR)/tools/eqcheck/run.sh
