include tools/own_tools.mk

TOP ?= cim_matcher
FLOW_BUILD ?= build/$(TOP)
OWN_STAGE ?= placed
OWN_BUILD ?= build/own/$(OWN_STAGE)
OWN_TIMEOUT ?= 1800
# The speed grade of the period-dependent checks (targets, IR): 1000 or 850.
OWN_GRADE ?= 1000

ifeq ($(OWN_STAGE),final)
OWN_DB ?= $(FLOW_BUILD)/6_final.odb
OWN_SPEF ?= $(wildcard $(FLOW_BUILD)/6_final.spef)
else
OWN_DB ?= $(FLOW_BUILD)/3_3_place_dp.odb
OWN_SPEF ?=
endif
OWN_CHAINS ?= $(FLOW_BUILD)/scan_chains.tsv
OWN_BUMPS ?= $(FLOW_BUILD)/bumps.csv
OWN_SYNTH_NETLIST ?= $(FLOW_BUILD)/synth/$(TOP).v
OWN_NETLIST := $(OWN_BUILD)/netlist/$(TOP).v
IR_LOADS := hashing shift mbist

.PHONY: own-checks own-bad own-scan own-xcheck own-xcheck-rtl own-xcheck-netlist own-targets own-ir \
  $(addprefix own-ir-,$(IR_LOADS)) own-exit own-scan-bad own-xcheck-bad own-targets-bad own-ir-bad own-exit-bad

own-checks: own-scan own-xcheck own-targets own-ir own-exit
own-bad: own-scan-bad own-xcheck-bad own-targets-bad own-ir-bad own-exit-bad

# SCAN SHIFT
$(OWN_NETLIST): $(OWN_DB) scripts/scan_shift.tcl
	mkdir -p $(@D)
	DESIGN=$(OWN_DB) NETLIST=$@ $(call OWN_LAYOUT,scripts/scan_shift.tcl,$(@D)/netlist.log)

own-scan: $(OWN_NETLIST)
	python3 scripts/scan_shift.py --netlist $(OWN_NETLIST) --chains $(OWN_CHAINS) \
	  --out $(OWN_BUILD)/scan --timeout $(OWN_TIMEOUT) --simulate "$(call OWN_SIMULATE,scan_shift_tb)"

# The order file loses the last flop of chain 5, so chain 5 must fail
# wherever it is not bypassed, and no other chain may.
own-scan-bad: $(OWN_NETLIST)
	mkdir -p $(OWN_BUILD)/scan_bad
	awk -f tests/cases/scan_chains_short.awk $(OWN_CHAINS) > $(OWN_BUILD)/scan_bad/scan_chains.tsv
	! python3 scripts/scan_shift.py --netlist $(OWN_NETLIST) --chains $(OWN_BUILD)/scan_bad/scan_chains.tsv \
	  --out $(OWN_BUILD)/scan_bad --timeout $(OWN_TIMEOUT) --simulate "$(call OWN_SIMULATE,scan_shift_tb)" \
	  > $(OWN_BUILD)/scan_bad/check.log 2>&1
	grep -q 'FAIL mask 0000 chain 5:' $(OWN_BUILD)/scan_bad/check.log
	grep -q 'FAIL mask 5555 chain 5:' $(OWN_BUILD)/scan_bad/check.log
	test "$$(grep -c 'FAIL mask' $(OWN_BUILD)/scan_bad/check.log)" -eq 2

# EXIT FROM TEST MODE
OWN_EXIT_SEEDS ?= 8

own-exit: $(OWN_NETLIST)
	python3 scripts/scan_exit.py --netlist $(OWN_NETLIST) --chains $(OWN_CHAINS) --out $(OWN_BUILD)/exit \
	  --seeds $(OWN_EXIT_SEEDS) --timeout $(OWN_TIMEOUT) --simulate "$(call OWN_SIMULATE,scan_exit_tb)"

# The stretch counter reads zero, so the exit reset ends with the test hold
# and s_axis_tready rises eight cycles early.
own-exit-bad: $(OWN_NETLIST)
	mkdir -p $(OWN_BUILD)/exit_bad
	awk -f tests/cases/exit_stretch_cut.awk $(OWN_NETLIST) > $(OWN_BUILD)/exit_bad/$(TOP).v
	! python3 scripts/scan_exit.py --netlist $(OWN_BUILD)/exit_bad/$(TOP).v --chains $(OWN_CHAINS) \
	  --out $(OWN_BUILD)/exit_bad --seeds 1 --timeout $(OWN_TIMEOUT) --simulate "$(call OWN_SIMULATE,scan_exit_tb)" \
	  > $(OWN_BUILD)/exit_bad/check.log 2>&1
	grep -q '^scan_exit: FAIL seed 1: s_axis_tready rose 2[0-9][0-9] cycles after the TAP update' \
	  $(OWN_BUILD)/exit_bad/check.log
	grep -q '^EXIT FAIL' $(OWN_BUILD)/exit_bad/check.log

# UNKNOWNS AFTER RESET
own-xcheck: own-xcheck-rtl own-xcheck-netlist

own-xcheck-rtl:
	python3 scripts/xcheck.py --out $(OWN_BUILD)/xcheck_rtl --timeout $(OWN_TIMEOUT) \
	  --simulate "$(call OWN_SIMULATE,xcheck_tb)"

own-xcheck-netlist:
	python3 scripts/xcheck.py --netlist $(OWN_SYNTH_NETLIST) --out $(OWN_BUILD)/xcheck_netlist \
	  --timeout $(OWN_TIMEOUT) --simulate "$(call OWN_SIMULATE,xcheck_tb)"

# The stand-in netlist has a valid register without reset.
own-xcheck-bad:
	mkdir -p $(OWN_BUILD)/xcheck_bad
	! python3 scripts/xcheck.py --netlist tests/cases/xcheck_unreset.v --out $(OWN_BUILD)/xcheck_bad \
	  --timeout $(OWN_TIMEOUT) --simulate "$(call OWN_SIMULATE,xcheck_tb)" > $(OWN_BUILD)/xcheck_bad/check.log 2>&1
	grep -q 'm_axis_tvalid x' $(OWN_BUILD)/xcheck_bad/check.log
	grep -q '^FIGURE xcheck_stream_unknown [1-9]' $(OWN_BUILD)/xcheck_bad/check.log

# CELL AND CLOCK TARGETS
own-targets: $(OWN_DB)
	mkdir -p $(OWN_BUILD)
	CIM_GRADE=$(OWN_GRADE) DESIGN=$(OWN_DB) STAGE=$(OWN_STAGE) SPEF=$(OWN_SPEF) \
	  FLOORPLAN=$(FLOW_BUILD)/2_floorplan.def timeout $(OWN_TIMEOUT) $(call OWN_LAYOUT,scripts/targets.tcl,$(OWN_BUILD)/targets.log) \
	  || { grep -E '^(TARGETS|Error)' $(OWN_BUILD)/targets.log; exit 1; }
	grep '^FIGURE' $(OWN_BUILD)/targets.log
	grep -qx 'TARGETS PASS' $(OWN_BUILD)/targets.log

# Three of the five standard cells are SLVT, the cells fill a few percent of the core, and the
# die is 2.8 times as wide as deep.
own-targets-bad:
	mkdir -p $(OWN_BUILD)
	sh tests/cases/targets_slvt.def.sh $(OWN_BUILD)/targets_slvt.def
	! CIM_GRADE=$(OWN_GRADE) DESIGN=$(OWN_BUILD)/targets_slvt.def STAGE=placed FLOORPLAN=$(OWN_BUILD)/targets_slvt.def \
	  $(call OWN_LAYOUT,scripts/targets.tcl,$(OWN_BUILD)/targets_bad.log)
	grep -q '^TARGETS-FAIL SLVT cells are 60.00%' $(OWN_BUILD)/targets_bad.log
	grep -q '^TARGETS-FAIL starting utilization' $(OWN_BUILD)/targets_bad.log
	grep -q '^TARGETS-FAIL die aspect 2.800' $(OWN_BUILD)/targets_bad.log

# STATIC IR DROP
own-ir: $(addprefix own-ir-,$(IR_LOADS))

$(addprefix own-ir-,$(IR_LOADS)): own-ir-%: $(OWN_DB)
	mkdir -p $(OWN_BUILD)/ir
	CIM_GRADE=$(OWN_GRADE) DESIGN=$(OWN_DB) BUMPS=$(OWN_BUMPS) LOAD=$* OUT=$(OWN_BUILD)/ir/$* SPEF=$(OWN_SPEF) \
	  timeout $(OWN_TIMEOUT) $(call OWN_LAYOUT,scripts/ir_loads.tcl,$(OWN_BUILD)/ir/$*.log) \
	  || { grep -E '^(FIGURE|IR|Error)' $(OWN_BUILD)/ir/$*.log; exit 1; }
	grep '^FIGURE' $(OWN_BUILD)/ir/$*.log
	grep -qx 'IR PASS $*' $(OWN_BUILD)/ir/$*.log

# A bump table with a line that names no supply net.
own-ir-bad: $(OWN_DB)
	mkdir -p $(OWN_BUILD)/ir
	! CIM_GRADE=$(OWN_GRADE) DESIGN=$(OWN_DB) BUMPS=tests/cases/ir_bumps_unparsed.csv LOAD=shift OUT=$(OWN_BUILD)/ir/bad \
	  $(call OWN_LAYOUT,scripts/ir_loads.tcl,$(OWN_BUILD)/ir/bad.log)
	grep -q 'unparsed bump line' $(OWN_BUILD)/ir/bad.log

# MUTANT PROOF
# The sign-off mutant that holds pin A of chain 14's select inverter at 1 is
# proved to change no output of the bypass block, from any state.
.PHONY: mutant-proof mutant-proof-bad

mutant-proof:
	$(call MUTANT_PROOF,g_chain[14].chain_select_inv,A,chain_bypass[14],1,$(OWN_BUILD)/proof/select_a_1)

# Pin A1 of chain 14's mux held at 0 drops the bypass path, which scan_out[14] shows.
mutant-proof-bad:
	! $(call MUTANT_PROOF,g_chain[14].chain_mux,A1,chain_bypass[14],0,$(OWN_BUILD)/proof/mux_a1_0)
	$(call MUTANT_DIFFERS,$(OWN_BUILD)/proof/mux_a1_0,scan_out[14])

# POWER BY UNIT AND PART
# Splits the power report of a whole sign-off run by the units of the layout
# picture and by part. The report and the DEF must come from the same
# layout: the bad case renames one instance of the report, and the script
# must stop on it.
POWER_RUN ?= build/signoff/$(TOP)
POWER_DEF ?= $(FLOW_BUILD)/6_final.def
POWER_LEF := $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x128.lef fakeram_256x64.lef fakeram7_64x28.lef)

.PHONY: power-units power-units-bad

power-units:
	python3 scripts/power_units.py $(POWER_RUN) $(POWER_DEF) --lef $(POWER_LEF) \
	  --libs $(FLOW_HOME)/platforms/asap7/lib/NLDM

POWER_BAD := $(OWN_BUILD)/power_bad

power-units-bad:
	rm -rf $(POWER_BAD) && mkdir -p $(POWER_BAD)/power
	cp $(POWER_RUN)/report.json $(POWER_BAD)/
	awk -F '\t' 'BEGIN { OFS = "\t" } NR == 2 { $$1 = "no_such_instance" } { print }' \
	  $(POWER_RUN)/power/instances.tsv > $(POWER_BAD)/power/instances.tsv
	! python3 scripts/power_units.py $(POWER_BAD) $(POWER_DEF) --lef $(POWER_LEF) > $(POWER_BAD)/run.log 2>&1
	grep -q 'instance no_such_instance of .* is not in' $(POWER_BAD)/run.log

# SHIFT HOPS BY CLOCK GATE
# Hold slack at FF of the scan hops of the final layout, by whether a hop
# stays behind one register gate, from a whole sign-off run's shift timing.
# The bad case drops one chain flop's slack from the table and must stop it.
SHIFT_TABLE ?= $(POWER_RUN)/timing/shift/FF/sta.tsv

.PHONY: shift-hops shift-hops-bad

shift-hops:
	python3 scripts/shift_hops.py $(FLOW_BUILD)/scan_chains.tsv $(FLOW_BUILD)/6_final.v $(SHIFT_TABLE)

shift-hops-bad:
	mkdir -p $(OWN_BUILD)/shift_hops_bad
	flop=$$(awk -F '\t' '$$3 == "flop" && $$2 == "5" { print $$5; exit }' $(FLOW_BUILD)/scan_chains.tsv); \
	  grep -vF "$$flop/SI" $(SHIFT_TABLE) > $(OWN_BUILD)/shift_hops_bad/sta.tsv; \
	  ! python3 scripts/shift_hops.py $(FLOW_BUILD)/scan_chains.tsv $(FLOW_BUILD)/6_final.v \
	    $(OWN_BUILD)/shift_hops_bad/sta.tsv > $(OWN_BUILD)/shift_hops_bad/run.log 2>&1 && \
	  grep -qF "no hold slack at $$flop/SI" $(OWN_BUILD)/shift_hops_bad/run.log
