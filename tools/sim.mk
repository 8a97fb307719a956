# Simulator for the scan flush and the four-state reset check

# tools/sim.sh TOP ARGS_FILE|- CELL_MODEL_DIR FILES...
SIM_CMD = tools/sim.sh
