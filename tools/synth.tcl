# SETTINGS FROM MAKE
set top $env(DESIGN_TOP)
set sources $env(DESIGN_FILES)
set constraints $env(DESIGN_SDC)
set libraries $env(SYNTH_LIBS)
set lefs $env(SYNTH_LEFS)
set blackboxes [expr {[info exists env(SYNTH_BLACKBOXES)] ? $env(SYNTH_BLACKBOXES) : {}}]
set dont_use $env(SYNTH_DONT_USE)
set netlist $env(SYNTH_NETLIST)
set reports $env(SYNTH_REPORTS)
set stages $env(SYNTH_STAGES)

set_thread_count $env(SYNTH_THREADS)

# LIBRARIES
# The first library sets the units (ps, fF), so the memories come last.
foreach library $libraries {
  read_liberty $library
}
set_dont_use $dont_use
read_lef $lefs
flow_source $env(PLATFORM_DIR)/setRC.tcl
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# REGISTERS
# Every register of the source keeps its name and its polarity, constant and
# equal ones too, so that sign-off can pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# DESIGN
set read_options [list -top $top -include [file dirname [lindex $sources 0]]]
foreach box $blackboxes {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$sources
link_design $top

# Clock gates that the source places stay as written, also where an enable is constant.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $constraints

# Port delays count from the registers' mean clock arrival, so the registers
# are taken to be clocked at the source, with no estimated tree.
set_clock_latency 0 [all_clocks]

# BUILD
file mkdir $reports
synthesize -stages $stages
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_register_record $reports/synth_registers.tsv
write_netlist $netlist
