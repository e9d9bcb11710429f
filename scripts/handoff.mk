# Handoff of each level's final layout

HANDOFF_LEVELS ?= xbar_port xbar_top
HANDOFF_DIR ?= $(FLOW_BUILD)/handoff
HANDOFF_THREADS ?= 4
HANDOFF_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
HANDOFF_PNR = $(PNR_EXE) -threads $(HANDOFF_THREADS) -exit
STA ?= sta
HANDOFF_STA = $(STA) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

# Name of the run for the manifests, such as "partition run 9"
HANDOFF_RUN ?= the build in $(FLOW_BUILD)
HANDOFF_COMMIT ?= $(shell git -C $(FLOW_ROOT) describe --always --dirty 2>/dev/null || echo unknown)

# Partitions whose scan chains a level's chains pass through
HANDOFF_PARTITIONS_xbar_top = xbar_port

# Clock reports, copied where their targets wrote them
HANDOFF_CLOCK_REPORTS_xbar_port = $(foreach corner,slow typical fast, \
  xbar_port_clock_$(corner).txt=$(xbar_port_WORK)/reports/clock_6_final_$(corner).txt)
HANDOFF_CLOCK_REPORTS_xbar_top = $(foreach corner,slow typical fast, \
  xbar_top_clock_flat_$(corner).txt=$(FLOW_BUILD)/flat/xbar_top/clock_$(corner).txt)

# Run one step, keep its log and show its own lines, or its tail on failure
handoff_step = $(2) > $(1) 2>&1 || { tail -20 $(1); echo "handoff: FAIL, see $(1)"; exit 1; }; grep '^handoff: \|^views: ' $(1) || true

define HANDOFF_MODE

# Write each mode's SDC in the timer, on the final netlist and SPEF, where the
# sign-off helper picks the reference registers as it does in sign-off. The
# router's own copy of the helper put the partition's mean arrival in the
# shift mode 3.4 ps earlier.
$$($(1)_HANDOFF)/$(1)_$(2).sdc: $$($(1)_RESULTS)/6_final.v $$($(1)_HANDOFF_SPEF) $$(filter %_$(2).sdc,$$($(1)_MODE_SDC_FILES)) \
  $(HANDOFF_SCRIPTS)/handoff_sdc.tcl $(HANDOFF_SCRIPTS)/handoff_sdc.py
	mkdir -p $$(@D) $$($(1)_HANDOFF_WORK)
	test -n "$$(filter %_$(2).sdc,$$($(1)_MODE_SDC_FILES))" || { echo "handoff: FAIL, $(1) has no $(2) SDC"; false; }
	$$(call handoff_step,$$($(1)_HANDOFF_WORK)/$(2)_sdc.log, \
	  NETLIST=$$($(1)_RESULTS)/6_final.v TOP=$(1) SPEF=$$($(1)_HANDOFF_SPEF) \
	  SDC=$$(filter %_$(2).sdc,$$($(1)_MODE_SDC_FILES)) LIBS='$$($(1)_LIB_FILES)' \
	  OUTPUT=$$($(1)_HANDOFF_WORK)/$(2)_written.sdc REFERENCES=$$($(1)_HANDOFF_WORK)/$(2)_references.txt \
	  $$(HANDOFF_STA) $(HANDOFF_SCRIPTS)/handoff_sdc.tcl)
	$(PYTHON) $(HANDOFF_SCRIPTS)/handoff_sdc.py --source $$(filter %_$(2).sdc,$$($(1)_MODE_SDC_FILES)) \
	  --source-name constraints/$(1)_$(2).sdc --written $$($(1)_HANDOFF_WORK)/$(2)_written.sdc \
	  --references $$($(1)_HANDOFF_WORK)/$(2)_references.txt \
	  --title "$(1), $(if $(filter func,$(2)),functional,scan shift) mode" \
	  --origin "the final netlist and SPEF of $(1) at SS" --output $$@

# Read the SDC back in a fresh timer on the final netlist, and compare its
# worst slacks with those of the source SDC
$$($(1)_HANDOFF_WORK)/$(2)_readback.txt: $$($(1)_HANDOFF)/$(1)_$(2).sdc $$($(1)_RESULTS)/6_final.v \
  $(HANDOFF_SCRIPTS)/handoff_sdc_check.tcl $(HANDOFF_SCRIPTS)/handoff_readback.py
	$$(call handoff_step,$$($(1)_HANDOFF_WORK)/$(2)_source_timing.log, \
	  NETLIST=$$($(1)_RESULTS)/6_final.v TOP=$(1) SPEF=$$($(1)_HANDOFF_SPEF) LIBS='$$($(1)_LIB_FILES)' \
	  SDC=$$(filter %_$(2).sdc,$$($(1)_MODE_SDC_FILES)) PROPAGATE=1 $$(HANDOFF_STA) $(HANDOFF_SCRIPTS)/handoff_sdc_check.tcl)
	$$(call handoff_step,$$($(1)_HANDOFF_WORK)/$(2)_handoff_timing.log, \
	  NETLIST=$$($(1)_RESULTS)/6_final.v TOP=$(1) SPEF=$$($(1)_HANDOFF_SPEF) LIBS='$$($(1)_LIB_FILES)' \
	  SDC=$$< PROPAGATE=0 $$(HANDOFF_STA) $(HANDOFF_SCRIPTS)/handoff_sdc_check.tcl)
	$(PYTHON) $(HANDOFF_SCRIPTS)/handoff_readback.py --name $(1)_$(2).sdc \
	  --source $$($(1)_HANDOFF_WORK)/$(2)_source_timing.log --handoff $$($(1)_HANDOFF_WORK)/$(2)_handoff_timing.log > $$@.tmp \
	  || { cat $$@.tmp; false; }
	mv $$@.tmp $$@
	cat $$@

endef

define HANDOFF_LEVEL

$(1)_HANDOFF := $(HANDOFF_DIR)/$(1)
$(1)_HANDOFF_WORK := $$($(1)_WORK)/handoff
$(1)_HANDOFF_ODB := $$($(1)_RESULTS)/6_final.odb
$(1)_HANDOFF_SPEF := $$($(1)_RESULTS)/6_final.spef
$(1)_HANDOFF_MODES := $$(patsubst $(1)_%.sdc,%,$$(notdir $$($(1)_MODE_SDC_FILES)))
$(1)_HANDOFF_FILES := $$(addprefix $$($(1)_HANDOFF)/$(1),.gds .lef _slow.lib _typical.lib _fast.lib .v _pg.v .spef \
  _scan.txt _pins.txt $$(foreach mode,$$($(1)_HANDOFF_MODES),_$$(mode).sdc))

# Layout, netlist and wires as the flow wrote them
$$($(1)_HANDOFF)/$(1).gds: $$($(1)_RESULTS)/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@
$$($(1)_HANDOFF)/$(1).v: $$($(1)_RESULTS)/6_final.v
	mkdir -p $$(@D)
	cp $$< $$@
# The platform has one extraction model, so one SPEF serves every corner.
$$($(1)_HANDOFF)/$(1).spef: $$($(1)_HANDOFF_SPEF)
	mkdir -p $$(@D)
	cp $$< $$@

# Abstract and timing models, each in a session of its own through the
# flow's view targets, on the final layout with its tree and wires
$(1)_HANDOFF_VIEWS := $$(addprefix $$($(1)_HANDOFF)/$(1),.lef _slow.lib _typical.lib _fast.lib)
$$($(1)_HANDOFF_VIEWS): $$($(1)_HANDOFF_ODB) $$($(1)_HANDOFF_SPEF) $$($(1)_SDC_FILE)
	mkdir -p $$(@D) $$($(1)_HANDOFF_WORK) && $$(call handoff_step,$$($(1)_HANDOFF_WORK)/view_$$(@F).log, \
	  $$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory FLOW_VIEW_DIR=$$($(1)_HANDOFF_WORK) \
	  FLOW_VIEW_ODB=$$($(1)_HANDOFF_ODB) FLOW_VIEW_SPEF=$$($(1)_HANDOFF_SPEF) FLOW_VIEW_LEVEL=$(1) \
	  FLOW_VIEW_PNR='$(PNR_EXE) -threads $(HANDOFF_THREADS)' \
	  flow-view-$$(if $$(filter %.lef,$$@),lef,$$(patsubst $(1)_%.lib,%,$$(@F))))
	cp $$($(1)_HANDOFF_WORK)/$$(@F) $$@

# Netlist with supply pins
$$($(1)_HANDOFF)/$(1)_pg.v: $$($(1)_HANDOFF_ODB) $(HANDOFF_SCRIPTS)/handoff_netlist.tcl
	mkdir -p $$(@D) $$($(1)_HANDOFF_WORK)
	$$(call handoff_step,$$($(1)_HANDOFF_WORK)/netlist.log, \
	  ODB=$$< NETLIST=$$@ $$(HANDOFF_PNR) $(HANDOFF_SCRIPTS)/handoff_netlist.tcl)

# Constraints of each mode
$$(foreach mode,$$($(1)_HANDOFF_MODES),$$(eval $$(call HANDOFF_MODE,$(1),$$(mode))))

# Scan chains, traced through the partitions' own chains
$$($(1)_HANDOFF)/$(1)_scan.txt: $$($(1)_HANDOFF_ODB) $(HANDOFF_SCRIPTS)/handoff_scan.tcl \
  $$(foreach partition,$$(HANDOFF_PARTITIONS_$(1)),$(HANDOFF_DIR)/$$(partition)/$$(partition)_scan.txt)
	mkdir -p $$(@D) $$($(1)_HANDOFF_WORK)
	$$(call handoff_step,$$($(1)_HANDOFF_WORK)/scan.log, \
	  ODB=$$< OUTPUT=$$@ SCAN_IN_PORT=$$($(1)_SCAN_IN_PORT) SCAN_OUT_PORT=$$($(1)_SCAN_OUT_PORT) \
	  SCAN_LOCKUP_CELL=$$(shell sed -n 's/^export SCAN_LOCKUP_CELL *= *//p' $$($(1)_CONFIG)) \
	  PARTITION_SCAN='$$(foreach partition,$$(HANDOFF_PARTITIONS_$(1)),$$(partition) $(HANDOFF_DIR)/$$(partition)/$$(partition)_scan.txt)' \
	  $$(HANDOFF_PNR) $(HANDOFF_SCRIPTS)/handoff_scan.tcl)

# Pins with their budget in each mode
$$($(1)_HANDOFF)/$(1)_pins.txt: $$($(1)_HANDOFF_ODB) $$(foreach mode,$$($(1)_HANDOFF_MODES),$$($(1)_HANDOFF)/$(1)_$$(mode).sdc) \
  $(HANDOFF_SCRIPTS)/handoff_pins.tcl $(HANDOFF_SCRIPTS)/handoff_pins.py
	mkdir -p $$(@D) $$($(1)_HANDOFF_WORK)
	$$(call handoff_step,$$($(1)_HANDOFF_WORK)/pins.log, \
	  ODB=$$< OUTPUT=$$($(1)_HANDOFF_WORK)/pin_shapes.tsv $$(HANDOFF_PNR) $(HANDOFF_SCRIPTS)/handoff_pins.tcl)
	$(PYTHON) $(HANDOFF_SCRIPTS)/handoff_pins.py --level $(1) --shapes $$($(1)_HANDOFF_WORK)/pin_shapes.tsv \
	  $$(foreach mode,$$($(1)_HANDOFF_MODES),--sdc $$(mode) $$($(1)_HANDOFF)/$(1)_$$(mode).sdc) --output $$@

# Views against each other and against the DEF
$$($(1)_HANDOFF_WORK)/views_check.txt: $$($(1)_WORK)/6_final.def $$($(1)_HANDOFF)/$(1).lef \
  $$(addprefix $$($(1)_HANDOFF)/$(1)_,slow.lib typical.lib fast.lib) $(HANDOFF_SCRIPTS)/handoff_check.py
	$(PYTHON) $(HANDOFF_SCRIPTS)/handoff_check.py --level $(1) --def $$< --lef $$($(1)_HANDOFF)/$(1).lef \
	  $$(foreach corner,slow typical fast,--lib $$(corner) $$($(1)_HANDOFF)/$(1)_$$(corner).lib) > $$@.tmp \
	  || { cat $$@.tmp; false; }
	mv $$@.tmp $$@
	cat $$@

# Clock reports where they exist, then the manifest
.PHONY: handoff-$(1)
handoff-$(1): $$($(1)_HANDOFF_FILES) $$($(1)_HANDOFF_WORK)/views_check.txt \
  $$(foreach mode,$$($(1)_HANDOFF_MODES),$$($(1)_HANDOFF_WORK)/$$(mode)_readback.txt) $(HANDOFF_SCRIPTS)/handoff_readme.py
	missing=; \
	for pair in $$(HANDOFF_CLOCK_REPORTS_$(1)); do \
	  name=$$$${pair%%=*}; source=$$$${pair#*=}; \
	  rm -f $$($(1)_HANDOFF)/$$$$name; \
	  if test -s $$$$source; then cp $$$$source $$($(1)_HANDOFF)/$$$$name; else missing="$$$$missing $$$$name"; fi; \
	done; \
	$(PYTHON) $(HANDOFF_SCRIPTS)/handoff_readme.py --level $(1) --folder $$($(1)_HANDOFF) \
	  --layout $$(patsubst $(FLOW_BUILD)/%,build/%,$$($(1)_HANDOFF_ODB)) --run "$$(HANDOFF_RUN)" --commit $$(HANDOFF_COMMIT) \
	  --missing $$$$missing --checks $$($(1)_HANDOFF_WORK)/views_check.txt \
	  $$(foreach mode,$$($(1)_HANDOFF_MODES),$$($(1)_HANDOFF_WORK)/$$(mode)_readback.txt)

endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call HANDOFF_LEVEL,$(level))))

.PHONY: handoff
handoff: $(addprefix handoff-,$(HANDOFF_LEVELS))
