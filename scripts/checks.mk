# Own checks beside the sign-off command

# Read the level folders and settings, which flow/flow.mk defines
ifndef xbar_top_WORK
$(error scripts/checks.mk needs the levels of flow/flow.mk, so include it after that file)
endif

# Scan shift of the top's final netlist with four copies of the partition's
.PHONY: scan-shift-top
scan-shift-top: $(xbar_top_WORK)/views/xbar_top.v $(xbar_port_WORK)/views/xbar_port.v
	scripts/scan_shift_top.sh $^ $(BUILD)/scan/xbar_top

# Utilization, channels and threshold share of the final layouts
TARGET_LEFS = $(sort $(xbar_port_TECH_LEF) $(xbar_port_SC_LEF) $(xbar_port_ADDITIONAL_LEFS) \
  $(xbar_top_SC_LEF) $(xbar_top_ADDITIONAL_LEFS))

.PHONY: target-checks target-checks-port
target-checks-port: $(xbar_port_WORK)/6_final.def
	$(PYTHON) scripts/check_targets.py --port-def $< --lef $(TARGET_LEFS)

target-checks: $(xbar_port_WORK)/6_final.def $(xbar_top_WORK)/6_final.def
	$(PYTHON) scripts/check_targets.py --port-def $< --top-def $(word 2,$^) --lef $(TARGET_LEFS)

# Four-state check of the top's RTL
.PHONY: four-state
four-state:
	tools/xcheck.sh

# N-well taps of the top's GDS with the partitions flattened in, which stands
# in for the sign-off command's wells item at the top (see the pending list)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
.PHONY: wells-top
wells-top: $(xbar_top_RESULTS)/6_final.gds
	$(KLAYOUT_PYTHON) scripts/check_wells.py $<
