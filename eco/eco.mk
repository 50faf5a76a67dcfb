ECO_OUT := build/eco
ECO_SRC := $(ECO_OUT)/src
ECO_START := $(FLOW_OUT)/5_2_eco.odb
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
ECO_MAKE = $(MAKE) --no-print-directory FLOW_OUT=$(ECO_OUT) -o $(ECO_OUT)/5_2_eco.odb

.PHONY: eco-src eco-synth eco-layout eco-timing eco-final eco-mutants check-eco-faults eco-formal \
	check-eco-formal-faults eco-bench sim-force-drops check-force-drops-faults

eco-src: $(ECO_OUT)/src.digest
eco-synth: $(ECO_OUT)/1_synth.v
eco-layout: $(ECO_OUT)/5_2_eco.odb

# the rules below belong to the released layout's make, not to the make of the ECO's folder
ifneq ($(FLOW_OUT),$(ECO_OUT))

eco_digest = mkdir -p $(ECO_OUT)/logs $(ECO_OUT)/reports && \
	{ sha256sum $(1); $(2) 2>&1 | head -1; } > $@.new && \
	{ cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@; }

eco_run = $(1) > $(ECO_OUT)/logs/$(2).log 2>&1 || { tail -40 $(ECO_OUT)/logs/$(2).log; exit 1; }

# patched copies of the RTL and the bench
$(ECO_OUT)/src.digest: FORCE
	@$(call eco_digest,rtl/*.v tb/*.sv eco/design.json $(ECO_PATCHES),patch --version)
	@if [ ! -f $(ECO_SRC)/applied ] || ! cmp -s $@ $(ECO_SRC)/applied; then \
	  rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb $(ECO_SRC)/ && \
	  for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done && \
	  cp $@ $(ECO_SRC)/applied; \
	fi

# the patched RTL synthesized as the flow does, for the equivalence check
$(ECO_OUT)/1_synth.digest: $(ECO_OUT)/src.digest FORCE
	@$(call eco_digest,$(ECO_RTL) flow/synth.tcl,yosys -V)

$(ECO_OUT)/1_synth.v: $(ECO_OUT)/1_synth.digest
	$(call eco_run,FLOW_OUT=$(ECO_OUT) RTL_FILES="$(ECO_RTL)" yosys -c flow/synth.tcl,1_synth)

# the change on the routed and repaired database of the start, before fill: the edit, the
# touched nets routed, and in the held modes their wiring spliced into the edited database
ECO_ROUTE := eco/change.tcl eco/route_held.py eco/splice.py eco/def_wires.py eco/place_clear.py eco/touched_drc.py
ECO_PYTHON = openroad -python -no_init -no_splash -exit -threads $(FLOW_THREADS)

# ECO_ROUTE_MODE picks the route of the run record's three attempts:
#   incremental  attempt 1, release 1.2's incremental global and detailed route of the whole die
#   held         attempt 2, the touched nets routed with every other net held (eco/route_held.py);
#                it leaves shorts and corner-spacing errors against held nets
#   cleared      attempt 3, the held route after the new cells are moved off held metal
#                (eco/place_clear.py), in up to ECO_ROUNDS rounds, each judged by the router's
#                checker around the touched nets (eco/touched_drc.py), whose markers become
#                keep-outs of the next round (the default: 121 nets rerouted, no marker around
#                them after four rounds on the start of route-l1f)
ECO_ROUTE_MODE ?= cleared
ECO_ROUNDS := 6

eco_log_run = $(1) > $(ECO_OUT)/logs/$(2).log 2>&1 || { tail -40 $(ECO_OUT)/logs/$(2).log; rm -f $(ECO_OUT)/5_2_eco.odb; exit 1; }

$(ECO_OUT)/5_2_eco.digest: $(ECO_START) FORCE
	@$(call eco_digest,$< $(FLOW_SETUP) $(ECO_ROUTE),echo route $(ECO_ROUTE_MODE) rounds $(ECO_ROUNDS); openroad -version)

$(ECO_OUT)/5_2_eco.odb: $(ECO_OUT)/5_2_eco.digest
	$(call eco_run,ECO_ROUTE_MODE=$(ECO_ROUTE_MODE) ECO_START=$(ECO_START) FLOW_OUT=$(ECO_OUT) $(FLOW_OPENROAD) eco/change.tcl,5_2_change)
	$(if $(filter held,$(ECO_ROUTE_MODE)),$(call eco_run,FLOW_OUT=$(ECO_OUT) $(ECO_PYTHON) eco/route_held.py,5_2_route_held))
	$(if $(filter held,$(ECO_ROUTE_MODE)),$(call eco_run,FLOW_OUT=$(ECO_OUT) $(ECO_PYTHON) eco/splice.py,5_2_splice))
	$(if $(filter cleared,$(ECO_ROUTE_MODE)),$(call eco_run,FLOW_OUT=$(ECO_OUT) $(ECO_PYTHON) eco/place_clear.py,5_2_place_clear))
	$(if $(filter cleared,$(ECO_ROUTE_MODE)),@rm -f $(ECO_OUT)/5_2_eco.odb $(ECO_OUT)/5_2_change_keepouts.txt; \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  $(call eco_log_run,FLOW_OUT=$(ECO_OUT) $(ECO_PYTHON) eco/route_held.py,5_2_route_held_$$round); \
	  $(call eco_log_run,FLOW_OUT=$(ECO_OUT) $(ECO_PYTHON) eco/splice.py,5_2_splice_$$round); \
	  ECO_ROUND=$$round FLOW_OUT=$(ECO_OUT) $(ECO_PYTHON) eco/touched_drc.py > $(ECO_OUT)/logs/5_2_touched_drc_$$round.log 2>&1; \
	  status=$$?; grep -h "^round $$round" $(ECO_OUT)/reports/5_2_change.rpt; \
	  if [ $$status -eq 0 ]; then exit 0; fi; \
	  if [ $$status -ne 3 ]; then tail -20 $(ECO_OUT)/logs/5_2_touched_drc_$$round.log; rm -f $(ECO_OUT)/5_2_eco.odb; exit 1; fi; \
	done; \
	echo "FAIL markers around the touched nets after $(ECO_ROUNDS) rounds"; rm -f $(ECO_OUT)/5_2_eco.odb; exit 1)

# diagnosis, outside make signoff: the routing steps of release 1.2's change (incremental global
# route, then detailed route) on the start with no edit, with DEFs and guides before and after
.PHONY: eco-route-check
eco-route-check: $(ECO_START)
	@mkdir -p $(ECO_OUT)/logs $(ECO_OUT)/route-check/reports
	$(call eco_run,ECO_START=$(ECO_START) FLOW_OUT=$(ECO_OUT)/route-check $(FLOW_OPENROAD) eco/route_check.tcl,route_check)

# timing of the start and of the change in every mode, setup at SS and hold at FF, timed as the
# final report does; a negative slack after the change stops the stage
ECO_TIMING_LABELS := start change
ECO_TIMING := $(foreach label,$(ECO_TIMING_LABELS),$(foreach mode,FULL REDUCED SHIFT,$(foreach corner,SS FF,$(ECO_OUT)/reports/5_2_timing_$(label)_$(mode)_$(corner).rpt)))
eco_timing_db = $(if $(filter start,$(1)),$(ECO_START),$(ECO_OUT)/5_2_eco.odb)

$(ECO_OUT)/reports/5_2_timing_%.spef: $(ECO_OUT)/5_2_eco.odb eco/timing.tcl
	$(call eco_run,ECO_DB=$(call eco_timing_db,$*) ECO_SPEF=$@ FLOW_MODE=extract FLOW_OUT=$(ECO_OUT) \
	  $(FLOW_OPENROAD) eco/timing.tcl,5_2_timing_$*_extract)

.SECONDEXPANSION:
$(ECO_TIMING): $(ECO_OUT)/reports/5_2_timing_%.rpt: $(ECO_OUT)/reports/5_2_timing_$$(word 1,$$(subst _, ,$$*)).spef
	$(call eco_run,ECO_DB=$(call eco_timing_db,$(word 1,$(subst _, ,$*))) ECO_SPEF=$< ECO_LABEL=$(word 1,$(subst _, ,$*)) \
	  ECO_REPORT=$@ FLOW_MODE=$(word 2,$(subst _, ,$*)) ECO_CORNER=$(word 3,$(subst _, ,$*)) FLOW_OUT=$(ECO_OUT) FLOW_THREADS=1 \
	  openroad -no_init -no_splash -exit -threads 1 eco/timing.tcl,5_2_timing_$*)

$(ECO_OUT)/reports/5_2_timing.rpt: $(ECO_TIMING)
	@grep -h "slack" $^ | grep -v "^ " | grep "ps$$" | tee $@.new
	@if grep -h "^change .* worst slack" $^ | awk '{ if ($$(NF-1) < 0) bad = 1 } END { exit !bad }'; then \
	  echo "FAIL negative slack after the change"; exit 1; fi
	@mv $@.new $@

eco-timing: $(ECO_OUT)/reports/5_2_timing.rpt

# fill, GDS, hand-off views and the final report, by the stages of the start's own flow in one
# make of the ECO's folder
eco-final: $(ECO_OUT)/reports/5_2_timing.rpt
	$(ECO_MAKE) final views report

# mutants of the counter clear against the ECO's ring_clear run, outside CI
eco-mutants: $(ECO_OUT)/src.digest $(SIM_CELLS)
	eco/mutants.sh $(ECO_OUT)/mutants $(SIM_CELLS)

# the mutant run on a damaged input: a mutant that only changes a comment, with no survivor
# listed, must fail it
check-eco-faults: $(ECO_OUT)/src.digest $(SIM_CELLS)
	@MUTANT_DIR=tests/faults/eco_mutants eco/mutants.sh $(ECO_OUT)/mutant_fault $(SIM_CELLS) > $(ECO_OUT)/mutant_fault.log 2>&1; \
	status=$$?; grep "^FAIL\|^mutants" $(ECO_OUT)/mutant_fault.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL comment_only survived" $(ECO_OUT)/mutant_fault.log; then \
	  echo "fault eco_mutants comment_only: caught by eco-mutants"; \
	else \
	  echo "fault eco_mutants comment_only: not caught by eco-mutants"; exit 1; \
	fi

# the surviving mutant against the patched RTL by proof, in a miter of the register ring's logic
FORMAL_OUT := $(ECO_OUT)/formal
FORMAL_FAULT_OUT := $(ECO_OUT)/formal-fault
FORMAL_MUTANT := eco/mutants/ring_clear_no_reset.patch

# The mutant's modules get their own names, so that both copies elaborate in one design.
$(FORMAL_OUT)/mutant/applied: $(ECO_OUT)/src.digest $(FORMAL_MUTANT)
	@rm -rf $(FORMAL_OUT)/mutant && mkdir -p $(FORMAL_OUT)/mutant && cp -r $(ECO_SRC)/rtl $(FORMAL_OUT)/mutant/
	@patch -s -p1 -d $(FORMAL_OUT)/mutant < $(FORMAL_MUTANT)
	@sed -i -E 's/\bsoe_(regs|ring_node|sync|rst_sync)\b/&_mutant/g' \
	  $(addprefix $(FORMAL_OUT)/mutant/rtl/,soe_regs.v soe_ring_node.v soe_sync.v soe_rst_sync.v)
	@touch $@

formal_result = grep "summary: .*returned\|summary: .*failed assertion\|summary: .*reached cover\|summary: Elapsed clock\|DONE" $(1)

# the proof under 30 ns ring resets, then covers showing that a clear can still meet a later ring reset
eco-formal: $(FORMAL_OUT)/mutant/applied
	@mkdir -p $(FORMAL_OUT)
	@status=0; \
	sby -f -d $(FORMAL_OUT)/spec eco/formal/ring_clear.sby spec > $(FORMAL_OUT)/spec.log 2>&1; \
	$(call formal_result,$(FORMAL_OUT)/spec.log); \
	grep -q "DONE (PASS, rc=0)" $(FORMAL_OUT)/spec.log && grep -q "(abc pdr) returned PASS" $(FORMAL_OUT)/spec.log || status=1; \
	sby -f -d $(FORMAL_OUT)/reach eco/formal/ring_clear.sby reach > $(FORMAL_OUT)/reach.log 2>&1; \
	$(call formal_result,$(FORMAL_OUT)/reach.log); \
	grep -q "DONE (PASS, rc=0)" $(FORMAL_OUT)/reach.log && [ $$(grep -c "reached cover statement" $(FORMAL_OUT)/reach.log) -eq 2 ] || status=1; \
	if [ $$status -eq 0 ]; then echo "eco-formal: ring_clear_no_reset proved equal at every output under 30 ns ring resets"; \
	else echo "FAIL eco-formal: no proof (logs in $(FORMAL_OUT))"; exit 1; fi

# the proof with later ring resets of any length, which must fail
check-eco-formal-faults: $(FORMAL_OUT)/mutant/applied
	@mkdir -p $(FORMAL_FAULT_OUT)
	@sby -f -d $(FORMAL_FAULT_OUT)/short eco/formal/ring_clear.sby short > $(FORMAL_FAULT_OUT)/short.log 2>&1; \
	$(call formal_result,$(FORMAL_FAULT_OUT)/short.log); \
	step=$$(sed -n 's/.*summary: *failed assertion .* step \([0-9]*\)$$/\1/p' $(FORMAL_FAULT_OUT)/short.log | head -1); \
	if grep -q "DONE (FAIL, rc=2)" $(FORMAL_FAULT_OUT)/short.log && [ -n "$$step" ]; then \
	  echo "fault eco_formal short_ring_reset: caught by eco-formal, counterexample fails at step $$step"; \
	else \
	  echo "fault eco_formal short_ring_reset: not caught by eco-formal"; exit 1; \
	fi

eco-bench: $(ECO_OUT)/src.digest
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench

# FORCE_DROPS driven past saturation and cleared, by the bench's force_drops run on the patched
# RTL and on NETLIST (the ECO's own netlist unless NETLIST is given). It stays outside the
# sign-off bench, which holds twelve runs at most, all of them taken.
FORCE_DROPS_DIR ?= $(ECO_OUT)/force_drops
FORCE_DROPS_ON ?= rtl netlist
FORCE_DROPS_RTL_DIR ?= $(ECO_SRC)/rtl
FORCE_DROPS_NETLIST = $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(ECO_OUT)/6_final.v)

# A run passes only when it ends with BENCH PASS and has shown the saturated count.
define force_drops_run
	@echo "force drops on $(2)"
	@mkdir -p $(FORCE_DROPS_DIR)
	@$(SIM_VERILATOR) --top-module soe_tb --Mdir $(FORCE_DROPS_DIR)/$(1) -o bench $(SIM_CELLS) $(3) \
	  $(ECO_SRC)/tb/soe_tb.sv > $(FORCE_DROPS_DIR)/$(1)_build.log 2>&1 \
	  || { tail -30 $(FORCE_DROPS_DIR)/$(1)_build.log; echo "FAIL force drops on $(2): bench not built"; exit 1; }
	@start=$$(date +%s); \
	$(SIM_RUN) $(FORCE_DROPS_DIR)/$(1)/bench +test=force_drops +period_ns=0.9434 +verilator+seed+$(SIM_SEED) \
	  +verilator+rand+reset+2 > $(FORCE_DROPS_DIR)/$(1).log 2>&1; status=$$?; \
	seconds=$$(($$(date +%s) - start)); \
	grep -E '^(FORCE_DROPS|BENCH)' $(FORCE_DROPS_DIR)/$(1).log; \
	last=$$(grep -v '^- ' $(FORCE_DROPS_DIR)/$(1).log | grep -v '^$$' | tail -1); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && grep -q '^FORCE_DROPS 65535 after' $(FORCE_DROPS_DIR)/$(1).log; then \
	  echo "PASS force drops on $(2), $$seconds s"; \
	else \
	  echo "FAIL force drops on $(2): exit status $$status after $$seconds s"; exit 1; \
	fi
endef

sim-force-drops: $(ECO_OUT)/src.digest $(SIM_CELLS)
	$(if $(filter rtl,$(FORCE_DROPS_ON)),$(call force_drops_run,rtl,the patched RTL,$(subst $(ECO_SRC)/rtl,$(FORCE_DROPS_RTL_DIR),$(ECO_RTL))))
	$(if $(filter netlist,$(FORCE_DROPS_ON)),@test -f $(FORCE_DROPS_NETLIST) || { echo "FAIL force drops: netlist $(FORCE_DROPS_NETLIST) not found"; exit 1; })
	$(if $(filter netlist,$(FORCE_DROPS_ON)),$(call force_drops_run,netlist,$(FORCE_DROPS_NETLIST),$(FORCE_DROPS_NETLIST)))

# the force drops run on the patched RTL with one defect in the count, expected to fail
FORCE_DROPS_FAULTS := $(basename $(notdir $(wildcard tests/faults/force_drops/*.patch)))

check-force-drops-faults: $(ECO_OUT)/src.digest $(SIM_CELLS)
	@caught=0; \
	for fault in $(FORCE_DROPS_FAULTS); do \
	  dir=$(ECO_OUT)/force_drops_faults/$$fault; rm -rf $$dir; mkdir -p $$dir; cp -r $(ECO_SRC)/rtl $$dir/; \
	  patch -s -p1 -d $$dir < tests/faults/force_drops/$$fault.patch || { echo "FAIL fault $$fault does not apply"; exit 1; }; \
	  $(MAKE) --no-print-directory sim-force-drops FORCE_DROPS_ON=rtl FORCE_DROPS_RTL_DIR=$$dir/rtl \
	    FORCE_DROPS_DIR=$$dir/run > $$dir/check.log 2>&1; status=$$?; \
	  grep "^BENCH FAIL\|^FAIL" $$dir/check.log | head -2; \
	  if [ $$status -ne 0 ] && grep -q "^BENCH FAIL: FORCE_DROPS" $$dir/check.log; then \
	    echo "fault force_drops $$fault: caught by sim-force-drops"; caught=$$((caught + 1)); \
	  else \
	    echo "fault force_drops $$fault: not caught by sim-force-drops"; \
	  fi; \
	done; \
	echo "force drops faults: $$caught of $(words $(FORCE_DROPS_FAULTS)) caught"; \
	[ $$caught -eq $(words $(FORCE_DROPS_FAULTS)) ] && [ $$caught -gt 0 ]

endif
