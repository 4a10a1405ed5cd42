# Further ECO passes on a routed partition: setup at the slow corner, and the scan enable's tree

source flow/load.tcl
if {![info exists ::env(ECO_OPTIONS)] || ![file isfile $::env(ECO_OPTIONS)]} {
  error "the further ECO passes need the tools' file"
}
source $::env(ECO_OPTIONS)
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set pass $::env(ECO_PASS)
file mkdir [file dirname $output] $build/reports

read_db $input
set ::clock_tree_built 1
read_corner_timing
source $design_dir/place.tcl
source $design_dir/clock_tree.tcl
source $design_dir/route.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# timing on the extracted wires of every corner
proc read_extraction {file} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $file
  foreach corner $::timing_corners { read_spef -corner $corner $file }
}

read_extraction [file dirname $output]/before.spef

# A level that needs no pass goes on as it is. Extraction drops the router's
# patches from the database, so the input file is copied, not written again.
proc pass_on {reason} {
  puts "eco pass $::pass: $reason, nothing to do"
  file copy -force $::input $::output
  exit
}
if {$pass eq "scan"} {
  # In mission mode the scan enable is held at 0, and the timer then gives
  # its whole tree no slew at all, so no repair after placement sees it.
  # Sign-off reads its slew in both modes. The enable is freed here, and
  # its paths stay untimed.
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  set_max_transition $eco_max_slew [current_design]

  # pins of the enable's tree, through its buffers and inverters
  set tree_pins {}
  set nets [get_nets -of_objects [get_ports scan_en]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      lappend tree_pins $pin
      set cell [get_cells -of_objects $pin]
      if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
        set driver [get_pins -of_objects $cell -filter "direction == output"]
        lappend tree_pins $driver
        lappend nets [get_nets -of_objects $driver]
      }
    }
  }
  set over 0
  foreach pin $tree_pins {
    if {[get_property $pin slew_max] > $eco_max_slew} { incr over }
  }
  if {$over == 0} { pass_on "no pin of the scan enable's tree over $eco_max_slew ps" }
  puts "eco pass scan: $over of [llength $tree_pins] pins of the scan enable's tree over $eco_max_slew ps"
} else {
  # Sign-off reads the slice's input ports up to 8 ps worse than the flow,
  # whose mean clock arrival, from which the port budgets count, comes out
  # earlier, so the passes go on until setup keeps the ECO's margin.
  set worst_setup [lindex [corner_slack [lindex $timing_corners 0] max] 0]
  if {$worst_setup >= $eco_setup_margin} { pass_on "setup [format %.2f $worst_setup] ps at [lindex $timing_corners 0]" }
  puts "eco pass $pass: setup [format %.2f $worst_setup] ps at [lindex $timing_corners 0]"
}
remove_fillers

switch $pass {
  setup {
    set_max_transition $eco_max_slew [current_design]
    repair_routed_level_again $eco_setup_margin $hold_margin $eco_electrical_margin \
      $build/reports/eco_drc.rpt
  }
  skew {
    # The tree's routed skew is twice its bound, and the registers that miss
    # are clocked early. Evening it out spends up to 20 ps of skew where
    # paths are late, within the tree's bound on the port registers' spread.
    # Hold then fails at a few ends, and the next pass pads them.
    set useful_skew 20
    repair_routed_clock_tree $useful_skew $clock_skew_limit $build/reports/eco_drc.rpt \
      $extraction_rules
  }
  scan {
    # With the ECO's margins, since a repair of design rules alone took 5 ps
    # of setup from the slice of run F9.
    repair_routed_level $eco_setup_margin $hold_margin $eco_electrical_margin $build/reports/eco_drc.rpt
    set_case_analysis 0 [get_ports scan_en]
  }
  default {
    error "unknown ECO pass $pass"
  }
}

filler_placement $filler_cells
global_connect

# reports
read_extraction [file dirname $output]/after.spef
report_corner_timing $build/reports/[file tail [file dirname $output]]_timing.txt

write_db $output
