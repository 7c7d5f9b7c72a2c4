# Tool commands and options

THREADS ?= 8

# synthesis, with a run record as first argument
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) --run-record $(1) $(SYNTH_SCRIPT)

# layout, which takes OpenROAD scripts
PNR := laypnr
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit
export PNR_HOOKS := tools/pnr_hooks.tcl

# simulation, and gate-level simulation of a netlist on cell models without their timing
SIM := poppy
SIM_RUN = $(SIM) sim
SIM_GATES_RUN = $(SIM) sim -nospecify --threads $(THREADS)

# four-state simulation of the long runs, which run faster on one thread than on two or four
SIM_LONG_RUN = $(SIM) sim --seed 1 --threads 1

# equivalence: WORK REFERENCE NETLIST STAGES TOP [INPUT=VALUE ...]
EQUIV := eqcheck
EQUIV_RUN = THREADS=$(THREADS) tools/equiv.sh
