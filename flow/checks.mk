# Own checks of the targets that sign-off does not measure

CHECKS_RESULTS ?= build/flow/results/asap7/prasiolite_uci/base
FINAL_DB       ?= $(CHECKS_RESULTS)/6_final.odb
CTS_DB         ?= $(CHECKS_RESULTS)/4_cts.odb
FLOORPLAN_DB   ?= $(CHECKS_RESULTS)/2_floorplan.odb
SCAN_DB        ?= $(FINAL_DB)
SUPPLY_DB      ?= $(FINAL_DB)
RULES_GROUPS_DB ?= $(FLOORPLAN_DB)
CTS_SPEF       ?=
CHECKS_WORK    ?= build/checks
CLOCK_CORNERS  ?= slow fast
CHECKS_MAKEFILE := $(firstword $(MAKEFILE_LIST))

CHECK_TARGETS = check-utilization check-clock-pins check-clock-tree check-vt-mix check-pins check-macros \
  check-scan check-scan-shift check-supply
PLACED_CHECK_TARGETS = check-scan check-supply

# Take each corner's Liberty list from the platform, as the flow reads it
# Expanded only where a recipe uses it.
checks_libraries = $(shell MAKEFLAGS= make --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk print-$(1) | sed -n 's/^$(1): //p')

# Run one check with its log, and show the check's own lines
# $(1) name, $(2) prefix of the script's lines, $(3) command
define run_check
	@mkdir -p $(CHECKS_WORK)
	@echo "$(1): log in $(CHECKS_WORK)/$(1).log"
	@set -o pipefail; ( $(3) ) 2>&1 | tee $(CHECKS_WORK)/$(1).log | \
	  grep --line-buffered -E '^($(2)|Error|\[ERROR)' || { echo "$(1): FAIL, see $(CHECKS_WORK)/$(1).log"; exit 1; }
endef

.PHONY: checks checks-placed $(CHECK_TARGETS) rules-groups

# Run every check, and fail at the end if one failed
checks:
	@failed=""; \
	for target in $(CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL,$$failed"; exit 1; fi; \
	echo "checks: all passed"

# Run the scan and supply checks on the placed database, and fail at the end if one failed
# The chains are stitched at global placement, so CI holds them there with the scripts that make
# checks runs on the final database.
checks-placed: place
	@failed=""; \
	for target in $(PLACED_CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$target CHECKS_WORK=$(CHECKS_WORK)/placed \
	    SCAN_DB=$(FLOW_RESULTS)/3_4_place_resized.odb SUPPLY_DB=$(FLOW_RESULTS)/3_4_place_resized.odb || \
	    failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks-placed: FAIL,$$failed"; exit 1; fi; \
	echo "checks-placed: all passed"

check-utilization:
	$(call run_check,$@,Utilization,FINAL_DB=$(FINAL_DB) FLOORPLAN_DB=$(FLOORPLAN_DB) \
	  openroad -no_splash -exit scripts/check_utilization.tcl)

# The timer keeps one arrival per pin over all corners, so each corner has a run of its own.
check-clock-tree:
	$(call run_check,$@,Clock tree,status=0; \
	  for corner in $(CLOCK_CORNERS); do \
	    SLOW_LIB_FILES='$(call checks_libraries,SLOW_LIB_FILES)' \
	    FAST_LIB_FILES='$(call checks_libraries,FAST_LIB_FILES)' \
	    CTS_DB=$(CTS_DB) CTS_SPEF=$(CTS_SPEF) CLOCK_CORNER=$$corner \
	    openroad -threads 4 -no_splash -exit scripts/check_clock_tree.tcl || status=1; \
	  done; exit $$status)

check-clock-pins:
	$(call run_check,$@,Clock pins,CLOCK_PINS_DB=$(FINAL_DB) openroad -no_splash -exit scripts/check_clock_pins.tcl)

check-vt-mix:
	$(call run_check,$@,Vt mix,FINAL_DB=$(FINAL_DB) openroad -no_splash -exit scripts/check_vt_mix.tcl)

check-pins:
	$(call run_check,$@,Pins,FINAL_DB=$(FINAL_DB) openroad -no_splash -exit scripts/check_pins.tcl)

check-macros:
	$(call run_check,$@,Macros,FINAL_DB=$(FINAL_DB) FLOORPLAN_DB=$(FLOORPLAN_DB) \
	  openroad -no_splash -exit scripts/check_macros.tcl)

check-scan:
	$(call run_check,$@,Scan check,SCAN_DB=$(SCAN_DB) openroad -no_splash -exit scripts/check_scan.tcl)

check-supply:
	$(call run_check,$@,Supply check,SUPPLY_DB=$(SUPPLY_DB) openroad -no_splash -exit scripts/check_supply.tcl)

check-scan-shift:
	$(call run_check,$@,scan shift,SCAN_DB=$(SCAN_DB) SCAN_SIM_DIR=$(CHECKS_WORK)/scan_shift \
	  bash scripts/scan_shift_sim.sh)

# Compare the reserved groups of any database with the rule, without the rest of the rules report
rules-groups:
	$(call run_check,$@,Rules report,RULES_DB=$(RULES_GROUPS_DB) RULES_GROUPS_ONLY=1 \
	  RULES_REPORT=$(CHECKS_WORK)/rules_groups.txt openroad -no_splash -exit scripts/rules_report.tcl)
