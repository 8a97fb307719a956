# Tool commands for the Makefile and the layout flow

# Synthesis: tools/synth.tcl OUT_DIR SDC RTL_FILES...
SYNTH_CMD = gatesyn tools/synth.tcl

# Logic of a functional ECO in the spare cells' types:
# tools/eco_logic.tcl OUT_NETLIST TOP SOURCE
ECO_LOGIC_CMD = gatesyn tools/eco_logic.tcl

# Layout: the stock flow and our own layout scripts run on this binary
OPENROAD_EXE := $(shell command -v laypnr)
export OPENROAD_EXE

# laypnr stamps its name and version on the first line of each view. The
# abstract and the Liberty views are committed, so the stamp is replaced by a
# plain line: VIEW_STAMP FILES...
VIEW_STAMP = sed -i -e '1s/generated-by: laypnr [^*]*[^ *]/Written by make views from the final layout/'

# Equivalence: tools/equiv.sh NETLIST WORK_DIR STAGES_DIR RTL_FILES...
EQUIV_CMD = tools/equiv.sh
