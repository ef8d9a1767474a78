SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= $(shell command -v laypnr)
EQUIV_TOOL ?= eqcheck
SIM_TOOL ?= poppy

SYNTH_SCRIPT = tools/synth.tcl
SYNTH_CMD = $(SYNTH_TOOL) $(SYNTH_SCRIPT)
LAYOUT_CMD = $(LAYOUT_TOOL) -exit -no_init -threads $(THREADS)
