include tools/sim_checks.mk

# NETLIST SIMULATION CHECKS
# Scan shift through every chain and the four-state reset check, on the
# netlists of one stage of both levels, for example
# make scan-sim-top SIM_CHECKS_STAGE=3_place before the levels are routed.
.PHONY: sim-checks sim-checks-bad reset-sim-rtl-slice reset-sim-rtl-top
.PHONY: scan-sim-slice scan-sim-top reset-sim-slice reset-sim-top
.PHONY: scan-sim-bad-slice scan-sim-bad-top reset-sim-bad-slice reset-sim-bad-top

SIM_CHECKS_STAGE ?= 6_final
SIM_CHECKS_DIR := build/simchecks
SIM_CHECKS_TIMESCALE := 1ns/1ps
SIM_CHECKS_KIT_CELLS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
SIM_CHECKS_CELLS = $(SIM_CHECKS_KIT_CELLS) $(PLATFORM_DIR)/verilog/stdcell/empty.v $(SIM_CHECKS_DIR)/threshold_cells.v
SIM_CHECKS_MACROS := tb/models/jec_macro_counts_pkg.sv tb/models/jec_macro_model.sv \
  tb/models/fakeram7_64x28.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv

slice_netlist := build/jec_slice/$(SIM_CHECKS_STAGE).v
top_netlist := build/jesolo_ec/$(SIM_CHECKS_STAGE).v
slice_checks := $(SIM_CHECKS_DIR)/jec_slice/$(SIM_CHECKS_STAGE)
top_checks := $(SIM_CHECKS_DIR)/jesolo_ec/$(SIM_CHECKS_STAGE)

slice_scan_bench := tb/checks/jec_scan_shifter.sv tb/checks/jec_slice_scan_tb.sv
top_scan_bench := tb/checks/jec_scan_shifter.sv tb/checks/jesolo_ec_scan_tb.sv
slice_reset_bench := rtl/jec_pkg.sv tb/checks/jec_x_watch.sv tb/checks/jec_slice_reset_tb.sv
top_reset_bench := rtl/jec_pkg.sv tb/checks/jec_x_watch.sv tb/checks/jesolo_ec_reset_tb.sv

sim-checks: scan-sim-slice scan-sim-top reset-sim-slice reset-sim-top
sim-checks-bad: scan-sim-bad-slice scan-sim-bad-top reset-sim-bad-slice reset-sim-bad-top

# sim_check LOG, TOP, FILES, PASS LINE, DESIGN: one simulation with its log
# kept. It passes only on a clean exit that printed the pass line.
define sim_check
@mkdir -p $(dir $(1))
@echo "== $(2), $(or $(strip $(5)),$(SIM_CHECKS_STAGE))"
@started=$$SECONDS; \
$(call sim_check_run,$(2),$(3),,$(SIM_CHECKS_CELLS),$(SIM_CHECKS_TIMESCALE)) < /dev/null > $(1) 2>&1; status=$$?; \
grep -v '^warning: ce_in' $(1) | tail -n 40; \
echo "$(2): exit $$status after $$((SECONDS - started)) s, $$(grep -c '^warning: ce_in' $(1)) memory accesses with unknown controls, log $(1)"; \
[ $$status -eq 0 ] && grep -q '$(strip $(4))' $(1)
endef

# expect_failure LOG, TOP, FILES, FAIL LINE: the same simulation on a planted
# fault; it must end with an error and print the fail line.
define expect_failure
@mkdir -p $(dir $(1))
@echo "== $(2) on a planted fault, $(SIM_CHECKS_STAGE)"
@started=$$SECONDS; \
$(call sim_check_run,$(2),$(3),,$(SIM_CHECKS_CELLS),$(SIM_CHECKS_TIMESCALE)) < /dev/null > $(1) 2>&1; status=$$?; \
grep -v '^warning: ce_in' $(1) | grep -E '$(strip $(4))|unknown at|[1-9][0-9]* wrong' | head -n 30; \
if [ $$status -ne 0 ] && grep -q -E '$(strip $(4))' $(1); then \
  echo "$(2) failed on the planted fault, as it must, after $$((SECONDS - started)) s (log $(1))"; \
else \
  echo "$(2) did not fail on the planted fault (exit $$status, log $(1))"; exit 1; \
fi
endef

# trace_chains NETLIST, TOP, FOLDER, BLOCK OPTIONS
trace_chains = python3 scripts/scan_chains.py --netlist $(1) --top $(2) --cells $(SIM_CHECKS_KIT_CELLS) $(4) \
  --json $(3)/chains.json --package $(3)/jec_scan_chains_pkg.sv

# CELL MODELS
# The kit models RVT cells only; the other threshold voltages get renamed copies.
$(SIM_CHECKS_DIR)/threshold_cells.v: scripts/threshold_cell_models.py $(SIM_CHECKS_KIT_CELLS)
	@mkdir -p $(@D)
	python3 scripts/threshold_cell_models.py --out $@ $(SIM_CHECKS_KIT_CELLS) $(PLATFORM_DIR)/verilog/stdcell/empty.v

# CHAIN TABLES
# The top's trace takes the slice's chains from the slice netlist of the same stage.
$(slice_checks)/chains.json: $(slice_netlist) scripts/scan_chains.py
	@mkdir -p $(@D)
	$(call trace_chains,$<,jec_slice,$(@D))

$(top_checks)/chains.json: $(top_netlist) $(slice_checks)/chains.json scripts/scan_chains.py
	@mkdir -p $(@D)
	$(call trace_chains,$<,jesolo_ec,$(@D),--block jec_slice=$(slice_checks)/chains.json)

# SCAN SHIFT
scan-sim-slice: $(slice_checks)/chains.json $(SIM_CHECKS_DIR)/threshold_cells.v
	$(call sim_check,$(slice_checks)/scan.log,jec_slice_scan_tb,\
	  $(SIM_CHECKS_MACROS) $(slice_netlist) $(slice_checks)/jec_scan_chains_pkg.sv $(slice_scan_bench),SCAN SHIFT PASS)

scan-sim-top: $(top_checks)/chains.json $(SIM_CHECKS_DIR)/threshold_cells.v
	$(call sim_check,$(top_checks)/scan.log,jesolo_ec_scan_tb,\
	  $(SIM_CHECKS_MACROS) $(slice_netlist) $(top_netlist) $(top_checks)/jec_scan_chains_pkg.sv $(top_scan_bench),\
	  SCAN SHIFT PASS)

# FOUR-STATE RESET
reset-sim-slice: $(slice_netlist) $(SIM_CHECKS_DIR)/threshold_cells.v
	$(call sim_check,$(slice_checks)/reset.log,jec_slice_reset_tb,\
	  $(SIM_CHECKS_MACROS) $(slice_netlist) $(slice_reset_bench),RESET X PASS)

reset-sim-top: $(slice_netlist) $(top_netlist) $(SIM_CHECKS_DIR)/threshold_cells.v
	$(call sim_check,$(top_checks)/reset.log,jesolo_ec_reset_tb,\
	  $(SIM_CHECKS_MACROS) $(slice_netlist) $(top_netlist) $(top_reset_bench),RESET X PASS)

# The same reset check on the RTL.
reset-sim-rtl-slice: $(SIM_CHECKS_DIR)/threshold_cells.v
	$(call sim_check,$(SIM_CHECKS_DIR)/jec_slice/rtl/reset.log,jec_slice_reset_tb,\
	  $(SIM_CHECKS_MACROS) $(shell $(call design_json,jec_slice,files)) $(slice_reset_bench),RESET X PASS,RTL)

reset-sim-rtl-top: $(SIM_CHECKS_DIR)/threshold_cells.v
	$(call sim_check,$(SIM_CHECKS_DIR)/jesolo_ec/rtl/reset.log,jesolo_ec_reset_tb,\
	  $(SIM_CHECKS_MACROS) $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  $(top_reset_bench),RESET X PASS,RTL)

# PLANTED FAULTS
# Each check must fail on a copy of the netlist with one fault from
# tests/cases/netlist_fault.py. A scan flop bypassed by its successor's scan
# input must stop the trace; a scan flop whose scan enable is tied low must fail
# the shift; a control flop that holds its value instead of resetting must fail
# the reset check.
scan-sim-bad-slice: $(slice_checks)/chains.json $(SIM_CHECKS_DIR)/threshold_cells.v
	@mkdir -p $(slice_checks)/bad/skip $(slice_checks)/bad/enable
	python3 tests/cases/netlist_fault.py --fault skip-flop --netlist $(slice_netlist) --out $(slice_checks)/bad/skip/netlist.v
	@if $(call trace_chains,$(slice_checks)/bad/skip/netlist.v,jec_slice,$(slice_checks)/bad/skip) \
	  > $(slice_checks)/bad/skip/chains.log 2>&1; then \
	  echo "the chain trace did not fail on a bypassed flop"; exit 1; fi
	@grep 'lie on no chain' $(slice_checks)/bad/skip/chains.log
	python3 tests/cases/netlist_fault.py --fault scan-enable-low --netlist $(slice_netlist) \
	  --out $(slice_checks)/bad/enable/netlist.v
	@$(call trace_chains,$(slice_checks)/bad/enable/netlist.v,jec_slice,$(slice_checks)/bad/enable) \
	  > $(slice_checks)/bad/enable/chains.log 2>&1 && tail -n 1 $(slice_checks)/bad/enable/chains.log
	$(call expect_failure,$(slice_checks)/bad/enable/scan.log,jec_slice_scan_tb,\
	  $(SIM_CHECKS_MACROS) $(slice_checks)/bad/enable/netlist.v $(slice_checks)/bad/enable/jec_scan_chains_pkg.sv \
	  $(slice_scan_bench),SCAN SHIFT FAIL)

scan-sim-bad-top: $(top_checks)/chains.json $(SIM_CHECKS_DIR)/threshold_cells.v
	@mkdir -p $(top_checks)/bad/skip $(top_checks)/bad/enable
	python3 tests/cases/netlist_fault.py --fault skip-flop --netlist $(top_netlist) --out $(top_checks)/bad/skip/netlist.v
	@if $(call trace_chains,$(top_checks)/bad/skip/netlist.v,jesolo_ec,$(top_checks)/bad/skip,\
	  --block jec_slice=$(slice_checks)/chains.json) > $(top_checks)/bad/skip/chains.log 2>&1; then \
	  echo "the chain trace did not fail on a bypassed flop"; exit 1; fi
	@grep 'lie on no chain' $(top_checks)/bad/skip/chains.log
	python3 tests/cases/netlist_fault.py --fault scan-enable-low --netlist $(top_netlist) \
	  --out $(top_checks)/bad/enable/netlist.v
	@$(call trace_chains,$(top_checks)/bad/enable/netlist.v,jesolo_ec,$(top_checks)/bad/enable,\
	  --block jec_slice=$(slice_checks)/chains.json) > $(top_checks)/bad/enable/chains.log 2>&1 \
	  && tail -n 1 $(top_checks)/bad/enable/chains.log
	$(call expect_failure,$(top_checks)/bad/enable/scan.log,jesolo_ec_scan_tb,\
	  $(SIM_CHECKS_MACROS) $(slice_netlist) $(top_checks)/bad/enable/netlist.v \
	  $(top_checks)/bad/enable/jec_scan_chains_pkg.sv $(top_scan_bench),SCAN SHIFT FAIL)

reset-sim-bad-slice: $(slice_netlist) $(SIM_CHECKS_DIR)/threshold_cells.v
	@mkdir -p $(slice_checks)/bad/reset
	python3 tests/cases/netlist_fault.py --fault no-reset --port rsp_valid --netlist $(slice_netlist) \
	  --out $(slice_checks)/bad/reset/netlist.v
	$(call expect_failure,$(slice_checks)/bad/reset/reset.log,jec_slice_reset_tb,\
	  $(SIM_CHECKS_MACROS) $(slice_checks)/bad/reset/netlist.v $(slice_reset_bench),RESET X FAIL: .* unknown)

reset-sim-bad-top: $(slice_netlist) $(top_netlist) $(SIM_CHECKS_DIR)/threshold_cells.v
	@mkdir -p $(top_checks)/bad/reset
	python3 tests/cases/netlist_fault.py --fault no-reset --port lkp_ready --netlist $(top_netlist) \
	  --out $(top_checks)/bad/reset/netlist.v
	$(call expect_failure,$(top_checks)/bad/reset/reset.log,jesolo_ec_reset_tb,\
	  $(SIM_CHECKS_MACROS) $(slice_netlist) $(top_checks)/bad/reset/netlist.v $(top_reset_bench),\
	  RESET X FAIL: .* unknown)
