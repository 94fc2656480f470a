LEVELS += jec_slice
jec_slice_SHORT := slice
jec_slice_SDC := constraints/jec_slice_func.sdc constraints/jec_slice_shift.sdc
jec_slice_MACROS := fakeram7_64x28 fakeram_256x128 fakeram7_256x32
jec_slice_MACRO_LEFS := $(foreach macro,$(jec_slice_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
jec_slice_MACRO_LIBS := $(foreach macro,$(jec_slice_MACROS),$(LIB_DIR)/$(macro).lib)
jec_slice_BLACKBOXES :=

# CHECK ON A BAD FLOORPLAN
# The floorplan check must find the faults that the bad case plants: a data
# memory turned to R0 and the clock pin moved to the north edge.
.PHONY: check-floorplan-bad-slice
check-floorplan-bad-slice: build/jec_slice/3_place.def
	@$(jec_slice_ENV) CHECK_DB=build/jec_slice/3_place.odb FAULT_DB=build/jec_slice/bad_floorplan.odb \
	  $(PNR) -exit tests/cases/floorplan_fault.tcl > build/jec_slice/logs/bad_floorplan.log 2>&1
	@! $(jec_slice_ENV) CHECK_DB=build/jec_slice/bad_floorplan.odb $(PNR) -exit flow/jec_slice/check.tcl \
	  > build/jec_slice/logs/check_bad_floorplan.log 2>&1
	@grep -q "is R0, not MY" build/jec_slice/logs/check_bad_floorplan.log
	@grep -q "pin clk is not on the south edge" build/jec_slice/logs/check_bad_floorplan.log
	@echo "the floorplan check found every planted fault"

# CHECK ON A BAD ROUTED LAYOUT
# The routed layout check must find the faults that the bad case plants: an
# unrouted net, a cell without supply, and two cells on one place.
.PHONY: check-route-bad-slice
check-route-bad-slice: build/jec_slice/6_final.def
	@$(jec_slice_ENV) CHECK_DB=build/jec_slice/6_final.odb FAULT_DB=build/jec_slice/bad_route.odb \
	  $(PNR) -exit tests/cases/route_fault.tcl > build/jec_slice/logs/bad_route.log 2>&1
	@! $(jec_slice_ENV) CHECK_DB=build/jec_slice/bad_route.odb $(PNR) -exit flow/common/check_route.tcl \
	  > build/jec_slice/logs/check_bad_route.log 2>&1
	@grep -q "FAIL jec_slice_route_unrouted" build/jec_slice/logs/check_bad_route.log
	@grep -q "FAIL jec_slice_route_supply_VDD" build/jec_slice/logs/check_bad_route.log
	@grep -q "FAIL jec_slice_route_placement" build/jec_slice/logs/check_bad_route.log
	@echo "the routed layout check found every planted fault"
