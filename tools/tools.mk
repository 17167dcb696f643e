# Tool binding for the Makefile: synthesis, place and route, simulation, equivalence

THREADS ?= 8

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# synthesis
SYNTH_SCRIPT := tools/synth.tcl
SYNTH = $(GATESYN) --run-record $(FLOW_DIR)/synth.record.json $(SYNTH_SCRIPT)
SYNTH_UNITS = $(GATESYN) $(SYNTH_SCRIPT)

# place and route, with the flow's OpenROAD scripts
PNR = $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit
PNR_HOOK := $(abspath tools/pnr_hook.tcl)

# equivalence of a netlist against the RTL
EQUIV = tools/equiv.sh
EQUIV_RTL_PAIR = tools/equiv_rtl.sh

# simulation
SIM = $(POPPY) sim
SIM_VERILATE = $(POPPY) verilate

# four-state run of one bench, cells without timing: $(call SIM_RUN,TOP) then the files
SIM_THREADS ?= 4
SIM_RUN = $(POPPY) sim --top $(1) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -nospecify

export PNR_HOOK THREADS
