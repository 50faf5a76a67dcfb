SIGNOFF ?= signoff
CONFIG := signoff/soe.toml
ECO_CONFIG := signoff/soe-eco.toml

.PHONY: all test ci ci-function ci-eco ci-early ci-floorplan bench signoff lock

all: cts

-include flow/flow.mk
-include flow/route.mk
-include model/murphi/murphi.mk
-include scripts/checks.mk
-include scripts/sim.mk
-include flow/views.mk
-include scripts/lanes.mk
-include scripts/sim_timed.mk
-include eco/eco.mk

lock:
	$(SIGNOFF) lock

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench

test: ci

# Each step runs even if an earlier one failed, and the last line counts them.
CI_STEPS = ci-function ci-eco ci-flow ci-early ci-floorplan

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "step $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage

# the counter-clear ECO's patched RTL and bench
ci-eco: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/soe-eco.ci

# Both read the legalized placement: global placement alone still leaves a
# few cells over the keep-out's blockage.
ci-early: build/soe/3_place.odb
	$(SIGNOFF) run $(CONFIG) --early build/soe/3_place.odb --out build/signoff/soe.early

ci-floorplan: build/soe/3_place.odb
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_ODB=build/soe/3_place.odb

# The whole sign-off: every stage from synthesis to GDS and the hand-off views of the released
# layout, the counter-clear ECO on its routed database with its own fill, GDS and views, the
# sign-off command on both, then the project's own checks on both layouts. Each step runs even
# if an earlier one failed, and the last line counts them.
# SIGNOFF_ARGS passes options such as --record to the sign-off runs.
SIGNOFF_ARGS ?=
OWN_CHECKS = check-floorplan check-util check-slvt check-clocks check-mux-phase sim-scan sim-xprop sim-rate-switch sim-rate-switch-timed

# checks of the counter clear, on the ECO layout alone: the released RTL has no clear
OWN_CHECKS_ECO = sim-force-drops eco-formal

# the own checks' settings for a layout folder and its sign-off name (sign-off's own extraction,
# one SPEF for each corner)
own_check_vars = FLOORPLAN_ODB=$(1)/6_final.odb SCAN_STAGE=stitched UTIL_ODB=$(1)/6_final.odb \
	FLOORPLAN_REPORT=$(FLOW_OUT)/reports/2_floorplan.rpt SLVT_ODB=$(1)/6_final.odb CLOCK_ODB=$(1)/6_final.odb \
	CLOCK_SPEF=build/signoff/$(2)/parasitics/CORNER.spef NETLIST=$(1)/6_final.v TIMED_ODB=$(1)/6_final.odb \
	TIMED_SPEF_SS=build/signoff/$(2)/parasitics/SS.spef TIMED_SPEF_TT=build/signoff/$(2)/parasitics/TT.spef \
	TIMED_SPEF_FF=build/signoff/$(2)/parasitics/FF.spef
OWN_VARS_RELEASED = $(call own_check_vars,$(FLOW_OUT),soe)
OWN_VARS_ECO = $(call own_check_vars,$(ECO_OUT),soe-eco) SIM_DIR=build/sim-eco SIM_DESIGN=eco/design.json \
	SIM_BENCH=$(ECO_SRC)/tb/soe_tb.sv

signoff: final views report eco-synth eco-final
	@passed=0; failed=0; \
	for config in $(CONFIG) $(ECO_CONFIG); do \
	  if $(SIGNOFF) run $$config $(SIGNOFF_ARGS); then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "sign-off run $$config failed"; fi; \
	done; \
	for layout in RELEASED ECO; do \
	  if [ $$layout = RELEASED ]; then vars="$(OWN_VARS_RELEASED)"; steps="$(OWN_CHECKS)"; \
	  else vars="$(OWN_VARS_ECO)"; steps="$(OWN_CHECKS) $(OWN_CHECKS_ECO)"; fi; \
	  for step in $$steps; do \
	    echo "$$step on the $$layout layout"; \
	    if $(MAKE) --no-print-directory $$step $$vars; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "step $$step failed on the $$layout layout"; fi; \
	  done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# layout pictures, committed under runs/
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl

.PHONY: pictures pictures-routed
pictures: build/soe/3_place.odb
	PICTURE_ODB=$< PICTURE_PNG=$(CURDIR)/runs/place_trial.png PICTURE_PIXELS=700 $(PICTURE)
	PICTURE_ODB=$< PICTURE_PNG=$(CURDIR)/runs/place_trial_small.png PICTURE_PIXELS=280 $(PICTURE)

.PHONY: pictures-eco
pictures-eco: build/eco/6_final.odb
	PICTURE_ODB=$< PICTURE_PNG=$(CURDIR)/runs/eco_clear.png PICTURE_PIXELS=900 PICTURE_ROUTED=1 $(PICTURE)
	PICTURE_ODB=$< PICTURE_PNG=$(CURDIR)/runs/eco_clear_small.png PICTURE_PIXELS=320 PICTURE_ROUTED=1 $(PICTURE)

pictures-routed: build/soe/6_final.odb
	PICTURE_ODB=$< PICTURE_PNG=$(CURDIR)/runs/routed.png PICTURE_PIXELS=900 PICTURE_ROUTED=1 $(PICTURE)
	PICTURE_ODB=$< PICTURE_PNG=$(CURDIR)/runs/routed_small.png PICTURE_PIXELS=320 PICTURE_ROUTED=1 $(PICTURE)
