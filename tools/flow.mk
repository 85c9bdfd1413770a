# Tools of the implementation flow

# Synthesis runs a script with the run's folder and the sources as its words
RUN_SYNTHESIS := gatesyn tools/synth.tcl

# Layout runs a script and exits
RUN_LAYOUT := laypnr -exit

# Hooks with the layout tool's own settings, which the layout scripts source
export FLOW_HOOKS := tools/hooks

# Tool versions, which enter every stage's stamp
TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -n 1) / $(shell laypnr -version 2>&1 | head -n 1)
