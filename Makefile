# Cobblestone-XBAR build

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
FLOW_LEVELS = xbar_port xbar_top
include flow/flow.mk
include scripts/flat.mk
include scripts/checks.mk
include scripts/handoff.mk

SIGNOFF ?= signoff
BUILD := build

.PHONY: help
help:
	@echo "make test      what CI runs: lock, design, bench, mutants and coverage, the partition through global placement, equivalence, early sign-off"
	@echo "make model     the protocol models (outside CI)"
	@echo "make place     both levels through placement"
	@echo "make signoff   every level from a clean checkout, then the sign-off command and the own checks"

# Protocol models
.PHONY: model
model:
	$(MAKE) -C model

# Bench and mutants on the RTL
.PHONY: function-top function-port
function-top:
	$(SIGNOFF) run signoff/xbar_top.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/function-top
function-port:
	$(SIGNOFF) run signoff/xbar_port.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/function-port

# Early sign-off of each level's constraints
.PHONY: early-port early-top
early-port:
	$(SIGNOFF) run signoff/xbar_port.toml --early $(xbar_port_WORK)/3_3_place_gp.def
early-top: xbar_top-synth
	$(SIGNOFF) run signoff/xbar_top.toml --early $(xbar_top_WORK)/synth/netlist.v

# Continuous integration
# After the partition's global placement, its checks, its equivalence with
# the RTL and the early sign-off of both levels run side by side; the top's
# synthesis reads the views of the placed partition. An equivalence that is
# not proved fails the run unless signoff/pending lists it as open, as the
# sign-off command does with its own checks.
.PHONY: test ci-levels ci-port-checks ci-equivalence ci-early
ci-levels:
	$(MAKE) xbar_port-gpl
	$(MAKE) $(xbar_port_WORK)/3_3_place_gp.def
	$(MAKE) -j3 --output-sync=target ci-port-checks ci-equivalence ci-early

ci-port-checks:
	$(MAKE) xbar_port-design-checks
	$(MAKE) xbar_port-floorplan-check

ci-equivalence:
	@if $(MAKE) xbar_port-equivalence; then \
	  echo "ci: equivalence of xbar_port proved"; \
	elif grep -q '^equivalence_xbar_port ' signoff/pending; then \
	  echo "ci: equivalence of xbar_port NOT proved; open in signoff/pending:"; \
	  grep '^equivalence_xbar_port ' signoff/pending; \
	else \
	  echo "ci: equivalence of xbar_port NOT proved"; exit 1; \
	fi

ci-early:
	$(MAKE) xbar_port-place
	$(MAKE) xbar_port-views
	$(MAKE) -j2 --output-sync=target early-port early-top

test:
	$(MAKE) -j3 --output-sync=target function-top function-port ci-levels

# Scan shift of the port partition's final netlist
.PHONY: scan-shift-port
scan-shift-port: $(xbar_port_WORK)/views/xbar_port.v
	scripts/scan_shift.sh $< $(BUILD)/scan/xbar_port

# Sign-off of every level from a clean checkout, partition first. The top's
# clock tree reads the partition's clock report, so that report comes before
# the top's layout; its own verdict counts with the checks. Every check runs,
# and the target fails at the end if any of them failed.
SIGNOFF_CHECKS = scan-shift-port signoff-run-port \
  flat-timing flat-clock-report scan-shift-top target-checks wells-top four-state signoff-run-top

.PHONY: signoff signoff-run-port signoff-run-top
signoff:
	$(MAKE) xbar_port-final
	status=0; \
	$(MAKE) xbar_port-clock-report || { echo "signoff: xbar_port-clock-report FAILED"; status=1; }; \
	test -s $(xbar_port_WORK)/reports/clock_6_final_slow.txt || exit 1; \
	$(MAKE) xbar_top-final || exit 1; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) $$check || { echo "signoff: $$check FAILED"; status=1; }; \
	done; \
	exit $$status

# A release run renews the recorded figures in runs/signoff.csv with
# SIGNOFF_RUN_FLAGS=--record, and the file is then committed.
signoff-run-port:
	$(SIGNOFF) run signoff/xbar_port.toml $(SIGNOFF_RUN_FLAGS)

signoff-run-top:
	$(SIGNOFF) run signoff/xbar_top.toml $(SIGNOFF_RUN_FLAGS)

# Placement of both levels
.PHONY: place
place: xbar_port-place xbar_port-views xbar_top-gpl

# Layout picture of the top for the README, from the final layout unless
# PICTURE_STAGE names another stage (3_place). PICTURE_DEF may name the DEF of
# another build.
PICTURE_STAGE ?= 6_final
PICTURE_DEF ?= $(xbar_top_WORK)/$(PICTURE_STAGE).def
.PHONY: readme-picture
readme-picture: $(PICTURE_DEF)
	mkdir -p $(BUILD)/pictures
	$(KLAYOUT_PYTHON) scripts/layout_picture.py --def $< \
	  --lef $(xbar_top_TECH_LEF) $(xbar_top_SC_LEF) $(xbar_top_ADDITIONAL_LEFS) \
	  --partition xbar_port --sram fakeregfile_128x64 --out $(BUILD)/pictures/xbar_top_placed.png
