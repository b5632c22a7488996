# Detailed routing, the ECO rounds on the routed database, and GDS

.PHONY: route eco gds image

route: $(BUILD)/routed.odb
eco: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
image: $(BUILD)/final.png

FINISH_INPUTS := $(BUILD)/grt.odb flow/lib/finish.tcl flow/lib/common.tcl $(FLOW_SETUP) \
  constraints/$(word 1,$(MODES)).sdc
ECO_SETTINGS := flow/$(DESIGN)/eco_settings.tcl
ECO_SCRIPTS := flow/$(DESIGN)/eco.tcl $(ECO_SETTINGS) flow/lib/extract.tcl flow/lib/common.tcl $(FLOW_SETUP) \
  constraints/$(word 1,$(MODES)).sdc
GDS_INPUTS := $(BUILD)/final.odb flow/lib/gds.py

# The ECO rounds are the entries of eco_rounds in the ECO settings, one a
# line. Each reads the database before it (routed for the first) with the
# wires extracted from it. The last one writes final, which is kept as
# final_rounds for the antenna stage, and that stage writes final.
ECO_ROUNDS := $(shell sed -n '/^set eco_rounds {$$/,/^}$$/s/^  \([a-z0-9_]*\) .*/\1/p' $(ECO_SETTINGS))
ifneq ($(lastword $(ECO_ROUNDS)),final)
$(error the last ECO round in $(ECO_SETTINGS) must be final, not "$(lastword $(ECO_ROUNDS))")
endif
ECO_INPUTS := $(wordlist 1,$(words $(ECO_ROUNDS)),routed $(ECO_ROUNDS))

$(BUILD)/finish.stamp: $(BUILD)/grt.odb FORCE
	$(call stamp,$@,$(FINISH_INPUTS))

$(BUILD)/gds.stamp: $(BUILD)/final.odb FORCE
	$(call stamp,$@,$(GDS_INPUTS))

ROUTE_OPENROAD := openroad -no_init -no_splash -threads 8 -exit

$(BUILD)/routed.odb: $(BUILD)/finish.stamp
	$(call run,finish,$(ROUTE_OPENROAD) flow/lib/finish.tcl)

# The extraction writes the nominal SPEF and a copy for each corner.
$(BUILD)/%.spef: $(BUILD)/%_extract.stamp
	$(call run,extract_$*,env ECO_STEP=extract ECO_INPUT=$* ECO_OUTPUT=none $(ROUTE_OPENROAD) flow/$(DESIGN)/eco.tcl)

# $(call eco_round,INPUT,OUTPUT)
define eco_round
$(BUILD)/$(1)_extract.stamp: $(BUILD)/$(1).odb FORCE
	$$(call stamp,$$@,$(BUILD)/$(1).odb $(ECO_SCRIPTS))

$(BUILD)/$(2).stamp: $(BUILD)/$(1).spef FORCE
	$$(call stamp,$$@,$(BUILD)/$(1).odb $(BUILD)/$(1)_slow.spef $(BUILD)/$(1)_fast.spef $(ECO_SCRIPTS))

$(BUILD)/$(call eco_file,$(2)).odb: $(BUILD)/$(2).stamp
	$$(call run,$(if $(filter eco%,$(2)),$(2),eco_$(2)),env ECO_STEP=repair ECO_INPUT=$(1) ECO_OUTPUT=$(2) $$(ROUTE_OPENROAD) flow/$(DESIGN)/eco.tcl)
	$(if $(filter final,$(2)),mv $(BUILD)/final.odb $(BUILD)/final_rounds.odb && mv $(BUILD)/final.def $(BUILD)/final_rounds.def)
endef
eco_file = $(if $(filter final,$(1)),final_rounds,$(1))
$(foreach pair,$(join $(ECO_INPUTS),$(ECO_ROUNDS:%=:%)),\
  $(eval $(call eco_round,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))

# Antenna faults that the last round left, mended round their pins alone
ANTENNA_INPUTS := $(BUILD)/final_rounds.odb flow/$(DESIGN)/antenna.tcl flow/lib/common.tcl $(FLOW_SETUP)

$(BUILD)/antenna.stamp: $(BUILD)/final_rounds.odb FORCE
	$(call stamp,$@,$(ANTENNA_INPUTS))

$(BUILD)/final.odb: $(BUILD)/antenna.stamp
	$(call run,antenna,$(ROUTE_OPENROAD) flow/$(DESIGN)/antenna.tcl)

# The kit's technology file and layouts are read in place. The Python must
# have the klayout module.
PYTHON_EXE ?= python3

$(BUILD)/final.gds: $(BUILD)/gds.stamp
	$(call run,gds,env DESIGN=$(DESIGN) $(PYTHON_EXE) flow/lib/gds.py)

$(BUILD)/final.png: $(BUILD)/final.odb flow/lib/image.tcl flow/lib/mark_spares.py
	$(call run,final_image,env QT_QPA_PLATFORM=offscreen STAGE=final $(OPENROAD) flow/lib/image.tcl)
	$(PYTHON_EXE) flow/lib/mark_spares.py $@ $(BUILD)/final_spares.txt
