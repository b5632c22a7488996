# Rodrigues-IFR (ifr_engine)

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN := ifr_engine
BUILD ?= build/$(DESIGN)
REPORTS := $(BUILD)/reports
RUN := $(shell date +%Y%m%d-%H%M%S)
LOGS := $(BUILD)/logs/$(RUN)
MODES := high low shift

# The RTL file list is kept in design.json, which sign-off reads as well.
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# ---------------------------------------------------------------------------
# Physical flow
# ---------------------------------------------------------------------------

export FLOW_SETUP := flow/$(DESIGN)/setup.tcl
export BUILD_DIR := $(BUILD)
export SYNTH_NETLIST := $(BUILD)/synth.v
export RTL_FILES
OPENROAD := openroad -no_init -no_splash -threads 4 -exit

.PHONY: synth floorplan place check-floorplan check-floorplan-negative FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/placed.odb $(REPORTS)/timing.summary $(BUILD)/placed.png
	@cat $(REPORTS)/timing.summary

# A stage's stamp holds the hashes of its inputs and is rewritten only when
# they change, so a stage is redone after an edit and never after a touch.
define stamp
@mkdir -p $(BUILD)
@sha256sum $(2) > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# $(call run,STEP,COMMAND): the command with its log, and the log's tail on a failure
define run
@mkdir -p $(LOGS) $(REPORTS) && ln -sfn $(RUN) $(BUILD)/logs/latest
@echo "$(1): log in $(LOGS)/$(1).log"
@$(2) > $(LOGS)/$(1).log 2>&1 || (tail -n 30 $(LOGS)/$(1).log; exit 1)
endef

SYNTH_INPUTS := design.json $(RTL_FILES) flow/lib/synth.tcl $(FLOW_SETUP)
FLOORPLAN_INPUTS := $(BUILD)/synth.v flow/$(DESIGN)/floorplan.tcl flow/lib/common.tcl $(FLOW_SETUP) \
  constraints/high.sdc
PLACE_INPUTS := $(BUILD)/floorplan.odb flow/lib/place.tcl flow/lib/common.tcl $(FLOW_SETUP) \
  $(wildcard flow/$(DESIGN)/capture.tcl) constraints/high.sdc
TIMING_INPUTS := $(BUILD)/placed.odb flow/lib/timing.tcl flow/lib/common.tcl $(FLOW_SETUP) \
  $(MODES:%=constraints/%.sdc)
IMAGE_INPUTS := $(BUILD)/placed.odb flow/lib/image.tcl $(FLOW_SETUP)

$(BUILD)/synth.stamp: FORCE
	$(call stamp,$@,$(SYNTH_INPUTS))

$(BUILD)/floorplan.stamp: $(BUILD)/synth.v FORCE
	$(call stamp,$@,$(FLOORPLAN_INPUTS))

$(BUILD)/place.stamp: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$@,$(PLACE_INPUTS))

$(BUILD)/timing.stamp: $(BUILD)/placed.odb FORCE
	$(call stamp,$@,$(TIMING_INPUTS))

$(BUILD)/image.stamp: $(BUILD)/placed.odb FORCE
	$(call stamp,$@,$(IMAGE_INPUTS))

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	$(call run,synth,yosys -c flow/lib/synth.tcl)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	$(call run,floorplan,$(OPENROAD) flow/$(DESIGN)/floorplan.tcl)

$(BUILD)/placed.odb: $(BUILD)/place.stamp
	$(call run,place,$(OPENROAD) flow/lib/place.tcl)

$(REPORTS)/timing.summary: $(BUILD)/timing.stamp
	@mkdir -p $(LOGS) $(REPORTS) && ln -sfn $(RUN) $(BUILD)/logs/latest
	@for mode in $(MODES); do \
	  echo "timing_$$mode: log in $(LOGS)/timing_$$mode.log"; \
	  MODE=$$mode $(OPENROAD) flow/lib/timing.tcl > $(LOGS)/timing_$$mode.log 2>&1 \
	    || (tail -n 30 $(LOGS)/timing_$$mode.log; exit 1); \
	done
	@cat $(MODES:%=$(REPORTS)/timing_%.summary) > $@

$(BUILD)/placed.png: $(BUILD)/image.stamp
	$(call run,image,env QT_QPA_PLATFORM=offscreen STAGE=placed $(OPENROAD) flow/lib/image.tcl)

check-floorplan: $(BUILD)/placed.odb $(BUILD)/scan.odb
	@mkdir -p $(LOGS)
	PLACED_ODB=$(BUILD)/placed.odb FLOORPLAN_ODB=$(BUILD)/floorplan.odb SCAN_ODB=$(BUILD)/scan.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# The check must fail on a copy of the placed database with one R2P macro
# turned back to R0, on a copy of the stitched one with a chain cut, and on
# one with the scan_mode gate of a chain taken out.
check-floorplan-negative: $(BUILD)/placed.odb $(BUILD)/scan.odb
	@mkdir -p $(LOGS) $(BUILD)/negative
	echo 'source flow/lib/common.tcl; source $(FLOW_SETUP); read_db $(BUILD)/placed.odb; \
	  set macro [[ord::get_db_block] findInst [lindex [instances_of $$r2p_master] 0]]; \
	  set x [[$$macro getBBox] xMin]; set y [[$$macro getBBox] yMin]; \
	  $$macro setPlacementStatus PLACED; $$macro setOrient R0; $$macro setLocation $$x $$y; \
	  $$macro setPlacementStatus LOCKED; \
	  write_db $(BUILD)/negative/turned.odb' | openroad -no_init -no_splash > $(LOGS)/negative.log 2>&1
	if PLACED_ODB=$(BUILD)/negative/turned.odb FLOORPLAN_ODB=$(BUILD)/floorplan.odb SCAN_ODB=$(BUILD)/scan.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl >> $(LOGS)/negative.log 2>&1; then \
	  echo "check_floorplan passed a turned macro"; exit 1; fi
	@grep "FLOORPLAN MISS: .*the plan has" $(LOGS)/negative.log | sed 's/^/floorplan_negative: the damaged copy shows: /'
	echo 'read_db $(BUILD)/scan.odb; set block [ord::get_db_block]; \
	  set port [$$block findBTerm "scan_out\[3\]"]; \
	  foreach iterm [[$$port getNet] getITerms] {if {[$$iterm isOutputSignal]} {set buffer [$$iterm getInst]}}; \
	  set last $$buffer; \
	  while {[$$last findITerm SCD] eq "NULL"} { \
	    foreach iterm [[[$$last findITerm A] getNet] getITerms] {if {[$$iterm isOutputSignal]} {set last [$$iterm getInst]}}}; \
	  set scd [$$last findITerm SCD]; $$scd disconnect; $$scd connect [[$$last findITerm D] getNet]; \
	  write_db $(BUILD)/negative/cut_chain.odb' | openroad -no_init -no_splash > $(LOGS)/negative_chain.log 2>&1
	if PLACED_ODB=$(BUILD)/placed.odb FLOORPLAN_ODB=$(BUILD)/floorplan.odb SCAN_ODB=$(BUILD)/negative/cut_chain.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl >> $(LOGS)/negative_chain.log 2>&1; then \
	  echo "check_floorplan passed a cut scan chain"; exit 1; fi
	@grep "FLOORPLAN MISS: chain 3" $(LOGS)/negative_chain.log | sed 's/^/floorplan_negative: the damaged copy shows: /'
	rm -f $(BUILD)/negative/ungated.odb
	echo 'read_db $(BUILD)/scan.odb; set block [ord::get_db_block]; \
	  set net [[$$block findBTerm "scan_out\[5\]"] getNet]; \
	  while 1 { \
	    foreach iterm [$$net getITerms] {if {[$$iterm isOutputSignal]} {set gate [$$iterm getInst]}}; \
	    if {[$$gate findITerm B] ne "NULL"} break; \
	    set net [[$$gate findITerm A] getNet]}; \
	  set chain [[$$gate findITerm A] getNet]; set gated [[$$gate findITerm X] getNet]; \
	  foreach iterm [$$gated getITerms] {if {[$$iterm isInputSignal]} {$$iterm disconnect; $$iterm connect $$chain}}; \
	  odb::dbInst_destroy $$gate; odb::dbNet_destroy $$gated; \
	  write_db $(BUILD)/negative/ungated.odb' | openroad -no_init -no_splash > $(LOGS)/negative_gate.log 2>&1
	if PLACED_ODB=$(BUILD)/placed.odb FLOORPLAN_ODB=$(BUILD)/floorplan.odb SCAN_ODB=$(BUILD)/negative/ungated.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl >> $(LOGS)/negative_gate.log 2>&1; then \
	  echo "check_floorplan passed a scan_out without its gate"; exit 1; fi
	@grep "FLOORPLAN MISS: chain 5 reaches scan_out.5. with no gate" $(LOGS)/negative_gate.log | sed 's/^/floorplan_negative: the damaged copy shows: /'
	@echo "CHECK PASS floorplan_negative"

# ---------------------------------------------------------------------------
# Sign-off and CI
# ---------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/$(DESIGN).toml
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: bench early ci

# Sign-off of the design description and the bench on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j 8 --out build/signoff/ci

# Constraints and taps on the placed database, every mode and corner
early: $(BUILD)/placed.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/placed.odb -j 8

CI_TARGETS := bench check-rate-switch check-rate-switch-negative check-four-state check-four-state-negative \
  check-read-zero check-read-zero-negative \
  place early check-floorplan check-floorplan-negative spares check-spares-stage

ci:
	@for target in $(CI_TARGETS); do $(MAKE) --no-print-directory $$target || exit 1; done
	@echo "ci: $(words $(CI_TARGETS)) passed, 0 failed"

# Every result from a clean checkout to GDS and the hand-off views, then the
# full sign-off run, which records its figures in runs/signoff.csv, beside
# the project's own checks. Each failure is listed at the end rather than
# stopping the rest.
SIGNOFF_CHECKS := check-floorplan check-floorplan-negative check-clock check-clock-negative \
  check-scan check-scan-negative check-rate-switch check-rate-switch-negative \
  check-rate-switch-netlist check-rate-switch-netlist-negative \
  check-rate-switch-netlist-fast check-rate-switch-netlist-fast-negative \
  check-four-state check-four-state-negative check-four-state-netlist check-four-state-netlist-negative \
  check-four-state-netlist-fast check-four-state-netlist-fast-negative \
  check-decide-assertion check-decide-assertion-negative check-read-zero check-read-zero-negative \
  check-views check-views-negative check-spares check-spares-negative \
  check-scan-capture check-scan-capture-negative check-netsim-copy-negative

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory gds views
	@mkdir -p $(LOGS); failed=""; \
	echo "signoff run: log in $(LOGS)/signoff.log"; \
	signoff run $(SIGNOFF_CONFIG) --record -j 8 > $(LOGS)/signoff.log 2>&1 & run=$$!; \
	for target in $(SIGNOFF_CHECKS); do $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; done; \
	wait $$run || failed="$$failed signoff"; \
	tail -n 60 $(LOGS)/signoff.log; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: sign-off run and $(words $(SIGNOFF_CHECKS)) own checks passed"

# Later stages and the project's own checks
-include mk/clock.mk
-include mk/checks.mk
-include mk/finish.mk
-include mk/views.mk
-include mk/scan.mk
-include mk/netsim.mk
-include mk/assertions.mk
-include mk/read_zero.mk
-include mk/power.mk
-include mk/spares.mk
