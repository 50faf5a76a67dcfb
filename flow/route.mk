.PHONY: global-route route route-slew eco final

global-route: $(FLOW_OUT)/5_1_grt.odb
route: $(FLOW_OUT)/5_route.odb
route-slew: $(FLOW_OUT)/5_route_slew.odb
eco: $(FLOW_OUT)/5_2_eco.odb
final: $(FLOW_OUT)/6_final.gds

$(FLOW_OUT)/5_1_grt.digest: $(FLOW_OUT)/4_cts.odb FORCE
	@$(call flow_digest,$< $(FLOW_SETUP) $(FLOW_SDC) flow/global_route.tcl flow/corner.tcl,openroad -version)

$(FLOW_OUT)/5_1_grt.odb: $(FLOW_OUT)/5_1_grt.digest
	$(call flow_run,$(FLOW_OPENROAD) flow/global_route.tcl,5_1_grt)

$(FLOW_OUT)/5_route.digest: $(FLOW_OUT)/5_1_grt.odb FORCE
	@$(call flow_digest,$< $(FLOW_SETUP) $(FLOW_SDC) flow/route.tcl,openroad -version)

$(FLOW_OUT)/5_route.odb: $(FLOW_OUT)/5_route.digest
	$(call flow_run,$(FLOW_OPENROAD) flow/route.tcl,5_route)

# slew repair on the routed database: a buffer on each signal net that a flavor swap cannot
# bring under 300 ps at SS, routed incrementally (flow/eco_slew.tcl)
$(FLOW_OUT)/5_route_slew.digest: $(FLOW_OUT)/5_route.odb FORCE
	@$(call flow_digest,$< $(FLOW_SETUP) $(FLOW_SDC) flow/eco_slew.tcl flow/corner.tcl,openroad -version)

$(FLOW_OUT)/5_route_slew.odb: $(FLOW_OUT)/5_route_slew.digest
	@rm -f $@ $(FLOW_OUT)/reports/5_route_slew.rpt $(FLOW_OUT)/reports/5_route_slew.nets
	ECO_SLEW_STEP=find ECO_INPUT=$(FLOW_OUT)/5_route.odb ECO_SLEW_LIST=$(FLOW_OUT)/reports/5_route_slew.nets \
	  $(call flow_run,$(FLOW_OPENROAD) flow/eco_slew.tcl,5_route_slew_find)
	ECO_INPUT=$(FLOW_OUT)/5_route.odb ECO_SLEW_LIST=$(FLOW_OUT)/reports/5_route_slew.nets ECO_OUTPUT=$(FLOW_OUT)/5_route_slew_unchecked.odb \
	  $(call flow_run,$(FLOW_OPENROAD) flow/eco_slew.tcl,5_route_slew)
	ECO_SLEW_STEP=check ECO_INPUT=$(FLOW_OUT)/5_route_slew_unchecked.odb ECO_SLEW_LIST=$(FLOW_OUT)/reports/5_route_slew.nets \
	  $(call flow_run,$(FLOW_OPENROAD) flow/eco_slew.tcl,5_route_slew_check)
	@mv $(FLOW_OUT)/5_route_slew_unchecked.odb $@
	@cat $(FLOW_OUT)/reports/5_route_slew.rpt

# hold and enable-slew repair on the routed database by flavor swaps, which keep every wire;
# FULL first, then REDUCED, then SHIFT for the scan paths
$(FLOW_OUT)/5_2_eco.digest: $(FLOW_OUT)/5_route_slew.odb FORCE
	@$(call flow_digest,$< $(FLOW_SETUP) $(FLOW_SDC) flow/eco.tcl flow/eco_skew.tcl flow/corner.tcl,openroad -version)

$(FLOW_OUT)/5_2_eco.odb: $(FLOW_OUT)/5_2_eco.digest
	ECO_INPUT=$(FLOW_OUT)/5_route_slew.odb ECO_LIST=$(FLOW_OUT)/reports/5_2_eco_FULL.swaps FLOW_MODE=FULL \
	  $(call flow_run,$(FLOW_OPENROAD) flow/eco.tcl,5_2_eco_FULL)
	ECO_INPUT=$(FLOW_OUT)/5_route_slew.odb ECO_SWAPS=$(FLOW_OUT)/reports/5_2_eco_FULL.swaps ECO_OUTPUT=$(FLOW_OUT)/5_2_eco_FULL.odb \
	  $(call flow_run,$(FLOW_OPENROAD) flow/eco.tcl,5_2_eco_FULL_apply)
	ECO_INPUT=$(FLOW_OUT)/5_2_eco_FULL.odb ECO_LIST=$(FLOW_OUT)/reports/5_2_eco_REDUCED.swaps FLOW_MODE=REDUCED \
	  $(call flow_run,$(FLOW_OPENROAD) flow/eco.tcl,5_2_eco_REDUCED)
	ECO_INPUT=$(FLOW_OUT)/5_2_eco_FULL.odb ECO_SWAPS=$(FLOW_OUT)/reports/5_2_eco_REDUCED.swaps ECO_OUTPUT=$(FLOW_OUT)/5_2_eco_REDUCED.odb \
	  $(call flow_run,$(FLOW_OPENROAD) flow/eco.tcl,5_2_eco_REDUCED_apply)
	ECO_INPUT=$(FLOW_OUT)/5_2_eco_REDUCED.odb ECO_LIST=$(FLOW_OUT)/reports/5_2_eco_SHIFT.swaps FLOW_MODE=SHIFT \
	  $(call flow_run,$(FLOW_OPENROAD) flow/eco.tcl,5_2_eco_SHIFT)
	ECO_INPUT=$(FLOW_OUT)/5_2_eco_REDUCED.odb ECO_SWAPS=$(FLOW_OUT)/reports/5_2_eco_SHIFT.swaps ECO_OUTPUT=$@ \
	  $(call flow_run,$(FLOW_OPENROAD) flow/eco.tcl,5_2_eco_SHIFT_apply)

$(FLOW_OUT)/6_final.digest: $(FLOW_OUT)/5_2_eco.odb FORCE
	@$(call flow_digest,$< $(FLOW_SETUP) flow/finish.tcl,openroad -version)

$(FLOW_OUT)/6_final.odb: $(FLOW_OUT)/6_final.digest
	$(call flow_run,$(FLOW_OPENROAD) flow/finish.tcl,6_final)

$(FLOW_OUT)/6_final.def $(FLOW_OUT)/6_final.v: $(FLOW_OUT)/6_final.odb

$(FLOW_OUT)/6_final_gds.digest: $(FLOW_OUT)/6_final.odb FORCE
	@$(call flow_digest,$(FLOW_OUT)/6_final.def flow/gds.py,klayout -v)

$(FLOW_OUT)/6_final.gds: $(FLOW_OUT)/6_final_gds.digest
	$(call flow_run,$(PYTHON_EXE) flow/gds.py,6_final_gds)

# timing of the final database as sign-off times it, one session for each mode and corner
# The three corners of a mode run side by side on one thread each, as sign-off runs them.
.PHONY: report
report: $(FLOW_OUT)/reports/6_report.rpt

$(FLOW_OUT)/6_report.digest: $(FLOW_OUT)/6_final.odb FORCE
	@$(call flow_digest,$< flow/corner.tcl $(FLOW_SDC) flow/report.tcl,openroad -version)

$(FLOW_OUT)/reports/6_report.rpt: $(FLOW_OUT)/6_report.digest
	@rm -f $@ $@.new $(FLOW_OUT)/6_report.spef $(FLOW_OUT)/reports/6_report_*_*.rpt
	@FLOW_MODE=extract $(FLOW_OPENROAD) flow/report.tcl > $(FLOW_OUT)/logs/6_report_extract.log 2>&1 \
	  || { tail -20 $(FLOW_OUT)/logs/6_report_extract.log; exit 1; }
	@for mode in FULL REDUCED SHIFT; do \
	  for corner in SS TT FF; do \
	    FLOW_MODE=$$mode FLOW_CORNER=$$corner FLOW_THREADS=1 \
	      openroad -no_init -no_splash -exit -threads 1 flow/report.tcl > $(FLOW_OUT)/logs/6_report_$${mode}_$$corner.log 2>&1 & \
	  done; \
	  wait; \
	  for corner in SS TT FF; do \
	    test -f $(FLOW_OUT)/reports/6_report_$${mode}_$$corner.rpt \
	      || { tail -20 $(FLOW_OUT)/logs/6_report_$${mode}_$$corner.log; exit 1; }; \
	    grep -h "worst slack" $(FLOW_OUT)/reports/6_report_$${mode}_$$corner.rpt | tee -a $@.new; \
	  done; \
	done
	@mv $@.new $@

# the slew stage's check on two bad inputs, each expected to fail: the database before the
# repair, and the repaired one against a 50 ps limit
.PHONY: check-route-slew-faults
SLEW_FAULT_DIR = $(FLOW_OUT)/slew_faults
check-route-slew-faults: $(FLOW_OUT)/5_route_slew.odb
	@rm -rf $(SLEW_FAULT_DIR) && mkdir -p $(SLEW_FAULT_DIR)/unrepaired/reports $(SLEW_FAULT_DIR)/limit/reports
	@if FLOW_OUT=$(SLEW_FAULT_DIR)/unrepaired ECO_SLEW_STEP=check ECO_INPUT=$(FLOW_OUT)/5_route.odb \
	    ECO_SLEW_LIST=$(FLOW_OUT)/reports/5_route_slew.nets $(FLOW_OPENROAD) flow/eco_slew.tcl \
	    > $(SLEW_FAULT_DIR)/unrepaired.log 2>&1; then \
	  echo "FAIL the slew check passed the database before the repair"; exit 1; \
	fi; \
	grep -q "net missing after the repair" $(SLEW_FAULT_DIR)/unrepaired.log \
	  || { echo "FAIL the slew check stopped for another reason:"; tail -5 $(SLEW_FAULT_DIR)/unrepaired.log; exit 1; }
	@echo "caught: database before the repair"
	@if FLOW_OUT=$(SLEW_FAULT_DIR)/limit ECO_SLEW_STEP=check ECO_SLEW_LIMIT=50 ECO_INPUT=$(FLOW_OUT)/5_route_slew.odb \
	    ECO_SLEW_LIST=$(FLOW_OUT)/reports/5_route_slew.nets $(FLOW_OPENROAD) flow/eco_slew.tcl \
	    > $(SLEW_FAULT_DIR)/limit.log 2>&1; then \
	  echo "FAIL the slew check passed a 50 ps limit"; exit 1; \
	fi; \
	grep -q "repaired nets still over" $(SLEW_FAULT_DIR)/limit.log \
	  || { echo "FAIL the slew check stopped for another reason:"; tail -5 $(SLEW_FAULT_DIR)/limit.log; exit 1; }
	@echo "caught: 50 ps limit"
