# Synthesis of one level at the SS corner

source flow/platform.tcl
set_thread_count [lindex $argv 0]

# libraries, standard cells first so that they set ps and fF
read_liberty -dont_use $dont_use_cells [corner_libs SS]
read_liberty $macro_libs
if {[info exists ::env(BLOCK_LIBS)]} { read_liberty $::env(BLOCK_LIBS) }
read_lef $tech_lef
read_lef $cell_lefs
read_lef $macro_lefs
flow_source $rc_file

# sources
set read_options [list -top $::env(DESIGN_NAME)]
foreach dir $::env(RTL_INCLUDES) { lappend read_options -include $dir }
if {[info exists ::env(TOP_PARAMETERS)]} {
  foreach word $::env(TOP_PARAMETERS) { lappend read_options -parameter $word }
}
read_rtl {*}$read_options {*}$::env(RTL_FILES)

# Registers stay as written, with their stored polarity, so that the sign-off
# register check and the equivalence check can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The top's units keep their names, so that placement can hold each one in
# its region.
if {[info exists ::env(KEEP_MODULES)]} { set_keep_hierarchy {*}$::env(KEEP_MODULES) }

set_tie_cells -high $tie_high -low $tie_low -per_port

# Five percent more late derate than layout uses leaves room for its wires.
set_layout_estimate -port_buffer $port_driver -figures {derate 0.05}

# constraints of the functional mode
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Port budgets count from the mean clock arrival at the registers, so the
# ports must not be charged the depth of an estimated clock tree.
set_clock_latency 0 [get_clocks clk]

# The slice's cell count moves by up to 2,800 cells (6%) with the draw, at the
# same area, and at 62% its pipes' channels between the context banks route
# only with the lighter netlists, so the slice takes a draw with few cells.
# The stages beside the netlist guide the equivalence check and leave the
# netlist as it is.
set draw [expr {$::env(DESIGN_NAME) eq "gtpu_slice" ? 15 : 0}]
synthesize -effort medium -seed $draw -stages [file dirname $::env(NETLIST)]/stages

# reports and netlist
file mkdir $::env(REPORTS_DIR)
report_results > $::env(REPORTS_DIR)/synth_results.txt
report_cell_usage -flat > $::env(REPORTS_DIR)/synth_cells.txt
report_estimate > $::env(REPORTS_DIR)/synth_estimate.txt
report_checks -path_count 20 > $::env(REPORTS_DIR)/synth_paths.txt
report_memories > $::env(REPORTS_DIR)/synth_memories.txt
write_register_record -flat $::env(REPORTS_DIR)/synth_registers.tsv
if {[info exists ::env(KEEP_MODULES)]} {
  write_netlist -flat -paths $::env(NETLIST)
} else {
  write_netlist -flat $::env(NETLIST)
}
