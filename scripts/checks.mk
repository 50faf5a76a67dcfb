CHECK_THREADS ?= 2
CHECK_TIMEOUT ?= 1800
CHECK_OPENROAD = timeout $(CHECK_TIMEOUT) openroad -no_splash -no_init -threads $(CHECK_THREADS) -exit

FLOORPLAN_ODB ?= build/soe/3_place.odb
SCAN_STAGE ?= stitched
UTIL_ODB ?= build/soe/3_place.odb
FLOORPLAN_REPORT ?= build/soe/reports/2_floorplan.rpt
SLVT_ODB ?= build/soe/6_final.odb
CLOCK_ODB ?= build/soe/4_cts.odb
CLOCK_SPEF ?=
CLOCK_GLOBAL_ROUTE ?=
CLOCK_MODES ?= FULL REDUCED
CLOCK_CORNERS ?= SS TT FF
CLOCK_SDC_DIR ?= constraints
CHECK_FLOW_DIR ?= flow

FAULT_ODB ?= build/soe/3_place.odb
FAULT_PRESTITCH_ODB ?= build/soe/2_floorplan.odb
FAULT_CLOCK_ODB ?= build/soe/4_cts.odb
FAULT_DIR ?= build/faults
# the mux phase fault needs a routed database and the slow corner's SPEF
FAULT_ROUTED_ODB ?= build/soe/6_final.odb
FAULT_SPEF ?= build/signoff/soe/parasitics/SS.spef

.PHONY: checks check-floorplan check-util check-slvt check-clocks check-mux-phase check-faults

checks: check-floorplan check-util check-slvt check-clocks

check-floorplan:
	ODB=$(FLOORPLAN_ODB) STAGE=$(SCAN_STAGE) FLOW_DIR=$(CHECK_FLOW_DIR) $(CHECK_OPENROAD) scripts/check_floorplan.tcl

# judged as the floorplan stage reports it, and reported for the database given
check-util:
	ODB=$(UTIL_ODB) FLOORPLAN_REPORT=$(FLOORPLAN_REPORT) $(CHECK_OPENROAD) scripts/utilization.tcl

check-slvt:
	ODB=$(SLVT_ODB) $(CHECK_OPENROAD) scripts/slvt_share.tcl

# every mode and corner runs, and the target fails if any of them did
check-clocks: SHELL := /bin/bash
check-clocks:
	@status=0; \
	for mode in $(CLOCK_MODES); do \
	  for corner in $(CLOCK_CORNERS); do \
	    ODB=$(CLOCK_ODB) SPEF=$$(echo "$(CLOCK_SPEF)" | sed "s/CORNER/$$corner/") GLOBAL_ROUTE=$(CLOCK_GLOBAL_ROUTE) MODE=$$mode CORNER=$$corner SDC_DIR=$(CLOCK_SDC_DIR) $(CHECK_OPENROAD) scripts/clock_insertion.tcl 2>&1 \
	      | grep -v '^\[WARNING STA-1212\]' ; \
	    test $${PIPESTATUS[0]} -eq 0 || status=1; \
	  done; \
	done; \
	exit $$status

# Both clk_core phases at the mux output, static timing without derate on the SPEF of each
# corner (CLOCK_SPEF with CORNER in its name, as for check-clocks), in FULL and REDUCED. It stands
# in for the 470 ps pulse-width bound that the sign-off command does not judge.
check-mux-phase: SHELL := /bin/bash
check-mux-phase:
	@status=0; \
	for mode in $(CLOCK_MODES); do \
	  for corner in $(CLOCK_CORNERS); do \
	    ODB=$(CLOCK_ODB) SPEF=$$(echo "$(CLOCK_SPEF)" | sed "s/CORNER/$$corner/") MODE=$$mode CORNER=$$corner SDC_DIR=$(CLOCK_SDC_DIR) $(CHECK_OPENROAD) scripts/mux_phase.tcl 2>&1 \
	      | grep -v '^\[WARNING STA-1212\]' ; \
	    test $${PIPESTATUS[0]} -eq 0 || status=1; \
	  done; \
	done; \
	exit $$status

# a fault is caught only when the check exits non-zero and prints the expected failing item
define expect_fail
	@$(2) > $(FAULT_DIR)/$(1).log 2>&1; status=$$?; \
	grep -E '^(FAIL|PASS|SKIP|INFO) ' $(FAULT_DIR)/$(1).log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL  $(3) ' $(FAULT_DIR)/$(1).log; then \
	  echo "fault $(1): caught by $(3)"; \
	else \
	  echo "fault $(1): not caught by $(3)"; exit 1; \
	fi
endef

check-faults: SHELL := /bin/bash
check-faults:
	mkdir -p $(FAULT_DIR)
	IN_ODB=$(FAULT_ODB) OUT_ODB=$(FAULT_DIR)/slvt_heavy.odb $(CHECK_OPENROAD) tests/faults/slvt_heavy.tcl
	$(call expect_fail,slvt_heavy,ODB=$(FAULT_DIR)/slvt_heavy.odb $(CHECK_OPENROAD) scripts/slvt_share.tcl,slvt_share)
	sed 's/^utilization [0-9.]* %/utilization 61.2 %/' $(FLOORPLAN_REPORT) > $(FAULT_DIR)/util_overfill.rpt
	$(call expect_fail,util_overfill,ODB=$(FAULT_ODB) FLOORPLAN_REPORT=$(FAULT_DIR)/util_overfill.rpt $(CHECK_OPENROAD) scripts/utilization.tcl,utilization)
	IN_ODB=$(FAULT_ODB) OUT_ODB=$(FAULT_DIR)/pin_wrong_edge.odb $(CHECK_OPENROAD) tests/faults/pin_wrong_edge.tcl
	$(call expect_fail,pin_wrong_edge,ODB=$(FAULT_DIR)/pin_wrong_edge.odb STAGE=$(SCAN_STAGE) FLOW_DIR=$(CHECK_FLOW_DIR) $(CHECK_OPENROAD) scripts/check_floorplan.tcl,pin_sides)
	IN_ODB=$(FAULT_ODB) OUT_ODB=$(FAULT_DIR)/macro_r180.odb $(CHECK_OPENROAD) tests/faults/macro_r180.tcl
	$(call expect_fail,macro_r180,ODB=$(FAULT_DIR)/macro_r180.odb STAGE=$(SCAN_STAGE) FLOW_DIR=$(CHECK_FLOW_DIR) $(CHECK_OPENROAD) scripts/check_floorplan.tcl,macro_orientation)
	IN_ODB=$(FAULT_ODB) OUT_ODB=$(FAULT_DIR)/wire_above_m7.odb $(CHECK_OPENROAD) tests/faults/wire_above_m7.tcl
	$(call expect_fail,wire_above_m7,ODB=$(FAULT_DIR)/wire_above_m7.odb STAGE=$(SCAN_STAGE) FLOW_DIR=$(CHECK_FLOW_DIR) $(CHECK_OPENROAD) scripts/check_floorplan.tcl,route_layers)
	$(call expect_fail,not_stitched,ODB=$(FAULT_PRESTITCH_ODB) FLOW_DIR=$(CHECK_FLOW_DIR) $(CHECK_OPENROAD) scripts/check_floorplan.tcl,scan_chains)
	IN_ODB=$(FAULT_CLOCK_ODB) OUT_ODB=$(FAULT_DIR)/clock_delay.odb $(CHECK_OPENROAD) tests/faults/clock_delay.tcl
	$(call expect_fail,clock_delay,ODB=$(FAULT_DIR)/clock_delay.odb MODE=FULL CORNER=SS SDC_DIR=$(CLOCK_SDC_DIR) $(CHECK_OPENROAD) scripts/clock_insertion.tcl,insertion_FULL_SS)
	IN_ODB=$(FAULT_ROUTED_ODB) OUT_ODB=$(FAULT_DIR)/mux_nand_large.odb $(CHECK_OPENROAD) tests/faults/mux_nand_large.tcl
	$(call expect_fail,mux_nand_large,ODB=$(FAULT_DIR)/mux_nand_large.odb SPEF=$(FAULT_SPEF) MODE=FULL CORNER=SS SDC_DIR=$(CLOCK_SDC_DIR) $(CHECK_OPENROAD) scripts/mux_phase.tcl,high_FULL_SS)
