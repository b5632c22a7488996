# Scan stitching, spare cells, clock tree and global route, after placement

.PHONY: scan spares cts grt check-clock check-clock-negative spare-clock

CORNERS := slow fast
MODE_CORNERS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(mode)_$(corner)))

scan: $(BUILD)/scan.odb
spares: $(BUILD)/spares.odb
cts: $(BUILD)/cts.odb $(REPORTS)/cts_timing.summary
	@cat $(REPORTS)/cts_timing.summary
grt: $(BUILD)/grt.odb $(REPORTS)/grt_timing.summary
	@cat $(REPORTS)/grt_overflow.txt $(REPORTS)/grt_timing.summary

SCAN_INPUTS := $(BUILD)/placed.odb flow/lib/scan.tcl flow/lib/common.tcl $(FLOW_SETUP) \
  $(wildcard flow/$(DESIGN)/scan_enable.tcl)
SPARES_INPUTS := $(BUILD)/scan.odb flow/lib/spares.tcl flow/lib/common.tcl $(FLOW_SETUP)
CTS_INPUTS := $(BUILD)/spares.odb flow/$(DESIGN)/clock.tcl flow/lib/common.tcl $(FLOW_SETUP) \
  $(MODES:%=constraints/%.sdc)
GRT_INPUTS := $(BUILD)/cts.odb flow/lib/route.tcl flow/lib/common.tcl $(FLOW_SETUP) \
  $(MODES:%=constraints/%.sdc)
REPORT_INPUTS := flow/lib/report.tcl flow/lib/common.tcl $(FLOW_SETUP) $(MODES:%=constraints/%.sdc)

$(BUILD)/scan.stamp: $(BUILD)/placed.odb FORCE
	$(call stamp,$@,$(SCAN_INPUTS))

$(BUILD)/spares.stamp: $(BUILD)/scan.odb FORCE
	$(call stamp,$@,$(SPARES_INPUTS))

$(BUILD)/cts.stamp: $(BUILD)/spares.odb FORCE
	$(call stamp,$@,$(CTS_INPUTS))

$(BUILD)/grt.stamp: $(BUILD)/cts.odb FORCE
	$(call stamp,$@,$(GRT_INPUTS))

$(BUILD)/cts_timing.stamp: $(BUILD)/cts.odb FORCE
	$(call stamp,$@,$(BUILD)/cts.odb $(REPORT_INPUTS))

$(BUILD)/grt_timing.stamp: $(BUILD)/grt.odb FORCE
	$(call stamp,$@,$(BUILD)/grt.odb $(REPORT_INPUTS))

$(BUILD)/scan.odb: $(BUILD)/scan.stamp
	$(call run,scan,$(OPENROAD) flow/lib/scan.tcl)

$(BUILD)/spares.odb: $(BUILD)/spares.stamp
	$(call run,spares,$(OPENROAD) flow/lib/spares.tcl)

$(BUILD)/cts.odb: $(BUILD)/cts.stamp
	$(call run,cts,$(OPENROAD) flow/$(DESIGN)/clock.tcl)

$(BUILD)/grt.odb: $(BUILD)/grt.stamp
	$(call run,grt,$(OPENROAD) flow/lib/route.tcl)
	@sed -n '/Final congestion report/,/^Total/p' $(LOGS)/grt.log > $(REPORTS)/grt_overflow.txt

# One session for each mode and corner, since a session with both corners
# mixes their latencies on the generated clock.
$(REPORTS)/%_timing.summary: $(BUILD)/%_timing.stamp
	@mkdir -p $(LOGS) $(REPORTS) && ln -sfn $(RUN) $(BUILD)/logs/latest
	@for pair in $(MODE_CORNERS); do \
	  echo "$*_timing_$$pair: log in $(LOGS)/$*_timing_$$pair.log"; \
	  STAGE=$* MODE=$${pair%_*} CORNER=$${pair#*_} $(OPENROAD) flow/lib/report.tcl \
	    > $(LOGS)/$*_timing_$$pair.log 2>&1 || (tail -n 30 $(LOGS)/$*_timing_$$pair.log; exit 1); \
	done
	@cat $(MODE_CORNERS:%=$(REPORTS)/$*_timing_%.summary) > $@

# The tree is measured on the routed database with its extracted wires.
CLOCK_SPEF := $(BUILD)/views/ifr_engine_slow.spef

check-clock: $(BUILD)/final.odb $(CLOCK_SPEF)
	@mkdir -p $(LOGS)
	CLOCK_ODB=$(BUILD)/final.odb CLOCK_SPEF=$(CLOCK_SPEF) $(OPENROAD) scripts/check_clock.tcl 2>&1 \
	  | tee $(LOGS)/check_clock.log

# The check must fail on a copy of the tree with six delay cells ahead of one
# SRAM's clock pin.
check-clock-negative: $(BUILD)/final.odb $(CLOCK_SPEF)
	@mkdir -p $(LOGS) $(BUILD)/negative
	rm -f $(BUILD)/negative/late_sram_clock.odb
	echo 'source flow/lib/common.tcl; source $(FLOW_SETUP); read_db $(BUILD)/final.odb; read_timing_libraries; \
	  set pin [lindex [instances_of $$r2p_master] 0]/A_CLK; \
	  for {set i 0} {$$i < 6} {incr i} {insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $$pin] \
	    -buffer_name late_sram_clock_$$i -net_name late_sram_clock_$$i}; \
	  write_db $(BUILD)/negative/late_sram_clock.odb' | openroad -no_init -no_splash -threads 4 > $(LOGS)/check_clock_negative.log 2>&1
	test -f $(BUILD)/negative/late_sram_clock.odb
	if CLOCK_ODB=$(BUILD)/negative/late_sram_clock.odb CLOCK_SPEF=$(CLOCK_SPEF) $(OPENROAD) scripts/check_clock.tcl \
	  >> $(LOGS)/check_clock_negative.log 2>&1; then echo "check_clock passed a late SRAM clock"; exit 1; fi
	@grep "CLOCK MISS .*A_CLK" $(LOGS)/check_clock_negative.log | sed 's/^/clock_negative: the damaged copy shows: /'
	@echo "CHECK PASS clock_negative"

# What clocking each spare flop from its nearest free leaf would cost, for the
# clocking notes. A measurement, so it has no negative run.
spare-clock: $(BUILD)/final.odb $(CLOCK_SPEF)
	@mkdir -p $(REPORTS)
	CLOCK_ODB=$(BUILD)/final.odb CLOCK_SPEF=$(CLOCK_SPEF) $(OPENROAD) scripts/spare_clock.tcl 2>&1 \
	  | tee $(REPORTS)/spare_clock.txt
