LEVELS += jesolo_ec
jesolo_ec_SHORT := top
jesolo_ec_SDC := constraints/jesolo_ec_func.sdc constraints/jesolo_ec_shift.sdc

# The top's sources are those of design.json at the root, where it exists.
ifneq ($(wildcard design.json),)
jesolo_ec_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif

# HARDENED SLICE
# The slice enters synthesis and layout by its abstract and timing views.
SLICE_VIEWS ?= build/jec_slice
jesolo_ec_MACROS := jec_slice
jesolo_ec_MACRO_LEFS := $(SLICE_VIEWS)/jec_slice.lef
jesolo_ec_MACRO_LIBS := $(SLICE_VIEWS)/jec_slice_slow.lib
jesolo_ec_MACRO_LIBS_TYPICAL := $(SLICE_VIEWS)/jec_slice_typical.lib
jesolo_ec_MACRO_LIBS_FAST := $(SLICE_VIEWS)/jec_slice_fast.lib
jesolo_ec_BLACKBOXES := jec_slice

jesolo_ec_FLOORPLAN_SCRIPTS := $(wildcard flow/jesolo_ec/setup.tcl flow/jesolo_ec/floorplan.tcl \
  flow/jesolo_ec/pins.tcl flow/jesolo_ec/pdn.tcl flow/jesolo_ec/scan.tcl)
jesolo_ec_PLACE_SCRIPTS := $(wildcard flow/jesolo_ec/setup.tcl flow/jesolo_ec/place.tcl flow/jesolo_ec/scan.tcl \
  flow/jesolo_ec/threshold.tcl)

# CHECK ON A BAD FLOORPLAN
# The floorplan check must find each fault that the bad case plants.
.PHONY: check-floorplan-bad-top
check-floorplan-bad-top: build/jesolo_ec/3_place.def
	$(jesolo_ec_ENV) CHECK_DB=build/jesolo_ec/3_place.odb BAD_DB=build/jesolo_ec/bad_floorplan.odb \
	  $(PNR) -exit tests/cases/jesolo_ec_bad_floorplan.tcl > build/jesolo_ec/logs/bad_floorplan.log 2>&1
	! $(jesolo_ec_ENV) CHECK_DB=build/jesolo_ec/bad_floorplan.odb $(PNR) -exit flow/jesolo_ec/check.tcl \
	  > build/jesolo_ec/logs/check_bad_floorplan.log 2>&1
	grep -q "FAIL slice 1 is MX, not R0" build/jesolo_ec/logs/check_bad_floorplan.log
	grep -q "lies outside the spine and the port strip" build/jesolo_ec/logs/check_bad_floorplan.log
	grep -q "has an open scan input" build/jesolo_ec/logs/check_bad_floorplan.log
	grep -q "FAIL SLVT is" build/jesolo_ec/logs/check_bad_floorplan.log
	grep -q "FAIL channel of" build/jesolo_ec/logs/check_bad_floorplan.log
	@echo "the floorplan check found every planted fault"

# The slice's views come from its own placed layout.
$(SLICE_VIEWS)/jec_slice_slow.lib $(SLICE_VIEWS)/jec_slice_typical.lib $(SLICE_VIEWS)/jec_slice_fast.lib: $(SLICE_VIEWS)/jec_slice.lef
build/jesolo_ec/1_synth.inputs: $(SLICE_VIEWS)/jec_slice.lef
jesolo_ec_MACRO_GDS := $(SLICE_VIEWS)/6_final.gds
build/jesolo_ec/6_final.gds: $(SLICE_VIEWS)/6_final.gds
jesolo_ec_CTS_SCRIPTS := $(wildcard flow/jesolo_ec/setup.tcl flow/jesolo_ec/cts.tcl flow/jesolo_ec/threshold.tcl)
jesolo_ec_ROUTE_SCRIPTS := $(wildcard flow/jesolo_ec/setup.tcl flow/jesolo_ec/route.tcl flow/jesolo_ec/threshold.tcl)
