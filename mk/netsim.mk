# Rate switch and four-state reset checks on the routed netlist, with SDF delays

.PHONY: check-rate-switch-netlist check-rate-switch-netlist-negative check-four-state-netlist \
  check-four-state-netlist-negative check-rate-switch-netlist-fast check-rate-switch-netlist-fast-negative \
  check-four-state-netlist-fast check-four-state-netlist-fast-negative

NETSIM_NETLIST ?= $(BUILD)/views/ifr_engine.v
NETSIM_SDF ?= $(BUILD)/views/ifr_engine_slow.sdf
NETSIM_OUT ?= $(CHECKS)/netlist

NETSIM_CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(foreach macro,256x64 256x48 256x32,$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(macro)_c2_bm_bist.v)
NETSIM_MODELS := $(NETSIM_CELL_MODELS) $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
NETSIM_COPY_INPUTS := scripts/netsim_copy.py $(NETSIM_CELL_MODELS) $(CHECK_LIBERTY)
RATE_NAND := u_clocking.u_rate_nand.u_cell

# Cells that get a timing shell in the simulation copy: the scan flops, whose
# kit model has no clock-to-output delay with SCE low in Icarus, and the rate
# mux cells, which would otherwise be timed in the kit's 10 ps steps.
NETSIM_SHELLS ?= sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1 \
  sg13g2_lgcp_1 sg13g2_inv_2 sg13g2_nand2_2

# $(call netsim_copy,NETLIST,SDF,OUTPUT FOLDER[,OPTIONS])
# The simulation copy, with the rate NAND's delays from the file for the
# bench to compare.
define netsim_copy
@mkdir -p $(3)
python3 scripts/netsim_copy.py --netlist $(1) --sdf $(2) --models $(NETSIM_CELL_MODELS) --liberty $(CHECK_LIBERTY) \
  --out-netlist $(3)/ifr_engine.v --out-sdf $(3)/ifr_engine.sdf --shell $(NETSIM_SHELLS) \
  --probe $(RATE_NAND) A Y $(3)/delays.new $(4) \
  | tee $(3)/copy.log
@mv $(3)/delays.new $(3)/delays
endef

# $(call netsim_simulate,NAME,BENCH,COPY FOLDER,OUTPUT FOLDER[,PLUSARGS[,min]])
# -Tmax takes the last value of each SDF triple and -Tmin the first. OpenSTA
# writes there the delays with the late and with the early slews, and leaves
# out the derates of the constraints. Any message of the annotation fails the
# run, since Icarus carries on with the delays it could not place left at
# zero.
define netsim_simulate
@mkdir -p $(4)
@iverilog -g2012 -gspecify -T$(or $(6),max) -o $(4)/bench.vvp -s $(1)_tb $(2) $(3)/ifr_engine.v $(NETSIM_MODELS) \
  > $(4)/compile.log 2>&1 \
  || { tail -n 20 $(4)/compile.log; echo "CHECK FAIL $(1): bench does not compile, see $(4)/compile.log"; exit 1; }
@echo "$(1): SDF run of $(3), log in $(4)/run.log"
@status=0; /usr/bin/time -f "$(1): %e s" vvp -n $(4)/bench.vvp -sdf-warn +sdf=$(3)/ifr_engine.sdf $$(cat $(3)/delays) \
  $(5) > $(4)/run.log 2>&1 || status=$$?; echo $$status > $(4)/status
@grep -v '^CHECK \|^SDF \|^sorry: multi-bit\|^     : using the LSB' $(4)/run.log | sed 's/^/$(notdir $(4)): /' || true
@if grep -q '^SDF \|^VPI error\|^ERROR\|^Error' $(4)/run.log; then \
  grep -m 5 '^SDF \|^VPI error\|^ERROR\|^Error' $(4)/run.log; \
  echo "CHECK FAIL $(1): SDF annotation incomplete, see $(4)/run.log"; exit 1; fi
endef

# The netlist runs end as the RTL runs do (expect_pass and expect_failure),
# under the netlist check's own name.
netsim_expect_pass = $(call expect_pass,$(1),$(2),$(or $(3),$(1)_netlist))
netsim_expect_failure = $(call expect_failure,$(1),$(2),$(3),$(or $(4),$(1)_netlist_negative))

$(NETSIM_OUT)/copy/delays: $(NETSIM_NETLIST) $(NETSIM_SDF) $(NETSIM_COPY_INPUTS)
	$(call netsim_copy,$(NETSIM_NETLIST),$(NETSIM_SDF),$(@D))

# Rate switch
check-rate-switch-netlist: $(NETSIM_OUT)/copy/delays $(RATE_SWITCH_FRAMES)/egress.hex
	$(call netsim_simulate,rate_switch,tests/rate_switch/rate_switch_tb.sv,$(NETSIM_OUT)/copy,$(NETSIM_OUT)/rate_switch,$(RATE_SWITCH_ARGS))
	$(call netsim_expect_pass,rate_switch,$(NETSIM_OUT)/rate_switch)

# The damaged SDF gives the rate NAND a rise delay 0.2 ns longer, so every
# high phase of eng_clk from pll_clk loses 0.2 ns. The switch tracking then
# also finds the fast clock irregular.
$(NETSIM_OUT)/slow_nand/delays: $(NETSIM_NETLIST) $(NETSIM_SDF) $(NETSIM_COPY_INPUTS)
	$(call netsim_copy,$(NETSIM_NETLIST),$(NETSIM_SDF),$(@D),--slow-rise $(RATE_NAND) 0.2)

check-rate-switch-netlist-negative: $(NETSIM_OUT)/slow_nand/delays $(RATE_SWITCH_FRAMES)/egress.hex
	$(call netsim_simulate,rate_switch,tests/rate_switch/rate_switch_tb.sv,$(NETSIM_OUT)/slow_nand,$(NETSIM_OUT)/rate_switch_negative,$(RATE_SWITCH_ARGS))
	$(call netsim_expect_failure,rate_switch,^MISS .*eng_clk phase of,$(NETSIM_OUT)/rate_switch_negative)

# Four-state reset, on the same copy with SDF delays
check-four-state-netlist: $(NETSIM_OUT)/copy/delays
	$(call netsim_simulate,four_state,tests/four_state/four_state_tb.sv,$(NETSIM_OUT)/copy,$(NETSIM_OUT)/four_state)
	$(call netsim_expect_pass,four_state,$(NETSIM_OUT)/four_state)

# The damaged netlist ties the reset pin of out_valid's flop high and feeds
# its output back to its input. With the reset pin alone, the flop would load
# a 0 from logic that is itself in reset, since eng_clk runs during reset.
$(NETSIM_OUT)/held_valid/delays: $(NETSIM_NETLIST) $(NETSIM_SDF) $(NETSIM_COPY_INPUTS)
	$(call netsim_copy,$(NETSIM_NETLIST),$(NETSIM_SDF),$(@D),--hold-flop out_valid_reg)

check-four-state-netlist-negative: $(NETSIM_OUT)/held_valid/delays
	$(call netsim_simulate,four_state,tests/four_state/four_state_tb.sv,$(NETSIM_OUT)/held_valid,$(NETSIM_OUT)/four_state_negative)
	$(call netsim_expect_failure,four_state,^unknown out_valid in,$(NETSIM_OUT)/four_state_negative)

# Fast corner
# The fast runs take the first value of each triple in the fast SDF, the
# shortest delays of the fast corner, so that they bound the slow runs from
# the other side. The copy's probe reads the same value, so the bench's check
# of the rate NAND delay holds for this file too.
NETSIM_FAST_SDF ?= $(BUILD)/views/ifr_engine_fast.sdf

$(NETSIM_OUT)/fast_copy/delays: $(NETSIM_NETLIST) $(NETSIM_FAST_SDF) $(NETSIM_COPY_INPUTS)
	$(call netsim_copy,$(NETSIM_NETLIST),$(NETSIM_FAST_SDF),$(@D),--probe-value min)

check-rate-switch-netlist-fast: $(NETSIM_OUT)/fast_copy/delays $(RATE_SWITCH_FRAMES)/egress.hex
	$(call netsim_simulate,rate_switch,tests/rate_switch/rate_switch_tb.sv,$(NETSIM_OUT)/fast_copy,$(NETSIM_OUT)/rate_switch_fast,$(RATE_SWITCH_ARGS),min)
	$(call netsim_expect_pass,rate_switch,$(NETSIM_OUT)/rate_switch_fast,rate_switch_netlist_fast)

# The same damage as at the slow corner, on the fast file
$(NETSIM_OUT)/fast_slow_nand/delays: $(NETSIM_NETLIST) $(NETSIM_FAST_SDF) $(NETSIM_COPY_INPUTS)
	$(call netsim_copy,$(NETSIM_NETLIST),$(NETSIM_FAST_SDF),$(@D),--probe-value min --slow-rise $(RATE_NAND) 0.2)

check-rate-switch-netlist-fast-negative: $(NETSIM_OUT)/fast_slow_nand/delays $(RATE_SWITCH_FRAMES)/egress.hex
	$(call netsim_simulate,rate_switch,tests/rate_switch/rate_switch_tb.sv,$(NETSIM_OUT)/fast_slow_nand,$(NETSIM_OUT)/rate_switch_fast_negative,$(RATE_SWITCH_ARGS),min)
	$(call netsim_expect_failure,rate_switch,^MISS .*eng_clk phase of,$(NETSIM_OUT)/rate_switch_fast_negative,rate_switch_netlist_fast_negative)

check-four-state-netlist-fast: $(NETSIM_OUT)/fast_copy/delays
	$(call netsim_simulate,four_state,tests/four_state/four_state_tb.sv,$(NETSIM_OUT)/fast_copy,$(NETSIM_OUT)/four_state_fast,,min)
	$(call netsim_expect_pass,four_state,$(NETSIM_OUT)/four_state_fast,four_state_netlist_fast)

$(NETSIM_OUT)/fast_held_valid/delays: $(NETSIM_NETLIST) $(NETSIM_FAST_SDF) $(NETSIM_COPY_INPUTS)
	$(call netsim_copy,$(NETSIM_NETLIST),$(NETSIM_FAST_SDF),$(@D),--probe-value min --hold-flop out_valid_reg)

check-four-state-netlist-fast-negative: $(NETSIM_OUT)/fast_held_valid/delays
	$(call netsim_simulate,four_state,tests/four_state/four_state_tb.sv,$(NETSIM_OUT)/fast_held_valid,$(NETSIM_OUT)/four_state_fast_negative,,min)
	$(call netsim_expect_failure,four_state,^unknown out_valid in,$(NETSIM_OUT)/four_state_fast_negative,four_state_netlist_fast_negative)

# The copier must stop on a netlist in which a cell with every input on a tie
# net drives a load. The damaged copy connects the first spare inverter to
# the input of its group's spare buffer.
.PHONY: check-netsim-copy-negative

check-netsim-copy-negative: $(NETSIM_NETLIST) $(NETSIM_COPY_INPUTS) tests/netsim_copy/load_spare.py
	@mkdir -p $(NETSIM_OUT)/loaded_spare
	python3 tests/netsim_copy/load_spare.py $(NETSIM_NETLIST) $(NETSIM_OUT)/loaded_spare/damaged.v
	@status=0; python3 scripts/netsim_copy.py --netlist $(NETSIM_OUT)/loaded_spare/damaged.v \
	  --models $(NETSIM_CELL_MODELS) --out-netlist $(NETSIM_OUT)/loaded_spare/ifr_engine.v \
	  > $(NETSIM_OUT)/loaded_spare/copy.log 2>&1 || status=$$?; \
	if [ $$status = 0 ]; then echo "CHECK FAIL netsim_copy_negative: the copier took a tied cell with a load"; exit 1; fi; \
	grep 'has every input on a tie net but drives .*_load, which has a load' $(NETSIM_OUT)/loaded_spare/copy.log \
	  || { echo "CHECK FAIL netsim_copy_negative: no such message, see $(NETSIM_OUT)/loaded_spare/copy.log"; exit 1; }; \
	echo "CHECK PASS netsim_copy_negative"
