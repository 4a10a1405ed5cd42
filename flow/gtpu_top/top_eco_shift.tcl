# Hold of the shift mode on the routed top
#
# The AXI4-Lite budgets of the functional mode count from clk_axi_out at its
# pin, which arrives later than the slave's registers, so that mode asks for
# no hold padding on the AXI4-Lite inputs. Shift mode times the same inputs
# from the mean arrival of clk, and on run F16's first build flat timing
# read its hold 46.8 ps short on 55 of them at FF. This stage repairs hold
# with the shift mode's constraints; setup in that mode has microseconds.

source flow/load.tcl
read_db $build/eco/$design.odb
set ::clock_tree_built 1
set ::env(SDC_FILE) [file join [file dirname $::env(SDC_FILE)] shift.sdc]
read_corner_timing
source $design_dir/partitions.tcl
read_partition_corner_timing

# The header ports have the same hold budget in both modes, from the mean
# arrival of clk, so the ECO has padded them already. Padded again at the
# same margin, hdr_in_valid into ready_q went from 8.9 to 20.2 ps of hold at
# FF and from +13.3 to -14.8 ps of setup at SS (run F20), so their hold
# paths are left out of this repair.
set_false_path -hold -from [get_ports {hdr_in_valid hdr_in_data[*] hdr_in_meta[*] hdr_out_ready}]
source $design_dir/place.tcl
source $design_dir/clock_tree.tcl
source $design_dir/route.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build/eco_shift $build/reports
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/eco_shift/before.spef
foreach corner $timing_corners { read_spef -corner $corner $build/eco_shift/before.spef }
report_corner_timing $build/reports/eco_shift_before.txt

# the ECO's slew and capacitance margin, in percent of the limits
set eco_electrical_margin 20
remove_fillers
repair_routed_level 0 $hold_margin $eco_electrical_margin $build/reports/eco_shift_drc.rpt
filler_placement $filler_cells
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $extraction_rules
write_spef $build/eco_shift/after.spef
foreach corner $timing_corners { read_spef -corner $corner $build/eco_shift/after.spef }
report_corner_timing $build/reports/eco_shift_timing.txt

write_db $build/eco_shift/$design.odb
