# TARGETS THAT SIGN-OFF DOES NOT MEASURE
include tools/targets.mk

# Layout stage that every check reads, at both levels (3_place before routing).
TARGETS_STAGE ?= 6_final
TARGETS_DIR = build/targets/$(TARGETS_STAGE)
TARGETS_CELL_MODELS := build/targets/cells
TARGETS_FAULTS := build/targets/faults

# LIMITS OF THE SPECIFICATION
TARGET_IDLE_MAX_PCT := 15
TARGET_SPARSE_MAX_PCT := 35
TARGET_GATED_MIN_PCT := 90
TARGET_SLVT_MAX_PCT := 35
TARGET_CHANNEL_MAX_UM := 12

# SRAM power in mW of one macro accessed every cycle: tag 64x28, data 256x128,
# check 256x32.
TARGET_SRAM_MW := tag=1 data=4 check=1.5

# The workload requests all four sectors of every lookup, and the sparse run
# offers one lookup every four cycles.
TARGET_WORKLOAD_SECTORS := 4
TARGET_SPARSE_LOOKUPS_PER_CYCLE := 0.25

# GATE-LEVEL RUNS
# The bench of the top on both levels' netlists, with the memory models and the
# kit's cell models. Each run first goes whole, which must pass and gives its
# window, and then again up to the window's end with activity from its start.
POWER_RUNS := workload idle sparse
POWER_SLICES := 0 1 2 3 4 5 6 7
power_slice_scope = $(TARGETS_BENCH_TOP)/dut/g_slice[$(1)].u_slice
POWER_PARASITICS = $(if $(filter 5_route 6_final,$(TARGETS_STAGE)),extraction,placement)

design_field = $(shell python3 -c 'import json, sys; d = json.load(open("design.json")); print($(1))')
TARGETS_BENCH_TOP := $(call design_field,d["bench"]["top"])
TARGETS_BENCH_FILES := $(call design_field," ".join(d["bench"]["files"]))
TARGETS_PERIOD_NS := $(call design_field,d["clocks"][0]["period_ns"])
TARGETS_PERIOD_PS := $(call design_field,1000 * d["clocks"][0]["period_ns"])
TARGETS_SIM_FILES = -f $(TARGETS_CELL_MODELS)/models.f $(TARGETS_BENCH_FILES) $(TARGETS_NETLISTS)

$(TARGETS_CELL_MODELS)/models.f: scripts/power/cell_models.sh
	@bash $< $(PLATFORM_DIR)/verilog/stdcell $(TARGETS_CELL_MODELS)

# LAYOUT SNAPSHOT
# Other jobs rewrite the layout files in place, so every step reads a copy of
# the stage's netlist, DEF and database, taken again only when their contents
# change. The copy must match the stamp taken before it, or a file moved while
# it was copied. The flow's own stages are never rebuilt from here.
TARGETS_SLICE_SOURCE = build/jec_slice/$(TARGETS_STAGE)
TARGETS_TOP_SOURCE = build/jesolo_ec/$(TARGETS_STAGE)
TARGETS_LAYOUT = $(TARGETS_DIR)/layout
TARGETS_SLICE_NETLIST = $(TARGETS_LAYOUT)/jec_slice.v
TARGETS_TOP_NETLIST = $(TARGETS_LAYOUT)/jesolo_ec.v
TARGETS_NETLISTS = $(TARGETS_SLICE_NETLIST) $(TARGETS_TOP_NETLIST)
TARGETS_SLICE_DEF = $(TARGETS_LAYOUT)/jec_slice.def
TARGETS_TOP_DEF = $(TARGETS_LAYOUT)/jesolo_ec.def
targets_source = $(if $(filter jec_slice,$(1)),$(TARGETS_SLICE_SOURCE),$(TARGETS_TOP_SOURCE))
targets_need = for file in $(1); do test -f $$file || { echo "no $$file: stage $(TARGETS_STAGE) is not built"; exit 1; }; done

$(TARGETS_LAYOUT)/%.inputs: FORCE
	@mkdir -p $(TARGETS_LAYOUT)
	@$(call targets_need,$(call targets_source,$*).v $(call targets_source,$*).def)
	$(call stamp,$@,$(wildcard $(addprefix $(call targets_source,$*).,v def odb)),$(TARGETS_STAGE))

$(TARGETS_LAYOUT)/%.def: $(TARGETS_LAYOUT)/%.inputs
	@echo "snapshot of $(call targets_source,$*)"
	@source=$(call targets_source,$*); \
	for suffix in v def odb; do \
	  if [ -f $$source.$$suffix ]; then \
	    cp $$source.$$suffix $(@D)/$*.$$suffix.copy; \
	    grep -q "^$$(sha256sum < $(@D)/$*.$$suffix.copy | cut -d' ' -f1)  $$source.$$suffix$$" $< \
	      || { echo "$$source.$$suffix changed while it was copied"; exit 1; }; \
	  fi; \
	done; \
	for suffix in v odb def; do \
	  if [ -f $(@D)/$*.$$suffix.copy ]; then mv $(@D)/$*.$$suffix.copy $(@D)/$*.$$suffix; fi; \
	done

$(TARGETS_LAYOUT)/%.v: $(TARGETS_LAYOUT)/%.def ;
.PRECIOUS: $(TARGETS_LAYOUT)/%.inputs $(TARGETS_LAYOUT)/%.v

define power_run
$(TARGETS_DIR)/$(1).log: $(TARGETS_SLICE_DEF) $(TARGETS_TOP_DEF) $(TARGETS_CELL_MODELS)/models.f $(TARGETS_BENCH_FILES)
	@echo "gate-level run $(1) on $(TARGETS_STAGE)"
	@$(call sim_gates,$(TARGETS_BENCH_TOP),$(TARGETS_SIM_FILES),+test=$(1) +period_ns=$(TARGETS_PERIOD_NS)) \
	  > $$@.run 2>&1 || { tail -20 $$@.run; exit 1; }
	@mv $$@.run $$@

$(TARGETS_DIR)/$(1).window: $(TARGETS_DIR)/$(1).log scripts/power/bench_window.py
	@python3 scripts/power/bench_window.py --log $$< --run $(1) > $$@

$(TARGETS_DIR)/$(1).saif: $(TARGETS_DIR)/$(1).window
	@echo "gate-level run $(1) on $(TARGETS_STAGE), activity of its window"
	@read start end < $$< && \
	  $(call sim_activity,$(TARGETS_BENCH_TOP),$(TARGETS_SIM_FILES),+test=$(1) +period_ns=$(TARGETS_PERIOD_NS),$(TARGETS_BENCH_TOP).dut,$$$$start,$$$$end,$$@.run) && \
	  python3 scripts/power/bench_window.py --log $(TARGETS_DIR)/$(1).log --run $(1) --cut-log $$@.run.log > /dev/null
	@mv $$@.run $$@

# Every cell pin of each level takes its net's activity.
$(TARGETS_DIR)/$(1)_top.saif: $(TARGETS_DIR)/$(1).saif scripts/power/cell_activity.py
	@python3 scripts/power/cell_activity.py --activity $$< --scope $(TARGETS_BENCH_TOP)/dut \
	  --netlist $(TARGETS_TOP_NETLIST) --window-ps $$$$(cat $(TARGETS_DIR)/$(1).window) \
	  --clock clk --period-ps $(TARGETS_PERIOD_PS) --out $$@

$(TARGETS_DIR)/$(1)_slice%.saif: $(TARGETS_DIR)/$(1).saif scripts/power/cell_activity.py
	@python3 scripts/power/cell_activity.py --activity $$< --scope '$$(call power_slice_scope,$$*)' \
	  --netlist $(TARGETS_SLICE_NETLIST) --window-ps $$$$(cat $(TARGETS_DIR)/$(1).window) \
	  --clock clk --period-ps $(TARGETS_PERIOD_PS) --out $$@
endef
$(foreach run,$(POWER_RUNS),$(eval $(call power_run,$(run))))

# POWER BY MODE
POWER_SLICE_ACTIVITIES = $(foreach run,$(POWER_RUNS),$(foreach slice,$(POWER_SLICES),$(TARGETS_DIR)/$(run)_slice$(slice).saif))
POWER_TOP_ACTIVITIES = $(foreach run,$(POWER_RUNS),$(TARGETS_DIR)/$(run)_top.saif)

$(TARGETS_DIR)/power_jec_slice.txt: $(POWER_SLICE_ACTIVITIES) scripts/power/power.tcl
	@echo "power of the slices on $(TARGETS_STAGE)"
	@$(jec_slice_ENV) TARGET_DEF=$(TARGETS_SLICE_DEF) POWER_PARASITICS=$(POWER_PARASITICS) POWER_SPEF=$(TARGETS_DIR)/jec_slice.spef \
	  POWER_ACTIVITIES="$(foreach run,$(POWER_RUNS),$(foreach slice,$(POWER_SLICES),$(run) slice$(slice) $(TARGETS_DIR)/$(run)_slice$(slice).saif))" \
	  TARGET_FIGURES=$@ $(PNR_TARGETS) -exit scripts/power/power.tcl > $(TARGETS_DIR)/power_jec_slice.log 2>&1 \
	  || { tail -20 $(TARGETS_DIR)/power_jec_slice.log; exit 1; }

$(TARGETS_DIR)/power_jesolo_ec.txt: $(POWER_TOP_ACTIVITIES) scripts/power/power.tcl
	@echo "power of the top on $(TARGETS_STAGE)"
	@$(jesolo_ec_ENV) TARGET_DEF=$(TARGETS_TOP_DEF) POWER_PARASITICS=$(POWER_PARASITICS) POWER_SPEF=$(TARGETS_DIR)/jesolo_ec.spef \
	  POWER_ACTIVITIES="$(foreach run,$(POWER_RUNS),$(run) top $(TARGETS_DIR)/$(run)_top.saif)" \
	  TARGET_FIGURES=$@ $(PNR_TARGETS) -exit scripts/power/power.tcl > $(TARGETS_DIR)/power_jesolo_ec.log 2>&1 \
	  || { tail -20 $(TARGETS_DIR)/power_jesolo_ec.log; exit 1; }

power_figures = python3 scripts/power/power_figures.py --top $(1) --slice $(2) --slices $(words $(POWER_SLICES)) \
  $(foreach run,$(POWER_RUNS),--log $(run)=$(3)/$(run).log) --sparse-activity $(4) \
  --sparse-lookups-per-cycle $(TARGET_SPARSE_LOOKUPS_PER_CYCLE) $(addprefix --sram-mw ,$(TARGET_SRAM_MW)) \
  --idle-max-pct $(TARGET_IDLE_MAX_PCT) --sparse-max-pct $(TARGET_SPARSE_MAX_PCT) --out $(5)

.PHONY: power-slice power-top
power-slice: $(TARGETS_DIR)/power_jec_slice.txt
	@cat $<

power-top: $(TARGETS_DIR)/power_jesolo_ec.txt $(TARGETS_DIR)/power_jec_slice.txt
	@$(call power_figures,$(TARGETS_DIR)/power_jesolo_ec.txt,$(TARGETS_DIR)/power_jec_slice.txt,$(TARGETS_DIR),$(TARGETS_DIR)/sparse_top.saif,$(TARGETS_DIR)/power.txt)

# ENABLES PER LOOKUP
.PHONY: enables
enables: $(TARGETS_DIR)/workload.log
	@python3 scripts/targets/enables.py --log $< --sectors $(TARGET_WORKLOAD_SECTORS)

# GATED FLOPS, SLVT SHARE AND LAYOUT FIGURES
# The top adds the slice's figures once for each placed slice.
.PHONY: gating-slice gating-top slvt-slice slvt-top layout-slice layout-top targets-slice targets-top
gating-slice: $(TARGETS_SLICE_DEF)
	@mkdir -p $(TARGETS_DIR)
	@$(jec_slice_ENV) TARGET_DEF=$(TARGETS_SLICE_DEF) TARGET_GATED_MIN_PCT=$(TARGET_GATED_MIN_PCT) TARGET_ROOT_GATE_PORT=clk \
	  TARGET_FIGURES=$(TARGETS_DIR)/gating_jec_slice.txt $(PNR_TARGETS) -exit scripts/targets/gating.tcl \
	  | grep -v '^\[INFO\|^generated-by\|^read '; exit $${PIPESTATUS[0]}

gating-top: $(TARGETS_TOP_DEF) gating-slice
	@$(jesolo_ec_ENV) TARGET_DEF=$(TARGETS_TOP_DEF) TARGET_GATED_MIN_PCT=$(TARGET_GATED_MIN_PCT) \
	  TARGET_SLICE_FIGURES=$(TARGETS_DIR)/gating_jec_slice.txt TARGET_FIGURES=$(TARGETS_DIR)/gating_jesolo_ec.txt \
	  $(PNR_TARGETS) -exit scripts/targets/gating.tcl | grep -v '^\[INFO\|^generated-by\|^read '; exit $${PIPESTATUS[0]}

slvt-slice: $(TARGETS_SLICE_DEF)
	@mkdir -p $(TARGETS_DIR)
	@$(jec_slice_ENV) TARGET_DEF=$(TARGETS_SLICE_DEF) TARGET_SLVT_MAX_PCT=$(TARGET_SLVT_MAX_PCT) \
	  TARGET_FIGURES=$(TARGETS_DIR)/slvt_jec_slice.txt $(PNR_TARGETS) -exit scripts/targets/slvt.tcl \
	  | grep -v '^\[INFO\|^generated-by\|^read '; exit $${PIPESTATUS[0]}

slvt-top: $(TARGETS_TOP_DEF) slvt-slice
	@$(jesolo_ec_ENV) TARGET_DEF=$(TARGETS_TOP_DEF) TARGET_SLVT_MAX_PCT=$(TARGET_SLVT_MAX_PCT) \
	  TARGET_SLICE_FIGURES=$(TARGETS_DIR)/slvt_jec_slice.txt TARGET_FIGURES=$(TARGETS_DIR)/slvt_jesolo_ec.txt \
	  $(PNR_TARGETS) -exit scripts/targets/slvt.tcl | grep -v '^\[INFO\|^generated-by\|^read '; exit $${PIPESTATUS[0]}

# The floorplan check of each level runs on the same stage's database.
layout-slice: $(TARGETS_SLICE_DEF)
	@mkdir -p $(TARGETS_DIR)
	@$(jec_slice_ENV) TARGET_DEF=$(TARGETS_SLICE_DEF) TARGET_FIGURES=$(TARGETS_DIR)/layout_jec_slice.txt \
	  $(PNR_TARGETS) -exit scripts/targets/layout.tcl | grep -v '^\[INFO\|^generated-by\|^read '; exit $${PIPESTATUS[0]}
	@$(jec_slice_ENV) CHECK_DB=$(TARGETS_SLICE_DEF:.def=.odb) $(PNR_TARGETS) -exit flow/jec_slice/check.tcl \
	  > $(TARGETS_DIR)/check_jec_slice.log 2>&1 || { grep 'FAIL\|Error' $(TARGETS_DIR)/check_jec_slice.log; exit 1; }
	@grep -h '^utilization\|CHECK PASS' $(TARGETS_DIR)/check_jec_slice.log

layout-top: $(TARGETS_TOP_DEF)
	@mkdir -p $(TARGETS_DIR)
	@$(jesolo_ec_ENV) TARGET_DEF=$(TARGETS_TOP_DEF) TARGET_CHANNEL_MAX_UM=$(TARGET_CHANNEL_MAX_UM) \
	  TARGET_FIGURES=$(TARGETS_DIR)/layout_jesolo_ec.txt $(PNR_TARGETS) -exit scripts/targets/layout.tcl \
	  | grep -v '^\[INFO\|^generated-by\|^read '; exit $${PIPESTATUS[0]}
	@$(jesolo_ec_ENV) CHECK_DB=$(TARGETS_TOP_DEF:.def=.odb) $(PNR_TARGETS) -exit flow/jesolo_ec/check.tcl \
	  > $(TARGETS_DIR)/check_jesolo_ec.log 2>&1 || { grep 'FAIL\|Error' $(TARGETS_DIR)/check_jesolo_ec.log; exit 1; }
	@grep -h 'CHECK PASS' $(TARGETS_DIR)/check_jesolo_ec.log

targets-slice: gating-slice slvt-slice layout-slice power-slice
targets-top: gating-top slvt-top layout-top power-top enables

# CHECKS ON BAD INPUTS
# Each check must fail on its planted fault, with the finding that names it.
.PHONY: targets-fault power-fault enables-fault gating-fault slvt-fault layout-fault
targets-fault: power-fault enables-fault gating-fault slvt-fault layout-fault

power-fault:
	@mkdir -p $(TARGETS_FAULTS)
	@! $(call power_figures,tests/cases/targets_power/top.txt,tests/cases/targets_power/slice.txt,tests/cases/targets_power,tests/cases/targets_power/sparse_top.saif,$(TARGETS_FAULTS)/power.txt) \
	  > $(TARGETS_FAULTS)/power.log 2>&1
	@grep -q '^idle_cells_pct_of_full_cells .* FAIL$$' $(TARGETS_FAULTS)/power.log
	@echo "the power check failed on the planted idle power"

enables-fault:
	@mkdir -p $(TARGETS_FAULTS)
	@! python3 scripts/targets/enables.py --log tests/cases/targets_enables_over.log --sectors $(TARGET_WORKLOAD_SECTORS) \
	  > $(TARGETS_FAULTS)/enables.log 2>&1
	@grep -q '^data enables per lookup .* FAIL$$' $(TARGETS_FAULTS)/enables.log
	@echo "the enables check failed on the planted data reads"

gating-fault: $(TARGETS_SLICE_DEF)
	@mkdir -p $(TARGETS_FAULTS)
	@$(jec_slice_ENV) TARGET_DEF=$(TARGETS_SLICE_DEF) FAULT_DEF=$(TARGETS_FAULTS)/gating_jec_slice.def \
	  $(PNR_TARGETS) -exit tests/cases/targets_gating_bypass.tcl > $(TARGETS_FAULTS)/gating_plant.log 2>&1
	@! $(jec_slice_ENV) TARGET_DEF=$(TARGETS_FAULTS)/gating_jec_slice.def TARGET_GATED_MIN_PCT=$(TARGET_GATED_MIN_PCT) \
	  TARGET_ROOT_GATE_PORT=clk TARGET_FIGURES=$(TARGETS_FAULTS)/gating_jec_slice.txt \
	  $(PNR_TARGETS) -exit scripts/targets/gating.tcl > $(TARGETS_FAULTS)/gating.log 2>&1
	@grep -q 'behind unit gates, under' $(TARGETS_FAULTS)/gating.log
	@grep -q 'clock gates at port clk, not 1' $(TARGETS_FAULTS)/gating.log
	@echo "the gating check found both planted faults"

slvt-fault: $(TARGETS_SLICE_DEF)
	@mkdir -p $(TARGETS_FAULTS)
	@$(jec_slice_ENV) TARGET_DEF=$(TARGETS_SLICE_DEF) FAULT_DEF=$(TARGETS_FAULTS)/slvt_jec_slice.def \
	  $(PNR_TARGETS) -exit tests/cases/targets_slvt_swap.tcl > $(TARGETS_FAULTS)/slvt_plant.log 2>&1
	@! $(jec_slice_ENV) TARGET_DEF=$(TARGETS_FAULTS)/slvt_jec_slice.def TARGET_SLVT_MAX_PCT=$(TARGET_SLVT_MAX_PCT) \
	  TARGET_FIGURES=$(TARGETS_FAULTS)/slvt_jec_slice.txt \
	  $(PNR_TARGETS) -exit scripts/targets/slvt.tcl > $(TARGETS_FAULTS)/slvt.log 2>&1
	@grep -q 'SLVT is .* over' $(TARGETS_FAULTS)/slvt.log
	@echo "the SLVT check failed on the planted threshold swap"

layout-fault: $(TARGETS_TOP_DEF)
	@mkdir -p $(TARGETS_FAULTS)
	@$(jesolo_ec_ENV) TARGET_DEF=$(TARGETS_TOP_DEF) FAULT_DEF=$(TARGETS_FAULTS)/layout_jesolo_ec.def \
	  $(PNR_TARGETS) -exit tests/cases/targets_wide_channel.tcl > $(TARGETS_FAULTS)/layout_plant.log 2>&1
	@! $(jesolo_ec_ENV) TARGET_DEF=$(TARGETS_FAULTS)/layout_jesolo_ec.def TARGET_CHANNEL_MAX_UM=$(TARGET_CHANNEL_MAX_UM) \
	  TARGET_FIGURES=$(TARGETS_FAULTS)/layout_jesolo_ec.txt \
	  $(PNR_TARGETS) -exit scripts/targets/layout.tcl > $(TARGETS_FAULTS)/layout.log 2>&1
	@grep -q 'channel of .* over' $(TARGETS_FAULTS)/layout.log
	@echo "the layout figures failed on the planted channel"
