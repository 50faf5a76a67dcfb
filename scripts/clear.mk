CLEAR_OUT := build/clear

.PHONY: clear-mutants check-clear-mutant-faults clear-formal check-clear-formal-faults sim-force-drops \
	check-force-drops-faults

# mutants of the counter clear against the ring_clear run, outside CI
clear-mutants: $(SIM_CELLS)
	tests/clear/mutants.sh $(CLEAR_OUT)/mutants $(SIM_CELLS)

# the mutant run on a damaged input: a mutant that only changes a comment, with no survivor
# listed, must fail it
check-clear-mutant-faults: $(SIM_CELLS)
	@mkdir -p $(CLEAR_OUT)
	@MUTANT_DIR=tests/faults/clear_mutants tests/clear/mutants.sh $(CLEAR_OUT)/mutant_fault $(SIM_CELLS) > $(CLEAR_OUT)/mutant_fault.log 2>&1; \
	status=$$?; grep "^FAIL\|^mutants" $(CLEAR_OUT)/mutant_fault.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL comment_only survived" $(CLEAR_OUT)/mutant_fault.log; then \
	  echo "fault clear_mutants comment_only: caught by clear-mutants"; \
	else \
	  echo "fault clear_mutants comment_only: not caught by clear-mutants"; exit 1; \
	fi

# the surviving mutant against the RTL by proof, in a miter of the register ring's logic
FORMAL_OUT := $(CLEAR_OUT)/formal
FORMAL_FAULT_OUT := $(CLEAR_OUT)/formal-fault
FORMAL_MUTANT := tests/clear/mutants/ring_clear_no_reset.patch
FORMAL_RTL := rtl/soe_regs.v rtl/soe_ring_node.v rtl/soe_sync.v rtl/soe_rst_sync.v

# The mutant's modules get their own names, so that both copies elaborate in one design. The
# copy is made again whenever the RTL or the mutant changes.
$(FORMAL_OUT)/mutant.digest: FORCE
	@mkdir -p $(FORMAL_OUT)
	@sha256sum $(FORMAL_RTL) $(FORMAL_MUTANT) > $@.new && { cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@; }

$(FORMAL_OUT)/mutant/applied: $(FORMAL_OUT)/mutant.digest
	@rm -rf $(FORMAL_OUT)/mutant && mkdir -p $(FORMAL_OUT)/mutant && cp -r rtl $(FORMAL_OUT)/mutant/
	@patch -s -p1 -d $(FORMAL_OUT)/mutant < $(FORMAL_MUTANT)
	@sed -i -E 's/\bsoe_(regs|ring_node|sync|rst_sync)\b/&_mutant/g' \
	  $(addprefix $(FORMAL_OUT)/mutant/rtl/,soe_regs.v soe_ring_node.v soe_sync.v soe_rst_sync.v)
	@touch $@

formal_result = grep "summary: .*returned\|summary: .*failed assertion\|summary: .*reached cover\|summary: Elapsed clock\|DONE" $(1)

# the proof under 30 ns ring resets, then covers showing that a clear can still meet a later ring reset
clear-formal: $(FORMAL_OUT)/mutant/applied
	@status=0; \
	sby -f -d $(FORMAL_OUT)/spec tests/clear/formal/ring_clear.sby spec > $(FORMAL_OUT)/spec.log 2>&1; \
	$(call formal_result,$(FORMAL_OUT)/spec.log); \
	grep -q "DONE (PASS, rc=0)" $(FORMAL_OUT)/spec.log && grep -q "(abc pdr) returned PASS" $(FORMAL_OUT)/spec.log || status=1; \
	sby -f -d $(FORMAL_OUT)/reach tests/clear/formal/ring_clear.sby reach > $(FORMAL_OUT)/reach.log 2>&1; \
	$(call formal_result,$(FORMAL_OUT)/reach.log); \
	grep -q "DONE (PASS, rc=0)" $(FORMAL_OUT)/reach.log && [ $$(grep -c "reached cover statement" $(FORMAL_OUT)/reach.log) -eq 2 ] || status=1; \
	if [ $$status -eq 0 ]; then echo "clear-formal: ring_clear_no_reset proved equal at every output under 30 ns ring resets"; \
	else echo "FAIL clear-formal: no proof (logs in $(FORMAL_OUT))"; exit 1; fi

# the proof with later ring resets of any length, which must fail
check-clear-formal-faults: $(FORMAL_OUT)/mutant/applied
	@mkdir -p $(FORMAL_FAULT_OUT)
	@sby -f -d $(FORMAL_FAULT_OUT)/short tests/clear/formal/ring_clear.sby short > $(FORMAL_FAULT_OUT)/short.log 2>&1; \
	$(call formal_result,$(FORMAL_FAULT_OUT)/short.log); \
	step=$$(sed -n 's/.*summary: *failed assertion .* step \([0-9]*\)$$/\1/p' $(FORMAL_FAULT_OUT)/short.log | head -1); \
	if grep -q "DONE (FAIL, rc=2)" $(FORMAL_FAULT_OUT)/short.log && [ -n "$$step" ]; then \
	  echo "fault clear_formal short_ring_reset: caught by clear-formal, counterexample fails at step $$step"; \
	else \
	  echo "fault clear_formal short_ring_reset: not caught by clear-formal"; exit 1; \
	fi

# FORCE_DROPS driven past saturation and cleared, by the bench's force_drops run on the RTL and
# on NETLIST. It stays outside the sign-off bench, which holds twelve runs at most, all of them
# taken.
FORCE_DROPS_DIR ?= $(CLEAR_OUT)/force_drops
FORCE_DROPS_ON ?= rtl netlist
FORCE_DROPS_RTL_DIR ?= rtl

# A run passes only when it ends with BENCH PASS and has shown the saturated count.
define force_drops_run
	@echo "force drops on $(2)"
	@mkdir -p $(FORCE_DROPS_DIR)
	@$(SIM_VERILATOR) --top-module soe_tb --Mdir $(FORCE_DROPS_DIR)/$(1) -o bench $(SIM_CELLS) $(3) \
	  tb/soe_tb.sv > $(FORCE_DROPS_DIR)/$(1)_build.log 2>&1 \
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

sim-force-drops: $(SIM_CELLS)
	$(if $(filter rtl,$(FORCE_DROPS_ON)),$(call force_drops_run,rtl,the RTL,$(subst rtl/,$(FORCE_DROPS_RTL_DIR)/,$(SIM_RTL))))
	$(if $(filter netlist,$(FORCE_DROPS_ON)),@test -f $(NETLIST) || { echo "FAIL force drops: netlist $(NETLIST) not found"; exit 1; })
	$(if $(filter netlist,$(FORCE_DROPS_ON)),$(call force_drops_run,netlist,$(NETLIST),$(NETLIST)))

# the force drops run on the RTL with one defect in the count, expected to fail
FORCE_DROPS_FAULTS := $(basename $(notdir $(wildcard tests/faults/force_drops/*.patch)))

check-force-drops-faults: $(SIM_CELLS)
	@caught=0; \
	for fault in $(FORCE_DROPS_FAULTS); do \
	  dir=$(CLEAR_OUT)/force_drops_faults/$$fault; rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/; \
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
