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

# Layout stages source tools/hooks/STAGE.tcl for commands that only this router has
export FLOW_HOOKS := tools/hooks
FLOW_HOOK_FILES := $(wildcard tools/hooks/*.tcl)

# Tree builder options beyond OpenROAD's: bound the skew so that none is spent on timing, and aim every
# clock pin, gates and tree buffers too, under the 60 ps slew limit at the slow corner
export CLOCK_TREE_OPTIONS := -max_skew 25 -max_slew 38 -load_ratio 0.45

# Repair options beyond OpenROAD's for the timing ECO on the routed layout: move no placed cell, and pad only the
# ends that miss the hold margin, because the router's hold repair otherwise also pads ends that meet it
export ECO_SETUP_OPTIONS := -skip_cell_moves
export ECO_HOLD_OPTIONS := -skip_cell_moves -hold_missed_only

# Simulation of one testbench top from a file list, four-state, at most four threads
SIMULATION_THREADS := 4
SIMULATE_BENCH = $(SIMULATE) -f {files} --top {top} --seed 1 --threads $(SIMULATION_THREADS)

# Seed sweeps run many single-thread simulations side by side
SIMULATE_SWEEP = $(SIMULATE) -f {files} --top {top} --seed 1 --threads 1

# Netlists run on zero-delay cell models, so specify blocks are off
SIMULATE_GATES = $(SIMULATE_BENCH) -nospecify
