GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck

SYNTH_THREADS ?= 8
LAYOUT_THREADS ?= 8
EQUIV_THREADS ?= 8

KIT_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS := $(foreach vt,RVT LVT SLVT, \
  $(KIT_LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS := $(addprefix $(KIT_LIBS)/,fakeram_256x128.lib fakeram_256x64.lib fakeram7_64x28.lib)

# SYNTHESIS
# $(1) top, $(2) file list, $(3) SDC, $(4) output folder
SYNTHESIZE = $(GATESYN) tools/synth.tcl top=$(1) rtl=$(2) sdc=$(3) out=$(4) \
  threads=$(SYNTH_THREADS) > $(4)/synth.log 2>&1

# The unflattened design, from which the layout scripts learn which flat
# names belong to which module.
# $(1) top, $(2) sources, $(3) output file
ELABORATE = $(GATESYN) elab --keep-hier --top $(1) $(addprefix --lib ,$(SYNTH_LIBS) $(MACRO_LIBS)) \
  -o $(3) $(2)

# LAYOUT
# $(1) stage script, $(2) log file; inputs come from the environment.
LAYOUT = $(LAYPNR) -exit $(1) > $(2) 2>&1

# EQUIVALENCE
# The reference leaves out scan_out, which the RTL ties off until layout
# stitches the chains.
# $(1) top, $(2) sources, $(3) output file
REFERENCE = $(GATESYN) ref --top $(1) $(addprefix --lib ,$(SYNTH_LIBS) $(MACRO_LIBS)) \
  --remove-port scan_out --findings $(3).findings -o $(3) $(2)

# Job file for the placed netlist against the reference, written into the
# check's folder. Several clocks need control_rule off, so glitches and
# crossings rest on sign-off's own checks; scan_en is held in functional mode.
# An x of the reference must be matched whatever its value (golden_x free).
# The reference's x constants sit on the no-match inputs of case muxes
# that no register loads from; the placed netlist was proved equivalent in
# this strict setting (18 s on 8 threads).
# $(1) folder, $(2) top
define EQUIV_JOB
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(2)'"; \
  echo "verilog_design2_top: '$(2)'"; \
  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(SYNTH_LIBS) $(MACRO_LIBS)))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: ['clk', 'tck']"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0}"; \
  echo "hints: ['in/stages']"; \
  echo "threads: $(EQUIV_THREADS)"; \
  echo "budget_wall_s: 3600"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'eqcheck.log'"; } > $(1)/job.yaml
endef
comma := ,
empty :=
space := $(empty) $(empty)

# The netlist copy loses scan_out as the reference does.
# $(1) netlist, $(2) copy
NETLIST_COPY = tclsh tools/remove_port.tcl scan_out $(1) $(2)

# The checker refuses paths through links, so it runs in the real folder.
# $(1) folder
EQUIVALENCE = cd "$$(realpath $(1))" && $(EQCHECK) --config job.yaml > run.log 2>&1

# TOOL CHECK
# The commands that the flow, the benches and CI call, the sign-off command
# among them. The targets below must not become the default goal of a
# makefile that includes this one, so the goal is put back afterwards.
POPPY ?= poppy
REQUIRED_TOOLS = $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK) signoff openroad verilator klayout tclsh python3
tools_default_goal := $(.DEFAULT_GOAL)

.PHONY: tools-check tools-check-bad
tools-check:
	bash tools/check_tools.sh $(REQUIRED_TOOLS)

# With an empty PATH the check must fail and name the first tool.
tools-check-bad:
	@shell=$$(command -v bash); \
	output=$$(PATH=/nonexistent "$$shell" tools/check_tools.sh $(REQUIRED_TOOLS) 2>&1) \
	  && { echo "tools-check-bad: the check passed with an empty PATH"; exit 1; }; \
	printf '%s\n' "$$output" | grep -qx "missing tool: $(firstword $(REQUIRED_TOOLS))" \
	  || { echo "tools-check-bad: the check did not name $(firstword $(REQUIRED_TOOLS))"; exit 1; }; \
	echo "tools-check-bad: the check failed as it must: $$(printf '%s\n' "$$output" | tail -n 1)"

.DEFAULT_GOAL := $(tools_default_goal)
