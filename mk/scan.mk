# Scan shift simulation of the final netlist, with its negative run

.PHONY: check-scan check-scan-negative

SCAN_NETLIST ?= $(BUILD)/views/$(DESIGN).v
SCAN_CHECKS := $(BUILD)/checks
SCAN_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_BENCH := tests/scan_shift/scan_shift_tb.sv

# Cell models
# Yosys writes a functional model of every cell in the slow Liberty file but
# skips the latch clock gates. Those come from tb/kit_cells.sv, so every cell
# defined there is deleted here. The gates were never read, so the warning
# for them is demoted.
SCAN_OWN_CELLS := $(shell sed -n 's/^module \([a-z0-9_]*\).*/\1/p' tb/kit_cells.sv)

$(SCAN_CHECKS)/scan_cells.v: tb/kit_cells.sv mk/scan.mk
	@mkdir -p $(dir $@)
	yosys -q -w "did not match any module" -l $(basename $@).log -p "read_liberty -ignore_miss_func \
	  $(SCAN_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib; \
	  delete $(SCAN_OWN_CELLS); write_verilog -noattr $@"

SCAN_MODELS := $(SCAN_CHECKS)/scan_cells.v tb/kit_cells.sv \
  $(foreach macro,256x64 256x48 256x32,$(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(macro)_c2_bm_bist.v) \
  $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# $(call scan_build,NAME,NETLIST,OUTPUT FOLDER[,OPTIONS])
# The bench is tests/NAME/NAME_tb.sv. The C++ is compiled without
# optimization, because the model runs for seconds and the optimizing
# compiler takes minutes on a flat netlist.
define scan_build
@mkdir -p $(3)
@echo "$(1): building the model of $(2) in $(3)"
@verilator --binary --timing -j 4 -Wno-fatal -Wno-PINMISSING -DFUNCTIONAL --x-initial unique \
  --top-module $(1)_tb -Mdir $(3)/obj -o $(1) $(4) \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  tests/$(1)/$(1)_tb.sv $(2) $(SCAN_MODELS) > $(3)/compile.log 2>&1 \
  || { tail -n 20 $(3)/compile.log; echo "CHECK FAIL $(1): model does not build, see $(3)/compile.log"; exit 1; }
endef

# $(call scan_run,NAME,OUTPUT FOLDER[,PLUSARGS])
# The flops start from random values with a fixed seed. The bench's log and
# exit status go to run.log and status in the output folder.
define scan_run
@status=0; $(2)/obj/$(1) $(3) \
  +verilator+rand+reset+2 +verilator+seed+1 > $(2)/run.log 2>&1 || status=$$?; echo $$status > $(2)/status
@grep -v '^CHECK ' $(2)/run.log | sed 's/^/$(notdir $(2)): /' || true
endef

# $(call scan_flops,NETLIST): plusarg of the shift bench
scan_flops = +scan_flops=$$(grep -cE '^ *sg13g2_sdf[a-z0-9_]+ ' $(1))

# Scan shift
# A stamp holds the hashes of the netlist, the bench and the models, so a
# different SCAN_NETLIST rebuilds the model even when it is older.
$(SCAN_CHECKS)/scan_shift.stamp: $(SCAN_NETLIST) $(SCAN_CHECKS)/scan_cells.v FORCE
	@mkdir -p $(SCAN_CHECKS)
	$(call stamp,$@,$(SCAN_NETLIST) $(SCAN_BENCH) $(SCAN_MODELS) mk/scan.mk)

$(SCAN_CHECKS)/scan_shift/obj/scan_shift: $(SCAN_CHECKS)/scan_shift.stamp
	$(call scan_build,scan_shift,$(SCAN_NETLIST),$(SCAN_CHECKS)/scan_shift)

check-scan: $(SCAN_CHECKS)/scan_shift/obj/scan_shift
	$(call scan_run,scan_shift,$(SCAN_CHECKS)/scan_shift,$(call scan_flops,$(SCAN_NETLIST)))
	$(call expect_pass,scan_shift,$(SCAN_CHECKS)/scan_shift)

# The damaged netlist feeds one scan flop from its neighbour's SCD net, so one
# chain skips a flop and the chains hold one flop fewer than the netlist.
SCAN_DAMAGED := $(SCAN_CHECKS)/scan_shift_negative/$(DESIGN).v

$(SCAN_CHECKS)/scan_shift_negative.stamp: $(SCAN_NETLIST) $(SCAN_CHECKS)/scan_cells.v FORCE
	@mkdir -p $(SCAN_CHECKS)
	$(call stamp,$@,$(SCAN_NETLIST) tests/scan_shift/skip_flop.py $(SCAN_BENCH) $(SCAN_MODELS) mk/scan.mk)

$(SCAN_DAMAGED): $(SCAN_CHECKS)/scan_shift_negative.stamp
	@mkdir -p $(dir $@)
	python3 tests/scan_shift/skip_flop.py $(SCAN_NETLIST) $@

$(SCAN_CHECKS)/scan_shift_negative/obj/scan_shift: $(SCAN_DAMAGED)
	$(call scan_build,scan_shift,$<,$(SCAN_CHECKS)/scan_shift_negative)

check-scan-negative: $(SCAN_CHECKS)/scan_shift_negative/obj/scan_shift
	$(call scan_run,scan_shift,$(SCAN_CHECKS)/scan_shift_negative,$(call scan_flops,$(SCAN_DAMAGED)))
	$(call expect_failure,scan_shift,^MISS .*flops on the chains but,$(SCAN_CHECKS)/scan_shift_negative)

# Scan capture
# The bank generator writes the gates, their flops and the longest chain of
# the netlist under test as gate_banks.svh, which the bench includes.
.PHONY: check-scan-capture check-scan-capture-negative

SCAN_CAPTURE_SOURCES := tests/scan_capture/scan_capture_tb.sv tests/scan_capture/gate_banks.py

# $(call capture_banks,NETLIST,OUTPUT FOLDER)
define capture_banks
@mkdir -p $(2)
python3 tests/scan_capture/gate_banks.py $(1) $(2)/gate_banks.svh
endef

$(SCAN_CHECKS)/scan_capture.stamp: $(SCAN_NETLIST) $(SCAN_CHECKS)/scan_cells.v FORCE
	@mkdir -p $(SCAN_CHECKS)
	$(call stamp,$@,$(SCAN_NETLIST) $(SCAN_CAPTURE_SOURCES) $(SCAN_MODELS) mk/scan.mk)

$(SCAN_CHECKS)/scan_capture/gate_banks.svh: $(SCAN_CHECKS)/scan_capture.stamp
	$(call capture_banks,$(SCAN_NETLIST),$(@D))

$(SCAN_CHECKS)/scan_capture/obj/scan_capture: $(SCAN_CHECKS)/scan_capture/gate_banks.svh
	$(call scan_build,scan_capture,$(SCAN_NETLIST),$(SCAN_CHECKS)/scan_capture,+incdir+$(<D))

check-scan-capture: $(SCAN_CHECKS)/scan_capture/obj/scan_capture
	$(call scan_run,scan_capture,$(SCAN_CHECKS)/scan_capture)
	$(call expect_pass,scan_capture,$(SCAN_CHECKS)/scan_capture)

# The damaged netlist takes the test enable of every clock gate from
# scan_mode, so the gates stay open in capture and banks with their enable
# low load.
SCAN_CAPTURE_DAMAGED := $(SCAN_CHECKS)/scan_capture_negative/$(DESIGN).v

$(SCAN_CHECKS)/scan_capture_negative.stamp: $(SCAN_NETLIST) $(SCAN_CHECKS)/scan_cells.v FORCE
	@mkdir -p $(SCAN_CHECKS)
	$(call stamp,$@,$(SCAN_NETLIST) tests/scan_capture/scan_mode_gates.py $(SCAN_CAPTURE_SOURCES) $(SCAN_MODELS) mk/scan.mk)

$(SCAN_CAPTURE_DAMAGED): $(SCAN_CHECKS)/scan_capture_negative.stamp
	@mkdir -p $(dir $@)
	python3 tests/scan_capture/scan_mode_gates.py $(SCAN_NETLIST) $@
	$(call capture_banks,$@,$(@D))

$(SCAN_CHECKS)/scan_capture_negative/obj/scan_capture: $(SCAN_CAPTURE_DAMAGED)
	$(call scan_build,scan_capture,$<,$(SCAN_CHECKS)/scan_capture_negative,+incdir+$(<D))

check-scan-capture-negative: $(SCAN_CHECKS)/scan_capture_negative/obj/scan_capture
	$(call scan_run,scan_capture,$(SCAN_CHECKS)/scan_capture_negative)
	$(call expect_failure,scan_capture,^MISS .*with enable low loaded,$(SCAN_CHECKS)/scan_capture_negative)
