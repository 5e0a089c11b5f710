# Doorframe-CIM block build: RTL to GDS, checks and hand-off views.
TOP := cim_matcher
SIGNOFF_CONFIG := signoff/$(TOP).toml

include flow/flow.mk
include flow/backend.mk
include scripts/own.mk
include tools/sim.mk

UNIT_BENCHES := hash test model reassembly lane table
SIGNOFF_BUILD := build/signoff

.PHONY: all ci test bench function mutants coverage unit unit-bad flow-ci layout signoff \
  signoff-run own-final check-floorplan-final handoff clean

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

layout: gds picture

# SIGN-OFF
# Rebuilds every stage that changed, then runs the whole sign-off and the
# project's own checks on the final layout.
signoff: gds
	$(MAKE) signoff-run own-final

# The supply sources in the configuration must be those of this floorplan.
# SIGNOFF_FLAGS takes --record after a change that moves the main figures,
# and --release for a release.
SIGNOFF_FLAGS ?=

signoff-run: $(FLOORPLAN)
	python3 scripts/power_sources.py $(FLOW_BUILD)/bumps.csv $(FLOW_BUILD)/power.toml
	cmp $(FLOW_BUILD)/power.toml signoff/$(TOP).power.toml || \
	  { echo "signoff/$(TOP).power.toml is stale: copy $(FLOW_BUILD)/power.toml over it"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) -j 4 $(SIGNOFF_FLAGS) --out $(SIGNOFF_BUILD)/$(TOP)

own-final: check-floorplan-final
	$(MAKE) own-checks OWN_STAGE=final

# The floorplan check on the final layout adds its wires to the layer check
# and the chains as routed, with the repair's buffers and inverters.
check-floorplan-final: $(FINAL_GDS)
	FLOORPLAN_DEF=$(FLOW_BUILD)/2_floorplan.def PLACED_DEF=$(FINAL_DEF) PIN_TABLE=$(PIN_TABLE) \
	  CHAINS=$(FLOW_BUILD)/scan_chains.tsv $(FLOORPLAN_CHECK)

# HAND-OFF VIEWS
# handoff brings the layout up to date, then writes and checks the views.
# handoff-views and check-views take the final layout as it stands, so
# FLOW_BUILD may also name a folder that holds only the final files.
# The timing models read a copy of the constraints without set_driving_cell,
# which would otherwise be folded into every arc from an input.
HANDOFF := build/handoff
HANDOFF_CORNERS := SS TT FF
# The chip's test rail is timed in shift mode, at the slow and fast corners.
HANDOFF_SHIFT_CORNERS := SS FF
HANDOFF_CHECKS := abstract $(HANDOFF_CORNERS) $(addprefix shift_,$(HANDOFF_SHIFT_CORNERS))

.PHONY: handoff-views check-views check-views-bad

handoff: gds
	$(MAKE) handoff-views check-views
	$(MAKE) equiv EQUIV_NETLIST=$(HANDOFF)/$(TOP).v EQUIV_DIR=$(FLOW_BUILD)/equiv_handoff

handoff-views:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/constraints $(HANDOFF)/work/constraints
	cp $(FINAL_GDS) $(HANDOFF)/$(TOP).gds
	cp $(FLOW_BUILD)/bumps.csv $(HANDOFF)/$(TOP).bumps.csv
	cp $(SDC_FILES) $(HANDOFF)/constraints/
	cp $(SDC_FILES) $(HANDOFF)/work/constraints/
	sed -i '/^[[:space:]]*set_driving_cell/d' $(HANDOFF)/work/constraints/*.sdc
	$(LAYOUT_ENV) HANDOFF=$(HANDOFF) VIEW=abstract \
	  $(call LAYOUT,flow/views.tcl,$(HANDOFF)/work/abstract.log) \
	  || { grep -E '^(FLOW-FAIL|Error)' $(HANDOFF)/work/abstract.log; exit 1; }
	for corner in $(HANDOFF_CORNERS); do \
	  $(LAYOUT_ENV) HANDOFF=$(HANDOFF) VIEW=$$corner VIEW_SDC=$(HANDOFF)/work/constraints/func.sdc \
	    $(call LAYOUT,flow/views.tcl,$(HANDOFF)/work/$$corner.log) \
	    || { grep -E '^(FLOW-FAIL|Error)' $(HANDOFF)/work/$$corner.log; exit 1; }; \
	done
	for corner in $(HANDOFF_SHIFT_CORNERS); do \
	  $(LAYOUT_ENV) HANDOFF=$(HANDOFF) VIEW=shift_$$corner VIEW_SDC=$(HANDOFF)/work/constraints/shift.sdc \
	    $(call LAYOUT,flow/views.tcl,$(HANDOFF)/work/shift_$$corner.log) \
	    || { grep -E '^(FLOW-FAIL|Error)' $(HANDOFF)/work/shift_$$corner.log; exit 1; }; \
	done

# Each view is read once against the final layout: the abstract, netlist
# and chain order in one session, each corner's models and SPEF in one of
# their own. work/arcs_<view>.tsv lists every arc compared.
check-views:
	status=0; \
	for check in $(HANDOFF_CHECKS); do \
	  $(LAYOUT_ENV) HANDOFF=$(HANDOFF) CHECK=$$check \
	    $(call LAYOUT,scripts/check_views.tcl,$(HANDOFF)/work/check_$$check.log); \
	  grep -E '^(VIEWS|FIGURE|Error)' $(HANDOFF)/work/check_$$check.log; \
	  grep -qx "VIEWS PASS $$check" $(HANDOFF)/work/check_$$check.log || status=1; \
	done; \
	exit $$status

# An abstract with pin clk moved, and a functional and a shift model with
# one setup arc 5 ps late, must each fail on that alone.
VIEWS_BAD := $(HANDOFF)/work/bad

check-views-bad:
	mkdir -p $(VIEWS_BAD)
	awk -v pin=clk -f tests/cases/lef_pin_moved.awk $(HANDOFF)/$(TOP).lef > $(VIEWS_BAD)/$(TOP).lef
	! $(LAYOUT_ENV) HANDOFF=$(HANDOFF) CHECK=abstract LEF_VIEW=$(VIEWS_BAD)/$(TOP).lef \
	  $(call LAYOUT,scripts/check_views.tcl,$(VIEWS_BAD)/check_lef.log)
	grep -q '^VIEWS-FAIL lef pin clk:' $(VIEWS_BAD)/check_lef.log
	test "$$(grep -c '^VIEWS-FAIL' $(VIEWS_BAD)/check_lef.log)" -eq 1
	awk -v pin=s_axis_tvalid -v type=setup_rising -v shift=5 -f tests/cases/lib_arc_shifted.awk \
	  $(HANDOFF)/lib/$(TOP)_SS.lib > $(VIEWS_BAD)/$(TOP)_SS.lib
	! $(LAYOUT_ENV) HANDOFF=$(HANDOFF) CHECK=SS LIB_VIEW=$(VIEWS_BAD)/$(TOP)_SS.lib ARCS=$(VIEWS_BAD)/arcs_SS.tsv \
	  $(call LAYOUT,scripts/check_views.tcl,$(VIEWS_BAD)/check_lib.log)
	grep -q '^VIEWS-FAIL liberty s_axis_tvalid setup_rising ' $(VIEWS_BAD)/check_lib.log
	test "$$(grep -c '^VIEWS-FAIL' $(VIEWS_BAD)/check_lib.log)" -eq 2
	awk -v pin='scan_in\\[3\\]' -v type=setup_rising -v shift=5 -f tests/cases/lib_arc_shifted.awk \
	  $(HANDOFF)/lib/$(TOP)_shift_SS.lib > $(VIEWS_BAD)/$(TOP)_shift_SS.lib
	! $(LAYOUT_ENV) HANDOFF=$(HANDOFF) CHECK=shift_SS LIB_VIEW=$(VIEWS_BAD)/$(TOP)_shift_SS.lib \
	  ARCS=$(VIEWS_BAD)/arcs_shift_SS.tsv $(call LAYOUT,scripts/check_views.tcl,$(VIEWS_BAD)/check_shift_lib.log)
	grep -q '^VIEWS-FAIL liberty scan_in\[3\] setup_rising ' $(VIEWS_BAD)/check_shift_lib.log
	test "$$(grep -c '^VIEWS-FAIL' $(VIEWS_BAD)/check_shift_lib.log)" -eq 2

clean:
	rm -rf $(FLOW_BUILD) $(SIGNOFF_BUILD) build/own
