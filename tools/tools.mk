# SYNTHESIS
# The script reads DESIGN_TOP, DESIGN_FILES, DESIGN_SDC, SYNTH_LIBS, SYNTH_LEFS,
# SYNTH_BLACKBOXES, SYNTH_DONT_USE, SYNTH_NETLIST, SYNTH_REPORTS and SYNTH_STAGES.
SYNTH := gatesyn
SYNTH_THREADS := 4
SYNTH_SCRIPT := tools/synth.tcl
synth_run = SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH) $(SYNTH_SCRIPT)

# PLACE AND ROUTE
# Takes OpenROAD's command line: $(PNR) -exit SCRIPT. The hooks add the tool's
# own settings to the plain OpenROAD scripts of flow/.
PNR_THREADS := 4
PNR := laypnr -threads $(PNR_THREADS) -no_init -no_splash
export PNR_HOOKS := tools/hooks

# SIMULATION
# sim_run TOP, FILES, PLUSARGS, CELL MODELS, TIMESCALE: compile and run at
# once; exits 1 on a failed check. Cell models only give modules, never the top.
SIM := poppy
SIM_THREADS := 4
sim_run = $(SIM) sim --threads $(SIM_THREADS) --timescale $(5) --top $(1) $(addprefix -v ,$(4)) $(2) $(3)

# EQUIVALENCE
# equiv_run TOP, NETLIST, FOLDER, SCAN: the netlist against the source of
# DESIGN_FILES; SCAN=1 holds the test inputs at 0 and drops scan_out.
EQUIV := eqcheck
EQUIV_THREADS := 4
# The clocks are those of the level's design description.
equiv_clocks = $(shell python3 -c 'import json, sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' $(if $(filter jesolo_ec,$(1)),design.json,designs/$(1).json))
equiv_run = EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_CLOCKS="$(call equiv_clocks,$(1))" tools/equiv/run.sh $(1) $(2) $(3) $(4)
