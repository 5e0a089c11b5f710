# Doorframe-CIM block build: RTL to GDS, checks and hand-off views.
TOP := cim_matcher
SIGNOFF_CONFIG := signoff/$(TOP).toml

include flow/flow.mk
include flow/backend.mk
include scripts/own.mk
include tools/sim.mk

UNIT_BENCHES := hash test model reassembly lane table top reset
SIGNOFF_BUILD := build/signoff

.PHONY: all ci test bench function mutants coverage unit unit-bad flow-ci layout signoff \
  signoff-run own-final check-floorplan-final clean

.DEFAULT_GOAL := all
all: layout

# CONTINUOUS INTEGRATION
# The test command of the README. scripts/ci.sh runs each step, prints a
# line per step and ends with the count of passed and failed steps.
ci test:
	bash scripts/ci.sh

# FUNCTION
# The bench, coverage and mutants are judged by the sign-off command.
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_BUILD)/bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_BUILD)/function

unit:
	for bench in $(UNIT_BENCHES); do \
	  $(MAKE) -f tests/unit/Makefile.$$bench unit-$$bench || exit 1; \
	done

unit-bad:
	for bench in $(UNIT_BENCHES); do \
	  $(MAKE) -f tests/unit/Makefile.$$bench unit-$$bench-negative || exit 1; \
	done

# LAYOUT
flow-ci: place check-floorplan check-floorplan-bad check-flow-bad equiv early

# The layout of the present RTL, from synthesis to GDS, against the 1 GHz
# grade's constraints.
layout: gds picture

# SIGN-OFF
# Lays the present RTL out (or brings the layout up to date), then runs the
# whole sign-off of each grade on it, one after the other, and the
# project's own checks at both grades.
SIGNOFF_LAYOUT := $(FLOW_BUILD)
SIGNOFF_CONFIGS := $(TOP) $(TOP)_1ghz
# Checks run side by side in each configuration; most are single-threaded.
SIGNOFF_JOBS ?= 4

signoff: gds
	$(MAKE) signoff-run sdc-bounds own-final

# The supply sources in the configuration must be those of this floorplan.
# SIGNOFF_FLAGS takes --record after a change that moves the main figures,
# and --release for a release. Both configurations run even if the first
# fails.
SIGNOFF_FLAGS ?=

# The 1 GHz grade's design description: design.json with clk at 1.0 ns.
GRADE_DESIGN := $(SIGNOFF_BUILD)/design_1ghz.json

$(GRADE_DESIGN): design.json scripts/grade_design.py
	mkdir -p $(@D)
	python3 scripts/grade_design.py design.json $@ --period-ns 1.0

signoff-run: $(GRADE_DESIGN)
	python3 scripts/power_sources.py $(SIGNOFF_LAYOUT)/bumps.csv $(SIGNOFF_LAYOUT)/power.toml
	cmp $(SIGNOFF_LAYOUT)/power.toml signoff/$(TOP).power.toml || \
	  { echo "signoff/$(TOP).power.toml is stale: copy $(SIGNOFF_LAYOUT)/power.toml over it"; exit 1; }
	status=0; for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_BUILD)/$$config || status=1; \
	done; exit $$status

# Every bound derived from the period follows each grade's period, in the
# constraints as sign-off read them. The bad case holds the 1 GHz run to
# the 850 MHz period.
.PHONY: sdc-bounds sdc-bounds-bad

sdc-bounds:
	python3 scripts/sdc_bounds.py $(SIGNOFF_BUILD)/$(TOP) --period-ns 1.176
	python3 scripts/sdc_bounds.py $(SIGNOFF_BUILD)/$(TOP)_1ghz --period-ns 1.0

sdc-bounds-bad:
	! python3 scripts/sdc_bounds.py $(SIGNOFF_BUILD)/$(TOP)_1ghz --period-ns 1.176 > $(SIGNOFF_BUILD)/sdc_bounds_bad.log
	grep -q '^SDC-BOUNDS-FAIL func: clk period 1 ns, not 1.176' $(SIGNOFF_BUILD)/sdc_bounds_bad.log
	grep -q '^SDC-BOUNDS-FAIL shift: bound rst_n 1 ns, not the period 1.176' $(SIGNOFF_BUILD)/sdc_bounds_bad.log

# The own checks read only the final files, so they run from their own
# makefile, which has no rules for the stages.
# The targets and IR depend on the period, and run at both grades.
own-final: check-floorplan-final
	$(MAKE) -f scripts/own.mk own-checks OWN_STAGE=final FLOW_BUILD=$(SIGNOFF_LAYOUT) \
	  OWN_SYNTH_NETLIST=$(NETLIST) OWN_GRADE=1000
	$(MAKE) -f scripts/own.mk own-targets own-ir OWN_STAGE=final FLOW_BUILD=$(SIGNOFF_LAYOUT) \
	  OWN_BUILD=build/own/final_850 OWN_GRADE=850

# The floorplan check on the final layout adds its wires to the layer check
# and the chains as routed, with the repair's buffers and inverters.
check-floorplan-final:
	FLOORPLAN_DEF=$(SIGNOFF_LAYOUT)/2_floorplan.def PLACED_DEF=$(SIGNOFF_LAYOUT)/6_final.def \
	  PIN_TABLE=$(PIN_TABLE) CHAINS=$(SIGNOFF_LAYOUT)/scan_chains.tsv $(FLOORPLAN_CHECK)

include scripts/handoff.mk
include tests/faults/faults.mk

clean:
	rm -rf $(FLOW_BUILD) $(SIGNOFF_BUILD) build/own
