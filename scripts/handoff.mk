# HAND-OFF VIEWS
# handoff brings the layout up to date, then writes the views, checks them
# against the layout and reads them under a small top.
# handoff-views and check-views take the final layout as it stands, so
# FLOW_BUILD may also name a folder that holds only the final files.
# The timing models read a copy of the constraints without set_driving_cell,
# which would otherwise be folded into every arc from an input.
HANDOFF := build/handoff
HANDOFF_CORNERS := SS TT FF
# The test modes are timed at the slow and fast corners: the chip's test
# rail in shift, and capture and memory BIST at the functional period.
HANDOFF_TEST_MODES := shift capture mbist
HANDOFF_TEST_CORNERS := SS FF
HANDOFF_TEST_VIEWS := $(foreach mode,$(HANDOFF_TEST_MODES),$(addprefix $(mode)_,$(HANDOFF_TEST_CORNERS)))
HANDOFF_CHECKS := abstract $(HANDOFF_CORNERS) $(HANDOFF_TEST_VIEWS)

.PHONY: handoff handoff-views check-views check-views-bad check-top-views check-top-views-bad

# The views are those of the present layout, made against the 1 GHz
# grade's constraints; the top-level read runs at both grades, and the
# hand-off netlist is proved against the present RTL.
handoff: gds synth
	$(MAKE) handoff-views check-views
	$(MAKE) check-top-views FLOW_GRADE=1000
	$(MAKE) check-top-views FLOW_GRADE=850
	$(MAKE) equiv-run EQUIV_NETLIST=$(HANDOFF)/$(TOP).v EQUIV_DIR=$(FLOW_BUILD)/equiv_handoff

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
	for view in $(HANDOFF_TEST_VIEWS); do \
	  $(LAYOUT_ENV) HANDOFF=$(HANDOFF) VIEW=$$view VIEW_SDC=$(HANDOFF)/work/constraints/$${view%_*}.sdc \
	    $(call LAYOUT,flow/views.tcl,$(HANDOFF)/work/$$view.log) \
	    || { grep -E '^(FLOW-FAIL|Error)' $(HANDOFF)/work/$$view.log; exit 1; }; \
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

# An abstract with pin clk moved, and a functional, a shift, a capture and
# an MBIST model with one setup arc 5 ps late, must each fail on that alone.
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
	awk -v pin=m_axis_tready -v type=setup_rising -v shift=5 -f tests/cases/lib_arc_shifted.awk \
	  $(HANDOFF)/lib/$(TOP)_capture_SS.lib > $(VIEWS_BAD)/$(TOP)_capture_SS.lib
	! $(LAYOUT_ENV) HANDOFF=$(HANDOFF) CHECK=capture_SS LIB_VIEW=$(VIEWS_BAD)/$(TOP)_capture_SS.lib \
	  ARCS=$(VIEWS_BAD)/arcs_capture_SS.tsv $(call LAYOUT,scripts/check_views.tcl,$(VIEWS_BAD)/check_capture_lib.log)
	grep -q '^VIEWS-FAIL liberty m_axis_tready setup_rising ' $(VIEWS_BAD)/check_capture_lib.log
	test "$$(grep -c '^VIEWS-FAIL' $(VIEWS_BAD)/check_capture_lib.log)" -eq 2
	awk -v pin=tdi -v type=setup_rising -v shift=5 -f tests/cases/lib_arc_shifted.awk \
	  $(HANDOFF)/lib/$(TOP)_mbist_FF.lib > $(VIEWS_BAD)/$(TOP)_mbist_FF.lib
	! $(LAYOUT_ENV) HANDOFF=$(HANDOFF) CHECK=mbist_FF LIB_VIEW=$(VIEWS_BAD)/$(TOP)_mbist_FF.lib \
	  ARCS=$(VIEWS_BAD)/arcs_mbist_FF.tsv $(call LAYOUT,scripts/check_views.tcl,$(VIEWS_BAD)/check_mbist_lib.log)
	grep -q '^VIEWS-FAIL liberty tdi setup_rising ' $(VIEWS_BAD)/check_mbist_lib.log
	test "$$(grep -c '^VIEWS-FAIL' $(VIEWS_BAD)/check_mbist_lib.log)" -eq 2

# TOP-LEVEL READ
# Two matchers under the top of tests/cases, linked from the abstract and
# one model, with the port budgets as the top's delays. Each mode and
# corner is a session of its own.
HANDOFF_TOP_CORNERS := SS FF
HANDOFF_TOP_SESSIONS := $(foreach mode,func $(HANDOFF_TEST_MODES),$(addprefix $(mode)_,$(HANDOFF_TOP_CORNERS)))

check-top-views:
	status=0; \
	for session in $(HANDOFF_TOP_SESSIONS); do \
	  log=$(HANDOFF)/work/top_$(FLOW_GRADE)_$$session.log; \
	  $(LAYOUT_ENV) HANDOFF=$(HANDOFF) MODE=$${session%_*} CORNER=$${session##*_} \
	    $(call LAYOUT,scripts/check_top_views.tcl,$$log); \
	  grep -E '^(TOP-VIEWS|FIGURE|Error)' $$log; \
	  grep -qx "TOP-VIEWS PASS $$session" $$log || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "check-top-views $(FLOW_GRADE): PASS"; else echo "check-top-views $(FLOW_GRADE): FAIL"; fi; \
	exit $$status

# A model without the setup arc of s_axis_tvalid, an abstract without pin
# m_axis_tvalid, and a model whose setup arc of m_axis_tready is 1 ns late
# must each fail on that alone, at both matchers.
TOP_BAD := $(HANDOFF)/work/top_bad

check-top-views-bad:
	mkdir -p $(TOP_BAD)
	awk -v pin=s_axis_tvalid -v type=setup_rising -f tests/cases/lib_arc_removed.awk \
	  $(HANDOFF)/lib/$(TOP)_SS.lib > $(TOP_BAD)/$(TOP)_SS_arc.lib
	! $(LAYOUT_ENV) HANDOFF=$(HANDOFF) MODE=func CORNER=SS LIB_VIEW=$(TOP_BAD)/$(TOP)_SS_arc.lib \
	  $(call LAYOUT,scripts/check_top_views.tcl,$(TOP_BAD)/arc.log)
	test "$$(grep -c '^TOP-VIEWS-FAIL func_SS port[01]_s_axis_tvalid: the model has no setup arc for it$$' $(TOP_BAD)/arc.log)" -eq 2
	test "$$(grep -c '^TOP-VIEWS-FAIL' $(TOP_BAD)/arc.log)" -eq 2
	awk -v pin=m_axis_tvalid -f tests/cases/lef_pin_removed.awk $(HANDOFF)/$(TOP).lef > $(TOP_BAD)/$(TOP).lef
	! $(LAYOUT_ENV) HANDOFF=$(HANDOFF) MODE=func CORNER=SS LEF_VIEW=$(TOP_BAD)/$(TOP).lef \
	  $(call LAYOUT,scripts/check_top_views.tcl,$(TOP_BAD)/lef.log)
	test "$$(grep -c '^TOP-VIEWS-FAIL func_SS link: port[01]/m_axis_tvalid is in the model, not in the abstract$$' $(TOP_BAD)/lef.log)" -eq 2
	test "$$(grep -c '^TOP-VIEWS-FAIL' $(TOP_BAD)/lef.log)" -eq 2
	awk -v pin=m_axis_tready -v type=setup_rising -v shift=1000 -f tests/cases/lib_arc_shifted.awk \
	  $(HANDOFF)/lib/$(TOP)_SS.lib > $(TOP_BAD)/$(TOP)_SS_late.lib
	! $(LAYOUT_ENV) HANDOFF=$(HANDOFF) MODE=func CORNER=SS LIB_VIEW=$(TOP_BAD)/$(TOP)_SS_late.lib \
	  $(call LAYOUT,scripts/check_top_views.tcl,$(TOP_BAD)/slack.log)
	test "$$(grep -c '^TOP-VIEWS-FAIL func_SS port[01]_m_axis_tready: setup slack -[0-9.]* ps$$' $(TOP_BAD)/slack.log)" -eq 2
	test "$$(grep -c '^TOP-VIEWS-FAIL' $(TOP_BAD)/slack.log)" -eq 2
	grep -h '^TOP-VIEWS' $(TOP_BAD)/arc.log $(TOP_BAD)/lef.log $(TOP_BAD)/slack.log

# VIEWS AGAINST AN EARLIER RELEASE
# HANDOFF_BASE names the hand-off folder of an earlier release, written by
# make handoff in a checkout of that release's commit. The comparison
# lists the views that differ. The bad case drops one timing arc from a
# copy of the present SS model.
HANDOFF_BASE ?=
# --relayout when the release was laid out anew (release 3.0 against 2.1).
VIEWS_DIFF_FLAGS ?= --relayout

.PHONY: views-diff views-diff-bad

views-diff:
	@test -n "$(HANDOFF_BASE)" && test -d "$(HANDOFF_BASE)" || \
	  { echo "views-diff: give HANDOFF_BASE, an earlier release's hand-off folder"; exit 1; }
	python3 scripts/views_diff.py $(VIEWS_DIFF_FLAGS) $(HANDOFF_BASE) $(HANDOFF)

views-diff-bad:
	@test -n "$(HANDOFF_BASE)" && test -d "$(HANDOFF_BASE)" || \
	  { echo "views-diff-bad: give HANDOFF_BASE, an earlier release's hand-off folder"; exit 1; }
	rm -rf $(HANDOFF)/work/views_bad && mkdir -p $(HANDOFF)/work/views_bad/lib
	awk -v pin=s_axis_tvalid -v type=setup_rising -f tests/cases/lib_arc_removed.awk \
	  $(HANDOFF)/lib/$(TOP)_SS.lib > $(HANDOFF)/work/views_bad/lib/$(TOP)_SS.lib
	! python3 scripts/views_diff.py $(HANDOFF_BASE) $(HANDOFF)/work/views_bad \
	  > $(HANDOFF)/work/views_bad/check.log 2>&1
	grep -q '^arcs      lib/$(TOP)_SS.lib: 2 tables in one model only' $(HANDOFF)/work/views_bad/check.log
	grep -q '^missing   $(TOP).lef' $(HANDOFF)/work/views_bad/check.log
	grep -qx 'VIEWS-DIFF FAIL' $(HANDOFF)/work/views_bad/check.log
