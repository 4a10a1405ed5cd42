# Abstract of a placed partition for the top: its LEF, or its timing view at one corner

source flow/platform.tcl
set partition $::env(PARTITION)
set view $::env(VIEW)
set abstracts $::env(ABSTRACT_DIR)
file mkdir $abstracts

read_db $::env(BUILD_DIR)/place/$partition.odb

# Every layer that the partition routes on is closed over it, so the top
# crosses it only above.
if {$view eq "layout"} {
  write_abstract_lef -bloat_occupied_layers $abstracts/$partition.lef
  exit
}

# Timing views are written one corner a session, since with several corners
# loaded the fast view takes the slow corner's clock-to-output. The
# partition's constraints are read without set_driving_cell, which would
# count the port driver into every arc.
foreach file [corner_libs $view] { read_liberty $file }
foreach file $macro_libs { read_liberty $file }

set constraints $abstracts/constraints/$partition
file mkdir $constraints
foreach file [glob constraints/$partition/*.sdc] {
  set source [open $file]
  set text [read $source]
  close $source
  regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
  set copy [open $constraints/[file tail $file] w]
  puts -nonewline $copy $text
  close $copy
}
read_sdc $constraints/func.sdc
source $rc_file
estimate_parasitics -placement

# The placed partition has no clock tree yet, so the view is an estimate
# until the partition is routed.
set corner [string tolower $view]
set lib $abstracts/${partition}_$corner.lib
write_timing_model -library_name ${partition}_$corner -cell_name $partition $lib
set channel [open $lib]
set text [read $channel]
close $channel
set channel [open $lib w]
puts $channel "/* Estimate from the placed partition at the $view corner, before its clock tree. */"
puts -nonewline $channel $text
close $channel
