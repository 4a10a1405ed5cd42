# SLVT flops at the ends of late paths, on the routed level

# Repair never resizes a scan flop, since the scan flops stay out of its
# cell list, so every flop keeps the threshold that synthesis gave it. A flop
# that starts or ends a path missing setup at the slow corner takes the SLVT
# flop of the same size here, whose footprint and pins are the same, so no
# wire moves. The share of SLVT cells stays below its limit less a margin,
# and a flop whose hold slack at the fast corner would fall below the hold
# margin keeps its old threshold.
source flow/load.tcl
read_db $build/power_clearance/$design.odb
set ::clock_tree_built 1
read_corner_timing
source $design_dir/clock_tree.tcl
# The vias that the step before took out carry supply alone, so the ECO's
# extraction still holds.
foreach corner $timing_corners { read_spef -corner $corner $build/eco/after.spef }

set slow [lindex $timing_corners 0]
set slvt_limit 25.0
set slvt_margin 1.0

# SLVT cells and standard cells, as the layout targets count them
set cell_count 0
set slvt_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  incr cell_count
  if {[string match *_SL [$master getName]]} { incr slvt_count }
}
proc slvt_share {} { expr {100.0 * $::slvt_count / $::cell_count} }

# worst hold slack of the paths through a cell's pins
proc hold_slack {cell} {
  set worst ""
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

puts "eco flops: before, setup [corner_slack $slow max], SLVT [format %.2f [slvt_share]]%"

# rounds until no late path ends at a flop of another threshold
set swapped [dict create]
for {set round 1} {$round <= 5} {incr round} {
  set cells {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
      if {[get_property $pin is_port]} continue
      set cell [get_cells -of_objects $pin]
      if {[regexp {^SDF[HL]x[0-9]_ASAP7_75t_(R|L)$} [get_property $cell ref_name]]} {
        lappend cells [get_full_name $cell]
      }
    }
  }
  set cells [lsort -unique $cells]
  if {![llength $cells]} break
  set count 0
  foreach name $cells {
    if {[slvt_share] >= $slvt_limit - $slvt_margin} break
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    regsub {_(R|L)$} $master {_SL} faster
    dict set swapped $name $master
    replace_cell $cell $faster
    incr slvt_count
    incr count
  }
  puts "eco flops: round $round, $count flops to SLVT, setup [corner_slack $slow max]"
  if {$count < [llength $cells]} break
}

# hold at the fast corner
set restored 0
dict for {name master} $swapped {
  set slack [hold_slack [get_cells $name]]
  if {$slack ne "" && $slack < $hold_margin} {
    replace_cell [get_cells $name] $master
    dict unset swapped $name
    incr slvt_count -1
    incr restored
  }
}

file mkdir $build/reports
report_corner_timing $build/reports/eco_flops_timing.txt
puts "eco flops: [dict size $swapped] flops to SLVT, $restored kept for hold,\
  setup [corner_slack $slow max], SLVT [format %.2f [slvt_share]]%"

file mkdir $build/eco_flops
write_db $build/eco_flops/$design.odb
