POPPY ?= poppy
LAYPNR ?= laypnr
OWN_THREADS ?= 4

# Four-state simulation of a bench, to which the script appends the file list
# and plusargs. Cell timing is off, so the netlists run with zero delays.
# $(1) top module
OWN_SIMULATE = $(POPPY) sim --top $(1) --seed 1 -nospecify --threads $(OWN_THREADS)

# A Tcl script in the layout tool, reading its inputs from the environment.
# $(1) script, $(2) log file
OWN_LAYOUT = $(LAYPNR) -threads $(OWN_THREADS) -exit $(1) > $(2) 2>&1

# MUTANT PROOF
GATESYN ?= gatesyn
EQCHECK ?= eqcheck
MUTANT_TOP := cim_scan_bypass
MUTANT_LIBS := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/, \
  asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz \
  asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz)
MUTANT_BUDGET ?= 600

# The reference of the bypass block against a copy of it with one pin tied,
# compared register by register from the first clock. The checker refuses
# paths through links and inputs beside its job, so it runs in the real
# folder with the netlists in in/.
# $(1) instance, $(2) pin, $(3) net the pin must be on, $(4) value, $(5) folder
MUTANT_PROOF = ( rm -rf $(5) && mkdir -p $(5)/in && \
  $(GATESYN) ref --top $(MUTANT_TOP) $(addprefix --lib ,$(MUTANT_LIBS)) --findings $(5)/in/ref.v.findings \
    -o $(5)/in/ref.v rtl/$(MUTANT_TOP).sv > $(5)/ref.log 2>&1 && \
  tclsh tools/mutant_copy.tcl $(5)/in/ref.v $(5)/in/mutant.v '$(1)' '$(2)' '$(3)' '$(4)' && \
  $(call MUTANT_JOB,$(5)) && \
  cd "$$(realpath $(5))" && \
  { timeout $(OWN_TIMEOUT) $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
    grep -h 'Verdict' run.log; exit $$status; } )

define MUTANT_JOB
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/mutant.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(MUTANT_TOP)'"; \
  echo "verilog_design2_top: '$(MUTANT_TOP)'"; \
  echo "liberty_files:"; \
  $(foreach lib,$(MUTANT_LIBS),echo "  - '$(lib)'";) \
  echo "mode: strict"; \
  echo "coarse_cells: true"; \
  echo "fine_cells: both"; \
  echo "golden_x: free"; \
  echo "clock: ['clk']"; \
  echo "threads: $(OWN_THREADS)"; \
  echo "budget_wall_s: $(MUTANT_BUDGET)"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'eqcheck.log'"; } > $(1)/job.yaml
endef

# Passes only when the check ends in a difference at exactly the points given.
# $(1) folder, $(2) points
MUTANT_DIFFERS = python3 tools/equiv_differs.py $(1)/report.json $(2)
