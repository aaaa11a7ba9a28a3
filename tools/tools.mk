# place and route
export OPENROAD_EXE := $(shell command -v laypnr)
export PNR_TOOL = laypnr
# Each stage reads this file in place of the layer table (the flow's
# LAYER_PARASITICS_FILE): it sources the table, and laypnr's estimates then
# take the table's values alone.
export LAYER_PARASITICS_FILE := $(PROJECT_DIR)/tools/layer_parasitics.tcl

# synthesis
# The script reads its inputs from the flow's variables and writes the
# netlist where the flow's own synthesis would.
SYNTHESIS = gatesyn $(PROJECT_DIR)/tools/synth.tcl
SYNTHESIS_SCRIPT = $(PROJECT_DIR)/tools/synth.tcl

# versions for the run records
TOOL_VERSIONS = gatesyn --version; laypnr -version

# clock tree
# laypnr's tree builder would otherwise delay clk_core by up to 0.21 ns to
# balance it against other sinks, and the phase match would then pad
# clk_shadow by the same.
export CTS_TOOL_ARGS = -no_tree_balance
