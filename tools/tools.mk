# Tools of the resolver flow: synthesis, place and route, simulation, equivalence

SYNTHESIS_EXE ?= /usr/local/bin/gatesyn
PLACE_ROUTE_EXE ?= /usr/local/bin/laypnr
EQUIVALENCE_EXE ?= /usr/local/bin/eqcheck
SIMULATOR_EXE ?= /usr/local/bin/poppy

TOOL_THREADS ?= 4
TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# Synthesis: a Tcl script, with a run record whose exit code also fails on an SDC line that did not apply
SYNTHESIZE = SYNTH_THREADS=$(TOOL_THREADS) $(SYNTHESIS_EXE) --run-record $(1)/run.json $(TOOLS_DIR)/synth.tcl

# Equivalence of a placed netlist against the RTL, with the scan chains stitched and held in functional mode
EQUIVALENCE_CHECK = $(TOOLS_DIR)/equivalence.tcl

# Place and route scripts, run without the startup file
PLACE_ROUTE = $(PLACE_ROUTE_EXE) -no_init -threads $(TOOL_THREADS) -exit

# Four-state simulation of the testbench and of netlists
SIMULATE_FOUR_STATE = $(SIMULATOR_EXE) sim -f $(1) --top $(2) --threads $(3)

# Four-state simulation of the project's own checks; the scripts fill in @FILES@ and @TOP@
CHECK_SIMULATOR ?= $(SIMULATOR_EXE) sim --threads 4 -nospecify -f @FILES@ --top @TOP@

# Clock tree and routing: settings kept in the database, and the tree builder's own skew bound,
# without which it spends skew on timing and moves the port registers off the mean arrival.
# No gate copies: the builder copied the sensor clock divider's output inverter, which also feeds
# logic, and buffered the divider's output ahead of it, and the whole tree came out a level deeper.
PLACE_ROUTE_SETTINGS := $(abspath $(TOOLS_DIR)/place_route_settings.tcl)
CLOCK_TREE_TOOL_OPTIONS = -max_skew 30 -no_gate_clones

# Global route: estimates that foretell extraction, for the repairs of that stage and the reports,
# and the stage's settings, which add the hold repair's options below
GLOBAL_ROUTE_ESTIMATES := $(abspath $(TOOLS_DIR)/global_route_estimates.tcl)
GLOBAL_ROUTE_SETTINGS := $(abspath $(TOOLS_DIR)/global_route_settings.tcl)

# Hold repair of the route stage: the ends under the margin alone. Without this option the repair
# also keeps slack in hand at ends that meet the margin, and in release 1.6 the stage's two passes
# put 1,091 buffers on 848 pins where 102 ends were under the margin.
export HOLD_REPAIR_TOOL_OPTIONS = -hold_missed_only

