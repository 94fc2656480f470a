# SIMULATION CHECKS
# sim_check_run TOP, FILES, PLUSARGS, CELL MODELS, TIMESCALE: as sim_run, but
# the build is held to one thread and the run to SIM_CHECK_THREADS, because
# the simulator otherwise builds on every core.
SIM_CHECK_THREADS := 2
sim_check_run = $(SIM) sim --threads $(SIM_CHECK_THREADS) --build-threads 1 --timescale $(5) --top $(1) $(addprefix -v ,$(4)) $(2) $(3)
