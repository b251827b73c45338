ifndef TOOLS_CHECKS_SIM_MK
TOOLS_CHECKS_SIM_MK := 1

# FOUR-STATE SIMULATION
# Poppy compiles and runs in one call and exits 1 on $error. timeout ends a hung run with status 124.
# Netlists run from X with the kit's cell models, without their specify blocks.
CHECKS_SIM_SECONDS ?= 900
CHECKS_SIM_COMMAND = timeout $(CHECKS_SIM_SECONDS) poppy sim --threads 2 --build-threads 2 --seed 1 \
  --timescale 1ns/1ps -nospecify

# $(call CHECKS_SIM,TOPS,FILES,LOG)
CHECKS_SIM = $(CHECKS_SIM_COMMAND) $(addprefix --top ,$(1)) $(2) > $(3) 2>&1

# Command that the scan shift script runs with its files and plusargs appended
CHECKS_SCAN_SIM = $(CHECKS_SIM_COMMAND) --top scan_shift_tb

endif
