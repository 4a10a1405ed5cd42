# Supply vias kept clear of the memories' signal pins, on the routed level

# A memory's M4 supply bars end 51 nm inside its pin edge, 27 nm from the
# signal pins there. Where an M5 strap crosses that edge, the grid's via onto
# the bar draws its M4 enclosure within the 40 nm spacing of the pins, which
# the router does not see because the memory's abstract blocks the area. Such
# vias are taken out once the level is routed, so that placement and routing
# stay as they were. Each bar still meets the straps that cross the memory
# further in.
source flow/load.tcl
read_db $build/eco/$design.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round(0.040 * $dbu)}]
set pin_layer M4

# signal pin shapes of the memories on the pin layer, grown by the spacing,
# by micron of x
set keepouts [dict create]
set pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne $pin_layer} continue
        set rect [odb::Rect]
        $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
        $transform apply $rect
        incr pins
        set keepout [list [expr {[$rect xMin] - $clearance}] [expr {[$rect yMin] - $clearance}] \
          [expr {[$rect xMax] + $clearance}] [expr {[$rect yMax] + $clearance}]]
        for {set column [expr {[lindex $keepout 0] / $dbu}]} {$column <= [lindex $keepout 2] / $dbu} {incr column} {
          dict lappend keepouts $column $keepout
        }
      }
    }
  }
}

# vias whose pin layer shape meets a grown pin
proc via_layers {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} { set via [$box getBlockVia] }
  list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}

set removed 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [lsearch -exact [via_layers $box] $pin_layer] < 0} continue
      set column [expr {[$box xCenter] / $dbu}]
      set near {}
      foreach next [list [expr {$column - 1}] $column [expr {$column + 1}]] {
        if {[dict exists $keepouts $next]} { lappend near {*}[dict get $keepouts $next] }
      }
      if {![llength $near]} continue
      foreach shape [$box getViaBoxes] {
        if {[[$shape getTechLayer] getName] ne $pin_layer} continue
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
      }
      foreach keepout $near {
        lassign $keepout kx0 ky0 kx1 ky1
        if {$kx1 > $x0 && $kx0 < $x1 && $ky0 < $y1 && $ky1 > $y0} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
puts "power clearance: $removed supply vias within [expr {double($clearance) / $dbu}] um of $pins memory pins taken out"

file mkdir $build/power_clearance
write_db $build/power_clearance/$design.odb
