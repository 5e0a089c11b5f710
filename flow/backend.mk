# Rules from the placed layout to GDS, and the ECO round on the routed
# layout. They use the variables of flow/flow.mk and the tool command
# lines of tools/tools.mk.

SHIFT_SDC ?= constraints/shift.sdc
BACKEND_ENV = $(LAYOUT_ENV) SHIFT_SDC=$(SHIFT_SDC)
BACKEND_COMMON = $(STAGE_COMMON) flow/report.tcl flow/macros.tcl $(SDC_INPUTS)

CTS_DB := $(FLOW_BUILD)/4_cts.odb
GRT_DB := $(FLOW_BUILD)/5_1_grt.odb
ROUTE_DB := $(FLOW_BUILD)/5_2_route.odb
FINAL_DB := $(FLOW_BUILD)/6_final.odb
FINAL_DEF := $(FLOW_BUILD)/6_final.def
FINAL_GDS := $(FLOW_BUILD)/6_final.gds

.PHONY: cts grt route finish gds congestion layout-picture eco eco-gds

# CLOCK TREE
cts: $(CTS_DB)

# The tree reads the placed database, which holds what the DEF cannot, such
# as dont_touch marks, so its content counts too.
$(eval $(call content_stamp,cts,$(PLACED) $(FLOW_BUILD)/3_3_place_dp.odb flow/cts.tcl flow/scan.tcl $(BACKEND_COMMON)))

$(CTS_DB): $(STAMPS)/cts.sha256
	$(BACKEND_ENV) $(call LAYOUT,flow/cts.tcl,$(FLOW_BUILD)/cts.log)

# GLOBAL ROUTE
# The stage stops without writing its database while global routing
# overflows or setup misses by more than 5% of the period.
grt: $(GRT_DB)

$(eval $(call content_stamp,grt,$(CTS_DB) flow/grt.tcl $(BACKEND_COMMON)))

$(GRT_DB): $(STAMPS)/grt.sha256
	$(BACKEND_ENV) $(call LAYOUT,flow/grt.tcl,$(FLOW_BUILD)/grt.log)

# The picture is drawn from a global route of the same DEF in the open
# router, since the layout tool draws none. After a failed route, give
# GRT_DEF=$(FLOW_BUILD)/5_1_grt_failed.def.
GRT_DEF ?= $(FLOW_BUILD)/5_1_grt.def

congestion: $(FLOW_BUILD)/congestion.png

$(FLOW_BUILD)/5_1_grt.def: $(GRT_DB)

$(FLOW_BUILD)/congestion.png: $(GRT_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(GRT_DEF) HEATMAP=congestion IMAGE=$@ \
	  openroad -no_init -exit flow/picture.tcl > $(FLOW_BUILD)/congestion.log 2>&1

# DETAILED ROUTE
route: $(ROUTE_DB)

$(eval $(call content_stamp,route,$(GRT_DB) flow/drt.tcl $(BACKEND_COMMON)))

$(ROUTE_DB): $(STAMPS)/route.sha256
	$(BACKEND_ENV) $(call LAYOUT,flow/drt.tcl,$(FLOW_BUILD)/drt.log)

# FILL AND FINAL DATABASE
finish: $(FINAL_DB)

$(eval $(call content_stamp,finish,$(ROUTE_DB) flow/finish.tcl $(BACKEND_COMMON)))

$(FINAL_DB): $(STAMPS)/finish.sha256
	$(BACKEND_ENV) $(call LAYOUT,flow/finish.tcl,$(FLOW_BUILD)/finish.log)

# GDS
gds: $(FINAL_GDS)

$(eval $(call content_stamp,gds,$(FINAL_DB) flow/gds.py))

$(FINAL_GDS): $(STAMPS)/gds.sha256
	klayout -zz -r flow/gds.py -rd def_file=$(FINAL_DEF) -rd gds_file=$@ -rd top=$(TOP) \
	  > $(FLOW_BUILD)/gds.log 2>&1

# PICTURE OF THE FINAL LAYOUT
# doc/images/layout.png is a copy of this picture, drawn from the final DEF
# with the cells coloured by top-level unit. The log lists the name patterns
# of each unit and the cells they and the nets gave it.
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEF := $(foreach flavour,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(KIT_LEF)/fakeram_256x128.lef $(KIT_LEF)/fakeram_256x64.lef $(KIT_LEF)/fakeram7_64x28.lef

layout-picture: $(FLOW_BUILD)/final.png

$(FLOW_BUILD)/final.png: $(FINAL_DB) flow/units_picture.py
	python3 flow/units_picture.py $(FINAL_DEF) $@ --lef $(PICTURE_LEF) \
	  > $(FLOW_BUILD)/final_picture.log 2>&1 || { tail -n 3 $(FLOW_BUILD)/final_picture.log; exit 1; }

# ECO ROUND
# Repairs the final layout on sign-off's parasitics and writes a variant
# in its own folder. ECO_SPEF names the folder of a sign-off run.
ECO_BUILD ?= $(FLOW_BUILD)/eco
ECO_SPEF ?= build/signoff/$(TOP)/parasitics
ECO_DB := $(ECO_BUILD)/6_final.odb

eco: $(ECO_DB)

$(ECO_DB): $(FINAL_DB) $(ECO_SPEF)/SS.spef $(ECO_SPEF)/FF.spef flow/eco.tcl $(BACKEND_COMMON)
	mkdir -p $(ECO_BUILD)
	$(BACKEND_ENV) ECO_RESULTS=$(ECO_BUILD) SPEF_SLOW=$(ECO_SPEF)/SS.spef SPEF_FAST=$(ECO_SPEF)/FF.spef \
	  $(call LAYOUT,flow/eco.tcl,$(ECO_BUILD)/eco.log)

eco-gds: $(ECO_BUILD)/6_final.gds

$(ECO_BUILD)/6_final.gds: $(ECO_DB) flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(ECO_BUILD)/6_final.def -rd gds_file=$@ -rd top=$(TOP) \
	  > $(ECO_BUILD)/gds.log 2>&1

# TIMING CLASSES
# Setup paths at SS below PATHS_MARGIN, by class, on one stage's database
# (flow/paths.tcl, then scripts/timing_classes.py): count, worst slack, and
# its cell, wire and skew parts.
PATHS_STAGE ?= 4_cts
PATHS_MARGIN ?= 0
PATHS_PARASITICS ?= placement

.PHONY: paths paths-bad

paths:
	$(LAYOUT_ENV) DB=$(FLOW_BUILD)/$(PATHS_STAGE).odb MARGIN=$(PATHS_MARGIN) \
	  PARASITICS=$(PATHS_PARASITICS) LABEL=$(PATHS_STAGE) \
	  $(call LAYOUT,flow/paths.tcl,$(FLOW_BUILD)/paths_$(PATHS_STAGE).log) \
	  || { tail -n 5 $(FLOW_BUILD)/paths_$(PATHS_STAGE).log; exit 1; }
	python3 scripts/timing_classes.py $(FLOW_BUILD)/reports/paths_$(PATHS_STAGE).tsv --margin-ps $(PATHS_MARGIN) \
	  | tee $(FLOW_BUILD)/reports/paths_$(PATHS_STAGE).txt

# A sign-off table with a cut slack row must stop the class report.
PATHS_BAD := build/flow/paths_bad

paths-bad:
	mkdir -p $(PATHS_BAD)
	printf 'slack\tmax\tsetup\t0\t0.010\n' > $(PATHS_BAD)/sta.tsv
	! python3 scripts/timing_classes.py $(PATHS_BAD)/sta.tsv > $(PATHS_BAD)/run.log 2>&1
	grep -q '^timing_classes: short slack row' $(PATHS_BAD)/run.log
