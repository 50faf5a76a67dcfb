SIM_DIR ?= build/sim
NETLIST ?= build/soe/6_final.v
SIM_THREADS ?= 3
SIM_TIMEOUT ?= 900
SIM_SEED ?= 1
SIM_DESIGN ?= design.json
SIM_BENCH ?= tb/soe_tb.sv
SIM_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SIM_DESIGN)"))["files"]))')

SIM_CELLS = $(SIM_DIR)/cells.v
SIM_WORK = $(SIM_DIR)/$(notdir $(basename $(NETLIST)))
SIM_IVERILOG = iverilog -g2012
SIM_RUN = timeout $(SIM_TIMEOUT)

.PHONY: sim-cells sim-scan sim-xprop sim-rate-switch sim-netlist-cts sim-netlist check-sim-faults

# The netlist is not a prerequisite, because the flow's own rule for it would start the
# route. Every target checks that it exists and compiles it afresh.
sim-netlist:
	@test -f $(NETLIST) || { echo "FAIL netlist $(NETLIST) not found"; exit 1; }
	@mkdir -p $(SIM_WORK)

# A run passes only when it exits with status 0 and prints its summary line.
define sim_check
	@$(1) > $(2) 2>&1; status=$$?; \
	grep -E '$(3)' $(2); \
	if [ $$status -ne 0 ] || ! grep -qE '$(4)' $(2); then echo "FAIL $(2): exit status $$status"; exit 1; fi
endef

# cell and macro models
$(SIM_CELLS): scripts/cell_models.py
	@mkdir -p $(SIM_DIR)
	python3 scripts/cell_models.py --out $@

sim-cells: $(SIM_CELLS)
	python3 scripts/cell_check.py --models $(SIM_CELLS) --out $(SIM_DIR)/cells
	$(SIM_IVERILOG) -s cell_check_tb -o $(SIM_DIR)/cells/cell_check.vvp $(SIM_DIR)/cells/cell_check_tb.v \
	  $(SIM_DIR)/cells/kit_cells.v $(SIM_DIR)/cells/two_state_cells.v $(SIM_CELLS) > $(SIM_DIR)/cells/compile.log 2>&1 \
	  || { tail -20 $(SIM_DIR)/cells/compile.log; exit 1; }
	$(call sim_check,$(SIM_RUN) vvp -n $(SIM_DIR)/cells/cell_check.vvp,$(SIM_DIR)/cells/run.log,^(PASS|FAIL|cell models),^PASS cell models)

# netlist of the clock-tree database, for work before the routed netlist exists
sim-netlist-cts:
	@test -f build/soe/4_cts.odb || { echo "FAIL build/soe/4_cts.odb not found"; exit 1; }
	@mkdir -p $(SIM_DIR)
	SIM_ODB=build/soe/4_cts.odb SIM_NETLIST=$(SIM_DIR)/4_cts.v FLOW_OUT=build/soe FLOW_THREADS=2 \
	  openroad -no_init -no_splash -exit scripts/sim_netlist.tcl > $(SIM_DIR)/4_cts.log 2>&1 \
	  || { tail -20 $(SIM_DIR)/4_cts.log; exit 1; }

# scan shift: chain lengths from the netlist, then every chain shifted in Icarus
sim-scan: sim-netlist $(SIM_CELLS)
	$(call sim_check,python3 scripts/scan_chains.py --netlist $(NETLIST) --models $(SIM_CELLS) \
	  --hex $(SIM_WORK)/chains.hex,$(SIM_WORK)/chains.log,.,^scan chains: .* 0 failures)
	$(SIM_IVERILOG) -s scan_shift_tb -o $(SIM_WORK)/scan.vvp $(SIM_CELLS) $(NETLIST) tb/scan_shift_tb.sv \
	  > $(SIM_WORK)/scan_compile.log 2>&1 || { tail -20 $(SIM_WORK)/scan_compile.log; exit 1; }
	$(call sim_check,$(SIM_RUN) vvp -n $(SIM_WORK)/scan.vvp +chains=$(SIM_WORK)/chains.hex,$(SIM_WORK)/scan.log,^(PASS|FAIL|scan shift),^scan shift: 8 of 8 chains passed)

# four-state reset, on the RTL and on the netlist
sim-xprop: sim-netlist $(SIM_CELLS)
	@mkdir -p $(SIM_DIR)/rtl
	$(SIM_IVERILOG) -s xprop_tb -o $(SIM_DIR)/rtl/xprop.vvp $(SIM_CELLS) $(SIM_RTL) tb/xprop_tb.sv \
	  > $(SIM_DIR)/rtl/xprop_compile.log 2>&1 || { tail -20 $(SIM_DIR)/rtl/xprop_compile.log; exit 1; }
	$(SIM_IVERILOG) -s xprop_tb -o $(SIM_WORK)/xprop.vvp $(SIM_CELLS) $(NETLIST) tb/xprop_tb.sv \
	  > $(SIM_WORK)/xprop_compile.log 2>&1 || { tail -20 $(SIM_WORK)/xprop_compile.log; exit 1; }
	@echo "four-state reset on the RTL"
	$(call sim_check,$(SIM_RUN) vvp -n $(SIM_DIR)/rtl/xprop.vvp,$(SIM_DIR)/rtl/xprop.log,^(PASS|FAIL|four-state|[0-9]+ of),^four-state reset: 0 failures)
	@echo "four-state reset on $(NETLIST)"
	$(call sim_check,$(SIM_RUN) vvp -n $(SIM_WORK)/xprop.vvp,$(SIM_WORK)/xprop.log,^(PASS|FAIL|four-state|[0-9]+ of),^four-state reset: 0 failures)

# the bench's rate_switch run on the netlist, zero delay, from random register values.
# Verilator skips its own run when no input has changed.
SIM_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -j $(SIM_THREADS) \
	--x-assign unique --x-initial unique --output-split 5000 --output-split-cfuncs 500 \
	-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
	-MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O1 -MAKEFLAGS OPT_GLOBAL=-O1

sim-rate-switch: sim-netlist $(SIM_CELLS)
	$(SIM_VERILATOR) --top-module soe_tb --Mdir $(SIM_WORK)/rate -o bench \
	  $(SIM_CELLS) $(NETLIST) $(SIM_BENCH) > $(SIM_WORK)/rate_build.log 2>&1 \
	  || { tail -30 $(SIM_WORK)/rate_build.log; exit 1; }
	$(call sim_check,$(SIM_RUN) $(SIM_WORK)/rate/bench +test=rate_switch +period_ns=0.9434 \
	  +verilator+seed+$(SIM_SEED) +verilator+rand+reset+2,$(SIM_WORK)/rate_switch.log,^[^-],^BENCH PASS)

# A fault is a copy of the netlist, the models or the RTL with one defect. It is caught only
# when the target fails and prints the expected line.
SIM_FAULTS = $(SIM_DIR)/faults
SIM_FAULT_RTL = $(subst rtl/soe_ring_node.v,$(SIM_FAULTS)/sim_xprop_rtl_no_reset/soe_ring_node.v,$(SIM_RTL))

define sim_expect
	@$(MAKE) --no-print-directory -f scripts/sim.mk $(2) > $(SIM_FAULTS)/$(1).log 2>&1; status=$$?; \
	grep -E '$(3)' $(SIM_FAULTS)/$(1).log | head -3; \
	if [ $$status -ne 0 ] && grep -qE '$(3)' $(SIM_FAULTS)/$(1).log; then \
	  echo "fault $(1): caught by $(firstword $(2))"; \
	else \
	  echo "fault $(1): not caught by $(firstword $(2))"; exit 1; \
	fi
endef

define sim_fault
	IN_NETLIST=$(NETLIST) OUT_NETLIST=$(SIM_FAULTS)/$(1).v openroad -no_init -no_splash -exit -threads 1 \
	  tests/faults/$(1).tcl > $(SIM_FAULTS)/$(1).build.log 2>&1 || { tail -20 $(SIM_FAULTS)/$(1).build.log; exit 1; }
	$(call sim_expect,$(1),$(2) NETLIST=$(SIM_FAULTS)/$(1).v,$(3))
endef

check-sim-faults: sim-netlist $(SIM_CELLS)
	@mkdir -p $(SIM_FAULTS)
	IN_MODELS=$(SIM_CELLS) OUT_MODELS=$(SIM_FAULTS)/sim_cells_wrong.v tests/faults/sim_cells_wrong.sh
	$(call sim_expect,sim_cells_wrong,sim-cells SIM_CELLS=$(SIM_FAULTS)/sim_cells_wrong.v \
	  SIM_DIR=$(SIM_FAULTS)/sim_cells_wrong,^FAIL AND2x2_ASAP7_75t_R)
	$(call sim_fault,sim_scan_swap,sim-scan,^FAIL [0-9]+ of [0-9]+ scan flops are on no chain)
	$(call sim_fault,sim_scan_se_tied,sim-scan,^FAIL chain 3:)
	$(call sim_fault,sim_xprop_no_reset,sim-xprop,^FAIL .* rg_out_valid is X)
	OUT_DIR=$(SIM_FAULTS)/sim_xprop_rtl_no_reset tests/faults/sim_xprop_rtl_no_reset.sh
	$(call sim_expect,sim_xprop_rtl_no_reset,sim-xprop SIM_DIR=$(SIM_FAULTS)/sim_xprop_rtl_no_reset \
	  SIM_CELLS=$(SIM_CELLS) SIM_RTL="$(SIM_FAULT_RTL)",^FAIL .* rg_out_valid is X)
	$(call sim_fault,sim_rate_gate_open,sim-rate-switch,^BENCH FAIL)
