SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all bench model signoff ci FORCE
.DEFAULT_GOAL := all

# KIT
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
KIT_VTS := RVT LVT SLVT
kit_cell_libs = $(foreach vt,$(KIT_VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
KIT_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
KIT_SIM_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
KIT_CELL_LEFS := $(foreach vt,$(KIT_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt:%VT=%)_1x_220121a.lef)
KIT_CELL_GDS := $(foreach vt,$(KIT_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt:%VT=%)_220121a.gds)
KIT_LAYERS := $(PLATFORM_DIR)/KLayout/asap7.lyt

# KLayout's Python module streams the GDS.
KLAYOUT_PYTHON := $(or $(PYTHON_EXE),/opt/eda/bin/python3)

# The sign-off command runs on four cores, as the flow's tools do.
SIGNOFF_JOBS := 4

# Pictures come from OpenROAD itself, which reads DEF.
VIEWER := openroad -no_splash -no_init

# Synthesis gets all three threshold voltages and weighs leakage itself; it
# takes RVT for most cells, and repair moves late paths to LVT and SLVT. The
# specification allows SLVT in at most 35% of the cells.

# DFFHQx4 has no scan twin, and scan flops come in only by the scan swap; the
# layout steps may then size them. Clock gates come only from the RTL's
# wrappers, at the smallest size, and the layout steps size them for the tree.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* SDF*

# CONTENT STAMPS
# A stage runs again only when the contents of its inputs or its settings change:
# the stamp file is rewritten only then, and the stage depends on its date.
define stamp
@mkdir -p $(dir $(1))
@{ sha256sum $(2) && echo '$(3)'; } > $(1).new
@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); fi
endef

# A level's design description: design.json for the top, designs/LEVEL.json for
# a partition.
design_file = $(if $(filter jesolo_ec,$(1)),design.json,designs/$(1).json)

# bench_field LEVEL, top|files|timescale|runs: the bench's settings in the level's
# design description;
# each run gets the first clock's period last, as sign-off gives it.
bench_field = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); b = d["bench"]; \
  period = "+period_ns=%s" % d["clocks"][0]["period_ns"]; \
  print({"top": b["top"], "files": " ".join(dict.fromkeys(d["files"] + b["files"])), \
  "timescale": b.get("timescale") or "1ns/1ps", \
  "runs": "\n".join(run + " " + period for run in b["plusargs"])}[sys.argv[2]])' $(call design_file,$(1)) $(2)

design_json = python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["$(2)"]))' $(call design_file,$(1))

# LEVELS
# A level's make include sets NAME_SHORT, NAME_FILES, NAME_SDC, NAME_MACROS,
# NAME_MACRO_LEFS, NAME_MACRO_LIBS (slow corner; NAME_MACRO_LIBS_TYPICAL and
# _FAST where the corners differ) and NAME_BLACKBOXES, and the stage scripts
# live in flow/NAME/ (floorplan.tcl, place.tcl and what they source).
LEVELS :=
include tools/tools.mk
include scripts/sim_checks.mk
include flow/jec_slice/jec_slice.mk
include flow/jesolo_ec/jesolo_ec.mk
-include model/model.mk
include scripts/targets.mk

# pnr_stage LEVEL, STAGE, PREVIOUS STAGE, SCRIPT, SCRIPTS READ: one layout stage,
# run again only when its inputs' contents change.
define pnr_stage
$$($(1)_DIR)/$(2).inputs: $$($(1)_DIR)/$(3).def FORCE
	$$(call stamp,$$@,$$($(1)_DIR)/$(3).odb $(5) $$($(1)_FLOW_COMMON) $$($(1)_SDC),$$($(1)_ENV))

$$($(1)_DIR)/$(2).def: $$($(1)_DIR)/$(2).inputs
	@echo "$$(PNR) $$@"; $$($(1)_ENV) $$(PNR) -exit $(4) > $$($(1)_DIR)/logs/$(2).log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/logs/$(2).log; exit 1; }
endef

define flow_level
$(1)_DIR := build/$(1)
$(1)_FILES ?= $$(shell $$(call design_json,$(1),files) 2>/dev/null)
$(1)_MACRO_LIBS_SLOW ?= $$($(1)_MACRO_LIBS)
$(1)_MACRO_LIBS_TYPICAL ?= $$($(1)_MACRO_LIBS)
$(1)_MACRO_LIBS_FAST ?= $$($(1)_MACRO_LIBS)
$(1)_FLOW_COMMON := $$(wildcard flow/common/libraries.tcl flow/common/stage.tcl flow/common/pins.tcl flow/common/scan.tcl $$(PNR_HOOKS)/*.tcl)
$(1)_FLOORPLAN_SCRIPTS ?= $$(wildcard flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl flow/$(1)/pin_order.tcl flow/$(1)/pdn.tcl)
$(1)_PLACE_SCRIPTS ?= $$(wildcard flow/$(1)/setup.tcl flow/$(1)/place.tcl)
$(1)_ENV = FLOW_DESIGN=$(1) FLOW_DIR=$$($(1)_DIR) FLOW_SDC="$$($(1)_SDC)" \
  FLOW_LEFS="$$(KIT_TECH_LEF) $$(KIT_CELL_LEFS) $$($(1)_MACRO_LEFS)" \
  FLOW_LIBS_SLOW="$$(call kit_cell_libs,SS) $$($(1)_MACRO_LIBS_SLOW)" \
  FLOW_LIBS_TYPICAL="$$(call kit_cell_libs,TT) $$($(1)_MACRO_LIBS_TYPICAL)" \
  FLOW_LIBS_FAST="$$(call kit_cell_libs,FF) $$($(1)_MACRO_LIBS_FAST)" \
  FLOW_DONT_USE="$$(DONT_USE)"

.PHONY: synth-$$($(1)_SHORT) floorplan-$$($(1)_SHORT) place-$$($(1)_SHORT) views-$$($(1)_SHORT)
.PHONY: early-$$($(1)_SHORT) equiv-$$($(1)_SHORT) bench-$$($(1)_SHORT) lock-$$($(1)_SHORT) run-$$($(1)_SHORT) equiv-synth-$$($(1)_SHORT) picture-$$($(1)_SHORT) check-floorplan-$$($(1)_SHORT)
synth-$$($(1)_SHORT): $$($(1)_DIR)/1_synth.v
floorplan-$$($(1)_SHORT): $$($(1)_DIR)/2_floorplan.def
place-$$($(1)_SHORT): $$($(1)_DIR)/3_place.def
views-$$($(1)_SHORT): $$($(1)_DIR)/$(1).lef

# SYNTHESIS
$$($(1)_DIR)/1_synth.inputs: FORCE
	@test -n "$$($(1)_FILES)" || { echo "no source files for $(1): $(call design_file,$(1)) gives none"; exit 1; }
	$$(call stamp,$$@,$$($(1)_FILES) $$($(1)_SDC) $$(SYNTH_SCRIPT) tools/tools.mk $$(call kit_cell_libs,SS) $$($(1)_MACRO_LIBS) $$(KIT_TECH_LEF) $$(KIT_CELL_LEFS) $$($(1)_MACRO_LEFS),$$(SYNTH_DONT_USE) $$($(1)_BLACKBOXES))

$$($(1)_DIR)/1_synth.v: $$($(1)_DIR)/1_synth.inputs
	@mkdir -p $$($(1)_DIR)/reports $$($(1)_DIR)/logs
	@rm -rf $$($(1)_DIR)/1_synth_stages
	@echo "$$(SYNTH) $$@"; DESIGN_TOP=$(1) DESIGN_FILES="$$($(1)_FILES)" DESIGN_SDC=$$(firstword $$($(1)_SDC)) \
	SYNTH_LIBS="$$(call kit_cell_libs,SS) $$($(1)_MACRO_LIBS)" \
	SYNTH_LEFS="$$(KIT_TECH_LEF) $$(KIT_CELL_LEFS) $$($(1)_MACRO_LEFS)" \
	SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" SYNTH_DONT_USE="$$(SYNTH_DONT_USE)" \
	SYNTH_NETLIST=$$@ SYNTH_REPORTS=$$($(1)_DIR)/reports SYNTH_STAGES=$$($(1)_DIR)/1_synth_stages \
	$$(synth_run) > $$($(1)_DIR)/logs/1_synth.log 2>&1 || { tail -20 $$($(1)_DIR)/logs/1_synth.log; exit 1; }

# FLOORPLAN, POWER GRID AND SCAN SWAP
$$($(1)_DIR)/2_floorplan.inputs: $$($(1)_DIR)/1_synth.v FORCE
	$$(call stamp,$$@,$$< $$($(1)_FLOORPLAN_SCRIPTS) $$($(1)_FLOW_COMMON) $$($(1)_SDC) $$($(1)_MACRO_LEFS),$$($(1)_ENV))

$$($(1)_DIR)/2_floorplan.def: $$($(1)_DIR)/2_floorplan.inputs
	@echo "$$(PNR) $$@"; $$($(1)_ENV) $$(PNR) -exit flow/$(1)/floorplan.tcl > $$($(1)_DIR)/logs/2_floorplan.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/logs/2_floorplan.log; exit 1; }

# PLACEMENT, SCAN STITCH AND TIMING REPAIR
$$($(1)_DIR)/3_place.inputs: $$($(1)_DIR)/2_floorplan.def FORCE
	$$(call stamp,$$@,$$($(1)_DIR)/2_floorplan.odb $$($(1)_PLACE_SCRIPTS) $$($(1)_FLOW_COMMON) $$($(1)_SDC),$$($(1)_ENV))

$$($(1)_DIR)/3_place.def: $$($(1)_DIR)/3_place.inputs
	@echo "$$(PNR) $$@"; $$($(1)_ENV) $$(PNR) -exit flow/$(1)/place.tcl > $$($(1)_DIR)/logs/3_place.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/logs/3_place.log; exit 1; }

# CLOCK TREE, ROUTING AND FINAL DATABASE
$(1)_CTS_SCRIPTS ?= $$(wildcard flow/$(1)/setup.tcl flow/$(1)/cts.tcl)
$(1)_ROUTE_SCRIPTS ?= $$(wildcard flow/$(1)/setup.tcl flow/$(1)/route.tcl)
$(1)_FINAL_SCRIPTS ?= $$(wildcard flow/$(1)/setup.tcl flow/common/final.tcl)
$$(eval $$(call pnr_stage,$(1),4_cts,3_place,flow/$(1)/cts.tcl,$$($(1)_CTS_SCRIPTS)))
$$(eval $$(call pnr_stage,$(1),5_route,4_cts,flow/$(1)/route.tcl,$$($(1)_ROUTE_SCRIPTS)))
# A level with a reroute script routes the nets at the router's last markers
# again, and its final stage starts from that.
ifneq ($$(wildcard flow/$(1)/reroute.tcl),)
$$(eval $$(call pnr_stage,$(1),5_1_reroute,5_route,flow/$(1)/reroute.tcl,$$(wildcard flow/$(1)/setup.tcl flow/$(1)/reroute.tcl)))
$$(eval $$(call pnr_stage,$(1),6_final,5_1_reroute,flow/common/final.tcl,$$($(1)_FINAL_SCRIPTS)))
else
$$(eval $$(call pnr_stage,$(1),6_final,5_route,flow/common/final.tcl,$$($(1)_FINAL_SCRIPTS)))
endif
.PHONY: check-route-$$($(1)_SHORT) cts-$$($(1)_SHORT) route-$$($(1)_SHORT) final-$$($(1)_SHORT) gds-$$($(1)_SHORT)
cts-$$($(1)_SHORT): $$($(1)_DIR)/4_cts.def
route-$$($(1)_SHORT): $$($(1)_DIR)/5_route.def
final-$$($(1)_SHORT): $$($(1)_DIR)/6_final.def
gds-$$($(1)_SHORT): $$($(1)_DIR)/6_final.gds

# GDS
# The routed DEF with the cells' layouts, streamed by the kit's layer map.
$$($(1)_DIR)/6_final.gds: $$($(1)_DIR)/6_final.def flow/common/gds.py $$($(1)_MACRO_GDS)
	@echo "gds $$@"; $$(KLAYOUT_PYTHON) flow/common/gds.py --def $$< --tech $$(KIT_LAYERS) \
	  $$(addprefix --lef ,$$(KIT_TECH_LEF) $$(KIT_CELL_LEFS) $$($(1)_MACRO_LEFS)) \
	  $$(addprefix --gds ,$$(KIT_CELL_GDS) $$($(1)_MACRO_GDS)) --allow-empty '^fakeram' --out $$@ \
	  > $$($(1)_DIR)/logs/6_gds.log 2>&1 || { tail -20 $$($(1)_DIR)/logs/6_gds.log; exit 1; }

# VIEWS FOR THE LEVEL ABOVE
# Written from the routed database, with extracted parasitics.
$$($(1)_DIR)/$(1).lef: $$($(1)_DIR)/6_final.def flow/common/views.tcl $$($(1)_SDC)
	@for corner in slow typical fast; do \
	  echo "$$(PNR) $$($(1)_DIR)/$(1)_$$$$corner.lib"; \
	  $$($(1)_ENV) VIEW_STAGE=6_final VIEW_CORNER=$$$$corner $$(PNR) -exit flow/common/views.tcl \
	    > $$($(1)_DIR)/logs/views_$$$$corner.log 2>&1 || { tail -20 $$($(1)_DIR)/logs/views_$$$$corner.log; exit 1; }; \
	done

# Floorplan and scan targets on the placed level.
check-floorplan-$$($(1)_SHORT): $$($(1)_DIR)/3_place.def
	@$$($(1)_ENV) CHECK_DB=$$($(1)_DIR)/3_place.odb $$(PNR) -exit flow/$(1)/check.tcl

# Picture of the placed level, cut to eight colours so that it is small enough
# to commit.
$(1)_PICTURE_SCRIPT := $$(firstword $$(wildcard flow/$(1)/picture.tcl) flow/common/picture.tcl)
picture-$$($(1)_SHORT): $$($(1)_DIR)/3_place.def $$($(1)_PICTURE_SCRIPT)
	@$$($(1)_ENV) PICTURE_DEF=$$< PICTURE_FILE=$$($(1)_DIR)/place.png PICTURE_WIDTH=800 \
	  QT_QPA_PLATFORM=offscreen $$(VIEWER) -exit $$($(1)_PICTURE_SCRIPT) > $$($(1)_DIR)/logs/picture.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/logs/picture.log; exit 1; }
	convert $$($(1)_DIR)/place.png -colors 8 PNG8:runs/$(1)_place.png

# Picture of the routed level, for the README and the run records.
.PHONY: picture-route-$$($(1)_SHORT)
picture-route-$$($(1)_SHORT): $$($(1)_DIR)/6_final.def flow/common/picture_route.tcl
	@$$($(1)_ENV) PICTURE_DEF=$$< PICTURE_FILE=$$($(1)_DIR)/route.png PICTURE_WIDTH=800 \
	  QT_QPA_PLATFORM=offscreen $$(VIEWER) -exit flow/common/picture_route.tcl > $$($(1)_DIR)/logs/picture_route.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/logs/picture_route.log; exit 1; }
	convert $$($(1)_DIR)/route.png -colors 8 PNG8:runs/$(1)_route.png

# A script of one's own in the level's settings: make run-slice SCRIPT=file.tcl
run-$$($(1)_SHORT):
	@$$($(1)_ENV) $$(PNR) -exit $$(SCRIPT)

# Routed layout: wiring, supplies, placement, markers, constraints and slack.
# The timer's warnings on endpoints without constraints and on constraints
# that match nothing fail it too.
check-route-$$($(1)_SHORT): $$($(1)_DIR)/6_final.def
	@$$($(1)_ENV) $$(PNR) -exit flow/common/check_route.tcl > $$($(1)_DIR)/logs/check_route.log 2>&1; \
	  status=$$$$?; grep -E "^(PASS|OPEN|FAIL) |routed layout check" $$($(1)_DIR)/logs/check_route.log; \
	  if grep -E "unconstrained endpoints|not found\.|does nothing" $$($(1)_DIR)/logs/check_route.log; then \
	    echo "FAIL $(1)_route_constraints: the timer's warnings above"; exit 1; fi; \
	  exit $$$$status

# Negative placed slack fails unless signoff/pending lists it.
slack-$$($(1)_SHORT): $$($(1)_DIR)/3_place.def
	@bash scripts/check_slack.sh $(1) place $$($(1)_DIR)/reports/3_place.txt

# CHECKS
lock-$$($(1)_SHORT):
	signoff run signoff/$(1).toml -j $$(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out build/signoff_ci_$$($(1)_SHORT)

early-$$($(1)_SHORT): $$($(1)_DIR)/3_place.def
	signoff run signoff/$(1).toml -j $$(SIGNOFF_JOBS) --early $$< --out build/signoff_early_$$($(1)_SHORT)

equiv-synth-$$($(1)_SHORT): $$($(1)_DIR)/1_synth.v
	@DESIGN_FILES="$$($(1)_FILES)" SYNTH_LIBS="$$(call kit_cell_libs,SS) $$($(1)_MACRO_LIBS)" \
	SYNTH_STAGES=$$($(1)_DIR)/1_synth_stages \
	$$(call equiv_run,$(1),$$<,$$($(1)_DIR)/equiv_synth,0)

# The last netlist of the flow, routed and filled, against the source.
equiv-$$($(1)_SHORT): $$($(1)_DIR)/6_final.def
	@DESIGN_FILES="$$($(1)_FILES)" SYNTH_LIBS="$$(call kit_cell_libs,SS) $$($(1)_MACRO_LIBS)" \
	SYNTH_STAGES=$$($(1)_DIR)/1_synth_stages \
	$$(call equiv_run,$(1),$$($(1)_DIR)/6_final.v,$$($(1)_DIR)/equiv,1)

# Every run goes ahead after a failed one; the target fails if any did. The
# bench ends a failed run normally, so a run passes only with its BENCH PASS line.
bench-$$($(1)_SHORT):
	@top=$$$$($$(call bench_field,$(1),top)) && files="$$$$($$(call bench_field,$(1),files))" \
	  && runs="$$$$($$(call bench_field,$(1),runs))" && timescale=$$$$($$(call bench_field,$(1),timescale)) || exit 1; \
	failed=""; log=$$$$(mktemp); \
	while read -r plusargs; do \
	  echo "== $(1) $$$$plusargs"; \
	  $$(call sim_run,$$$$top,$$$$files,$$$$plusargs,$$(KIT_SIM_MODELS),$$$$timescale) < /dev/null 2>&1 | tee $$$$log; \
	  if [ $$$${PIPESTATUS[0]} -ne 0 ] || ! grep -q '^BENCH PASS' $$$$log; then failed="$$$$failed $$$${plusargs%% *}"; fi; \
	done <<< "$$$$runs"; rm -f $$$$log; \
	if [ -n "$$$$failed" ]; then echo "BENCH $(1) failed runs:$$$$failed"; exit 1; fi
endef

$(foreach level,$(LEVELS),$(eval $(call flow_level,$(level))))

all: $(foreach level,$(LEVELS),place-$($(level)_SHORT))

# DESIGN DESCRIPTIONS
# design.json and designs/jec_slice.json are generated from the files in rtl/.
.PHONY: design-json
design-json:
	python3 scripts/design_json.py

# TESTBENCH
bench: $(foreach level,$(LEVELS),bench-$($(level)_SHORT))

# SIGN-OFF
# Every level to GDS, the sign-off command on each, partition first, and the
# project's own checks. Each part runs after a failed one, and the target fails
# if any did.
.PHONY: signoff-runs own-checks flat-timing flat-timing-fault
signoff: $(foreach level,$(LEVELS),gds-$($(level)_SHORT)) views-slice
	@failed=""; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --out build/signoff/$$level || failed="$$failed $$level"; \
	done; \
	$(MAKE) --no-print-directory own-checks FLAT_TOP_SPEF=build/signoff/jesolo_ec/parasitics/SS.spef \
	  || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

own-checks: flat-timing flat-timing-fault sim-checks sim-checks-bad targets-slice targets-top targets-fault $(foreach level,$(LEVELS),check-route-$($(level)_SHORT)) \
  sram-pin-widths sram-pin-widths-fault

# FLAT TIMING
# The top with every slice's routed netlist and parasitics in place of its
# views, at the slow and the fast corner.
# Under make signoff, the top's parasitics are the sign-off command's
# extraction, since the flow's own refuses a top with router shorts.
FLAT_TOP_SPEF ?=
FLAT_ENV = $(jec_slice_ENV) FLAT_SLICE_DIR=build/jec_slice FLAT_TOP_DIR=build/jesolo_ec FLAT_TOP_SPEF=$(FLAT_TOP_SPEF)
# OpenSTA times the flat design, since the layout tool's timer finds no
# slice instance to read a slice's parasitics into.
FLAT_STA := sta -no_init -no_splash -exit
flat-timing: build/jesolo_ec/6_final.def build/jec_slice/6_final.def
	@$(FLAT_ENV) $(FLAT_STA) scripts/flat_timing.tcl > build/jesolo_ec/logs/flat_timing.log 2>&1; \
	  status=$$?; grep -E "^(PASS|OPEN|FAIL) " build/jesolo_ec/logs/flat_timing.log; exit $$status

# The flat timing must fail with a clock 30% faster than the specification's.
flat-timing-fault: build/jesolo_ec/6_final.def build/jec_slice/6_final.def
	@: > build/empty_pending
	@! $(FLAT_ENV) FLAT_SDC=tests/cases/flat_fast_clock.sdc FLAT_PENDING=build/empty_pending \
	  $(FLAT_STA) scripts/flat_timing.tcl \
	  > build/jesolo_ec/logs/flat_timing_fault.log 2>&1
	@grep -q "FAIL jesolo_ec_flat_setup" build/jesolo_ec/logs/flat_timing_fault.log
	@echo "the flat timing check failed on the faster clock"

# SRAM PIN WIDTHS
# Stands in for the sign-off DRC's M4.W.3 item at the top, where the command
# does not draw the pins of the SRAMs inside the slices (see signoff/pending).
# Every M4 edge of that rule must lie on an M4 pin of an SRAM.
.PHONY: sram-pin-widths sram-pin-widths-fault
SRAM_PIN_WIDTHS = $(KLAYOUT_PYTHON) scripts/sram_pin_widths.py --top jesolo_ec $(addprefix --lef ,$(jec_slice_MACRO_LEFS))
sram-pin-widths: build/jesolo_ec/6_final.gds
	@$(SRAM_PIN_WIDTHS) --gds $< --key jesolo_ec_sram_pin_widths > build/jesolo_ec/logs/sram_pin_widths.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL) " build/jesolo_ec/logs/sram_pin_widths.log; exit $$status

# It must fail on one M4 shape of that width off the pins.
sram-pin-widths-fault:
	@mkdir -p build/faults
	@$(KLAYOUT_PYTHON) tests/cases/sram_pin_widths_bad.py build/faults/sram_pin_widths_bad.gds
	@! $(SRAM_PIN_WIDTHS) --gds build/faults/sram_pin_widths_bad.gds --key sram_pin_widths_fault \
	  > build/faults/sram_pin_widths_bad.log 2>&1
	@grep -q "^FAIL sram_pin_widths_fault 2 M4.W.3 edges" build/faults/sram_pin_widths_bad.log
	@echo "the SRAM pin width check failed on the planted shape"

# FLOORPLAN AND SCAN CHECKS
# Each level's check on its placed database, and on a copy with planted faults.
.PHONY: check-floorplan check-floorplan-fault check-slack-fault
# The slack check must fail on a report with negative slack that nothing lists.
check-slack-fault:
	@: > build/empty_pending
	@! bash scripts/check_slack.sh jec_slice place tests/cases/slack_negative.txt build/empty_pending
	@echo "the slack check failed on the planted report"

check-floorplan: $(foreach level,$(LEVELS),check-floorplan-$($(level)_SHORT))
check-floorplan-fault: $(foreach level,$(LEVELS),check-floorplan-bad-$($(level)_SHORT))

# CONTINUOUS INTEGRATION
# The function checks and the flow run side by side; see scripts/ci.sh.
ci:
	bash scripts/ci.sh

FORCE:
