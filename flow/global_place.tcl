# Global placement

source flow/load.tcl
read_db $build/power/$design.odb
read_timing
if {[file exists $design_dir/partitions.tcl]} {
  source $design_dir/partitions.tcl
  read_partition_timing SS
}
source $design_dir/place.tcl

# The scan swap makes every flop anew, outside its station's region, so the
# top's regions take their cells again.
if {[file exists $design_dir/regions.tcl]} {
  source $design_dir/floorplan.tcl
  source $design_dir/outline.tcl
  source $design_dir/regions.tcl
}

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -density $place_density

# Port registers beside their pins. A port's only load is one register whose
# other net runs to the logic, so wire length alone leaves it anywhere along
# that line, and a wide bus whose pins span an edge then spends its budget on
# the way in. Legalizing and the scan stitch take them from here.
if {[info exists port_registers]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set matched 0
    foreach pattern $port_registers {
      if {[string match $pattern [$bterm getName]]} { set matched 1 }
    }
    if {!$matched} continue

    # The register that the pin feeds, directly or through the one gate of a
    # load enable, or that drives it through an inverter.
    set registers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend registers $inst
      } elseif {[$iterm isInputSignal] && [llength [$net getITerms]] == 1} {
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          set sinks [lmap sink [[$output getNet] getITerms] { expr {[$sink isInputSignal] ? $sink : [continue]} }]
          if {[llength $sinks] == 1 && [[[[lindex $sinks 0] getInst] getMaster] isSequential]} {
            lappend registers [[lindex $sinks 0] getInst]
          }
        }
      } elseif {[$iterm isOutputSignal] && [regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
        foreach input [$inst getITerms] {
          if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
          foreach source [[$input getNet] getITerms] {
            if {[$source isOutputSignal] && [[[$source getInst] getMaster] isSequential]} {
              lappend registers [$source getInst]
            }
          }
        }
      }
    }
    if {[llength $registers] != 1} continue
    set register [lindex $registers 0]

    # a step into the core from the pin's edge
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set step [expr {round($port_register_depth * $dbu)}]
    set x [expr {min(max($x, [$core xMin] + $step), [$core xMax] - $step)}]
    set y [expr {min(max($y, [$core yMin] + $step), [$core yMax] - $step)}]
    $register setLocation $x $y
    incr moved
  }
  puts "global place: $moved port registers beside their pins"
}

write_db $build/global_place/$design.odb
