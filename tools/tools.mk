# Tools

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Synthesis
# The script reads DESIGN_NAME, SYNTH_DIR, SYNTH_SOURCES, SYNTH_BLACKBOXES,
# SYNTH_LIBS, SYNTH_LEFS, SYNTH_DONT_USE, SYNTH_TIE_HIGH, SYNTH_TIE_LOW,
# SDC_FILE and NUM_CORES. Constraints that source the sign-off helper need
# its folder.
SYNTH_EXE ?= gatesyn
SYNTH_SCRIPT := $(TOOLS_DIR)/synth.tcl
SYNTH_COMMAND = SYNTH_SDC_DIR=/opt/signoff SYNTH_EFFORT=medium $(SYNTH_EXE) $(SYNTH_SCRIPT)
SYNTH_SUMMARY = grep -h "FLOW-040\|PROOF-001"

# Place and route, also for every session on a saved database
PNR_EXE ?= /usr/local/bin/laypnr

# Clock tree options of the place-and-route tool. With -max_skew 0 the tree
# builder spends no skew on timing, and repair leaves the tree as built, so
# the divided tree stays where the flow aims it.
PNR_CTS_ARGS ?= -max_skew 0 -max_slew 50

# The top's roots are placed at the clock port, and a copy of one would hang
# on the first buffer's net, which gets no tree, with an unbuffered wire
# across the die.
PNR_CTS_ARGS_xbar_top ?= $(PNR_CTS_ARGS) -no_gate_clones

# Equivalence: level, work folder, synthesis stages, sources, libraries,
# scan output port
EQUIV_COMMAND = $(TOOLS_DIR)/equivalence.sh
