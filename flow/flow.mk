FLOW_OUT ?= build/soe
FLOW_THREADS ?= 8
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

export FLOW_OUT FLOW_THREADS RTL_FILES

FLOW_SDC := $(wildcard constraints/*.sdc)
FLOW_SETUP := flow/setup.tcl
FLOW_OPENROAD := openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)

.PHONY: synth floorplan global-place place cts ci-flow flow-clean FORCE

synth: $(FLOW_OUT)/1_synth.v
floorplan: $(FLOW_OUT)/2_floorplan.odb
global-place: $(FLOW_OUT)/3_1_global_place.odb
place: $(FLOW_OUT)/3_place.odb
cts: $(FLOW_OUT)/4_cts.odb

# A stage reruns when the digest of its inputs changes. The digest file is rewritten only
# then, so a checkout laid anew over an existing build folder causes no rebuild by its
# timestamps alone.
flow_digest = mkdir -p $(FLOW_OUT)/logs $(FLOW_OUT)/reports && \
	{ sha256sum $(1); $(2) 2>&1 | head -1; } > $@.new && \
	{ cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@; }

flow_run = $(1) > $(FLOW_OUT)/logs/$(2).log 2>&1 || { tail -40 $(FLOW_OUT)/logs/$(2).log; exit 1; }

$(FLOW_OUT)/1_synth.digest: FORCE
	@$(call flow_digest,$(RTL_FILES) flow/synth.tcl,yosys -V)

$(FLOW_OUT)/1_synth.v: $(FLOW_OUT)/1_synth.digest
	$(call flow_run,yosys -c flow/synth.tcl,1_synth)

$(FLOW_OUT)/2_floorplan.digest: $(FLOW_OUT)/1_synth.v FORCE
	@$(call flow_digest,$< $(FLOW_SETUP) $(FLOW_SDC) flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl,openroad -version)

$(FLOW_OUT)/2_floorplan.odb: $(FLOW_OUT)/2_floorplan.digest
	$(call flow_run,$(FLOW_OPENROAD) flow/floorplan.tcl,2_floorplan)

$(FLOW_OUT)/3_1_global_place.digest: $(FLOW_OUT)/2_floorplan.odb FORCE
	@$(call flow_digest,$< $(FLOW_SETUP) $(FLOW_SDC) flow/global_place.tcl flow/scan_stitch.tcl,openroad -version)

$(FLOW_OUT)/3_1_global_place.odb: $(FLOW_OUT)/3_1_global_place.digest
	$(call flow_run,$(FLOW_OPENROAD) flow/global_place.tcl,3_1_global_place)

$(FLOW_OUT)/3_place.digest: $(FLOW_OUT)/3_1_global_place.odb FORCE
	@$(call flow_digest,$< $(FLOW_SETUP) $(FLOW_SDC) flow/place.tcl,openroad -version)

$(FLOW_OUT)/3_place.odb: $(FLOW_OUT)/3_place.digest
	$(call flow_run,$(FLOW_OPENROAD) flow/place.tcl,3_place)

$(FLOW_OUT)/4_cts.digest: $(FLOW_OUT)/3_place.odb FORCE
	@$(call flow_digest,$< $(FLOW_SETUP) $(FLOW_SDC) flow/cts.tcl,openroad -version)

$(FLOW_OUT)/4_cts.odb: $(FLOW_OUT)/4_cts.digest
	$(call flow_run,$(FLOW_OPENROAD) flow/cts.tcl,4_cts)

ci-flow: $(FLOW_OUT)/3_1_global_place.odb
	@for mode in FULL REDUCED SHIFT; do \
		FLOW_MODE=$$mode $(FLOW_OPENROAD) flow/check.tcl > $(FLOW_OUT)/logs/check_$$mode.log 2>&1; \
		status=$$?; grep -h "^FAIL\|^flow check" $(FLOW_OUT)/logs/check_$$mode.log; \
		[ $$status -eq 0 ] || exit 1; \
	done

flow-clean:
	rm -rf $(FLOW_OUT)
