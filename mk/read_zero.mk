# Zero fill above the field of configuration reads, with its negative run

BUILD ?= build/ifr_engine
READ_ZERO_OUT := $(BUILD)/checks/read_zero
READ_ZERO_JOBS ?= 3
READ_ZERO_TIMEOUT ?= 300
READ_ZERO_MESSAGE := ^BENCH FAIL .*bits above the field

# Built as the assertion check builds the bench (mk/assertions.mk, included
# ahead of this file), with the project's cell models and the kit's SRAM models.
READ_ZERO_BENCH := model/ifr_model.sv tb/ifr_frames.sv tests/config_read_zero/config_read_zero_tb.sv

# $(call read_zero_run,NAME,RTL FILES,OUTPUT FOLDER)
# The bench's exit status goes to status in the output folder.
define read_zero_run
@rm -rf $(3)/obj $(3)/build.log $(3)/run.log $(3)/status && mkdir -p $(3)
@verilator $(ASSERTION_FLAGS) --Mdir $(3)/obj --cc --main --exe --prefix Vbench --top-module config_read_zero_tb \
  -o bench $(ASSERTION_MODELS) $(2) $(READ_ZERO_BENCH) > $(3)/build.log 2>&1 \
  && $(MAKE) -s -C $(3)/obj -f Vbench.mk -j $(READ_ZERO_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >> $(3)/build.log 2>&1 \
  || { tail -n 20 $(3)/build.log; echo "CHECK FAIL $(1): bench does not build, see $(3)/build.log"; exit 1; }
@status=0; timeout $(READ_ZERO_TIMEOUT) $(3)/obj/bench +verilator+seed+1 +period_ns=$(ASSERTION_PERIOD) \
  < /dev/null > $(3)/run.log 2>&1 || status=$$?; echo $$status > $(3)/status
@grep '^table \|^BENCH ' $(3)/run.log | sed 's/^/$(1): /' || true
endef

.PHONY: check-read-zero check-read-zero-negative

check-read-zero:
	$(call read_zero_run,read_zero,$(ASSERTION_RTL),$(READ_ZERO_OUT))
	@folder=$(READ_ZERO_OUT); status=$$(cat $$folder/status); \
	last=$$(grep -v '^- \|^$$' $$folder/run.log | tail -n 1); \
	if [ "$$status" = 124 ]; then echo "CHECK FAIL read_zero: bench timed out, see $$folder/run.log"; exit 1; fi; \
	if grep -q '^BENCH FAIL' $$folder/run.log; then \
	  echo "CHECK FAIL read_zero: the bench failed, see $$folder/run.log"; exit 1; fi; \
	if [ "$$status" != 0 ] || [ "$$last" != "BENCH PASS" ]; then \
	  echo "CHECK FAIL read_zero: exit status $$status without BENCH PASS, see $$folder/run.log"; exit 1; fi; \
	echo "CHECK PASS read_zero"

# The damaged lookup leaves the check bits in the data of plain R2P and P2R
# reads. The bench must stop on its own message for bits above the field. A
# pass, a hang or any other end fails the check.
$(READ_ZERO_OUT)/negative/ifr_lookup.sv: rtl/ifr_lookup.sv mk/read_zero.mk
	@mkdir -p $(dir $@)
	sed -e "/^ *read_data\[63:57\] = '0;$$/d" -e "/^ *read_data\[47:41\] = '0;$$/d" $< > $@.new
	@grep -q "read_data\[63:57\] = '0;" $< && grep -q "read_data\[47:41\] = '0;" $< \
	  && ! grep -q "read_data\[63:57\] = '0;\|read_data\[47:41\] = '0;" $@.new \
	  && [ $$(wc -l < $@.new) = $$(($$(wc -l < $<) - 2)) ] \
	  || { echo "CHECK FAIL read_zero_negative: the sed did not damage ifr_lookup.sv"; exit 1; }
	@mv $@.new $@

check-read-zero-negative: $(READ_ZERO_OUT)/negative/ifr_lookup.sv
	$(call read_zero_run,read_zero_negative,$(ASSERTION_RTL:rtl/ifr_lookup.sv=$<),$(READ_ZERO_OUT)/negative)
	@folder=$(READ_ZERO_OUT)/negative; status=$$(cat $$folder/status); \
	if [ "$$status" = 124 ]; then echo "CHECK FAIL read_zero_negative: the damaged bench timed out"; exit 1; fi; \
	if grep -q '^BENCH PASS' $$folder/run.log; then echo "CHECK FAIL read_zero_negative: the damaged design passed"; exit 1; fi; \
	grep -q '$(READ_ZERO_MESSAGE)' $$folder/run.log \
	  || { echo "CHECK FAIL read_zero_negative: exit status $$status without '$(READ_ZERO_MESSAGE)', see $$folder/run.log"; exit 1; }; \
	echo "CHECK PASS read_zero_negative"
