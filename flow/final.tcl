# Final database, DEF and netlist, then timing on extracted parasitics

source flow/load.tcl
if {[info exists ::env(ECO_RESULT)]} {
  read_db $::env(ECO_RESULT)
} else {
  read_db $build/eco/$design.odb
}
set ::clock_tree_built 1
read_corner_timing

# hardened partitions by their views
set partitioned [file exists $design_dir/partitions.tcl]
if {$partitioned} {
  source $design_dir/partitions.tcl
  read_partition_corner_timing
}

# Extraction drops the router's patches from the database, so every file of
# the layout is written before it.
file mkdir $build/final
write_db $build/final/$design.odb
write_def $build/final/$design.def
write_verilog $build/final/$design.v

extract_parasitics -ext_model_file $extraction_rules
write_spef $build/final/$design.spef
foreach corner $timing_corners { read_spef -corner $corner $build/final/$design.spef }

# reports
file mkdir $build/reports
report_corner_timing $build/reports/final_timing.txt
report_worst_paths $build/reports/final
report_clock_skew > $build/reports/final_skew.txt
if {$partitioned} {
  report_clock_latency -include_internal_latency >> $build/reports/final_skew.txt
  report_partition_clocks $build/reports/final_partitions.txt
} else {
  report_clock_latency >> $build/reports/final_skew.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_electrical.txt
report_wire_length -summary -detailed_route > $build/reports/final_wires.txt
report_design_area
report_cell_mix $build/reports/final_cells.txt
