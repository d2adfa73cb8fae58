# Tool commands of the flow; the Makefile and flow/ use only these names

THREADS ?= 4

# synthesis: gatesyn with the project's script, settings as key=value words
SYNTHESIS = gatesyn tools/synth.tcl

# place and route: laypnr runs 'PNR SCRIPT.tcl' and exits at its end
PNR = laypnr -threads $(THREADS) -exit

# simulation
SIMULATOR = poppy

# equivalence: eqcheck, run through a hook that writes the reference and the job
EQUIVALENCE = eqcheck
EQUIVALENCE_RUN = EQUIVALENCE='$(EQUIVALENCE)' tclsh tools/equivalence.tcl

# simulator run of the own checks: compile and run at once, without timing checks of the cell models
SIMULATE = $(SIMULATOR) sim --threads $(THREADS) -nospecify
export SIMULATE

# the same, keeping the compiled design in the folder named next, so that a series of runs builds it once
SIMULATE_CACHED = $(SIMULATE) --cache
