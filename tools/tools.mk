# Tool commands

THREADS := 8

# Synthesis script: threads, output folder, constraints, H, sources
SYNTHESIZE = gatesyn tools/synth.tcl $(THREADS)

# Place and route: one Tcl stage
PLACE_AND_ROUTE = laypnr -no_init -no_splash -threads $(THREADS) -exit

# Simulation: file list, then its own options
SIMULATE = poppy sim

# Equivalence of a flow netlist against the RTL
PROVE_EQUIVALENCE = python3 tools/eqcheck_job.py --threads $(THREADS) --budget 900
