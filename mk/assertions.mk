# Parse record assertion of the frame decision, with its negative run

BUILD ?= build/ifr_engine
ASSERTION_CHECKS := $(BUILD)/checks
ASSERTION_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ASSERTION_JOBS ?= 3
ASSERTION_TIMEOUT ?= 300
ASSERTION_MESSAGE := Assertion failed in [^ ]*u_decide\.parse_record_queued

# The bench is built as sign-off builds it, with the project's cell models and
# the kit's SRAM models in place of the models that sign-off writes.
ASSERTION_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ASSERTION_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
ASSERTION_BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
ASSERTION_PERIOD := $(shell python3 -c 'import json; print("%g" % json.load(open("design.json"))["clocks"][0]["period_ns"])')
ASSERTION_MODELS := tb/kit_cells.sv \
  $(foreach macro,256x64 256x48 256x32,$(ASSERTION_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(macro)_c2_bm_bist.v) \
  $(ASSERTION_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
ASSERTION_FLAGS := --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --output-groups 2 --output-split-cfuncs 1000 -Imodel -Itb -Irtl -I.

# $(call assertion_bench,NAME,RTL FILES,OUTPUT FOLDER)
define assertion_bench
@rm -rf $(3) && mkdir -p $(3)
@verilator $(ASSERTION_FLAGS) --Mdir $(3)/obj --cc --main --exe --prefix Vbench --top-module $(ASSERTION_BENCH_TOP) \
  -o bench $(ASSERTION_MODELS) $(2) $(ASSERTION_BENCH) > $(3)/build.log 2>&1 \
  && $(MAKE) -s -C $(3)/obj -f Vbench.mk -j $(ASSERTION_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >> $(3)/build.log 2>&1 \
  || { tail -n 20 $(3)/build.log; echo "CHECK FAIL $(1): bench does not build, see $(3)/build.log"; exit 1; }
endef

# $(call assertion_runs,OUTPUT FOLDER)
# Every run of design.json, each with its log and one line of exit status and
# plusargs in the file status.
define assertion_runs
@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(1)/runs
@test -s $(1)/runs || { echo "CHECK FAIL: no bench runs in design.json"; exit 1; }
@rm -f $(1)/status; run=0; \
while read -r arguments; do \
  run=$$((run + 1)); status=0; \
  timeout $(ASSERTION_TIMEOUT) $(1)/obj/bench +verilator+seed+1 $$arguments +period_ns=$(ASSERTION_PERIOD) \
    < /dev/null > $(1)/run$$run.log 2>&1 || status=$$?; \
  echo "$$run $$status $$arguments" >> $(1)/status; \
done < $(1)/runs
endef

.PHONY: check-decide-assertion check-decide-assertion-negative

# Every run passes with the assertion in place.
check-decide-assertion:
	$(call assertion_bench,decide_assertion,$(ASSERTION_RTL),$(ASSERTION_CHECKS)/decide_assertion)
	$(call assertion_runs,$(ASSERTION_CHECKS)/decide_assertion)
	@folder=$(ASSERTION_CHECKS)/decide_assertion; failed=0; \
	while read -r run status arguments; do \
	  last=$$(grep -v '^- \|^$$' $$folder/run$$run.log | tail -n 1); \
	  if [ "$$status" != 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|Assertion failed' $$folder/run$$run.log; then \
	    echo "MISS run $$arguments: exit status $$status, see $$folder/run$$run.log"; failed=$$((failed + 1)); \
	  fi; \
	done < $$folder/status; \
	total=$$(wc -l < $$folder/status); \
	if [ "$$failed" != 0 ]; then echo "CHECK FAIL decide_assertion: $$failed of $$total runs failed"; exit 1; fi; \
	echo "CHECK PASS decide_assertion ($$total runs)"

# The damaged decision releases a first beat without looking at the parse
# queue, and the queue always reads as empty, so every run must stop on the
# assertion at its first frame. A run that passes, hangs or fails on anything
# else fails the check.
$(ASSERTION_CHECKS)/decide_assertion_negative/ifr_decide.sv: rtl/ifr_decide.sv mk/assertions.mk
	@mkdir -p $(dir $@)
	sed -e 's/assign mt_release = !parse_empty/assign mt_release = 1'"'"'b1/' \
	  -e 's/\.empty       (parse_empty),/.empty       (),/' \
	  -e 's/^  assign frames_ahead = !parse_empty;/  assign parse_empty = 1'"'"'b1;\n&/' $< > $@.new
	@grep -q "assign mt_release = 1'b1" $@.new && grep -q '\.empty       (),' $@.new \
	  && grep -q "assign parse_empty = 1'b1;" $@.new \
	  || { echo "CHECK FAIL decide_assertion_negative: the sed did not damage ifr_decide.sv"; exit 1; }
	@mv $@.new $@

check-decide-assertion-negative: $(ASSERTION_CHECKS)/decide_assertion_negative/ifr_decide.sv
	$(call assertion_bench,decide_assertion_negative,$(ASSERTION_RTL:rtl/ifr_decide.sv=$<),$(ASSERTION_CHECKS)/decide_assertion_negative/bench)
	$(call assertion_runs,$(ASSERTION_CHECKS)/decide_assertion_negative/bench)
	@folder=$(ASSERTION_CHECKS)/decide_assertion_negative/bench; missed=0; \
	while read -r run status arguments; do \
	  if [ "$$status" = 0 ] || [ "$$status" = 124 ] || ! grep -q '$(ASSERTION_MESSAGE)' $$folder/run$$run.log; then \
	    echo "MISS run $$arguments: exit status $$status without the assertion, see $$folder/run$$run.log"; \
	    missed=$$((missed + 1)); \
	  else \
	    echo "run $$arguments: $$(grep -m 1 -o '$(ASSERTION_MESSAGE)' $$folder/run$$run.log)"; \
	  fi; \
	done < $$folder/status; \
	total=$$(wc -l < $$folder/status); \
	if [ "$$missed" != 0 ]; then echo "CHECK FAIL decide_assertion_negative: $$missed of $$total runs did not stop on the assertion"; exit 1; fi; \
	echo "CHECK PASS decide_assertion_negative ($$total runs stopped on the assertion)"
