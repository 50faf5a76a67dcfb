.PHONY: route final

route: $(FLOW_OUT)/5_route.odb
final: $(FLOW_OUT)/6_final.gds

$(FLOW_OUT)/5_route.digest: $(FLOW_OUT)/4_cts.odb FORCE
	@$(call flow_digest,$< $(FLOW_SETUP) $(FLOW_SDC) flow/route.tcl,openroad -version)

$(FLOW_OUT)/5_route.odb: $(FLOW_OUT)/5_route.digest
	$(call flow_run,$(FLOW_OPENROAD) flow/route.tcl,5_route)

$(FLOW_OUT)/6_final.digest: $(FLOW_OUT)/5_route.odb FORCE
	@$(call flow_digest,$< $(FLOW_SETUP) flow/finish.tcl,openroad -version)

$(FLOW_OUT)/6_final.odb: $(FLOW_OUT)/6_final.digest
	$(call flow_run,$(FLOW_OPENROAD) flow/finish.tcl,6_final)

$(FLOW_OUT)/6_final.def $(FLOW_OUT)/6_final.v: $(FLOW_OUT)/6_final.odb

$(FLOW_OUT)/6_final_gds.digest: $(FLOW_OUT)/6_final.odb FORCE
	@$(call flow_digest,$(FLOW_OUT)/6_final.def flow/gds.py,klayout -v)

$(FLOW_OUT)/6_final.gds: $(FLOW_OUT)/6_final_gds.digest
	$(call flow_run,$(PYTHON_EXE) flow/gds.py,6_final_gds)
