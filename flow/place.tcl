# Detailed placement with timing repair

source flow/load.tcl
read_db $build/scan_stitch/$design.odb
read_timing
source $design_dir/place.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# The scan enable and test mode are constant in mission mode, which would
# leave their ports unbuffered and the enable's ten thousand loads on one net.
# They are freed while ports and design rules are repaired.
unset_case_analysis [get_ports {scan_en test_mode}]

# Every port that switches gets a buffer of its own at the pin.
buffer_ports -inputs -outputs
repair_design

set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement

apply_tool_settings place
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
file mkdir $build/reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/reports/place_setup.txt
report_worst_slack -max -digits 1 > $build/reports/place_summary.txt
report_tns -digits 1 >> $build/reports/place_summary.txt
report_worst_slack -min -digits 1 >> $build/reports/place_summary.txt
report_design_area >> $build/reports/place_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_electrical.txt
report_cell_mix $build/reports/place_cells.txt

write_db $build/place/$design.odb
write_def $build/place/$design.def
