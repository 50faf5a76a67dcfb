SIGNOFF ?= signoff
CONFIG := signoff/soe.toml

.PHONY: all test ci ci-function ci-early ci-floorplan bench signoff lock

all: cts

-include flow/flow.mk
-include flow/route.mk
-include model/murphi/murphi.mk
-include scripts/checks.mk
-include scripts/sim.mk
-include flow/views.mk
-include scripts/lanes.mk
-include scripts/sim_timed.mk

lock:
	$(SIGNOFF) lock

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench

test: ci

# Each step runs even if an earlier one failed, and the last line counts them.
CI_STEPS = ci-function ci-flow ci-early ci-floorplan

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "step $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage

# Both read the legalized placement: global placement alone still leaves a
# few cells over the keep-out's blockage.
ci-early: build/soe/3_place.odb
	$(SIGNOFF) run $(CONFIG) --early build/soe/3_place.odb --out build/signoff/soe.early

ci-floorplan: build/soe/3_place.odb
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_ODB=build/soe/3_place.odb

# The whole sign-off: every stage from synthesis to GDS and the hand-off views, the sign-off
# command in every mode, then the project's own checks on the routed layout. Each step runs
# even if an earlier one failed, and the last line counts them.
FINAL_ODB = $(FLOW_OUT)/6_final.odb
# sign-off's own extraction, one SPEF for each corner
FINAL_SPEF = build/signoff/soe/parasitics/CORNER.spef
# SIGNOFF_ARGS passes options such as --record to the sign-off run.
SIGNOFF_ARGS ?=
OWN_CHECKS = check-floorplan check-util check-slvt check-clocks check-mux-phase sim-scan sim-xprop sim-rate-switch sim-rate-switch-timed

signoff: final views report
	@passed=0; failed=0; \
	if $(SIGNOFF) run $(CONFIG) $(SIGNOFF_ARGS); then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "sign-off run failed"; fi; \
	for step in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$step FLOORPLAN_ODB=$(FINAL_ODB) SCAN_STAGE=stitched UTIL_ODB=$(FINAL_ODB) \
	    FLOORPLAN_REPORT=$(FLOW_OUT)/reports/2_floorplan.rpt SLVT_ODB=$(FINAL_ODB) CLOCK_ODB=$(FINAL_ODB) CLOCK_SPEF=$(FINAL_SPEF) NETLIST=$(FLOW_OUT)/6_final.v TIMED_ODB=$(FINAL_ODB); \
	  then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "step $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# layout pictures, committed under runs/
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl

.PHONY: pictures pictures-routed
pictures: build/soe/3_place.odb
	PICTURE_ODB=$< PICTURE_PNG=$(CURDIR)/runs/place_trial.png PICTURE_PIXELS=700 $(PICTURE)
	PICTURE_ODB=$< PICTURE_PNG=$(CURDIR)/runs/place_trial_small.png PICTURE_PIXELS=280 $(PICTURE)

pictures-routed: build/soe/6_final.odb
	PICTURE_ODB=$< PICTURE_PNG=$(CURDIR)/runs/routed.png PICTURE_PIXELS=900 PICTURE_ROUTED=1 $(PICTURE)
	PICTURE_ODB=$< PICTURE_PNG=$(CURDIR)/runs/routed_small.png PICTURE_PIXELS=320 PICTURE_ROUTED=1 $(PICTURE)
