ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
BUILD := $(ROOT)/build/test/unit
SEED ?= 1
THREADS ?= 2

-include $(ROOT)/tools/sim.mk

.PHONY: unit-test unit-test-verilator unit-test-sim unit-test-negative

# SOURCES
CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELLS := $(CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
         $(CELL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
         $(CELL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v \
         $(CELL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

SOURCES := rtl/cim_pkg.sv \
           rtl/cim_sync.sv \
           rtl/cim_reset.sv \
           rtl/cim_tap.sv \
           rtl/cim_mbist.sv \
           rtl/cim_bist_collar.sv \
           rtl/cim_sram_256x128.sv \
           rtl/cim_sram_256x64.sv \
           rtl/cim_sram_64x28.sv \
           rtl/cim_scan_bypass.sv \
           rtl/cim_clock_gate.sv \
           models/fakeram_256x128.sv \
           models/fakeram_256x64.sv \
           models/fakeram7_64x28.sv \
           tests/unit/cim_test_tb.sv

VERILATOR_FLAGS := --binary --timing --assert -j $(THREADS) --top-module cim_test_tb \
                   -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD

# The run passes only when its last verdict line is BENCH PASS and it
# reported no failed assertion and no non-zero exit.
define check_verdict
	@grep -E '^BENCH (PASS|FAIL)' $(1) | tail -n 1 | grep -qx 'BENCH PASS' \
	  || { echo "unit-test: $(2) failed, see $(1)"; exit 1; }
	@! grep -qE '^exit status|%Error|[Aa]ssertion' $(1) || { echo "unit-test: $(2) reported an error, see $(1)"; exit 1; }
	@echo "unit-test: $(2) passed"
endef

unit-test: unit-test-verilator unit-test-sim

# VERILATOR
$(BUILD)/verilator/cim_test_tb: $(addprefix $(ROOT)/,$(SOURCES)) $(CELLS)
	@mkdir -p $(BUILD)/verilator
	cd $(ROOT) && verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/verilator -o cim_test_tb \
	  $(SOURCES) $(CELLS) > $(BUILD)/verilator_build.log 2>&1 \
	  || { tail -n 20 $(BUILD)/verilator_build.log; exit 1; }

unit-test-verilator: $(BUILD)/verilator/cim_test_tb
	cd $(ROOT) && $(BUILD)/verilator/cim_test_tb +verilator+seed+$(SEED) > $(BUILD)/verilator_run.log 2>&1 \
	  || echo "exit status $$?" >> $(BUILD)/verilator_run.log
	$(call check_verdict,$(BUILD)/verilator_run.log,Verilator run)

# FOUR-STATE SIMULATOR
# SIM_RUN comes from the tools make include and takes a file list, a top and a seed.
unit-test-sim:
	@test -n "$(SIM_RUN)" || { echo "unit-test: SIM_RUN is not set, tools/sim.mk is missing"; exit 1; }
	@mkdir -p $(BUILD)/sim
	@printf '%s\n' $(addprefix $(ROOT)/,$(SOURCES)) $(CELLS) > $(BUILD)/sim/files.f
	cd $(BUILD)/sim && $(SIM_RUN) -f files.f --top cim_test_tb --seed $(SEED) > $(BUILD)/sim_run.log 2>&1 \
	  || echo "exit status $$?" >> $(BUILD)/sim_run.log
	$(call check_verdict,$(BUILD)/sim_run.log,four-state run)

# NEGATIVE RUNS
# Each run plants one known fault in a copy of the sources and must end in BENCH FAIL.
# Where FAULT_CATCH_n is set, the run log must also hold that message.
FAULT_FILE_1 := rtl/cim_tap.sv
FAULT_EDIT_1 := s/32'h1CD0_1001/32'h1CD0_1003/
FAULT_FILE_2 := rtl/cim_bist_collar.sv
FAULT_EDIT_2 := s/assign mismatch = check_q/assign mismatch = 1'b0/
FAULT_FILE_3 := rtl/cim_reset.sv
FAULT_EDIT_3 := s/STRETCH_CYCLES = 4'd8/STRETCH_CYCLES = 4'd7/
FAULT_FILE_4 := rtl/cim_scan_bypass.sv
FAULT_EDIT_4 := s/bypass_q <= scan_in\[i\]/bypass_q <= 1'b0/
FAULT_FILE_5 := rtl/cim_mbist.sv
FAULT_EDIT_5 := s/? 8'd255 : 8'd0/? 8'd0 : 8'd0/
FAULT_FILE_6 := models/fakeram_256x128.sv
FAULT_EDIT_6 := s/<= wd_in;/<= wd_in | mem[addr_in];/
FAULT_FILE_7 := rtl/cim_tap.sv
FAULT_EDIT_7 := /dr_shift <= dr_capture/,/dr_shifted;/s/state == SHIFT_DR)/state == SHIFT_DR || state == PAUSE_DR)/

# Macro clock gates held open. The outputs do not change, so only the
# wrappers' assertions can see these.
FAULT_FILE_8 := rtl/cim_sram_256x128.sv
FAULT_EDIT_8 := s/\.enable      (macro_ce)/.enable      (1'b1)/
FAULT_CATCH_8 := Assertion failed in .*\.u_bank\.clock_only_on_access
FAULT_FILE_9 := rtl/cim_sram_64x28.sv
FAULT_EDIT_9 := s/\.enable      (macro_ce)/.enable      (1'b1)/
FAULT_CATCH_9 := Assertion failed in .*\.u_context\.clock_only_on_access
FAULT_FILE_10 := rtl/cim_sram_256x64.sv
FAULT_EDIT_10 := s/\.enable      (macro_ce)/.enable      (1'b1)/
FAULT_CATCH_10 := Assertion failed in .*\.u_lane\.clock_only_on_access

# Macro clock gates held closed. March C- reads a word that never changes,
# so the macro's fail flag in the MBIST status must name it.
FAULT_FILE_11 := rtl/cim_sram_256x128.sv
FAULT_EDIT_11 := s/\.enable      (macro_ce)/.enable      (1'b0)/
FAULT_CATCH_11 := ERROR.*MBIST fail flag of the bank macro .* is 1 with good macros
FAULT_FILE_12 := rtl/cim_sram_64x28.sv
FAULT_EDIT_12 := s/\.enable      (macro_ce)/.enable      (1'b0)/
FAULT_CATCH_12 := ERROR.*MBIST fail flag of the context macro .* is 1 with good macros
FAULT_FILE_13 := rtl/cim_sram_256x64.sv
FAULT_EDIT_13 := s/\.enable      (macro_ce)/.enable      (1'b0)/
FAULT_CATCH_13 := ERROR.*MBIST fail flag of the lane macro .* is 1 with good macros

# Release 2.0's enable, open in every cycle with the collar active. It
# changes no output, so the assertion must catch it by name.
REVERT_ENABLE := s/^  logic             macro_ce;/  logic             bist_active;\n&/; \
                 s/\.bist_active    ()/.bist_active    (bist_active)/; \
                 s/\.enable      (macro_ce)/.enable      (macro_ce || bist_active)/
FAULT_FILE_14 := rtl/cim_sram_256x128.sv
FAULT_EDIT_14 := $(REVERT_ENABLE)
FAULT_CATCH_14 := Assertion failed in .*\.u_bank\.clock_only_on_access
FAULT_FILE_15 := rtl/cim_sram_64x28.sv
FAULT_EDIT_15 := $(REVERT_ENABLE)
FAULT_CATCH_15 := Assertion failed in .*\.u_context\.clock_only_on_access
FAULT_FILE_16 := rtl/cim_sram_256x64.sv
FAULT_EDIT_16 := $(REVERT_ENABLE)
FAULT_CATCH_16 := Assertion failed in .*\.u_lane\.clock_only_on_access

# Flags or done changed while the TAP may still show done, after rst_n. Each
# must give a capture of done with flags that are not those of the March.
STATUS_CATCH := ERROR.*(TAP sees done|MBIST_STATUS .* captured|March after rst_n)
FAULT_FILE_17 := rtl/cim_bist_collar.sv
FAULT_EDIT_17 := s/if (bist_q.clear) begin/if (reset || bist_q.clear) begin/
FAULT_CATCH_17 := $(STATUS_CATCH)
FAULT_FILE_18 := rtl/cim_mbist.sv
FAULT_EDIT_18 := s/if (!done && !done_seen_sync)/if (1'b1)/
FAULT_CATCH_18 := $(STATUS_CATCH)
FAULT_FILE_19 := rtl/cim_mbist.sv
FAULT_EDIT_19 := s/if (done && !done_seen_sync)/if (1'b0)/
FAULT_CATCH_19 := $(STATUS_CATCH)
FAULTS := 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19

CATCH = $(or $(FAULT_CATCH_$*),ERROR|BENCH FAIL)

unit-test-negative: $(addprefix negative-,$(FAULTS))

negative-%:
	@rm -rf $(BUILD)/negative/$*
	@mkdir -p $(BUILD)/negative/$*
	@cd $(ROOT) && cp --parents $(SOURCES) $(BUILD)/negative/$*
	@sed -i "$(FAULT_EDIT_$*)" $(BUILD)/negative/$*/$(FAULT_FILE_$*)
	@! cmp -s $(ROOT)/$(FAULT_FILE_$*) $(BUILD)/negative/$*/$(FAULT_FILE_$*) \
	  || { echo "unit-test: fault $* did not apply to $(FAULT_FILE_$*)"; exit 1; }
	@cd $(BUILD)/negative/$* && verilator $(VERILATOR_FLAGS) -Mdir obj -o cim_test_tb \
	  $(SOURCES) $(CELLS) > build.log 2>&1 || { echo "unit-test: fault $* did not build"; exit 1; }
	@cd $(BUILD)/negative/$* && ./obj/cim_test_tb +verilator+seed+$(SEED) > run.log 2>&1 || true
	@! { grep -E '^BENCH (PASS|FAIL)' $(BUILD)/negative/$*/run.log | tail -n 1 | grep -qx 'BENCH PASS'; } \
	  || { echo "unit-test: fault $* in $(FAULT_FILE_$*) passed the bench"; exit 1; }
	@test -z "$(FAULT_CATCH_$*)" || grep -qE '$(FAULT_CATCH_$*)' $(BUILD)/negative/$*/run.log \
	  || { echo "unit-test: fault $* was not caught by $(FAULT_CATCH_$*)"; exit 1; }
	@echo "unit-test: fault $* in $(FAULT_FILE_$*) caught, $$(grep -m 1 -E '$(CATCH)' $(BUILD)/negative/$*/run.log)"
