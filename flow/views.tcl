# Abstract views of the routed partition for the top: its LEF, or its timing at one corner

source flow/load.tcl
read_db $build/final/$design.odb
file mkdir $build/views
set view $::env(VIEW)

# Every layer that the partition routes on is closed over it, so the top
# crosses it only above. A timing view is written one corner a session: with
# several loaded, the fast view would take the slow corner's clock-to-output.
# The port drive of the constraints stays out, since the model would count it
# into every arc.
if {$view eq "layout"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
} else {
  foreach file [corner_libs $view] { read_liberty $file }
  foreach file $macro_libs { read_liberty $file }
  set ::clock_tree_built 1
  set ::timing_view 1
  read_sdc $::env(SDC_FILE)
  source $rc_file
  extract_parasitics -ext_model_file $extraction_rules

  set corner [string tolower $view]
  write_timing_model -library_name ${design}_$corner -cell_name $design $build/views/${design}_$corner.lib
}
