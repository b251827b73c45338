POPPY_DIR   ?= build/bench/poppy
POPPY_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
POPPY_RTL   := rtl/wou_pkg.sv $(filter-out rtl/wou_pkg.sv,$(wildcard rtl/*.sv)) model/macro/fakeram_256x128.sv
POPPY_TB    := tb/wou_ref.sv tb/wou_tb.sv
POPPY_RUN   ?= test=apb
POPPY_RUNS  ?= test=workload test=ordering test=allpark test=errors test=backpressure \
               test=mrst test=nrst test=prst test=reset_min test=gates test=apb test=directed

.PHONY: sim-bench sim-bench-all

# One run: make sim-bench POPPY_RUN=test=mrst
sim-bench:
	mkdir -p $(POPPY_DIR)
	poppy sim --threads 4 --build-threads 4 --cache $(POPPY_DIR)/cache --timescale 1ns/1ps -nospecify \
	  --top wou_tb $(POPPY_RTL) $(POPPY_CELLS) $(POPPY_TB) \
	  +$$(echo $(POPPY_RUN) | sed 's/,/ +/g') +period_ns=1.111 > $(POPPY_DIR)/$(POPPY_RUN).log 2>&1; \
	  status=$$?; grep -v -E '^- |^FIGURE |^$$' $(POPPY_DIR)/$(POPPY_RUN).log | tail -n 1; exit $$status

# Every run, with its verdict and time.
sim-bench-all:
	@for run in $(POPPY_RUNS); do \
	  start=$$(date +%s.%N); \
	  verdict=$$($(MAKE) -s -f tools/sim.mk sim-bench POPPY_RUN=$$run 2>&1 | tail -n 1); \
	  end=$$(date +%s.%N); \
	  printf '%-36s %7.1f s  %s\n' "$$run" "$$(echo "$$end - $$start" | bc)" "$$verdict"; \
	done
