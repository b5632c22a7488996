# Hand-off views of the routed block, and their read-back

.PHONY: views check-views check-views-negative

VIEWS := $(BUILD)/views
VIEW_MODES := high low
VIEW_CORNERS := slow fast
SDC_PROCS := /opt/signoff/sdc.tcl

VIEW_SPEFS := $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.spef)
VIEW_ARRIVALS := $(foreach mode,$(MODES),$(VIEW_CORNERS:%=$(REPORTS)/arrival_$(mode)_%.txt))
VIEW_FILES := $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_pwr.v $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).pins \
  $(MODES:%=$(VIEWS)/$(DESIGN)_%.sdc) $(VIEW_SPEFS) $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.sdf) \
  $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_$(mode)_%.lib))

views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

# The layout views are redone when the database or the script changes, the
# timing views also when a constraint or the port budget procedures do.
LAYOUT_VIEW_INPUTS := $(BUILD)/final.odb flow/lib/views.tcl flow/lib/extract.tcl flow/lib/common.tcl $(FLOW_SETUP)
TIMING_VIEW_INPUTS := $(LAYOUT_VIEW_INPUTS) $(MODES:%=constraints/%.sdc) $(SDC_PROCS)

$(BUILD)/layout_views.stamp: $(BUILD)/final.odb FORCE
	$(call stamp,$@,$(LAYOUT_VIEW_INPUTS))

$(BUILD)/timing_views.stamp: $(BUILD)/final.odb FORCE
	$(call stamp,$@,$(TIMING_VIEW_INPUTS))

$(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_pwr.v &: $(BUILD)/layout_views.stamp
	@mkdir -p $(VIEWS)
	$(call run,views_netlist,VIEW=netlist $(OPENROAD) flow/lib/views.tcl)

$(VIEWS)/$(DESIGN).lef: $(BUILD)/layout_views.stamp
	@mkdir -p $(VIEWS)
	$(call run,views_lef,VIEW=lef $(OPENROAD) flow/lib/views.tcl)

$(VIEWS)/$(DESIGN).pins: $(BUILD)/layout_views.stamp
	@mkdir -p $(VIEWS)
	$(call run,views_pins,VIEW=pins $(OPENROAD) flow/lib/views.tcl)

$(VIEWS)/$(DESIGN)_%.spef: $(BUILD)/layout_views.stamp
	@mkdir -p $(VIEWS)
	$(call run,views_spef_$*,VIEW=spef CORNER=$* $(OPENROAD) flow/lib/views.tcl)

# Clock arrival at every register, one mode and corner a session, from
# which each mode's SDC takes its reference pin
.SECONDARY: $(VIEW_ARRIVALS)

$(REPORTS)/arrival_%.txt: $(VIEW_SPEFS) $(BUILD)/timing_views.stamp
	$(call run,views_arrival_$*,VIEW=arrival MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  $(OPENROAD) flow/lib/views.tcl)

# The chip team has no copy of the port budget procedures, so each mode's
# file names the register they pick as a plain reference pin.
$(VIEWS)/$(DESIGN)_%.sdc: $(foreach corner,$(VIEW_CORNERS),$(REPORTS)/arrival_%_$(corner).txt)
	@mkdir -p $(VIEWS)
	$(call run,views_sdc_$*,VIEW=sdc MODE=$* CORNERS="$(VIEW_CORNERS)" $(OPENROAD) flow/lib/views.tcl)

$(VIEWS)/$(DESIGN)_%.sdf: $(VIEWS)/$(DESIGN)_%.spef $(VIEWS)/$(DESIGN)_$(word 1,$(MODES)).sdc $(BUILD)/timing_views.stamp
	$(call run,views_sdf_$*,VIEW=sdf CORNER=$* $(OPENROAD) flow/lib/views.tcl)

# A model for each functional mode and corner, each in a session with that
# corner's libraries alone, since with both loaded the fast model takes the
# slow delays. The arrival report gives the clock ports' transition.
$(VIEWS)/$(DESIGN)_%.lib: $(REPORTS)/arrival_%.txt $(VIEW_SPEFS) $(BUILD)/timing_views.stamp
	$(call run,views_lib_$*,VIEW=liberty MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  $(OPENROAD) flow/lib/views.tcl)

# Read-back
# The LEF and the models are read with the kit's technology, the netlist
# with the kit's and the SRAMs' models, each mode's SDC and each corner's
# SPEF, and the models are timed as one cell in a wrapper against the
# netlist, port by port.
VIEW_CHECKS := $(BUILD)/checks/views

check-views: $(VIEW_FILES)
	@mkdir -p $(LOGS)
	VIEWS_DIR=$(VIEWS) VIEW_CHECKS=$(VIEW_CHECKS) $(OPENROAD) scripts/check_views.tcl 2>&1 | tee $(LOGS)/check_views.log

# The check must fail on a copy of the views in which one delay arc of the
# high, slow model is 10% longer, on one whose LEF has lost a pin, and on one
# whose high SDC gives scan_en 10 ns of input delay, which must show at the
# netlist, at the clock gates' test enables and at the model. Each copy links
# the views it leaves intact.
VIEW_NEGATIVE := $(BUILD)/negative/views

check-views-negative: $(VIEW_FILES)
	@mkdir -p $(LOGS)
	rm -rf $(VIEW_NEGATIVE) && mkdir -p $(VIEW_NEGATIVE)/slow_arc $(VIEW_NEGATIVE)/lost_pin $(VIEW_NEGATIVE)/late_scan_en
	ln -s $(abspath $(VIEW_FILES)) $(VIEW_NEGATIVE)/slow_arc/
	ln -s $(abspath $(VIEW_FILES)) $(VIEW_NEGATIVE)/lost_pin/
	ln -s $(abspath $(VIEW_FILES)) $(VIEW_NEGATIVE)/late_scan_en/
	rm $(VIEW_NEGATIVE)/slow_arc/$(DESIGN)_high_slow.lib $(VIEW_NEGATIVE)/lost_pin/$(DESIGN).lef \
	  $(VIEW_NEGATIVE)/late_scan_en/$(DESIGN)_high.sdc
	awk '/^    pin\("/ { inside = /"out_valid"/ } inside && /cell_rise\(/ { scale = 1 } \
	  scale && /values\(/ { line = $$0; $$0 = ""; while (match(line, /[0-9]+\.[0-9]+/)) { \
	  $$0 = $$0 substr(line, 1, RSTART - 1) sprintf("%.5f", 1.1 * substr(line, RSTART, RLENGTH)); \
	  line = substr(line, RSTART + RLENGTH) } $$0 = $$0 line; scale = 0 } { print }' \
	  $(VIEWS)/$(DESIGN)_high_slow.lib > $(VIEW_NEGATIVE)/slow_arc/$(DESIGN)_high_slow.lib
	! cmp -s $(VIEWS)/$(DESIGN)_high_slow.lib $(VIEW_NEGATIVE)/slow_arc/$(DESIGN)_high_slow.lib
	sed '/^  PIN in_valid$$/,/^  END in_valid$$/d' $(VIEWS)/$(DESIGN).lef > $(VIEW_NEGATIVE)/lost_pin/$(DESIGN).lef
	! cmp -s $(VIEWS)/$(DESIGN).lef $(VIEW_NEGATIVE)/lost_pin/$(DESIGN).lef
	if VIEWS_DIR=$(VIEW_NEGATIVE)/slow_arc VIEW_CHECKS=$(VIEW_NEGATIVE)/slow_arc_checks VIEWS_ONLY=high_slow \
	  $(OPENROAD) scripts/check_views.tcl > $(LOGS)/check_views_negative.log 2>&1; then \
	  echo "check_views passed a model with a slow arc"; exit 1; fi
	@grep "VIEWS MISS model_high_slow: out_valid: setup" $(LOGS)/check_views_negative.log | sed 's/^/views_negative: the damaged copy shows: /'
	if VIEWS_DIR=$(VIEW_NEGATIVE)/lost_pin VIEW_CHECKS=$(VIEW_NEGATIVE)/lost_pin_checks VIEWS_ONLY=layout \
	  $(OPENROAD) scripts/check_views.tcl >> $(LOGS)/check_views_negative.log 2>&1; then \
	  echo "check_views passed a LEF without in_valid"; exit 1; fi
	@grep "VIEWS MISS layout: $(DESIGN).lef has no pin in_valid" $(LOGS)/check_views_negative.log | sed 's/^/views_negative: the damaged copy shows: /'
	sed '/^set_input_delay .* -max [0-9.]* $$stream_inputs$$/{p;s/-max [0-9.]* $$stream_inputs$$/-max 10.0 -add_delay [get_ports scan_en]/}' \
	  $(VIEWS)/$(DESIGN)_high.sdc > $(VIEW_NEGATIVE)/late_scan_en/$(DESIGN)_high.sdc
	grep -q 'add_delay .get_ports scan_en.$$' $(VIEW_NEGATIVE)/late_scan_en/$(DESIGN)_high.sdc
	if VIEWS_DIR=$(VIEW_NEGATIVE)/late_scan_en VIEW_CHECKS=$(VIEW_NEGATIVE)/late_scan_en_checks VIEWS_ONLY=high_slow \
	  $(OPENROAD) scripts/check_views.tcl > $(LOGS)/check_views_negative_scan_en.log 2>&1; then \
	  echo "check_views passed a late scan_en"; exit 1; fi
	@grep "VIEWS MISS routed_high_slow: scan_en: setup slack -" $(LOGS)/check_views_negative_scan_en.log | sed 's/^/views_negative: the damaged copy shows: /'
	@grep "VIEWS MISS routed_high_slow: scan_en at the clock gates: setup slack -" $(LOGS)/check_views_negative_scan_en.log | sed 's/^/views_negative: the damaged copy shows: /'
	@grep "VIEWS MISS model_high_slow: scan_en: setup slack -" $(LOGS)/check_views_negative_scan_en.log | sed 's/^/views_negative: the damaged copy shows: /'
	@echo "CHECK PASS views_negative"
