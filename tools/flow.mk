ifndef TOOLS_FLOW_MK
TOOLS_FLOW_MK := 1
TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# SYNTHESIS
# gatesyn tools/synth_chan.tcl OUT_DIR SDC SOURCES..
SYNTH_CHAN = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 gatesyn $(TOOLS_DIR)/synth_chan.tcl
# Reference of the RTL for equivalence, without the scan outputs that layout stitches: ... -o FILE SOURCES..
SYNTH_REF_CHAN = gatesyn ref --top wou_chan --threads 6 --remove-port scan_out

# PLACE AND ROUTE
PNR_EXE := $(shell command -v laypnr)
PNR_RUN = $(PNR_EXE) -threads 6 -no_init -exit
# PNR_SCRIPT=FILE: the script stops at anything dropped, guessed or not found, such as a constraint that matches nothing
PNR_STRICT = $(PNR_EXE) -threads 6 -no_init --no-guess -exit $(TOOLS_DIR)/pnr_strict.tcl

# EQUIVALENCE
# Run in the job's folder, with the inputs one folder below
EQUIV_JOB_CHAN = $(TOOLS_DIR)/eqcheck_chan.yaml
EQUIV_CHAN = eqcheck --config job.yaml
endif
