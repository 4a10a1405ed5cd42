# Fillers in every gap of the rows

source flow/load.tcl
read_db $build/antenna/$design.odb

filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $build/fill/$design.odb
