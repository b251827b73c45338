ifndef TOOLS_CHECKS_PNR_MK
TOOLS_CHECKS_PNR_MK := 1

# Procs for the project's scripts that hold the tool's own options
export PNR_PROCS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/pnr_procs.tcl

# STATIC TIMING
# The place-and-route tool links the netlists from Liberty alone when no LEF is read, and times them.
# timeout ends a hung run with status 124.
CHECKS_STA_SECONDS ?= 1800
CHECKS_STA = timeout $(CHECKS_STA_SECONDS) laypnr -no_init -no_splash -threads 4 -exit

endif
