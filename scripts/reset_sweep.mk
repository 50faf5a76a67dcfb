NETLIST ?= build/soe/6_final.v
SIM_DIR ?= build/sim
TIMED_ODB ?= build/soe/6_final.odb
TIMED_SPEF_SS ?= build/signoff/soe/parasitics/SS.spef
TIMED_SPEF_FF ?= build/signoff/soe/parasitics/FF.spef
TIMED_SPEF_TT ?= build/signoff/soe/parasitics/TT.spef
RESET_SWEEP_DIR ?= $(SIM_DIR)/reset_sweep
RESET_SWEEP_CORNERS ?= SS FF
RESET_SWEEP_SWEEPS ?= core ring
RESET_SWEEP_STEP_PS ?= 10
RESET_SWEEP_FIRST_PS ?= 0
RESET_SWEEP_LAST_PS ?= 999
RESET_SWEEP_SLICES ?= 2
RESET_SWEEP_SEED ?= 1
RESET_SWEEP_MUX ?= u_clk_mux.u_nand
RESET_SWEEP_THREADS ?= 4
RESET_SWEEP_TIMEOUT ?= 2000
RESET_SWEEP_ESTIMATE ?=

# slowest delays at SS, fastest at FF
RESET_SWEEP_PICK_SS = max
RESET_SWEEP_PICK_TT = max
RESET_SWEEP_PICK_FF = min

RESET_SWEEP_SLICE_LIST = $(shell seq 1 $(RESET_SWEEP_SLICES))
# the longer core runs of every corner go first, so that the threads finish together
RESET_SWEEP_RUNS = $(foreach sweep,$(RESET_SWEEP_SWEEPS),$(foreach corner,$(RESET_SWEEP_CORNERS),\
	$(foreach slice,$(RESET_SWEEP_SLICE_LIST),$(corner)_$(sweep)_$(slice))))
RESET_SWEEP_INPUTS = $(NETLIST) $(TIMED_ODB) $(if $(RESET_SWEEP_ESTIMATE),,$(foreach corner,$(RESET_SWEEP_CORNERS),$(TIMED_SPEF_$(corner))))
RESET_SWEEP_VARS = NETLIST=$(NETLIST) TIMED_ODB=$(TIMED_ODB) $(foreach corner,$(RESET_SWEEP_CORNERS),TIMED_SPEF_$(corner)=$(TIMED_SPEF_$(corner))) \
	RESET_SWEEP_DIR=$(RESET_SWEEP_DIR) RESET_SWEEP_CORNERS="$(RESET_SWEEP_CORNERS)" RESET_SWEEP_SWEEPS="$(RESET_SWEEP_SWEEPS)" \
	RESET_SWEEP_STEP_PS=$(RESET_SWEEP_STEP_PS) RESET_SWEEP_FIRST_PS=$(RESET_SWEEP_FIRST_PS) RESET_SWEEP_LAST_PS=$(RESET_SWEEP_LAST_PS) \
	RESET_SWEEP_SLICES=$(RESET_SWEEP_SLICES) RESET_SWEEP_SEED=$(RESET_SWEEP_SEED) \
	RESET_SWEEP_MUX=$(RESET_SWEEP_MUX) RESET_SWEEP_TIMEOUT=$(RESET_SWEEP_TIMEOUT) RESET_SWEEP_ESTIMATE=$(RESET_SWEEP_ESTIMATE)

.PHONY: sim-reset-sweep-timed reset-sweep-runs

# core_rst_n and ring_rst_n falls under traffic on NETLIST, with SDF from TIMED_ODB and each
# corner's SPEF. Event k of a sweep falls k steps of RESET_SWEEP_STEP_PS after a clk_link rise and
# as far into the pll_hi period, scaled, so one sweep crosses both cycles. Each sweep is cut into
# RESET_SWEEP_SLICES runs that interleave their offsets. RESET_SWEEP_ESTIMATE=placement takes
# the parasitics from the placement of TIMED_ODB in place of the SPEF files. RESET_SWEEP_FIRST_PS
# and RESET_SWEEP_LAST_PS narrow the offsets to part of the clk_link cycle, for finer steps
# across the window in which a reset path reaches the registers of a domain.
sim-reset-sweep-timed:
	@for file in $(RESET_SWEEP_INPUTS); do \
	  test -f $$file || { echo "FAIL $$file not found"; exit 1; }; \
	done
	@rm -rf $(RESET_SWEEP_DIR)/sim $(RESET_SWEEP_DIR)/runs $(RESET_SWEEP_DIR)/*.sdf $(RESET_SWEEP_DIR)/*.log \
	  $(RESET_SWEEP_DIR)/models.v $(RESET_SWEEP_DIR)/bench.vvp
	@mkdir -p $(RESET_SWEEP_DIR)/runs
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f scripts/reset_sweep.mk -j$(RESET_SWEEP_THREADS) reset-sweep-runs $(RESET_SWEEP_VARS); status=$$?; \
	python3 scripts/reset_sweep_summary.py --dir $(RESET_SWEEP_DIR) --corners $(RESET_SWEEP_CORNERS) \
	  --sweeps $(RESET_SWEEP_SWEEPS) --step-ps $(RESET_SWEEP_STEP_PS) --first-ps $(RESET_SWEEP_FIRST_PS) \
	  --last-ps $(RESET_SWEEP_LAST_PS) --slices $(RESET_SWEEP_SLICES); summary=$$?; \
	echo "sim-reset-sweep-timed: $$(( $$(date +%s) - start )) s on $(RESET_SWEEP_THREADS) threads"; \
	[ $$status -eq 0 ] && [ $$summary -eq 0 ]

reset-sweep-runs: $(RESET_SWEEP_RUNS:%=$(RESET_SWEEP_DIR)/runs/%.log)

$(RESET_SWEEP_DIR)/models.v:
	python3 scripts/cell_models.py --out $@ --timescale 1ns/1fs > $(RESET_SWEEP_DIR)/models.log 2>&1 \
	  || { cat $(RESET_SWEEP_DIR)/models.log; exit 1; }

$(RESET_SWEEP_DIR)/%.sdf:
	@SDF_ODB=$(TIMED_ODB) SDF_CORNER=$* SDF_OUT=$@ \
	  $(if $(RESET_SWEEP_ESTIMATE),SDF_ESTIMATE=$(RESET_SWEEP_ESTIMATE),SDF_SPEF=$(TIMED_SPEF_$*)) \
	  timeout $(RESET_SWEEP_TIMEOUT) openroad -no_init -no_splash -exit -threads 1 scripts/sdf.tcl > $(RESET_SWEEP_DIR)/$*_sdf.log 2>&1 \
	  || { grep -v STA-1212 $(RESET_SWEEP_DIR)/$*_sdf.log | tail -20; exit 1; }; \
	tail -1 $(RESET_SWEEP_DIR)/$*_sdf.log

$(RESET_SWEEP_DIR)/sim/netlist.v: $(RESET_SWEEP_DIR)/models.v $(RESET_SWEEP_CORNERS:%=$(RESET_SWEEP_DIR)/%.sdf)
	python3 scripts/sdf_icarus.py --netlist $(NETLIST) --models $(RESET_SWEEP_DIR)/models.v --out $(RESET_SWEEP_DIR)/sim \
	  --mux $(RESET_SWEEP_MUX) $(foreach corner,$(RESET_SWEEP_CORNERS),--sdf $(corner):$(RESET_SWEEP_PICK_$(corner)):$(RESET_SWEEP_DIR)/$(corner).sdf) \
	  > $(RESET_SWEEP_DIR)/sdf_icarus.log 2>&1; status=$$?; cat $(RESET_SWEEP_DIR)/sdf_icarus.log; exit $$status

# RANDOM_INITIAL gives every cell state a random value at 2 ns, before the bench starts its clocks
$(RESET_SWEEP_DIR)/bench.vvp: $(RESET_SWEEP_DIR)/sim/netlist.v tb/reset_sweep_timed_tb.sv
	iverilog -g2012 -gspecify -DRANDOM_INITIAL=2 -I$(RESET_SWEEP_DIR)/sim -s reset_sweep_timed_tb -o $@ \
	  $(RESET_SWEEP_DIR)/models.v $(RESET_SWEEP_DIR)/sim/netlist.v tb/reset_sweep_timed_tb.sv > $(RESET_SWEEP_DIR)/compile.log 2>&1 \
	  || { tail -20 $(RESET_SWEEP_DIR)/compile.log; exit 1; }

# A run is named corner_sweep_slice. It always completes its log with its exit status and run
# time, and the summary judges it.
$(RESET_SWEEP_DIR)/runs/%.log: $(RESET_SWEEP_DIR)/bench.vvp
	@start=$$(date +%s); \
	slice=$(word 3,$(subst _, ,$*)); \
	timeout -k 10 $(RESET_SWEEP_TIMEOUT) vvp -n $(RESET_SWEEP_DIR)/bench.vvp -sdf-warn +sdf=$(RESET_SWEEP_DIR)/sim/$(word 1,$(subst _, ,$*)) \
	  +sweep=$(word 2,$(subst _, ,$*)) +first_ps=$$(( $(RESET_SWEEP_FIRST_PS) + (slice - 1) * $(RESET_SWEEP_STEP_PS) )) \
	  +last_ps=$(RESET_SWEEP_LAST_PS) \
	  +stride_ps=$$(( $(RESET_SWEEP_SLICES) * $(RESET_SWEEP_STEP_PS) )) +seed=$(RESET_SWEEP_SEED) > $@.part 2>&1; \
	echo "exit status $$?" >> $@.part; \
	echo "run time $$(( $$(date +%s) - start )) s" >> $@.part; \
	mv $@.part $@; \
	grep -E '^(RESET SWEEP|run time)' $@ | sed 's/^/$*: /'
