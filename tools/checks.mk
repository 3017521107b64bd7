# SIMULATOR FOR THE OWN CHECKS
# Both scripts take a run folder, a file list and the testbench top, and end the run after
# CHECK_SIM_SECONDS. The scan shift of the whole top takes far longer than the rest.
CHECK_THREADS ?= 1
CHECK_SIM_SECONDS ?= 3600
export CHECK_THREADS CHECK_SIM_SECONDS

SCAN_SIM := tools/scan_sim.sh
RESET_SIM := tools/reset_sim.sh
