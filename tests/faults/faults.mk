# MACRO CLOCK GATE FAULTS
# A fault is planted in a copy of a final DEF by macro_gate_fault.py: closed
# ties the gate's ENA low, chip-enable holds only the chip-enable leg of the
# ENA logic inactive, which release 2.0's layout has and 2.1's does not.
GATE_FAULT := python3 tests/faults/macro_gate_fault.py
FAULTS_BUILD ?= build/faults
RECORD_DEF ?= $(or $(SIGNOFF_LAYOUT),$(FLOW_BUILD))/6_final.def
RECORD_OUT ?= $(FAULTS_BUILD)/record
RECORD_BAD = $(FAULTS_BUILD)/record_bad
PLANT_BAD = $(FAULTS_BUILD)/plant_bad

.PHONY: mbist-record mbist-record-bad macro-gate-fault-bad

# MBIST FAIL RECORD
# March C- through the TAP on the netlist of a final DEF, by default the one
# that sign-off reads, with the record decoded to macro names.
# $(1) DEF, $(2) folder
MBIST_RECORD = rm -rf $(2) && mkdir -p $(2) && \
  { DESIGN=$(1) NETLIST=$(2)/$(TOP).v $(call OWN_LAYOUT,scripts/scan_shift.tcl,$(2)/netlist.log) \
    || { tail -5 $(2)/netlist.log; exit 1; }; } && \
  python3 scripts/mbist_record.py --netlist $(2)/$(TOP).v --out $(2) --timeout $(OWN_TIMEOUT) \
    --simulate "$(call OWN_SIMULATE,mbist_record_tb)"

mbist-record:
	$(call MBIST_RECORD,$(RECORD_DEF),$(RECORD_OUT))

# Bank 3's gate tied closed must fail the record at bank 3 and at no other macro.
mbist-record-bad:
	rm -rf $(RECORD_BAD) && mkdir -p $(RECORD_BAD)
	$(GATE_FAULT) --def $(RECORD_DEF) --macro 'g_bank[3]' --out $(RECORD_BAD)/bank3_closed.def \
	  > $(RECORD_BAD)/plant.log
	! ( $(call MBIST_RECORD,$(RECORD_BAD)/bank3_closed.def,$(RECORD_BAD)/check) ) > $(RECORD_BAD)/check.log 2>&1
	grep -qx 'MBIST fail record: g_bank\[3\] bank 3' $(RECORD_BAD)/check.log
	test "$$(grep -c '^MBIST fail record:' $(RECORD_BAD)/check.log)" -eq 1

# PLANTING
# The script must stop, and write nothing, where a macro's clock comes from
# no gate or where the layout has no tie net.
macro-gate-fault-bad:
	rm -rf $(PLANT_BAD) && mkdir -p $(PLANT_BAD)/cases
	sh tests/faults/cases/no_gate.def.sh $(PLANT_BAD)/cases/no_gate.def
	sh tests/faults/cases/no_tie.def.sh $(PLANT_BAD)/cases/no_tie.def
	! $(GATE_FAULT) --def $(PLANT_BAD)/cases/no_gate.def --macro u_ring --out $(PLANT_BAD)/no_gate.def \
	  > $(PLANT_BAD)/no_gate.log 2>&1
	grep -q 'FAIL clock of u_ring.u_macro comes from port clk, through 1 cells, with no gate' $(PLANT_BAD)/no_gate.log
	! $(GATE_FAULT) --def $(PLANT_BAD)/cases/no_tie.def --macro u_ring --out $(PLANT_BAD)/no_tie.def \
	  > $(PLANT_BAD)/no_tie.log 2>&1
	grep -q 'FAIL no tie cell with a net drives 0' $(PLANT_BAD)/no_tie.log
	! $(GATE_FAULT) --def $(PLANT_BAD)/cases/no_tie.def --macro u_ring --fault chip-enable \
	  --out $(PLANT_BAD)/no_leg.def > $(PLANT_BAD)/no_leg.log 2>&1
	grep -q 'FAIL 0 BIST legs found' $(PLANT_BAD)/no_leg.log
	test -z "$$(ls $(PLANT_BAD)/*.def 2>/dev/null)"
