include tools/tools.mk

TOP ?= cim_matcher
RTL_PACKAGES ?= rtl/cim_pkg.sv $(filter-out rtl/cim_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv)))
RTL_FILES ?= $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))
FLOW_BUILD ?= build/$(TOP)
FLOW_SDC ?= constraints/func.sdc
SDC_FILES := $(wildcard constraints/*.sdc)
# The layout is made against the 1 GHz grade's constraints
# (constraints/grade.sdc) and signed off at both grades.
FLOW_GRADE ?= 1000
# Each stage lists the scripts it sources, so that an edit reruns the
# stage that reads it and those after it, and no earlier one.
STAGE_COMMON := flow/settings.tcl flow/load.tcl flow/checks.tcl flow/hierarchy.tcl flow/parasitics.tcl
FLOORPLAN_SCRIPTS := flow/floorplan.tcl $(STAGE_COMMON) flow/scan.tcl flow/macros.tcl flow/pins.tcl \
  flow/bumps.tcl flow/pdn.tcl flow/spares.tcl
PLACE_SCRIPTS := flow/place.tcl $(STAGE_COMMON) flow/scan.tcl flow/macros.tcl flow/report.tcl flow/spares.tcl

SYNTH_DIR := $(FLOW_BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v
HIERARCHY := $(SYNTH_DIR)/hierarchy.sv
FLOORPLAN := $(FLOW_BUILD)/2_floorplan.odb
PLACED := $(FLOW_BUILD)/3_3_place_dp.def
LAYOUT_ENV = THREADS=$(LAYOUT_THREADS) SDC=$(FLOW_SDC) CIM_GRADE=$(FLOW_GRADE) NETLIST=$(NETLIST) \
  HIERARCHY=$(HIERARCHY) RESULTS=$(FLOW_BUILD)

# CONTENT STAMPS
# A stage depends on a stamp that holds the checksums of its inputs and is
# rewritten only when one of them changes. A stage is then redone when the
# content of an input changes and not when only its date does, as after a
# fresh checkout next to an existing build folder.
STAMPS = $(FLOW_BUILD)/stamps
# $(1) stage, $(2) input files
define content_stamp
$(STAMPS)/$(1).sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef

# The grade counts as an input of every stage that reads the constraints.
GRADE_STAMP = $(STAMPS)/grade
$(GRADE_STAMP): FORCE
	@mkdir -p $(@D)
	@echo $(FLOW_GRADE) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
SDC_INPUTS = $(SDC_FILES) $(GRADE_STAMP)

# A stage that fails loses its half-written database.
.DELETE_ON_ERROR:
.PHONY: FORCE
FORCE:

.PHONY: synth floorplan place picture pin-table check-floorplan check-floorplan-bad check-flow-bad equiv equiv-run early

# SYNTHESIS
synth: $(NETLIST) $(HIERARCHY)

$(eval $(call content_stamp,synth,$(RTL_FILES) tools/synth.tcl $(SDC_INPUTS)))
$(eval $(call content_stamp,hierarchy,$(RTL_FILES)))

$(NETLIST): $(STAMPS)/synth.sha256
	mkdir -p $(SYNTH_DIR)
	printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/rtl.f
	CIM_GRADE=$(FLOW_GRADE) $(call SYNTHESIZE,$(TOP),$(SYNTH_DIR)/rtl.f,$(FLOW_SDC),$(SYNTH_DIR))

$(HIERARCHY): $(STAMPS)/hierarchy.sha256
	mkdir -p $(SYNTH_DIR)
	$(call ELABORATE,$(TOP),$(RTL_FILES),$@)

# FLOORPLAN AND PLACEMENT
floorplan: $(FLOORPLAN)

$(eval $(call content_stamp,floorplan,$(NETLIST) $(HIERARCHY) $(FLOORPLAN_SCRIPTS) $(SDC_INPUTS)))

$(FLOORPLAN): $(STAMPS)/floorplan.sha256
	mkdir -p $(FLOW_BUILD)
	$(LAYOUT_ENV) $(call LAYOUT,flow/floorplan.tcl,$(FLOW_BUILD)/floorplan.log)

place: $(PLACED)

$(eval $(call content_stamp,place,$(FLOORPLAN) $(PLACE_SCRIPTS) $(SDC_INPUTS)))

$(PLACED): $(STAMPS)/place.sha256
	$(LAYOUT_ENV) $(call LAYOUT,flow/place.tcl,$(FLOW_BUILD)/place.log)

# PICTURE
picture: $(FLOW_BUILD)/placed.png

$(FLOW_BUILD)/placed.png: $(PLACED) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ openroad -no_init -exit flow/picture.tcl \
	  > $(FLOW_BUILD)/picture.log 2>&1

# CHECKS
FLOORPLAN_CHECK = openroad -no_init -exit scripts/check_floorplan.tcl

PIN_TABLE := flow/pins_frozen.tsv

check-floorplan: $(PLACED)
	FLOORPLAN_DEF=$(FLOW_BUILD)/2_floorplan.def PLACED_DEF=$(PLACED) PIN_TABLE=$(PIN_TABLE) \
	  CHAINS=$(FLOW_BUILD)/scan_chains.tsv $(FLOORPLAN_CHECK)

# The frozen pin table is written once from the floorplan of the freeze and
# committed. Rewriting it moves the pins that the neighbouring blocks route to.
pin-table:
	DEF=$(FLOW_BUILD)/2_floorplan.def TABLE=$(PIN_TABLE) openroad -no_init -exit scripts/pin_table.tcl

# The check must reject the case in tests/cases, for the reasons it lists.
check-floorplan-bad:
	mkdir -p build/flow
	sh tests/cases/floorplan_bad.def.sh build/flow/floorplan_bad.def
	! FLOORPLAN_DEF=build/flow/floorplan_bad.def PLACED_DEF=build/flow/floorplan_bad.def PIN_TABLE=$(PIN_TABLE) \
	  CHAINS=tests/cases/floorplan_bad_chains.tsv $(FLOORPLAN_CHECK) > build/flow/check_floorplan_bad.log 2>&1
	grep -v '^#' tests/cases/floorplan_bad.expected | while read -r fault; do \
	  grep -qF -- "$$fault" build/flow/check_floorplan_bad.log || { echo "missed: $$fault"; exit 1; }; \
	done

# The floorplan stage must stop on the faulty constraints in tests/cases.
FLOW_BAD := build/flow/flow_bad

check-flow-bad: $(NETLIST) $(HIERARCHY)
	mkdir -p $(FLOW_BAD)
	! $(LAYOUT_ENV) SDC=tests/cases/flow_bad.sdc RESULTS=$(FLOW_BAD) \
	  $(call LAYOUT,flow/floorplan.tcl,$(FLOW_BAD)/floorplan.log)
	grep -v '^#' tests/cases/flow_bad.expected | while read -r fault; do \
	  grep -qF -- "$$fault" $(FLOW_BAD)/floorplan.log || { echo "missed: $$fault"; exit 1; }; \
	done

# EQUIVALENCE
EQUIV_DIR ?= $(FLOW_BUILD)/equiv
# The placed netlist by default. make handoff proves the hand-off netlist
# with EQUIV_NETLIST=build/handoff/cim_matcher.v and a folder of its own.
EQUIV_NETLIST ?= $(FLOW_BUILD)/3_3_place_dp.v

equiv: $(PLACED)
	$(MAKE) equiv-run

# The proof alone, of whatever netlist EQUIV_NETLIST names.
equiv-run: $(NETLIST)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(call REFERENCE,$(TOP),$(RTL_FILES),$(EQUIV_DIR)/in/ref.v)
	$(call NETLIST_COPY,$(EQUIV_NETLIST),$(EQUIV_DIR)/in/net.v)
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	$(call EQUIV_JOB,$(EQUIV_DIR),$(TOP))
	$(call EQUIVALENCE,$(EQUIV_DIR))

# EARLY SIGN-OFF
early: $(PLACED)
	signoff run signoff/$(TOP).toml --early $(PLACED) --out $(FLOW_BUILD)/signoff_early
