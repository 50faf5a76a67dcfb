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
-include scripts/reset_sweep.mk
-include scripts/clear.mk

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
# command, then the project's own checks on the layout. Each step runs even if an earlier one
# failed, and the last line counts them.
# SIGNOFF_ARGS passes options such as --record to the sign-off run.
SIGNOFF_ARGS ?=
OWN_CHECKS = check-floorplan check-util check-slvt check-clocks check-mux-phase sim-scan sim-xprop sim-rate-switch \
	sim-rate-switch-timed sim-reset-sweep-timed sim-force-drops clear-formal

# the own checks' settings for the layout (sign-off's own extraction, one SPEF for each corner)
OWN_VARS = FLOORPLAN_ODB=$(FLOW_OUT)/6_final.odb SCAN_STAGE=stitched UTIL_ODB=$(FLOW_OUT)/6_final.odb \
	FLOORPLAN_REPORT=$(FLOW_OUT)/reports/2_floorplan.rpt SLVT_ODB=$(FLOW_OUT)/6_final.odb CLOCK_ODB=$(FLOW_OUT)/6_final.odb \
	CLOCK_SPEF=build/signoff/soe/parasitics/CORNER.spef NETLIST=$(FLOW_OUT)/6_final.v TIMED_ODB=$(FLOW_OUT)/6_final.odb \
	TIMED_SPEF_SS=build/signoff/soe/parasitics/SS.spef TIMED_SPEF_TT=build/signoff/soe/parasitics/TT.spef \
	TIMED_SPEF_FF=build/signoff/soe/parasitics/FF.spef

signoff: final views report
	@passed=0; failed=0; \
	if $(SIGNOFF) run $(CONFIG) $(SIGNOFF_ARGS); then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "sign-off run $(CONFIG) failed"; fi; \
	for step in $(OWN_CHECKS); do \
	  echo "$$step"; \
	  if $(MAKE) --no-print-directory $$step $(OWN_VARS); then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "step $$step failed"; fi; \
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
