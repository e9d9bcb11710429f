# Physical design flow

FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 8
FLOW_LEVELS ?= xbar_port
FLOW_BUILD ?= $(abspath build)
FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
OPENROAD ?= openroad
PYTHON ?= python3

# Cells that synthesis and repair leave alone. The platform sets
# DONT_USE_CELLS with '=', so it is given on the command line.
FLOW_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*

define FLOW_LEVEL

$(1)_CONFIG := $(FLOW_ROOT)/flow/$(1)/config.mk
$(1)_WORK := $(FLOW_BUILD)/$(1)
$(1)_RESULTS := $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
$(1)_REPORTS := $(FLOW_BUILD)/$(1)/reports/asap7/$(1)/base
$(1)_LOGS := $(FLOW_BUILD)/$(1)/logs/asap7/$(1)/base
$(1)_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$$($(1)_CONFIG) WORK_HOME=$$($(1)_WORK) FLOW_VARIANT=base \
  NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(PNR_EXE) CTS_ARGS='$(or $(PNR_CTS_ARGS_$(1)),$(PNR_CTS_ARGS))' \
  DONT_USE_CELLS='$(FLOW_DONT_USE_CELLS)' SYNTH_NETLIST_FILES=$$($(1)_WORK)/synth/netlist.v \
  -o $$($(1)_RESULTS)/1_2_yosys.v -o $$($(1)_RESULTS)/1_2_yosys.sdc

# Read the flow's own settings: libraries, LEFs, sources and constraints.
# The file keeps its date while its content stays, so that a change to this
# makefile alone rebuilds nothing.
$$($(1)_WORK)/flow_vars.mk: $$($(1)_CONFIG) $(FLOW_ROOT)/rtl $(FLOW_ROOT)/flow/flow.mk
	mkdir -p $$(@D)
	$$($(1)_ORFS) -s print-LIB_FILES print-WC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES \
	  print-TC_NLDM_LIB_FILES print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS \
	  print-VERILOG_FILES print-SYNTH_BLACKBOXES print-SDC_FILE print-MODE_SDC_FILES print-PLATFORM_DIR \
	  print-MAX_ROUTING_LAYER print-MIN_ROUTING_LAYER print-DIE_AREA print-CORE_AREA \
	  print-SCAN_CHAINS print-SCAN_IN_PORT print-SCAN_OUT_PORT print-TIEHI_CELL_AND_PORT print-TIELO_CELL_AND_PORT \
	  print-CLOCK_INSERTION_LIMITS print-CLOCK_SKEW_LIMIT print-CLOCK_CROSSING_LIMIT print-CLOCK_CROSSINGS print-CLOCK_GROUPS \
	  print-EQUIVALENCE_RESET print-EQUIVALENCE_RESET_CYCLES \
	  | sed -n 's/^\([A-Z_0-9]*\): \(.*\)$$$$/$(1)_\1 := \2/p' > $$@.tmp
	test -s $$@.tmp || { echo "flow: no settings read from $$($(1)_CONFIG)"; rm -f $$@.tmp; false; }
	cmp -s $$@.tmp $$@ && rm $$@.tmp || mv $$@.tmp $$@

-include $$($(1)_WORK)/flow_vars.mk

# Synthesis at the slow corner
$$($(1)_WORK)/synth/netlist.v: $$($(1)_CONFIG) $$($(1)_WORK)/flow_vars.mk $$($(1)_VERILOG_FILES) $$($(1)_SDC_FILE) $(SYNTH_SCRIPT)
	mkdir -p $$(@D)
	DESIGN_NAME=$(1) SYNTH_DIR=$$(@D) NUM_CORES=$(FLOW_THREADS) \
	  SYNTH_SOURCES='$$($(1)_VERILOG_FILES)' SYNTH_BLACKBOXES='$$($(1)_SYNTH_BLACKBOXES)' \
	  SYNTH_LIBS='$$($(1)_LIB_FILES)' SYNTH_LEFS='$$($(1)_TECH_LEF) $$($(1)_SC_LEF) $$($(1)_ADDITIONAL_LEFS)' \
	  SYNTH_DONT_USE='$(filter-out ICG*,$(FLOW_DONT_USE_CELLS))' SDC_FILE=$$($(1)_SDC_FILE) \
	  SYNTH_TIE_HIGH='$$($(1)_TIEHI_CELL_AND_PORT)' SYNTH_TIE_LOW='$$($(1)_TIELO_CELL_AND_PORT)' \
	  $(SYNTH_COMMAND) > $$(@D)/synth.log 2>&1 || (tail -20 $$(@D)/synth.log; false)
	$(SYNTH_SUMMARY) $$(@D)/synth.log

.PHONY: $(1)-synth
$(1)-synth: $$($(1)_WORK)/synth/netlist.v

# Hand the netlist and constraints to the flow. A new netlist clears every
# later stage, because the flow is told never to remake these two files.
$$($(1)_RESULTS)/1_2_yosys.v: $$($(1)_WORK)/synth/netlist.v $$($(1)_SDC_FILE)
	mkdir -p $$(@D)
	rm -f $$($(1)_RESULTS)/[1-6]_*
	cp $$($(1)_SDC_FILE) $$($(1)_RESULTS)/1_2_yosys.sdc
	cp $$< $$@

.PHONY: $(1)-floorplan $(1)-gpl $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-final
$(1)-floorplan: $$($(1)_RESULTS)/1_2_yosys.v
	$$($(1)_ORFS) floorplan
$(1)-gpl: $$($(1)_RESULTS)/1_2_yosys.v
	$$($(1)_ORFS) $$($(1)_RESULTS)/3_3_place_gp.odb
$(1)-place: $$($(1)_RESULTS)/1_2_yosys.v
	$$($(1)_ORFS) place
$(1)-cts: $$($(1)_RESULTS)/1_2_yosys.v
	$$($(1)_ORFS) cts
$(1)-grt: $$($(1)_RESULTS)/1_2_yosys.v
	$$($(1)_ORFS) grt
$(1)-route: $$($(1)_RESULTS)/1_2_yosys.v
	$$($(1)_ORFS) route

# Final layout: GDS, DEF, netlist and the views for the next level up
$(1)-final: $$($(1)_RESULTS)/1_2_yosys.v
	$$($(1)_ORFS) finish
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $$($(1)_WORK)/6_final.def
	mkdir -p $$($(1)_WORK)/views
	cp $$($(1)_RESULTS)/6_final.v $$($(1)_WORK)/views/$(1).v
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) FLOW_VIEW_ODB=$$($(1)_RESULTS)/6_final.odb \
	  FLOW_VIEW_SPEF=$$($(1)_RESULTS)/6_final.spef FLOW_VIEW_LEVEL=$(1) \
	  flow-view-lef flow-view-slow flow-view-fast flow-view-typical

# Layout as DEF, for the checks and for sign-off
$$($(1)_WORK)/%.def: $$($(1)_RESULTS)/%.odb
	ODB=$$< DEF=$$@ $(PNR_EXE) -exit $(FLOW_ROOT)/flow/common/write_def.tcl > $$@.log 2>&1 || (tail $$@.log; false)

# Abstract and one timing view per corner, each in a session of its own
.PHONY: $(1)-abstract $(1)-views
$(1)-abstract: $$($(1)_RESULTS)/2_floorplan.odb
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) FLOW_VIEW_ODB=$$< FLOW_VIEW_LEVEL=$(1) flow-view-lef
$(1)-views: $$($(1)_RESULTS)/3_place.odb
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) FLOW_VIEW_ODB=$$< FLOW_VIEW_LEVEL=$(1) flow-view-lef flow-view-slow flow-view-fast flow-view-typical

# Placed timing at the slow corner
.PHONY: $(1)-timing
$(1)-timing: $$($(1)_RESULTS)/3_place.odb
	mkdir -p $$($(1)_WORK)/reports
	ODB=$$< SDC=$$($(1)_RESULTS)/3_place.sdc LIBS='$$($(1)_LIB_FILES)' \
	  LEFS='$$($(1)_TECH_LEF) $$($(1)_SC_LEF) $$($(1)_ADDITIONAL_LEFS)' PLATFORM_DIR=$$($(1)_PLATFORM_DIR) \
	  $(PNR_EXE) -exit $(FLOW_ROOT)/flow/common/report_timing.tcl | tee $$($(1)_WORK)/reports/placed_timing.txt

# Layout picture of one stage (3_place by default, IMAGE_STAGE=6_final for
# the routed layout), at IMAGE_RESOLUTION um per pixel
IMAGE_STAGE ?= 3_place
IMAGE_RESOLUTION ?= 0.1
.PHONY: $(1)-image
$(1)-image: $$($(1)_WORK)/$$(IMAGE_STAGE).def
	DEF=$$< IMAGE=$$($(1)_WORK)/reports/$(1)_$$(IMAGE_STAGE).png IMAGE_RESOLUTION=$$(IMAGE_RESOLUTION) LEFS='$$($(1)_TECH_LEF) $$($(1)_SC_LEF) $$($(1)_ADDITIONAL_LEFS)' \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init $(FLOW_ROOT)/flow/common/save_image.tcl

# Clock report of one stage (6_final by default, CLOCK_STAGE=4_cts for the
# tree), one corner per session, and its summary by corner. Every corner is
# reported before a miss fails the target.
CLOCK_STAGE ?= 6_final
.PHONY: $(1)-clock-report
$(1)-clock-report: $$($(1)_RESULTS)/$$(CLOCK_STAGE).odb
	mkdir -p $$($(1)_WORK)/reports
	status=0; \
	for corner in slow typical fast; do \
	  case $$$$corner in \
	    slow) libs='$$($(1)_WC_NLDM_LIB_FILES)' ;; \
	    typical) libs='$$($(1)_TC_NLDM_LIB_FILES)' ;; \
	    fast) libs='$$($(1)_BC_NLDM_LIB_FILES)' ;; \
	  esac; \
	  ODB=$$< SDC=$$($(1)_SDC_FILE) LIBS="$$$$libs" CORNER=$$$$corner PLATFORM_DIR=$$($(1)_PLATFORM_DIR) \
	    CLOCK_INSERTION_LIMITS='$$($(1)_CLOCK_INSERTION_LIMITS)' CLOCK_SKEW_LIMIT='$$($(1)_CLOCK_SKEW_LIMIT)' \
	    CLOCK_CROSSING_LIMIT='$$($(1)_CLOCK_CROSSING_LIMIT)' CLOCK_CROSSINGS='$$($(1)_CLOCK_CROSSINGS)' \
	    CLOCK_GROUPS='$$($(1)_CLOCK_GROUPS)' \
	    $(PNR_EXE) -exit $(FLOW_ROOT)/flow/common/clock_report.tcl > $$($(1)_WORK)/reports/clock_$$(CLOCK_STAGE)_$$$$corner.txt 2>&1 || status=1; \
	  grep '^clock:' $$($(1)_WORK)/reports/clock_$$(CLOCK_STAGE)_$$$$corner.txt; \
	done; \
	$(PYTHON) $(FLOW_ROOT)/scripts/clock_summary.py --output $$($(1)_WORK)/reports/clock_summary.md \
	  --title "Clocks of $(1) alone from its core_clk port, on the $$(CLOCK_STAGE) layout" \
	  $$(foreach corner,slow typical fast,$$(corner)=$$($(1)_WORK)/reports/clock_$$(CLOCK_STAGE)_$$(corner).txt) || status=1; \
	exit $$$$status

# Design checks on the globally placed layout
.PHONY: $(1)-design-checks
# Each mode's constraints are read as written, in a session of their own.
$(1)-design-checks: $$($(1)_RESULTS)/3_3_place_gp.odb
	for sdc in $$(or $$($(1)_MODE_SDC_FILES),$$($(1)_SDC_FILE)); do \
	  echo "check: $$$$sdc"; \
	  ODB=$$< SDC=$$$$sdc LIBS='$$($(1)_LIB_FILES)' PLATFORM_DIR=$$($(1)_PLATFORM_DIR) \
	    $(PNR_EXE) -exit $(FLOW_ROOT)/flow/common/check_design.tcl || exit 1; \
	done

# Floorplan and scan targets
.PHONY: $(1)-floorplan-check
$(1)-floorplan-check: $$($(1)_WORK)/3_3_place_gp.def
	$(PYTHON) $(FLOW_ROOT)/scripts/check_floorplan.py --def $$< --config $$($(1)_CONFIG) \
	  --lef $$($(1)_TECH_LEF) $$($(1)_SC_LEF) $$($(1)_ADDITIONAL_LEFS)

# Equivalence of the globally placed netlist with the RTL
.PHONY: $(1)-equivalence
$(1)-equivalence: $$($(1)_RESULTS)/3_3_place_gp.odb
	mkdir -p $$($(1)_WORK)/equivalence/inputs
	ODB=$$< NETLIST=$$($(1)_WORK)/equivalence/inputs/netlist.v $(PNR_EXE) -exit $(FLOW_ROOT)/flow/common/write_netlist.tcl
	$(EQUIV_COMMAND) $(1) $$($(1)_WORK)/equivalence $$($(1)_WORK)/synth/stages \
	  '$$($(1)_VERILOG_FILES)' '$$($(1)_LIB_FILES)' '$$($(1)_SCAN_OUT_PORT)' \
	  '$$($(1)_EQUIVALENCE_RESET)' '$$($(1)_EQUIVALENCE_RESET_CYCLES)'

endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call FLOW_LEVEL,$(level))))

# Views of one level, one corner per session
FLOW_VIEW_DIR = $(FLOW_BUILD)/$(FLOW_VIEW_LEVEL)/views
FLOW_VIEW_SDC = $(FLOW_VIEW_DIR)/$(FLOW_VIEW_LEVEL).sdc
FLOW_VIEW_LEFS = $($(FLOW_VIEW_LEVEL)_TECH_LEF) $($(FLOW_VIEW_LEVEL)_SC_LEF) $($(FLOW_VIEW_LEVEL)_ADDITIONAL_LEFS)
# Views of a routed layout are timed with its clock tree and extracted wires
FLOW_VIEW_SCRIPT = $(if $(FLOW_VIEW_SPEF),write_routed_views.tcl,write_views.tcl)
FLOW_VIEW_PNR ?= $(PNR_EXE)
FLOW_VIEW_RUN = ODB=$(FLOW_VIEW_ODB) SDC=$(FLOW_VIEW_SDC) LEFS='$(FLOW_VIEW_LEFS)' SPEF=$(FLOW_VIEW_SPEF) \
  PLATFORM_DIR=$($(FLOW_VIEW_LEVEL)_PLATFORM_DIR) $(FLOW_VIEW_PNR) -exit $(FLOW_ROOT)/flow/common/$(FLOW_VIEW_SCRIPT)

# The views leave out the driving cells, which write_timing_model would count
# into every arc of the clock port.
$(FLOW_VIEW_SDC): $($(FLOW_VIEW_LEVEL)_SDC_FILE)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# The macros' and partitions' views of a level come after its cells, with
# the partition view of the same corner
FLOW_VIEW_MACRO_LIBS = $(filter-out $($(FLOW_VIEW_LEVEL)_WC_NLDM_LIB_FILES),$($(FLOW_VIEW_LEVEL)_LIB_FILES))

.PHONY: flow-view-lef flow-view-slow flow-view-fast flow-view-typical
flow-view-lef: $(FLOW_VIEW_SDC)
	LEF=$(FLOW_VIEW_DIR)/$(FLOW_VIEW_LEVEL).lef LIBS='$($(FLOW_VIEW_LEVEL)_WC_NLDM_LIB_FILES) $(FLOW_VIEW_MACRO_LIBS)' $(FLOW_VIEW_RUN)
flow-view-slow: $(FLOW_VIEW_SDC)
	LIB=$(FLOW_VIEW_DIR)/$(FLOW_VIEW_LEVEL)_slow.lib LIBS='$($(FLOW_VIEW_LEVEL)_WC_NLDM_LIB_FILES) $(FLOW_VIEW_MACRO_LIBS)' $(FLOW_VIEW_RUN)
flow-view-fast: $(FLOW_VIEW_SDC)
	LIB=$(FLOW_VIEW_DIR)/$(FLOW_VIEW_LEVEL)_fast.lib LIBS='$($(FLOW_VIEW_LEVEL)_BC_NLDM_LIB_FILES) $(patsubst %_slow.lib,%_fast.lib,$(FLOW_VIEW_MACRO_LIBS))' $(FLOW_VIEW_RUN)
flow-view-typical: $(FLOW_VIEW_SDC)
	LIB=$(FLOW_VIEW_DIR)/$(FLOW_VIEW_LEVEL)_typical.lib LIBS='$($(FLOW_VIEW_LEVEL)_TC_NLDM_LIB_FILES) $(patsubst %_slow.lib,%_typical.lib,$(FLOW_VIEW_MACRO_LIBS))' $(FLOW_VIEW_RUN)

# Continuous integration: the partition through global placement, its
# design checks, the floorplan check and equivalence with the RTL
.PHONY: ci-flow
ci-flow:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) xbar_port-gpl
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) xbar_port-design-checks
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) xbar_port-floorplan-check
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) xbar_port-equivalence

# Global route of the placed layout ahead of the clock tree, with its
# congestion report and map. A level takes part with a global_route.tcl and
# a congestion_map.py of its own.
define FLOW_TRIAL_ROUTE
.PHONY: $(1)-groute
$(1)-groute: $(1)-place
	$$($(1)_ORFS) RUN_SCRIPT=$(FLOW_ROOT)/flow/$(1)/global_route.tcl RUN_LOG_NAME_STEM=5_0_groute run
	mkdir -p $$($(1)_WORK)/reports
	$(PYTHON) $(FLOW_ROOT)/flow/$(1)/congestion_map.py --report $$($(1)_REPORTS)/5_0_groute_congestion.rpt \
	  --def $$($(1)_RESULTS)/5_0_groute.def --lef $$($(1)_ADDITIONAL_LEFS) \
	  --image $$($(1)_WORK)/reports/$(1)_groute_congestion.png
endef

$(foreach level,$(FLOW_LEVELS),$(if $(wildcard $(FLOW_ROOT)/flow/$(level)/global_route.tcl),$(eval $(call FLOW_TRIAL_ROUTE,$(level)))))

# A level synthesizes again when a view of a level below it changes, since
# its netlist and every later stage rest on that view.
$(foreach level,$(FLOW_LEVELS),$(eval $$($(level)_WORK)/synth/netlist.v: $$(filter $(FLOW_BUILD)/%,$$($(level)_ADDITIONAL_LEFS) $$($(level)_LIB_FILES))))

# A level also runs again from synthesis when one of its flow scripts or
# hooks changes, since the flow remakes a stage only for a newer input of
# its own. The trial global route's scripts are left out.
$(foreach level,$(FLOW_LEVELS),$(eval $$($(level)_WORK)/synth/netlist.v: $$(filter-out %/global_route.tcl %/congestion_map.py,$$(wildcard $(FLOW_ROOT)/flow/$(level)/* $(FLOW_ROOT)/flow/common/*))))
