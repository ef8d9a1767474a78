SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= $(or $(shell command -v laypnr),laypnr-not-found)
EQUIV_TOOL ?= eqcheck
SIM_TOOL ?= poppy

SYNTH_SCRIPT = tools/synth.tcl
SYNTH_CMD = $(SYNTH_TOOL) $(SYNTH_SCRIPT)
LAYOUT_CMD = $(LAYOUT_TOOL) -exit -no_init -threads $(THREADS)
EQUIV_CMD = tools/equiv.sh
