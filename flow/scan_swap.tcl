# Scan swap: every plain flop becomes its scan twin of the same drive

source flow/load.tcl
read_db $build/floorplan/$design.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# The twins have the same clock, data and inverted output pins, so the flop's
# nets carry over by pin name. Scan data stays open until stitching.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regsub {^DFF([HL])QN(x[0-9])} [$master getName] {SDF\1\2} twin]} continue
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend pins [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  $scan_flop setLocation {*}$location
  $scan_flop setOrient $orient
  foreach {pin net} $pins { [$scan_flop findITerm $pin] connect $net }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"

# Anything sequential left without a twin cannot join a chain.
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $name]} { puts "scan swap: no twin for [$inst getName] ($name)" }
}

write_db $build/scan_swap/$design.odb
