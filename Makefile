# Prasiolite-UCI build

SHELL := /bin/bash
PYTHON ?= python3
PYTHON_EXE ?= /opt/eda/bin/python3
SIGNOFF_CONFIG := signoff/prasiolite_uci.toml
SIGNOFF_CORES ?= 8

.PHONY: all model-test cases-check tables bench-own unit-tests x-check signoff-function early signoff ci clean \
  views-check

all: place

# Reference model and generated files
model-test:
	$(PYTHON) model/test_model.py

cases-check:
	$(PYTHON) model/gen_cases.py --check

tables:
	$(PYTHON) model/gen_tables.py

# Own bench runner and unit benches (signoff builds the top bench itself)
bench-own:
	bash tb/run_bench.sh

unit-tests:
	bash tb/unit/run_polar.sh 1 2
	bash tb/unit/run_re_demux.sh
	bash tb/unit/run_rate_recovery.sh 1 2
	bash tb/unit/run_rm_decoder.sh 1 2
	bash tb/unit/run_apb_regs.sh 1 2
	bash tb/unit/run_uci_result.sh 1 2

# Four-state reset check of the RTL
x-check:
	bash scripts/x_check.sh

# Sign-off groups that need only the sources
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff-function

# Constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_4_place_resized.odb -j $(SIGNOFF_CORES) --out build/signoff-early

# Rebuild to GDS, write the views and the rules report, run the project checks and the whole sign-off
# The clock tree check reads the routed database with its extracted parasitics.
# A failed rules report or check does not stop the rest, and the target fails at the end.
signoff: views routed-image place-report
	$(MAKE) rules; rules_status=$$?; \
	$(MAKE) checks CTS_DB=$(FLOW_RESULTS)/6_final.odb CTS_SPEF=$(FLOW_RESULTS)/6_final.spef; checks_status=$$?; \
	$(MAKE) x-check; x_status=$$?; \
	$(MAKE) views-check; views_status=$$?; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff --record; signoff_status=$$?; \
	test $$rules_status -eq 0 && test $$checks_status -eq 0 && test $$x_status -eq 0 && \
	  test $$views_status -eq 0 && test $$signoff_status -eq 0

# Read the hand-off views back with the tools that consume them
VIEWS_CHECK_DIR ?= build/flow/views
VIEWS_CHECK_WORK ?= build/views-check
views-check: views
	TECH_LEF='$(call checks_libraries,TECH_LEF)' DIE_AREA='$(call checks_libraries,DIE_AREA)' \
	SLOW_LIB_FILES='$(call checks_libraries,SLOW_LIB_FILES)' FAST_LIB_FILES='$(call checks_libraries,FAST_LIB_FILES)' \
	TYPICAL_LIB_FILES='$(call checks_libraries,TC_NLDM_LIB_FILES) $(call checks_libraries,ADDITIONAL_LIBS)' \
	FLOW_HOME=$(FLOW_HOME) PYTHON_EXE=$(PYTHON_EXE) bash scripts/views_check.sh $(VIEWS_CHECK_DIR) $(VIEWS_CHECK_WORK)

# Everything that CI runs
# The sign-off groups run beside the flow, because synthesis and placement leave most cores idle.
CI_SIGNOFF_CORES ?= 10
ci: model-test cases-check
	@mkdir -p build; start=$$SECONDS; \
	( $(MAKE) signoff-function SIGNOFF_CORES=$(CI_SIGNOFF_CORES) > build/ci-signoff-function.log 2>&1; \
	  echo $$? > build/ci-signoff-function.status; \
	  echo "ci: sign-off groups done after $$((SECONDS - start)) s" ) & \
	$(MAKE) check-floorplan checks-placed early; flow_status=$$?; \
	echo "ci: flow through global placement, floorplan, scan and supply checks and early sign-off done after $$((SECONDS - start)) s"; \
	wait; \
	cat build/ci-signoff-function.log; \
	function_status=$$(cat build/ci-signoff-function.status 2>/dev/null || echo 1); \
	echo "ci: flow exit $$flow_status, sign-off groups exit $$function_status"; \
	test $$flow_status -eq 0 && test $$function_status -eq 0

clean:
	rm -rf build/flow build/signoff-function build/signoff-early

include flow/flow.mk
include flow/backend.mk
include flow/checks.mk
