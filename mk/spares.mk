# Spare cell check, with its negative runs

.PHONY: check-spares check-spares-negative check-spares-stage

CHECK_ODB ?= $(BUILD)/final.odb
SPARES_ODB ?= $(BUILD)/spares.odb

check-spares: $(CHECK_ODB) $(SPARES_ODB)
	@mkdir -p $(LOGS)
	CHECK_ODB=$(CHECK_ODB) SPARES_ODB=$(SPARES_ODB) $(OPENROAD) scripts/check_spares.tcl 2>&1 \
	  | tee $(LOGS)/check_spares.log

# CI judges the spare stage's own database, before any later stage.
check-spares-stage: $(SPARES_ODB)
	$(MAKE) --no-print-directory check-spares check-spares-negative CHECK_ODB=$(SPARES_ODB)

# The check must fail on a copy with the westmost spare group of channel A
# taken out, which leaves the capture flops at the channel's west end out of
# reach, and on a copy with the reset input of one spare flop left open. A
# group nearer the corridor would not do, since the corridor's own groups
# lie within 150 um of its cells. The group is found from the R2P rows, since
# its number depends on how many grid points the macros cover. The spares
# and their tie nets are do-not-touch, which has to be cleared before a cell
# is taken out.
check-spares-negative: $(CHECK_ODB) $(SPARES_ODB)
	@mkdir -p $(LOGS) $(BUILD)/negative
	rm -f $(BUILD)/negative/no_spare_group.odb $(BUILD)/negative/open_spare_input.odb
	echo 'source flow/lib/common.tcl; source $(FLOW_SETUP); read_db $(CHECK_ODB); set block [ord::get_db_block]; \
	  set boxes [lmap name [instances_of $$r2p_master] {[$$block findInst $$name] getBBox}]; \
	  set bottoms [lsort -integer -unique [lmap box $$boxes {$$box yMin}]]; \
	  set top 0; \
	  foreach box $$boxes {if {[$$box yMin] == [lindex $$bottoms 0]} {set top [expr {max($$top, [$$box yMax])}]}}; \
	  set group ""; set west ""; \
	  foreach inst [$$block getInsts] { \
	    set box [$$inst getBBox]; set y [expr {([$$box yMin] + [$$box yMax]) / 2}]; \
	    if {[regexp {^spare_([A-Za-z0-9]+)_} [$$inst getName] -> name] && $$y > $$top && $$y < [lindex $$bottoms 1] \
	        && ($$west eq "" || [$$box xMin] < $$west)} {set group $$name; set west [$$box xMin]}}; \
	  if {$$group eq ""} {puts "no spare group in channel A"; exit 1}; \
	  set nets {}; \
	  foreach inst [$$block getInsts] { \
	    if {![string match spare_$${group}_* [$$inst getName]]} continue; \
	    foreach iterm [$$inst getITerms] { \
	      set net [$$iterm getNet]; \
	      if {$$net ne "NULL" && [$$net getSigType] eq "SIGNAL"} {$$net setDoNotTouch 0; lappend nets $$net}}; \
	    $$inst setDoNotTouch 0; odb::dbInst_destroy $$inst}; \
	  foreach net [lsort -unique $$nets] {if {![llength [$$net getITerms]]} {odb::dbNet_destroy $$net}}; \
	  puts "group $$group taken out"; \
	  write_db $(BUILD)/negative/no_spare_group.odb' | openroad -no_init -no_splash -threads 4 \
	  > $(LOGS)/check_spares_negative.log 2>&1
	test -f $(BUILD)/negative/no_spare_group.odb
	if CHECK_ODB=$(BUILD)/negative/no_spare_group.odb SPARES_ODB=$(SPARES_ODB) $(OPENROAD) scripts/check_spares.tcl \
	  >> $(LOGS)/check_spares_negative.log 2>&1; then echo "check_spares passed a missing spare group"; exit 1; fi
	@grep "SPARES MISS: group .* of the spare stage is gone" $(LOGS)/check_spares_negative.log | sed 's/^/spares_negative: the damaged copy shows: /'
	@grep "SPARES MISS: .* um from the nearest unused spare" $(LOGS)/check_spares_negative.log | sed 's/^/spares_negative: the damaged copy shows: /'
	echo 'read_db $(CHECK_ODB); \
	  foreach inst [[ord::get_db_block] getInsts] { \
	    if {[string match spare_* [$$inst getName]] && [string match sg13g2_dfrbp_* [[$$inst getMaster] getName]] \
	        && [[$$inst findITerm Q] getNet] eq "NULL" && [[$$inst findITerm Q_N] getNet] eq "NULL"} { \
	      set reset [$$inst findITerm RESET_B]; $$inst setDoNotTouch 0; [$$reset getNet] setDoNotTouch 0; \
	      $$reset disconnect; puts "[$$inst getName]/RESET_B left open"; break}}; \
	  write_db $(BUILD)/negative/open_spare_input.odb' | openroad -no_init -no_splash -threads 4 \
	  > $(LOGS)/check_spares_negative_input.log 2>&1
	test -f $(BUILD)/negative/open_spare_input.odb
	if CHECK_ODB=$(BUILD)/negative/open_spare_input.odb SPARES_ODB=$(SPARES_ODB) $(OPENROAD) scripts/check_spares.tcl \
	  >> $(LOGS)/check_spares_negative_input.log 2>&1; then echo "check_spares passed an open spare input"; exit 1; fi
	@grep "SPARES MISS: spare_.*/RESET_B is open" $(LOGS)/check_spares_negative_input.log | sed 's/^/spares_negative: the damaged copy shows: /'
	@echo "CHECK PASS spares_negative"
