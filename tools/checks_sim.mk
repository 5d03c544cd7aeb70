# ---------------------------------------------------------------------------
# checks_sim.mk    Simulator command of the project's own checks
# ---------------------------------------------------------------------------

SIM_THREADS ?= 4

# Four-state run of a file list. The checks put the list in place of
# {files} and the testbench in place of {top}. Specify blocks stay out,
# because every delay in the kit's cell models is zero.
SIM_FOUR_STATE = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	--seed 1 -nospecify -f {files} --top {top}
