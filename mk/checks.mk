# Rate switch and four-state reset checks, with their negative runs

CHECKS := build/checks
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Plain Verilog copy of the RTL
# Icarus 13 does not compile the RTL. It wants a cast on an enum assigned
# from a ternary (ifr_rewrite) and aborts on a member select of a packed
# struct array indexed by a loop variable (ifr_rewrite, ifr_config,
# ifr_decide). Both checks therefore simulate a flat copy written by yosys,
# whose instance names match the synthesized netlist.
CHECK_LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,256x64 256x48 256x32,$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_$(macro)_c2_bm_bist_slow_1p08V_125C.lib)

# $(call plain_verilog,RTL FILES,OUTPUT)
# The simulation assertions of the RTL are for the bench, not these checks.
define plain_verilog
@mkdir -p $(dir $(2))
yosys -q -l $(basename $(2)).log -p "$(foreach lib,$(CHECK_LIBERTY),read_liberty -lib $(lib);) \
  read_slang $(1) --top ifr_engine --ignore-assertions; hierarchy -check -top ifr_engine; \
  proc; bwmuxmap; opt_clean; write_verilog -noattr $(2)"
endef

$(CHECKS)/rtl/ifr_engine.v: design.json $(RTL_FILES) mk/checks.mk
	$(call plain_verilog,$(RTL_FILES),$@)

# Simulation models
CHECK_MODELS := tb/kit_cells.sv \
  $(foreach macro,256x64 256x48 256x32,$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(macro)_c2_bm_bist.v) \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# $(call simulate,NAME,BENCH,DESIGN FILES,OUTPUT FOLDER[,PLUSARGS])
# The bench's exit status goes to status in the output folder.
define simulate
@mkdir -p $(4)
@iverilog -g2012 -DFUNCTIONAL -o $(4)/bench.vvp -s $(1)_tb $(2) $(3) > $(4)/compile.log 2>&1 \
  || { tail -n 20 $(4)/compile.log; echo "CHECK FAIL $(1): bench does not compile, see $(4)/compile.log"; exit 1; }
@status=0; vvp -n $(4)/bench.vvp $(5) > $(4)/run.log 2>&1 || status=$$?; echo $$status > $(4)/status
@grep -v '^CHECK ' $(4)/run.log | sed 's/^/$(notdir $(4)): /' || true
endef

# $(call expect_pass,NAME,OUTPUT FOLDER[,CHECK NAME])
# The bench must write exactly one CHECK line, its pass line.
define expect_pass
@if [ "$$(cat $(2)/status)" = 0 ] && [ "$$(grep '^CHECK ' $(2)/run.log)" = "CHECK PASS $(1)" ]; then \
  echo "CHECK PASS $(or $(3),$(1))"; \
else \
  reason=$$(grep -h '^CHECK FAIL $(1):' $(2)/run.log | head -n 1); \
  reason=$${reason#CHECK FAIL $(1): }; \
  echo "CHECK FAIL $(or $(3),$(1)): $${reason:-no single pass line}, see $(2)/run.log"; exit 1; \
fi
endef

# $(call expect_failure,NAME,MESSAGE,OUTPUT FOLDER[,CHECK NAME])
# The bench must stop on a damaged design with exactly one CHECK line, its
# fail line, and show the damage's own message. The fail line is quoted
# without its CHECK prefix, so the make log holds one CHECK line a target.
define expect_failure
@lines=$$(grep '^CHECK ' $(3)/run.log || true); \
if [ "$$(cat $(3)/status)" = 0 ]; then echo "CHECK FAIL $(or $(4),$(1)_negative): the damaged design passed"; exit 1; fi; \
if [ "$$(echo "$$lines" | grep -c .)" != 1 ] || [ "$${lines#CHECK FAIL $(1): }" = "$$lines" ]; then \
  echo "CHECK FAIL $(or $(4),$(1)_negative): the bench did not end on one fail line, see $(3)/run.log"; exit 1; fi; \
grep -q '$(2)' $(3)/run.log \
  || { echo "CHECK FAIL $(or $(4),$(1)_negative): no '$(2)' in $(3)/run.log"; exit 1; }; \
echo "$(or $(4),$(1)_negative): the damaged design fails as it should: $${lines#CHECK FAIL $(1): }"; \
echo "CHECK PASS $(or $(4),$(1)_negative)"
endef

.PHONY: check-rate-switch check-rate-switch-negative check-four-state check-four-state-negative

# Rate switch
# RATE_SWITCH_DESIGN can name the netlist and the kit's cell models instead.
RATE_SWITCH_DESIGN ?= $(CHECKS)/rtl/ifr_engine.v $(CHECK_MODELS)

# Frames of the rate-switch bench
# Icarus 13 does not compile the reference model either, so a Verilator run of
# the model writes the ingress beats and the egress it expects, and the bench
# reads both.
RATE_SWITCH_FRAMES := $(CHECKS)/rate_switch_frames
RATE_SWITCH_FRAME_SOURCES := rtl/ifr_pkg.sv model/ifr_model.sv tb/ifr_frames.sv tests/rate_switch/rate_switch_frames.sv
RATE_SWITCH_ARGS := +frames=$(RATE_SWITCH_FRAMES)

$(RATE_SWITCH_FRAMES)/egress.hex: $(RATE_SWITCH_FRAME_SOURCES)
	@mkdir -p $(dir $@)
	@verilator --binary -j 4 -Wno-WIDTHEXPAND --top-module rate_switch_frames -Mdir $(dir $@)obj $^ \
	  > $(dir $@)build.log 2>&1 || { tail -n 20 $(dir $@)build.log; echo "CHECK FAIL rate_switch: frames not built"; exit 1; }
	$(dir $@)obj/Vrate_switch_frames +out=$(dir $@)

check-rate-switch: $(firstword $(RATE_SWITCH_DESIGN)) $(RATE_SWITCH_FRAMES)/egress.hex
	$(call simulate,rate_switch,tests/rate_switch/rate_switch_tb.sv,$(RATE_SWITCH_DESIGN),$(CHECKS)/rate_switch,$(RATE_SWITCH_ARGS))
	$(call expect_pass,rate_switch,$(CHECKS)/rate_switch)

# The damaged mux lets the fast side start without waiting for the slow
# enable, so both gated clocks pulse together after a switch to HIGH. The
# slow side is no test of this, because its enable only rises after the fast
# enable has already fallen.
$(CHECKS)/rate_switch_negative/ifr_clocking.sv: rtl/ifr_clocking.sv mk/checks.mk
	@mkdir -p $(dir $@)
	sed 's/assign fast_request = ~rate_sel & ~slow_enable;/assign fast_request = ~rate_sel;/' $< > $@
	@! cmp -s $< $@ || { echo "CHECK FAIL rate_switch_negative: the sed changed nothing"; exit 1; }

$(CHECKS)/rate_switch_negative/ifr_engine.v: $(CHECKS)/rate_switch_negative/ifr_clocking.sv design.json $(RTL_FILES)
	$(call plain_verilog,$(RTL_FILES:rtl/ifr_clocking.sv=$<),$@)

check-rate-switch-negative: $(CHECKS)/rate_switch_negative/ifr_engine.v $(RATE_SWITCH_FRAMES)/egress.hex
	$(call simulate,rate_switch,tests/rate_switch/rate_switch_tb.sv,$< $(CHECK_MODELS),$(CHECKS)/rate_switch_negative,$(RATE_SWITCH_ARGS))
	$(call expect_failure,rate_switch,^MISS .*pulses from both PLL clocks at once,$(CHECKS)/rate_switch_negative)

# Four-state reset
FOUR_STATE_DESIGN ?= $(CHECKS)/rtl/ifr_engine.v $(CHECK_MODELS)

check-four-state: $(firstword $(FOUR_STATE_DESIGN))
	$(call simulate,four_state,tests/four_state/four_state_tb.sv,$(FOUR_STATE_DESIGN),$(CHECKS)/four_state)
	$(call expect_pass,four_state,$(CHECKS)/four_state)

# The damaged egress leaves out_valid without its reset.
$(CHECKS)/four_state_negative/ifr_egress.sv: rtl/ifr_egress.sv mk/checks.mk
	@mkdir -p $(dir $@)
	sed "/out_valid  <= 1'b0;/d" $< > $@
	@! cmp -s $< $@ || { echo "CHECK FAIL four_state_negative: the sed changed nothing"; exit 1; }

$(CHECKS)/four_state_negative/ifr_engine.v: $(CHECKS)/four_state_negative/ifr_egress.sv design.json $(RTL_FILES)
	$(call plain_verilog,$(RTL_FILES:rtl/ifr_egress.sv=$<),$@)

check-four-state-negative: $(CHECKS)/four_state_negative/ifr_engine.v
	$(call simulate,four_state,tests/four_state/four_state_tb.sv,$< $(CHECK_MODELS),$(CHECKS)/four_state_negative)
	$(call expect_failure,four_state,^CHECK FAIL four_state: unknown control output,$(CHECKS)/four_state_negative)
