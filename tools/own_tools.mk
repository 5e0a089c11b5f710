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
