BENCH_DIR   ?= build/bench
BENCH_JOBS  ?= 4
BENCH_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_RTL   := rtl/wou_pkg.sv $(filter-out rtl/wou_pkg.sv,$(wildcard rtl/*.sv)) model/macro/fakeram_256x128.sv
BENCH_TB    := tb/wou_ref.sv tb/wou_tb.sv
BENCH_EXE   := $(BENCH_DIR)/obj/wou_tb
BENCH_CLOCK := +period_ns=1.111

# One entry per run: its plusargs, with commas in place of " +".
BENCH_RUNS ?= \
  test=workload \
  test=ordering,verilator+rand+reset+2 \
  test=allpark \
  test=errors,verilator+rand+reset+2 \
  test=backpressure,verilator+rand+reset+2 \
  test=mrst \
  test=nrst \
  test=prst \
  test=reset_min,verilator+rand+reset+2 \
  test=gates,verilator+rand+reset+2 \
  test=apb \
  test=directed

.PHONY: bench bench-build bench-one bench-case

$(BENCH_EXE): $(BENCH_RTL) $(BENCH_TB)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -j $(BENCH_JOBS) --build-jobs $(BENCH_JOBS) \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
	  --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --top-module wou_tb --Mdir $(BENCH_DIR)/obj -o wou_tb \
	  $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 \
	  || (grep -m 5 '%Error' $(BENCH_DIR)/build.log; exit 1)

bench-build: $(BENCH_EXE)

# Every run, with its verdict (the bench's last line) and its time.
bench: $(BENCH_EXE)
	@for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') $(BENCH_CLOCK)"; \
	  start=$$(date +%s.%N); \
	  $(BENCH_EXE) +verilator+seed+1 $$args > $(BENCH_DIR)/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -v -E '^- |^FIGURE |^$$' $(BENCH_DIR)/$$run.log | tail -n 1); \
	  printf '%-44s %6.1f s  %s\n' "$$run" "$$(echo "$$end - $$start" | bc)" "$$verdict"; \
	  grep '^FIGURE ' $(BENCH_DIR)/$$run.log | sed 's/^/    /'; \
	done

# One run: make bench-one RUN=test=ordering
bench-one: $(BENCH_EXE)
	$(BENCH_EXE) +verilator+seed+1 +$$(echo $(RUN) | sed 's/,/ +/g') $(BENCH_CLOCK) 2>&1 | tee $(BENCH_DIR)/$(RUN).log | tail -n 40

# The ready check must fail on an ingress whose mclk clear is one edge short (awready rises one mclk
# period early after every reset) and on one whose clear is one edge long
BENCH_CASE_DIR := $(BENCH_DIR)/case

# $(call bench_case,SED_FILE,EXPECTED_LINE)
define bench_case
	@rm -rf $(BENCH_CASE_DIR) && mkdir -p $(BENCH_CASE_DIR)/rtl
	@sed -f $(1) rtl/wou_ingress.sv > $(BENCH_CASE_DIR)/rtl/wou_ingress.sv
	@if cmp -s rtl/wou_ingress.sv $(BENCH_CASE_DIR)/rtl/wou_ingress.sv; then \
	  echo "FAIL bench-case: $(notdir $(1)) changed nothing in rtl/wou_ingress.sv"; exit 1; \
	fi
	@verilator --binary --timing --timescale 1ns/1ps -j $(BENCH_JOBS) --build-jobs $(BENCH_JOBS) \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
	  --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --top-module wou_tb --Mdir $(BENCH_CASE_DIR)/obj -o wou_tb \
	  $(subst rtl/wou_ingress.sv,$(BENCH_CASE_DIR)/rtl/wou_ingress.sv,$(BENCH_RTL)) $(BENCH_CELLS) $(BENCH_TB) \
	  > $(BENCH_CASE_DIR)/build.log 2>&1 || { echo "FAIL bench-case: the bench did not build, see $(BENCH_CASE_DIR)/build.log"; exit 1; }
	@$(BENCH_CASE_DIR)/obj/wou_tb +verilator+seed+1 +test=mrst $(BENCH_CLOCK) > $(BENCH_CASE_DIR)/mrst.log 2>&1; \
	  if grep -q '$(2)' $(BENCH_CASE_DIR)/mrst.log && grep -q '^BENCH FAIL' $(BENCH_CASE_DIR)/mrst.log; then \
	    echo "PASS bench-case: the ready check fails on $(notdir $(1)), as it must"; \
	  else \
	    echo "FAIL bench-case: no '$(2)' on $(notdir $(1)), see $(BENCH_CASE_DIR)/mrst.log"; exit 1; \
	  fi
endef

bench-case:
	$(call bench_case,tests/cases/ingress_clear_short.sed,before the flush handshake)
	$(call bench_case,tests/cases/ingress_clear_long.sed,expected high)
