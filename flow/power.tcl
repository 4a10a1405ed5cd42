# Power grid

source flow/load.tcl
read_db $build/scan_swap/$design.odb

source $design_dir/power.tcl
pdngen

write_db $build/power/$design.odb
