# Scan stitching by location into the level's chains

source flow/load.tcl
read_db $build/global_place/$design.odb
source $design_dir/floorplan.tcl

set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flops with their places, west to east
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  lappend flops [list {*}[centre $inst] $inst]
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
puts "scan stitch: $count flops in $scan_chains chains"

# Each chain takes an equal share of the flops by x, runs north through the
# west half of its strip and back south through the east half, so that it
# starts and ends near its ports on the south edge.
proc chain_order {strip} {
  set half [expr {[llength $strip] / 2}]
  set north [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
  lmap item [concat $north $south] { lindex $item 2 }
}

proc is_sync_first_stage {inst} {
  foreach pattern $::sync_first_stage {
    if {[string match $pattern [$inst getName]]} { return 1 }
  }
  return 0
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set order [chain_order [lrange $flops $first $last]]

  # synchronizer first stages go to the head of the chain, never its end
  set heads {}
  set rest {}
  foreach inst $order {
    if {[is_sync_first_stage $inst]} { lappend heads $inst } else { lappend rest $inst }
  }
  set order [concat $heads $rest]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      $output connect $net
    }
    set previous [$output getNet]
  }

  # The output port leaves its tie cell for the last flop of the chain.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set pins [$tied getITerms]
    if {[llength $pins] == 1} {
      set driver [[lindex $pins 0] getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
    }
    if {[llength [$tied getITerms]] == 0} { odb::dbNet_destroy $tied }
  }
  puts "scan stitch: chain $chain has [llength $order] flops"
}

write_db $build/scan_stitch/$design.odb
