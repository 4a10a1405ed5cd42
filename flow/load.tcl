# Views and names shared by the layout stages

source flow/platform.tcl

set design $::env(DESIGN_NAME)
set build $::env(BUILD_DIR)
set design_dir $::env(DESIGN_DIR)

proc read_views {} {
  read_lef $::tech_lef
  foreach file $::cell_lefs { read_lef $file }
  foreach file $::macro_lefs { read_lef $file }
}

# Timing at the SS corner, with the kit's wire values for the estimates.
proc read_timing {} {
  foreach file [corner_libs SS] { read_liberty $file }
  foreach file $::macro_libs { read_liberty $file }
  read_sdc $::env(SDC_FILE)
  source $::rc_file
  set_dont_use $::dont_use_cells
}

# Cell counts by kind and the share of each threshold flavour, taps and
# fillers left out.
proc report_cell_mix {file} {
  set counts {cells 0 buffers 0 inverters 0 flops 0 macros 0 taps 0}
  set flavours {R 0 L 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} { dict incr counts macros; continue }
    if {[string match TAPCELL* $name]} { dict incr counts taps; continue }
    if {[regexp {^(FILLER|DECAP)} $name]} continue
    dict incr counts cells
    if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
    if {[string match INV* $name]} { dict incr counts inverters }
    if {[regexp {^(SDF|DFF|DHL|DLL)} $name]} { dict incr counts flops }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} { dict incr flavours $flavour }
  }
  set cells [dict get $counts cells]
  set channel [open $file w]
  dict for {kind count} $counts { puts $channel [format "%-22s %8d" $kind $count] }
  puts $channel [format "%-22s %8d" "cells without buffers" [expr {$cells - [dict get $counts buffers]}]]
  dict for {flavour count} $flavours {
    puts $channel [format "%-22s %8d %5.1f%%" "flavour $flavour" $count [expr {100.0 * $count / max(1, $cells)}]]
  }
  close $channel
}
