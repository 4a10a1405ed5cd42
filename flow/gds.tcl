# GDS of the final layout: the DEF with the kit's layer map, and the cells' own layouts

source flow/platform.tcl
set design $::env(DESIGN_NAME)
set build $::env(BUILD_DIR)

# The memories have no layout, so they stay empty cells.
exec klayout -zz -r flow/gds_merge.py -rd design=$design -rd tech=$klayout_tech \
  -rd layout_def=$build/final/$design.def -rd out=$build/final/$design.gds \
  -rd lefs=[join [concat [list $tech_lef] $cell_lefs $macro_lefs] ,] \
  -rd layouts=[join $cell_gds ,] -rd empty=[join $macro_names ,] >@ stdout 2>@ stderr
