# Power of the routed block by mode, corner and load, by sign-off's own power
# check, with the breakdown by class and unit from its instance table

.PHONY: power power-breakdown-negative

POWER_OUT ?= $(BUILD)/power
POWER_ODB ?= $(BUILD)/final.odb
POWER_OPENROAD := openroad -no_init -no_splash -threads 4

# Frames of the loaded run, from the reference model
$(POWER_OUT)/frames/egress.hex: rtl/ifr_pkg.sv model/ifr_model.sv tb/ifr_frames.sv tests/power/power_frames.sv
	@mkdir -p $(@D)
	@verilator --binary -j 4 -Wno-WIDTHEXPAND --top-module power_frames -Mdir $(@D)/obj $^ > $(@D)/build.log 2>&1 \
	  || { tail -n 20 $(@D)/build.log; echo "POWER MISS: frames not built"; exit 1; }
	$(@D)/obj/Vpower_frames +out=$(@D)

# Cell list for the breakdown
$(POWER_OUT)/cells.tsv: $(POWER_ODB) scripts/power_cells.tcl
	@mkdir -p $(@D)
	POWER_ODB=$(POWER_ODB) POWER_CELLS=$@.new $(POWER_OPENROAD) -exit scripts/power_cells.tcl > $(@D)/cells.log 2>&1 \
	  || { tail -n 20 $(@D)/cells.log; exit 1; }
	@tail -n 1 $(@D)/cells.log
	mv $@.new $@

# Sign-off's own power check for every mode, corner and load. The bench's
# runs (workload, and the mixed traffic of LOW) use the main configuration
# with its power variables set. The idle and paced runs use the power bench,
# in a design description that differs from design.json only in its bench,
# and are counted over the window that the bench prints.
POWER_RUNS := high_typ_workload high_slow_workload low_typ_low low_slow_low high_typ_idle high_slow_idle \
  low_typ_idle low_slow_idle low_typ_load low_slow_load
POWER_CORNER_typ := typ_1p20V_25C
POWER_CORNER_slow := slow_1p08V_125C
POWER_CONFIG_workload := signoff/ifr_engine.toml
POWER_CONFIG_low := signoff/ifr_engine.toml
POWER_CONFIG_idle := signoff/ifr_engine_power_window.toml
POWER_CONFIG_load := signoff/ifr_engine_power_window.toml
POWER_WORKLOAD_workload = test=workload
POWER_WORKLOAD_low = test=low
POWER_WORKLOAD_idle = +test=idle +rate=$(1)
POWER_WORKLOAD_load = +test=load +rate=$(1) +frames=$(POWER_OUT)/frames
power_word = $(word $(2),$(subst _, ,$(1)))
.SECONDARY: $(POWER_RUNS:%=$(POWER_OUT)/%/report.json)

$(POWER_OUT)/design.json: design.json mk/power.mk
	@mkdir -p $(@D)
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  design["bench"] = {"top": "power_tb", "files": ["tests/power/power_tb.sv"], "inc": [], "data": [], \
	    "seconds": 40, "plusargs": ["+test=idle +rate=high", "+test=idle +rate=low", "+test=load +rate=low"]}; \
	  json.dump(design, open(sys.argv[1], "w"), indent=2)' $@

$(POWER_OUT)/%/report.json: $(POWER_OUT)/design.json $(POWER_OUT)/frames/egress.hex $(POWER_ODB)
	@mkdir -p $(POWER_OUT)
	@echo "power $*: log in $(POWER_OUT)/$*.log"
	@/usr/bin/time -f "power $*: %e s" signoff run $(POWER_CONFIG_$(call power_word,$*,3)) --only power -j 4 \
	  -D power_mode=$(call power_word,$*,1) -D power_corner=$(POWER_CORNER_$(call power_word,$*,2)) \
	  -D power_workload="$(call POWER_WORKLOAD_$(call power_word,$*,3),$(call power_word,$*,1))" \
	  $(if $(filter idle load,$(call power_word,$*,3)),-D design=$(POWER_OUT)/design.json) \
	  --out $(POWER_OUT)/$* > $(POWER_OUT)/$*.log 2>&1 || { tail -n 30 $(POWER_OUT)/$*.log; exit 1; }

$(POWER_OUT)/%/breakdown.txt: $(POWER_OUT)/%/report.json $(POWER_OUT)/cells.tsv scripts/power_breakdown.py
	python3 scripts/power_breakdown.py --instances $(POWER_OUT)/$*/power/instances.tsv --cells $(POWER_OUT)/cells.tsv \
	  --title "$*" > $@.new
	mv $@.new $@

power: $(POWER_RUNS:%=$(POWER_OUT)/%/breakdown.txt)
	@for run in $(POWER_RUNS); do python3 -c 'import json, sys; figures = json.load(open(sys.argv[2]))["figures"]; \
	  print("%-20s" % sys.argv[1], " ".join("%s %.3f" % (key, figures[key + "_power_mw"]) \
	  for key in ("clock", "sequential", "combinational", "macro", "leakage")), "total %.3f mW" % figures["power_mw"])' \
	  $$run $(POWER_OUT)/$$run/report.json; done

# The breakdown must fail on a power table with a line cut short.
power-breakdown-negative: $(POWER_OUT)/high_typ_idle/report.json $(POWER_OUT)/cells.tsv
	@mkdir -p $(POWER_OUT)/negative
	awk 'NR == 100 {sub(/\t[^\t]*$$/, "")} {print}' $(POWER_OUT)/high_typ_idle/power/instances.tsv \
	  > $(POWER_OUT)/negative/short_line.tsv
	if python3 scripts/power_breakdown.py --instances $(POWER_OUT)/negative/short_line.tsv --cells $(POWER_OUT)/cells.tsv \
	  > $(POWER_OUT)/negative/short_line.log 2>&1; then echo "power_breakdown passed a line cut short"; exit 1; fi
	grep "POWER MISS: .*short_line.tsv line 100: cannot read" $(POWER_OUT)/negative/short_line.log

# Feed points of the supplies for sign-off's IR drop check: the crossings of
# the chip's TopMetal2 straps, as the integration notes assume them, with the
# block's TopMetal1 straps. The straps are drawn at the floorplan.
FEED_PITCH := 200
FEED_OFFSET := 100

.PHONY: feed-points
feed-points: $(BUILD)/floorplan.odb scripts/feed_points.tcl
	FEED_ODB=$(BUILD)/floorplan.odb FEED_OUT=signoff/ifr_engine.feeds.toml FEED_PITCH=$(FEED_PITCH) \
	  FEED_OFFSET=$(FEED_OFFSET) $(POWER_OPENROAD) -exit scripts/feed_points.tcl
