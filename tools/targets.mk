# GATE-LEVEL RUNS FOR THE TARGETS
# sim_gates TOP, FILES, PLUSARGS: a bench run on netlists whose cell models are
# among FILES, without timing. The build is held to the run's thread count,
# because it otherwise takes every core.
TARGETS_THREADS := 3
sim_gates = $(SIM) sim --threads $(TARGETS_THREADS) --build-threads $(TARGETS_THREADS) --timescale 1ns/1ps -nospecify \
  --top $(1) $(2) $(3)

# sim_activity TOP, FILES, PLUSARGS, SCOPE, FROM, TO, FILE: the same run stopped
# at TO (ps) by its time limit, which the status file must show, writing the SAIF
# activity of SCOPE from FROM on into FILE and the run's output into FILE.log.
sim_activity = $(call sim_gates,$(1),$(2),$(3)) --activity $(7) --activity-scope $(4) --activity-from $(5) \
  -timeout $(6) --status $(7).status --status-ended > $(7).log 2>&1; \
  grep -qx "timeout $(6)" $(7).status || { tail -20 $(7).log; cat $(7).status; exit 1; }

# Layout-side scripts of the targets, on the same thread count.
PNR_TARGETS := laypnr -threads $(TARGETS_THREADS) -no_init -no_splash
